// Carrier NCO stepped eight samples a cycle, giving each lane its table index.
module carrier_nco (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        start,          // pass cycle 0
  input  logic [31:0] start_phase,
  input  logic [31:0] start_freq,

  output logic [31:0] freq,
  output logic [23:0] index           // lane k at [3k+2:3k], block t in cycle t+2
);

  // FREQUENCY MULTIPLES
  logic [31:0] freq3;
  logic [31:0] freq5;
  logic [31:0] freq7;
  logic        freq_clk;

  clk_gate u_freq_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    freq <= start_freq;
    freq3 <= start_freq + {start_freq[30:0], 1'b0};
    freq5 <= start_freq + {start_freq[29:0], 2'd0};
    freq7 <= {start_freq[28:0], 3'd0} - start_freq;
  end

  // PHASE OF LANE 0
  // The phase holds p(8t) in cycle t+1, so it loads at the end of pass cycle 0.
  logic [31:0] phase;

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= start_phase;
    end else begin
      phase <= phase + {freq[28:0], 3'd0};
    end
  end

  // LANE INDEX
  logic [31:0] lane_step [8];

  assign lane_step[0] = 32'd0;
  assign lane_step[1] = freq;
  assign lane_step[2] = {freq[30:0], 1'b0};
  assign lane_step[3] = freq3;
  assign lane_step[4] = {freq[29:0], 2'd0};
  assign lane_step[5] = freq5;
  assign lane_step[6] = {freq3[30:0], 1'b0};
  assign lane_step[7] = freq7;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [2:0]  lane_index;
    logic [28:0] unused_fraction;

    assign {lane_index, unused_fraction} = phase + lane_step[k];

    always_ff @(posedge clk) begin
      index[3*k+2:3*k] <= lane_index;
    end
  end

endmodule
