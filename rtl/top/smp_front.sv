// Sample input flops, packing into 32-bit entries and the write half of the sample FIFO.
module smp_front (
  input  logic             clk,               // clk_smp
  input  logic             rst_port_n,        // rst_smp_n
  input  logic             rst_n,             // rst_smp_n after its rst_sync
  input  logic             test_mode,

  // RESET HANDSHAKE WITH THE READ HALF
  output logic             rst_req,
  output logic             rst_ack,
  input  logic             core_rst_req,
  input  logic             core_rst_ack,

  // SAMPLE PORT
  input  logic [3:0]       smp_data,
  input  logic             smp_strobe,

  // FIFO
  output logic [2:0]       wr_gray,           // published write pointer
  input  logic [2:0]       rd_gray,           // published read pointer, from clk_core
  output logic [3:0][31:0] entries,           // eight samples each
  output logic [15:0]      drop_gray          // published Gray count of lost entries
);

  // RESETS
  logic run;
  logic core_reset;
  logic active;

  rst_handshake u_rst (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .req         (rst_req),
    .other_ack   (core_rst_ack),
    .run         (run),
    .other_req   (core_rst_req),
    .other_reset (core_reset),
    .ack         (rst_ack)
  );

  // Samples are dropped while either half of the FIFO is in reset.
  assign active = run && !core_reset;

  // INPUT FLOPS
  logic [3:0] sample_q;
  logic       strobe_q;

  always_ff @(posedge clk) begin
    sample_q <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= smp_strobe;
    end
  end

  // PACKING
  logic [2:0]  pack_count;
  logic [27:0] pack_data;
  logic        entry_done;

  assign entry_done = strobe_q && pack_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!active) begin
      pack_count <= '0;
    end else if (strobe_q) begin
      pack_count <= pack_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_q) begin
      pack_data <= {sample_q, pack_data[27:4]};
    end
  end

  // POINTERS
  logic [2:0] wr_ptr;
  logic [2:0] rd_gray_sync;
  logic [2:0] rd_ptr;
  logic       full;
  logic       write;

  cdc_sync #(.WIDTH(3)) u_rd_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (rd_gray),
    .q         (rd_gray_sync)
  );

  assign rd_ptr[2] = rd_gray_sync[2];
  assign rd_ptr[1] = rd_gray_sync[2] ^ rd_gray_sync[1];
  assign rd_ptr[0] = rd_gray_sync[2] ^ rd_gray_sync[1] ^ rd_gray_sync[0];

  assign full = wr_ptr[2] != rd_ptr[2] && wr_ptr[1:0] == rd_ptr[1:0];
  assign write = entry_done && !full;

  always_ff @(posedge clk) begin
    if (!active) begin
      wr_ptr <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr + 3'd1;
    end
  end

  // The published pointer keeps its value through this domain's own reset until the read half
  // has acknowledged it, because the read half may still be reading it until then and a jump to
  // 0 is not a Gray step. It has no reset of its own: until then the read half ignores it.
  logic [2:0] wr_gray_stage;

  always_ff @(posedge clk) begin
    wr_gray_stage <= wr_ptr ^ (wr_ptr >> 1);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wr_gray <= '0;
    end else if (run) begin
      wr_gray <= wr_gray_stage;
    end
  end

  // OVERFLOW
  // Each entry lost to a full FIFO steps a Gray count, saturating at 0xFFFF, which the read half
  // takes through its synchronizer as SMP_OVERFLOW. The count is kept here in full, because the
  // FIFO fills only while clk_core is stopped or slowed, when the read half cannot follow it.
  // Like the write pointer, it keeps its value through this domain's own reset and returns to 0
  // only in a core reset, which clears SMP_OVERFLOW too.
  logic [15:0] drop_half;
  logic [15:0] drop_quarter;
  logic [15:0] drop_eighth;
  logic [15:0] drop_count;                    // binary value of drop_gray
  logic [15:0] drop_next;

  assign drop_half = drop_gray ^ (drop_gray >> 1);
  assign drop_quarter = drop_half ^ (drop_half >> 2);
  assign drop_eighth = drop_quarter ^ (drop_quarter >> 4);
  assign drop_count = drop_eighth ^ (drop_eighth >> 8);

  assign drop_next = drop_count + 16'(drop_count != 16'hFFFF);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_gray <= '0;
    end else if (active && entry_done && full) begin
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry;

    clk_gate u_gate (
      .clk       (clk),
      .enable    (write && wr_ptr[1:0] == 2'(i)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {sample_q, pack_data};
    end

    assign entries[i] = entry;
  end

endmodule
