// Reset bridge: asserts with the port, releases two clock edges later.
module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  assign clear_n = test_mode | rst_in_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the reset comes straight from the port, so scan can drive it.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
