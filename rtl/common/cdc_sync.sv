// Two-flop synchronizer cleared asynchronously by the reset port of its own domain.
module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,     // reset port of the domain of clk
  input  logic             test_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic             clear_n;
  logic [WIDTH-1:0] stage1;

  // The clear is blocked in test mode so that scan controls these flops.
  assign clear_n = test_mode | rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= '0;
      q <= '0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
