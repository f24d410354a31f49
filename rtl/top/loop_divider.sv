// Serial restoring divider for the DLL, one quotient bit a cycle.
module loop_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] numerator,     // at most the denominator
  input  logic [17:0] denominator,   // not 0
  output logic        done,          // one cycle, quotient held until the next start
  output logic [15:0] quotient       // numerator * 2^15 / denominator, rounded down
);

  localparam int LAST = 15;

  logic [17:0] remainder;
  logic [17:0] divisor;
  logic        next_bit;
  logic [3:0]  count;
  logic        busy;

  logic [18:0] partial;
  logic [18:0] difference;

  // The dividend is numerator * 2^15. Its upper 16 bits start the remainder,
  // and its only nonzero lower bit is brought down in the first step.
  assign partial = {remainder, next_bit};
  assign difference = partial - {1'b0, divisor};

  // ITERATIONS
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, numerator[16:1]};
      next_bit <= numerator[0];
      divisor <= denominator;
      count <= '0;
    end else if (busy) begin
      if (!difference[18]) begin
        remainder <= difference[17:0];
      end else begin
        remainder <= partial[17:0];
      end
      quotient <= {quotient[14:0], !difference[18]};
      next_bit <= 1'b0;
      count <= count + 4'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start || (busy && count != 4'(LAST));
      done <= busy && count == 4'(LAST);
    end
  end

endmodule
