// Carrier wipe-off of eight samples by the multi-level cosine and sine table.
module rotator (
  input  logic        clk,
  input  logic [31:0] samples,        // lane k at [4k+3:4k]
  input  logic [23:0] index,          // lane k at [3k+2:3k]
  output logic [31:0] rot_i,          // lane k at [4k+3:4k]
  output logic [31:0] rot_q
);

  // A rotated value v is always odd, because one of the table values is odd and the other
  // even, so each lane keeps only e = (v - 1) / 2 and v = 2e + 1.

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic signed [4:0] in_i;
    logic signed [4:0] in_q;
    logic signed [4:0] cosine;
    logic signed [4:0] sine;
    logic signed [4:0] out_i;
    logic signed [4:0] out_q;

    // SAMPLE DECODE
    assign in_i = samples[4*k+3] ? (samples[4*k+2] ? -5'sd3 : -5'sd1) : (samples[4*k+2] ? 5'sd3 : 5'sd1);
    assign in_q = samples[4*k+1] ? (samples[4*k] ? -5'sd3 : -5'sd1) : (samples[4*k] ? 5'sd3 : 5'sd1);

    // TABLE
    always_comb begin
      case (index[3*k+2:3*k])
        3'd0: begin
          cosine = 5'sd2;
          sine = 5'sd1;
        end
        3'd1: begin
          cosine = 5'sd1;
          sine = 5'sd2;
        end
        3'd2: begin
          cosine = -5'sd1;
          sine = 5'sd2;
        end
        3'd3: begin
          cosine = -5'sd2;
          sine = 5'sd1;
        end
        3'd4: begin
          cosine = -5'sd2;
          sine = -5'sd1;
        end
        3'd5: begin
          cosine = -5'sd1;
          sine = -5'sd2;
        end
        3'd6: begin
          cosine = 5'sd1;
          sine = -5'sd2;
        end
        default: begin
          cosine = 5'sd2;
          sine = -5'sd1;
        end
      endcase
    end

    // ROTATION
    assign out_i = in_i * cosine + in_q * sine;
    assign out_q = in_q * cosine - in_i * sine;

    always_ff @(posedge clk) begin
      rot_i[4*k+3:4*k] <= out_i[4:1];
      rot_q[4*k+3:4*k] <= out_q[4:1];
    end
  end

endmodule
