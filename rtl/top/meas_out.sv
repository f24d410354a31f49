// Measurement FIFO: whole records in or dropped, header drop count and epoch, the meas_ port.
module meas_out
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [7:0]               epoch,

  // TRACKING MEASUREMENTS
  input  logic                     mrec_valid,
  input  logic [319:0]             mrec_words,
  output logic                     mrec_ready,

  // SEARCH RESULTS
  input  logic [TILES-1:0]         srch_valid,
  input  logic [TILES-1:0][255:0]  srch_words,
  output logic [TILES-1:0]         srch_done,
  input  logic [TILES-1:0]         srch_lost,

  // MEASUREMENT PORT
  output logic [63:0]              meas_data,
  output logic                     meas_valid,
  input  logic                     meas_ready,

  output logic [15:0]              drops_total
);

  localparam int DEPTH = 16;

  // SOURCE CHOICE
  logic       busy;
  logic       from_loop;
  logic [1:0] from_tile;
  logic [2:0] index;
  logic       offer;
  logic       offer_loop;
  logic [1:0] offer_tile;
  logic [2:0] offer_length;
  logic [4:0] count;
  logic       fits;
  logic       write;
  logic       last;
  logic       drop;

  always_comb begin
    offer_loop = mrec_valid;
    offer_tile = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (srch_valid[t]) begin
        offer_tile = 2'(t);
      end
    end
  end

  assign offer = !busy && (mrec_valid || |srch_valid);
  assign offer_length = offer_loop ? 3'd5 : 3'd4;
  assign fits = 5'(offer_length) <= 5'(DEPTH) - count;
  assign drop = offer && !fits;

  assign write = busy;
  assign last = index == (from_loop ? 3'd4 : 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (offer && fits) begin
      busy <= 1'b1;
    end else if (write && last) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      from_loop <= offer_loop;
      from_tile <= offer_tile;
      index <= '0;
    end else if (write) begin
      index <= index + 3'd1;
    end
  end

  assign mrec_ready = (drop && offer_loop) || (write && last && from_loop);

  for (genvar t = 0; t < TILES; t++) begin : g_done
    assign srch_done[t] = (drop && !offer_loop && offer_tile == 2'(t))
                       || (write && last && !from_loop && from_tile == 2'(t));
  end

  // DROP COUNTS
  // Drops are added one cycle after they happen. No header can be written in that cycle, because
  // a header follows its own offer by one cycle and that offer was the dropped one.
  logic [15:0] drops_pending;                 // records dropped since the last header written
  logic [2:0]  drops_now;
  logic [2:0]  drops_q;
  logic [16:0] pending_sum;
  logic [16:0] total_sum;

  always_comb begin
    drops_now = 3'(drop);
    for (int t = 0; t < TILES; t++) begin
      drops_now = drops_now + 3'(srch_lost[t]);
    end
  end

  assign pending_sum = 17'(drops_pending & {16{!(write && index == 3'd0)}}) + 17'(drops_q);
  assign total_sum = 17'(drops_total) + 17'(drops_q);

  // Both counts saturate at 0xFFFF.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_q <= '0;
      drops_pending <= '0;
      drops_total <= '0;
    end else begin
      drops_q <= drops_now;
      drops_pending <= pending_sum[15:0] | {16{pending_sum[16]}};
      drops_total <= total_sum[15:0] | {16{total_sum[16]}};
    end
  end

  // WORD TO WRITE
  logic [63:0] word;
  logic [63:0] record_word;

  always_comb begin
    if (!from_loop) begin
      record_word = srch_words[from_tile][64 * index[1:0] +: 64];
    end else if (index[2]) begin
      record_word = mrec_words[319:256];
    end else begin
      record_word = mrec_words[64 * index[1:0] +: 64];
    end
  end

  always_comb begin
    word = record_word;
    if (index == 3'd0) begin
      word[53:46] = epoch;
      word[45:30] = drops_pending;
    end
  end

  // STORAGE
  logic [3:0]             wr_ptr;
  logic [3:0]             rd_ptr;
  logic [DEPTH-1:0][63:0] store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr + 4'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    clk_gate u_gate (
      .clk       (clk),
      .enable    (write && wr_ptr == 4'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= word;
    end

    assign store[i] = entry;
  end

  // PORT
  // The port register and a skid entry behind it. meas_ready reaches only their flops, and a word
  // moves up from the store while either is free before this cycle's transfer, so the skid entry
  // catches it when the port register is not emptied. count covers the store and both entries and
  // falls one cycle after a transfer.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [63:0] store_word;
  logic [4:0]  queued;                        // words in the store not yet at the port
  logic        fill;
  logic        port_free;
  logic        taken;
  logic        taken_q;

  assign store_word = store[rd_ptr];
  assign fill = queued != 5'd0 && !skid_valid;
  assign port_free = !meas_valid || meas_ready;
  assign taken = meas_valid && meas_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      skid_valid <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      if (port_free) begin
        meas_valid <= skid_valid || fill;
      end
      skid_valid <= !port_free && (skid_valid || fill);
      taken_q <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      queued <= '0;
      count <= '0;
    end else begin
      rd_ptr <= rd_ptr + 4'(fill);
      queued <= queued + 5'(write) - 5'(fill);
      count <= count + 5'(write) - 5'(taken_q);
    end
  end

  always_ff @(posedge clk) begin
    if (fill && meas_valid) begin
      skid_data <= store_word;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      meas_data <= skid_valid ? skid_data : store_word;
    end
  end

endmodule
