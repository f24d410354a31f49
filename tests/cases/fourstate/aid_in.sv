// L1 aid input of rtl/top/aid_in.sv with the reset of sending left out, which the four-state check must find.
module aid_in
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // AID PORT
  input  logic [63:0]         aid_data,
  input  logic                aid_valid,
  output logic                aid_ready,

  // SEARCH COMMAND, ONE WORD AT A TIME
  output logic [TILES-1:0]    cmd_valid,
  output logic [31:0]         cmd_word,
  output logic                cmd_last,
  input  logic                cmd_next,     // the word was taken

  output logic [15:0]         drops
);

  // INPUT FLOPS
  logic [63:0] data_q;
  logic        taken_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    data_q <= aid_data;
  end

  assign aid_ready = ready_q;

  // RECORD
  logic [1:0]      stored;                    // words of the record already in the buffer
  logic            sending;
  logic [3:0]      index;
  logic [3:0][63:0] record;
  logic            complete;
  logic            bad_channel;
  logic            send_done;
  logic [1:0]      stored_next;
  logic            sending_next;

  assign complete = taken_q && stored == 2'd3;
  assign bad_channel = record[0][5:0] >= 6'(CHANNELS);
  assign send_done = sending && cmd_next && cmd_last;

  assign stored_next = complete ? 2'd0 : stored + 2'(taken_q);
  assign sending_next = complete ? !bad_channel : sending && !send_done;

  // A word may arrive at the edge that ends this cycle while ready_q is 1, so ready_q only
  // rises while that word and one more still fit in the record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      ready_q <= 1'b0;
      stored <= '0;
    end else begin
      taken_q <= aid_valid && ready_q;
      ready_q <= !sending_next && !complete && 3'(stored_next) + 3'(ready_q) <= 3'd3;
      stored <= stored_next;
      sending <= sending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      index <= '0;
    end else if (cmd_next) begin
      index <= index + 4'd1;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    clk_gate u_gate (
      .clk       (clk),
      .enable    (taken_q && stored == 2'(w)),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= data_q;
    end

    assign record[w] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (complete && bad_channel && drops != 16'hFFFF) begin
      drops <= drops + 16'd1;
    end
  end

  // COMMAND WORDS
  logic [5:0] channel;
  logic [1:0] tile;
  logic [3:0] local_channel;
  logic [2:0] half;

  assign channel = record[0][5:0];

  always_comb begin
    if (channel < 6'd12) begin
      tile = 2'd0;
      local_channel = channel[3:0];
    end else if (channel < 6'd24) begin
      tile = 2'd1;
      local_channel = 4'(channel - 6'd12);
    end else if (channel < 6'd36) begin
      tile = 2'd2;
      local_channel = 4'(channel - 6'd24);
    end else begin
      tile = 2'd3;
      local_channel = 4'(channel - 6'd36);
    end
  end

  assign half = 3'(index - 4'd1);
  assign cmd_last = index == 4'd8;
  assign cmd_word = index == 4'd0
                  ? {CMD_SEARCH, local_channel, 6'd0, record[0][7:6], record[0][15:8], 8'd0}
                  : record[half[2:1]][32 * half[0] +: 32];

  for (genvar t = 0; t < TILES; t++) begin : g_valid
    assign cmd_valid[t] = sending && tile == 2'(t);
  end

endmodule
