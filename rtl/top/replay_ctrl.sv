// Replay slots, tile requests, the buffer read pipeline and the replay bus register.
module replay_ctrl
  import l2c_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // TILES
  output logic [TILES-1:0]          rpl_frame,
  input  logic [TILES-1:0]          rpl_req,
  input  logic [TILES-1:0][15:0]    rpl_addr,
  output logic [TILES-1:0]          rpl_valid,
  output logic [TILES-1:0]          rpl_stale,
  output logic [255:0]              rpl_data,

  // BUFFER
  input  logic [15:0]               word_count,
  output logic                      slot_odd,
  output logic                      rd_en,
  output logic [1:0]                rd_bank,
  output logic [7:0]                rd_row,
  output logic                      rd_load,
  input  logic [255:0]              rd_data
);

  // SLOT FRAME
  logic [2:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign slot_odd = slot[0];

  // Tile k sees its frame pulse three cycles before slot 2k. Its request follows two cycles later
  // and is taken into the top request register in slot 2k - 1.
  for (genvar k = 0; k < TILES; k++) begin : g_frame
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rpl_frame[k] <= 1'b0;
      end else begin
        rpl_frame[k] <= slot == 3'(2 * k + 4);
      end
    end
  end

  // TOP REQUEST REGISTERS
  logic [TILES-1:0]       req_taken;
  logic [TILES-1:0]       req_q;
  logic [TILES-1:0][15:0] addr_q;

  for (genvar k = 0; k < TILES; k++) begin : g_request
    assign req_taken[k] = rpl_req[k] && slot == 3'(2 * k - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_q[k] <= 1'b0;
      end else if (slot == 3'(2 * k - 1)) begin
        req_q[k] <= rpl_req[k];
      end
    end

    always_ff @(posedge clk) begin
      if (slot == 3'(2 * k - 1)) begin
        addr_q[k] <= rpl_addr[k];
      end
    end
  end

  // READ AND STALE TEST
  logic [1:0]  reader;
  logic [15:0] read_addr;
  logic [15:0] age;
  logic        stale;

  assign reader = slot[2:1];
  assign read_addr = addr_q[reader];
  assign rd_en = !slot[0] && req_q[reader];
  assign rd_bank = read_addr[1:0];
  assign rd_row = read_addr[9:2];

  // Good only for 1 <= wptr - addr <= 1024 (mod 2^16), with the word count of the read cycle.
  // Until 1024 words have been written, an address that wraps below word 0 is stale too.
  logic filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else if (word_count[10]) begin
      filled <= 1'b1;
    end
  end

  assign age = word_count - read_addr;
  assign stale = age == 16'd0 || age > (filled ? 16'd1024 : word_count);

  // READ PIPELINE
  logic       bank_valid;
  logic [1:0] bank_tile;
  logic       bank_stale;
  logic       bus_valid;
  logic [1:0] bus_tile;
  logic       bus_stale;
  logic       bus_clk;

  assign rd_load = bank_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bank_valid <= rd_en;
      bus_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_tile <= reader;
    bank_stale <= stale;
    bus_tile <= bank_tile;
    bus_stale <= bank_stale;
  end

  // REPLAY BUS REGISTER
  clk_gate u_bus_gate (
    .clk       (clk),
    .enable    (bus_valid),
    .test_mode (test_mode),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    rpl_data <= rd_data;
  end

  for (genvar k = 0; k < TILES; k++) begin : g_answer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rpl_valid[k] <= 1'b0;
        rpl_stale[k] <= 1'b0;
      end else begin
        rpl_valid[k] <= bus_valid && bus_tile == 2'(k);
        rpl_stale[k] <= bus_valid && bus_tile == 2'(k) && bus_stale;
      end
    end

    // A request at the tile pins comes back at the pins four cycles later, so it reaches the
    // tile staging register five cycles after the tile request register. A reset in between
    // flushes it.
    assert property (@(posedge clk) disable iff (!rst_n)
      rpl_valid[k] == ($past(req_taken[k], 4) && $past(rst_n, 4) && $past(rst_n, 3)
                       && $past(rst_n, 2) && $past(rst_n, 1)))
      else $error("replay answer for tile %0d off its fixed latency", k);
  end

endmodule
