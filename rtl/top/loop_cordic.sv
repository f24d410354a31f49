// Serial CORDIC in vectoring mode: angle and magnitude, one iteration in two cycles.
module loop_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic               done,       // one cycle, results held until the next start
  output logic signed [15:0] angle,      // 2^16 is a full turn
  output logic        [18:0] magnitude
);

  localparam int LAST = 13;

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [15:0] a;
  logic        [3:0]  iteration;
  logic               busy;
  logic               add_step;        // the shifted operands are ready
  logic               turn;

  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic        [15:0] table_angle;
  logic        [15:0] step_angle;

  // ARCTANGENT TABLE
  always_comb begin
    case (iteration)
      4'd0:    table_angle = 16'd8192;
      4'd1:    table_angle = 16'd4836;
      4'd2:    table_angle = 16'd2555;
      4'd3:    table_angle = 16'd1297;
      4'd4:    table_angle = 16'd651;
      4'd5:    table_angle = 16'd326;
      4'd6:    table_angle = 16'd163;
      4'd7:    table_angle = 16'd81;
      4'd8:    table_angle = 16'd41;
      4'd9:    table_angle = 16'd20;
      4'd10:   table_angle = 16'd10;
      4'd11:   table_angle = 16'd5;
      4'd12:   table_angle = 16'd3;
      default: table_angle = 16'd1;
    endcase
  end

  // HALF TURN
  // A vector in the left half-plane is turned by half a turn in the first cycle of iteration 0,
  // whose shift is 0, and a[15] marks it until then. The start vector is loaded as it comes, so
  // that the path from the loop engine's state through x_in ends without the negation.
  assign turn = iteration == 4'd0 && a[15];

  // SHIFTED OPERANDS
  // An iteration registers x >>> i, y >>> i and its table angle in its first cycle and adds them
  // in its second, to keep the barrel shift and the table out of the adding cycle. These registers
  // do not look at start, which would add loads to that path too.
  always_ff @(posedge clk) begin
    if (busy && !add_step) begin
      x_shifted <= turn ? -x : x >>> iteration;
      y_shifted <= turn ? -y : y >>> iteration;
      step_angle <= table_angle;
    end
  end

  // ITERATIONS
  always_ff @(posedge clk) begin
    if (start) begin
      x <= 20'(x_in);
      y <= 20'(y_in);
      a <= x_in[17] ? 16'h8000 : 16'h0000;
      iteration <= '0;
    end else if (busy && !add_step && turn) begin
      x <= -x;
      y <= -y;
    end else if (busy && add_step) begin
      if (!y[19]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        a <= a + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        a <= a - step_angle;
      end
      iteration <= iteration + 4'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      add_step <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start || (busy && !(add_step && iteration == 4'(LAST)));
      add_step <= !start && busy && !add_step;
      done <= busy && add_step && iteration == 4'(LAST);
    end
  end

  assign angle = a;
  assign magnitude = x[18:0];

endmodule
