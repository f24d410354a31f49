// Pipelined 17 x 17 signed multiplier, product three cycles after the operands.
module loop_multiplier (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] product
);

  logic signed [16:0] a_reg;
  logic signed [16:0] b_reg;
  logic signed [25:0] low_reg;
  logic signed [24:0] high_reg;

  // OPERANDS
  always_ff @(posedge clk) begin
    a_reg <= a;
    b_reg <= b;
  end

  // PARTIAL PRODUCTS
  // b is split into an unsigned low part of 9 bits and a signed high part of 8.
  always_ff @(posedge clk) begin
    low_reg <= a_reg * $signed({1'b0, b_reg[8:0]});
    high_reg <= a_reg * $signed(b_reg[16:9]);
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= 34'(low_reg) + (34'(high_reg) <<< 9);
  end

endmodule
