// Sample buffer: four banks of 256 words, the bank mux and the bank output register.
module sample_buffer (
  input  logic         clk,
  input  logic         test_mode,

  // READ, ONE CYCLE
  input  logic         rd_en,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_row,
  input  logic         rd_load,           // rd_en of the previous cycle
  output logic [255:0] rd_data,

  // WRITE, NEVER IN A READ CYCLE
  input  logic         wr_en,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data
);

  // BANKS
  logic [3:0]          bank_ce;
  logic [7:0]          bank_addr;
  logic [3:0][255:0]   bank_rdata;

  assign bank_addr = wr_en ? wr_row : rd_row;

  for (genvar b = 0; b < 4; b++) begin : g_ce
    assign bank_ce[b] = (rd_en && rd_bank == 2'(b)) || (wr_en && wr_bank == 2'(b));
  end

  sram_256x256 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (wr_en),
    .addr      (bank_addr),
    .wdata     (wr_data),
    .rdata     (bank_rdata[0])
  );

  sram_256x256 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (wr_en),
    .addr      (bank_addr),
    .wdata     (wr_data),
    .rdata     (bank_rdata[1])
  );

  sram_256x256 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[2]),
    .we        (wr_en),
    .addr      (bank_addr),
    .wdata     (wr_data),
    .rdata     (bank_rdata[2])
  );

  sram_256x256 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[3]),
    .we        (wr_en),
    .addr      (bank_addr),
    .wdata     (wr_data),
    .rdata     (bank_rdata[3])
  );

  // BANK OUTPUT REGISTER
  // The bank select is held in one copy per 32-bit slice, so that no register drives the whole
  // 256-bit mux along the SRAM channel.
  logic [7:0][1:0] bank_q;
  logic            out_clk;

  always_ff @(posedge clk) begin
    bank_q <= {8{rd_bank}};
  end

  clk_gate u_out_gate (
    .clk       (clk),
    .enable    (rd_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    always_ff @(posedge out_clk) begin
      rd_data[32*slice +: 32] <= bank_rdata[bank_q[slice]][32*slice +: 32];
    end
  end

endmodule
