// Two clock domains whose second one takes clears from the first.
module foreign_clear (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic test_mode,
  input  logic d,
  output logic own_a,
  output logic flag_b,
  output logic sync_b
);

  logic clear_a_n;
  logic held_a;

  assign clear_a_n = test_mode | rst_a_n;

  // OWN CLEAR
  always_ff @(posedge clk_a or negedge clear_a_n) begin
    if (!clear_a_n) begin
      own_a <= 1'b0;
    end else begin
      own_a <= d;
    end
  end

  always_ff @(posedge clk_a) begin
    held_a <= rst_a_n;
  end

  // FOREIGN RESET PORT
  always_ff @(posedge clk_b or negedge rst_a_n) begin
    if (!rst_a_n) begin
      flag_b <= 1'b0;
    end else begin
      flag_b <= d;
    end
  end

  // FOREIGN FLOP
  logic clear_b_n;

  assign clear_b_n = rst_b_n & held_a;

  always_ff @(posedge clk_b or negedge clear_b_n) begin
    if (!clear_b_n) begin
      sync_b <= 1'b0;
    end else begin
      sync_b <= own_a;
    end
  end

endmodule
