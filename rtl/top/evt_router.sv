// Tile event sorting: tracking queues for the loop engine, search results and read answers.
module evt_router
  import l2c_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // TILE EVENTS
  input  logic [TILES-1:0]             evt_valid,
  input  logic [TILES-1:0][31:0]       evt_data,
  output logic [TILES-1:0]             evt_ready,

  // TRACKING RECORDS
  output logic                         trk_valid,
  input  logic                         trk_ready,
  output logic [1:0]                   trk_tile,
  output logic [31:0]                  trk_header,
  output logic [223:0]                 trk_words,

  // SEARCH RESULTS
  output logic [TILES-1:0]             srch_valid,
  output logic [TILES-1:0][255:0]      srch_words,
  input  logic [TILES-1:0]             srch_done,   // written or dropped
  output logic [TILES-1:0]             srch_lost,   // dropped here, behind the previous result

  // READ ANSWERS
  output logic [TILES-1:0]             rsp_valid,
  output logic [TILES-1:0][31:0]       rsp_data
);

  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_TRACK = 2'd1;
  localparam logic [1:0] KIND_SEARCH = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  logic [1:0]                   turn;
  logic [TILES-1:0]             head_valid;
  logic [TILES-1:0][24:0]       head_fields;  // {channel, stale, assignment number, word number}
  logic [TILES-1:0][223:0]      head_words;

  for (genvar t = 0; t < TILES; t++) begin : g_tile

    // INPUT REGISTER
    logic        in_valid;
    logic [31:0] in_data;
    logic        ready_q;

    always_ff @(posedge clk) begin
      in_data <= evt_data[t];
    end

    assign evt_ready[t] = ready_q;

    // RECORD DECODE
    logic [2:0] left;                         // data words still to come
    logic [2:0] number;                       // number of the data word in in_data
    logic [1:0] kind;
    logic [1:0] kind_in;
    logic [2:0] length_in;
    logic       header;
    logic       data;
    logic [2:0] left_next;
    logic [1:0] kind_next;

    always_comb begin
      case (in_data[31:28])
        EVT_TRACK: begin
          kind_in = KIND_TRACK;
          length_in = 3'd7;
        end
        EVT_SEARCH: begin
          kind_in = KIND_SEARCH;
          length_in = 3'd5;
        end
        EVT_READ: begin
          kind_in = KIND_READ;
          length_in = 3'd1;
        end
        default: begin
          kind_in = KIND_OTHER;
          length_in = 3'd0;
        end
      endcase
    end

    assign header = in_valid && left == 3'd0;
    assign data = in_valid && left != 3'd0;
    assign left_next = header ? length_in : data ? left - 3'd1 : left;
    assign kind_next = header ? kind_in : kind;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        left <= '0;
        kind <= KIND_OTHER;
      end else begin
        left <= left_next;
        kind <= kind_next;
      end
    end

    always_ff @(posedge clk) begin
      if (header) begin
        number <= 3'd1;
      end else if (data) begin
        number <= number + 3'd1;
      end
    end

    // TRACKING QUEUE
    logic       track_header;
    logic       track_data;
    logic       track_done;
    logic       pop;
    logic [1:0] entry_valid;
    logic [1:0] entry_valid_next;
    logic       wr_sel;
    logic       wr_sel_next;
    logic       rd_sel;
    logic       claim_next;
    logic [1:0] free_next;
    logic       ready_next;

    assign track_header = header && kind_in == KIND_TRACK;
    assign track_data = data && kind == KIND_TRACK;
    assign track_done = track_data && left == 3'd1;
    assign pop = trk_valid && trk_ready && turn == 2'(t);

    always_comb begin
      entry_valid_next = entry_valid;
      if (pop) begin
        entry_valid_next[rd_sel] = 1'b0;
      end
      if (track_done) begin
        entry_valid_next[wr_sel] = 1'b1;
      end
    end

    assign wr_sel_next = wr_sel ^ track_done;
    assign claim_next = kind_next == KIND_TRACK && left_next != 3'd0;

    for (genvar e = 0; e < 2; e++) begin : g_free
      assign free_next[e] = !entry_valid_next[e] && !(claim_next && wr_sel_next == 1'(e));
    end

    // The ready flop is one cycle ahead of the words it lets in, so it drops as soon as the next
    // word could be a header with no free entry behind it.
    assign ready_next = |free_next || (ready_q ? left_next >= 3'd2 : left_next >= 3'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
        ready_q <= 1'b0;
        entry_valid <= '0;
        wr_sel <= 1'b0;
        rd_sel <= 1'b0;
      end else begin
        in_valid <= evt_valid[t] && ready_q;
        ready_q <= ready_next;
        entry_valid <= entry_valid_next;
        wr_sel <= wr_sel_next;
        rd_sel <= rd_sel ^ pop;
      end
    end

    logic [1:0][24:0]       fields;
    logic [1:0][6:0][31:0]  words;

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic        fields_clk;
      logic [24:0] entry_fields;

      clk_gate u_fields_gate (
        .clk       (clk),
        .enable    (track_header && wr_sel == 1'(e)),
        .test_mode (test_mode),
        .gated_clk (fields_clk)
      );

      always_ff @(posedge fields_clk) begin
        entry_fields <= {in_data[27:23], in_data[19:0]};
      end

      assign fields[e] = entry_fields;

      // Word 7 carries only {parity, CM count} in bits [14:0].
      for (genvar n = 0; n < 7; n++) begin : g_word
        localparam int WIDTH = n == 6 ? 15 : 32;

        logic             word_clk;
        logic [WIDTH-1:0] word;

        clk_gate u_word_gate (
          .clk       (clk),
          .enable    (track_data && wr_sel == 1'(e) && number == 3'(n + 1)),
          .test_mode (test_mode),
          .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= in_data[WIDTH-1:0];
        end

        assign words[e][n] = 32'(word);
      end
    end

    assign head_valid[t] = entry_valid[rd_sel];
    assign head_fields[t] = fields[rd_sel];
    assign head_words[t] = words[rd_sel];

    // SEARCH RESULT
    logic        search_header;
    logic        search_data;
    logic [24:0] search_fields;
    logic [31:0] peak;
    logic [15:0] peak_place;                  // {bin, column}
    logic [31:0] bin_sum;
    logic [31:0] stamp;
    logic [31:0] pass_count;

    logic        discard;                     // the record in progress is being dropped

    assign search_header = header && kind_in == KIND_SEARCH;
    assign search_data = data && kind == KIND_SEARCH && !discard;

    // A window's result normally leaves within a few cycles, long before the tile can end another
    // window. If it has not, the newer result is dropped and counted with the measurement drops.
    assign srch_lost[t] = search_header && srch_valid[t];

    always_ff @(posedge clk) begin
      if (header) begin
        discard <= srch_lost[t];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        srch_valid[t] <= 1'b0;
      end else if (search_data && left == 3'd1) begin
        srch_valid[t] <= 1'b1;
      end else if (srch_done[t]) begin
        srch_valid[t] <= 1'b0;
      end
    end

    logic [5:0] search_clk;
    logic [5:0] search_load;

    assign search_load[0] = search_header && !srch_valid[t];
    for (genvar n = 1; n < 6; n++) begin : g_search_load
      assign search_load[n] = search_data && number == 3'(n);
    end

    for (genvar n = 0; n < 6; n++) begin : g_search_gate
      clk_gate u_gate (
        .clk       (clk),
        .enable    (search_load[n]),
        .test_mode (test_mode),
        .gated_clk (search_clk[n])
      );
    end

    always_ff @(posedge search_clk[0]) begin
      search_fields <= {in_data[27:23], in_data[19:0]};
    end

    always_ff @(posedge search_clk[1]) begin
      peak <= in_data;
    end

    always_ff @(posedge search_clk[2]) begin
      peak_place <= in_data[15:0];
    end

    always_ff @(posedge search_clk[3]) begin
      bin_sum <= in_data;
    end

    always_ff @(posedge search_clk[4]) begin
      stamp <= in_data;
    end

    always_ff @(posedge search_clk[5]) begin
      pass_count <= in_data;
    end

    logic [5:0] channel;

    assign channel = 6'(TILE_CHANNELS * t) + 6'(search_fields[24:21]);

    assign srch_words[t][63:0] = {MEAS_SEARCH, channel, 24'd0, search_fields[20], 9'd0,
                                  search_fields[19:0]};
    assign srch_words[t][127:64] = {bin_sum, peak};
    assign srch_words[t][191:128] = {stamp, 16'd0, peak_place};
    assign srch_words[t][255:192] = {28'd0, 4'(t), pass_count};

    // READ ANSWER
    assign rsp_valid[t] = data && kind == KIND_READ;
    assign rsp_data[t] = in_data;

    // FRAMING CHECKS
    // The decode counts each record by the length of its type, so a record that is too long or
    // too short shows up as a word without a known type where the next header is due, or as bits
    // set in a field that the tile always sends as 0. These checks judge the state only from the
    // eighth edge after reset, so that nothing before the first reset is judged when a simulation
    // starts from random values. The edges are counted, because a ##8 delay starts a thread in
    // every cycle and costs far more simulation time. The count is kept from synthesis and starts
    // at 0, so a random start opens no check early. The pacing check does not wait, since the tile
    // leaves reset after this side and its first cycles are judged safely.
    assert property (@(posedge clk) disable iff (!rst_n) ~(evt_valid[t] && $past(evt_valid[t])))
      else $error("tile %0d shows event words in two cycles in a row", t);
`ifndef SYNTHESIS
    logic [3:0] edges_since_reset = '0;   // saturates at 8

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edges_since_reset <= '0;
      end else if (edges_since_reset != 4'd8) begin
        edges_since_reset <= edges_since_reset + 4'd1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     edges_since_reset == 4'd8 |-> ~(header && kind_in == KIND_OTHER))
      else $error("tile %0d event header of unknown type %0d", t, in_data[31:28]);
    assert property (@(posedge clk) disable iff (!rst_n)
                     edges_since_reset == 4'd8 |-> ~(header && kind_in != KIND_READ
                       && (in_data[27:24] > 4'(TILE_CHANNELS - 1) || in_data[22:20] != 3'd0)))
      else $error("tile %0d event header 0x%08h with a bad channel or reserved bits", t, in_data);
    assert property (@(posedge clk) disable iff (!rst_n)
                     edges_since_reset == 4'd8 |-> ~(track_done && in_data[31:15] != '0))
      else $error("tile %0d tracking record ends on word 0x%08h", t, in_data);
    assert property (@(posedge clk) disable iff (!rst_n)
                     edges_since_reset == 4'd8 |-> ~(data && kind == KIND_SEARCH && number == 3'd2
                       && (in_data[31:13] != '0 || in_data[7:6] != 2'd0)))
      else $error("tile %0d search record with peak place 0x%08h", t, in_data);
`endif
  end

  // LOOP ENGINE, TILES IN TURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (!trk_valid || trk_ready) begin
      turn <= turn + 2'd1;
    end
  end

  assign trk_valid = head_valid[turn];
  assign trk_tile = turn;
  assign trk_header = {EVT_TRACK, head_fields[turn][24:20], 3'd0, head_fields[turn][19:0]};
  assign trk_words = head_words[turn];

endmodule
