// Read half of the sample FIFO, word assembly, buffer writes and the sample counters.
module buf_writer (
  input  logic             clk,
  input  logic             rst_port_n,        // rst_core_n
  input  logic             rst_n,             // rst_core_n after its rst_sync
  input  logic             test_mode,

  // RESET HANDSHAKE WITH THE WRITE HALF
  output logic             rst_req,
  output logic             rst_ack,
  input  logic             smp_rst_req,
  input  logic             smp_rst_ack,

  // FIFO
  input  logic [2:0]       wr_gray,
  output logic [2:0]       rd_gray,
  input  logic [3:0][31:0] entries,
  input  logic [15:0]      drop_gray,         // Gray count of entries lost by the write half

  // BUFFER WRITE
  input  logic             slot_odd,
  output logic             wr_en,
  output logic [1:0]       wr_bank,
  output logic [7:0]       wr_row,
  output logic [255:0]     wr_data,

  // COUNTS
  output logic [15:0]      word_count,        // words written, rpl_wptr
  output logic [31:0]      sample_count,
  output logic [7:0]       epoch,
  output logic [15:0]      overflow
);

  // RESETS
  logic run;
  logic smp_reset;
  logic active;

  rst_handshake #(.SETTLE(1'b1)) u_rst (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .req         (rst_req),
    .other_ack   (smp_rst_ack),
    .run         (run),
    .other_req   (smp_rst_req),
    .other_reset (smp_reset),
    .ack         (rst_ack)
  );

  assign active = run && !smp_reset;

  // FIFO READ SIDE
  logic [2:0] wr_gray_sync;
  logic [2:0] rd_ptr;
  logic       word_full;
  logic       pop;

  cdc_sync #(.WIDTH(3)) u_wr_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (wr_gray),
    .q         (wr_gray_sync)
  );

  assign wr_en = word_full && slot_odd;
  assign pop = active && (rd_ptr ^ (rd_ptr >> 1)) != wr_gray_sync && (!word_full || wr_en);

  always_ff @(posedge clk) begin
    if (!active) begin
      rd_ptr <= '0;
    end else if (pop) begin
      rd_ptr <= rd_ptr + 3'd1;
    end
  end

  // Held through the core's own reset until the write half has acknowledged it, for the same
  // reason as the write pointer on the other side: a jump to 0 is not a Gray step.
  logic [2:0] rd_gray_stage;

  always_ff @(posedge clk) begin
    rd_gray_stage <= rd_ptr ^ (rd_ptr >> 1);
  end

  always_ff @(posedge clk) begin
    if (smp_reset) begin
      rd_gray <= '0;
    end else if (run) begin
      rd_gray <= rd_gray_stage;
    end
  end

  // SAMPLE COUNT
  logic [31:0] entry;
  logic [28:0] entry_count;                   // sample count / 8
  logic [2:0]  slot;

  assign entry = entries[rd_ptr[1:0]];
  assign slot = entry_count[2:0];
  assign sample_count = {entry_count, 3'b000};

  // A sample reset drops the partial word, so the count returns to a whole number of words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else if (smp_reset) begin
      entry_count[2:0] <= '0;
    end else if (pop) begin
      entry_count <= entry_count + 29'd1;
    end
  end

  // SMP_OVERFLOW
  // The write half's Gray count returns to 0 in a core reset before the acknowledge that lets
  // this half run, and is not read while the write half is in reset, so it is taken over only
  // while active. Its binary value takes four levels of XOR, where a chain of fifteen would fill
  // the clock period.
  logic [15:0] drop_gray_sync;
  logic [15:0] drop_half;
  logic [15:0] drop_quarter;
  logic [15:0] drop_eighth;
  logic [15:0] drop_count;

  cdc_sync #(.WIDTH(16)) u_drop_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (drop_gray),
    .q         (drop_gray_sync)
  );

  assign drop_half = drop_gray_sync ^ (drop_gray_sync >> 1);
  assign drop_quarter = drop_half ^ (drop_half >> 2);
  assign drop_eighth = drop_quarter ^ (drop_quarter >> 4);
  assign drop_count = drop_eighth ^ (drop_eighth >> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= '0;
    end else if (active) begin
      overflow <= drop_count;
    end
  end

  // RESET EPOCH
  // A sample reset still in force when the core leaves reset is part of the core reset and is
  // not counted.
  logic smp_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_reset_q <= 1'b1;
    end else begin
      smp_reset_q <= smp_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (smp_reset && !smp_reset_q) begin
      epoch <= epoch + 8'd1;
    end
  end

  // WORD ASSEMBLY
  for (genvar e = 0; e < 8; e++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_data;

    clk_gate u_gate (
      .clk       (clk),
      .enable    (pop && slot == 3'(e)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= entry[31:0];
    end

    assign wr_data[32 * e +: 32] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full <= 1'b0;
    end else if (pop && slot == 3'd7) begin
      word_full <= 1'b1;
    end else if (wr_en) begin
      word_full <= 1'b0;
    end
  end

  // BUFFER WRITE
  assign wr_bank = word_count[1:0];
  assign wr_row = word_count[9:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (wr_en) begin
      word_count <= word_count + 16'd1;
    end
  end

endmodule
