// One code-phase column: sign selects, two-stage adder tree, accumulators and dump registers.
module corr_column (
  input  logic        clk,
  input  logic        dump_clk,

  input  logic [31:0] in_i,           // lane k at [4k+3:4k], value 2e+1
  input  logic [31:0] in_q,
  input  logic [15:0] replica,        // lane k at [2k+1:2k] as {CL flag, chip}
  input  logic        take_cm,        // 1: CM chips only, 0: CL chips only
  input  logic        tree_valid,     // block in the second adder level
  input  logic        acc_first,      // first block of a pass in the accumulators

  output logic [15:0] dump_i,         // sums shifted right by 1
  output logic [15:0] dump_q
);

  // SIGN SELECT
  // With v = 2e+1, -v = 2(~e)+1, so a chip of -1 inverts e. A lane that is used adds 2e+1:
  // the e terms go through the tree and the count of used lanes is added at the end.
  logic signed [3:0] term_i [8];
  logic signed [3:0] term_q [8];
  logic [7:0]        use_lane;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic chip;
    logic cl_chip;

    assign chip = replica[2*k];
    assign cl_chip = replica[2*k+1];
    assign use_lane[k] = cl_chip ^ take_cm;
    assign term_i[k] = !use_lane[k] ? 4'sd0 : (in_i[4*k+3:4*k] ^ {4{chip}});
    assign term_q[k] = !use_lane[k] ? 4'sd0 : (in_q[4*k+3:4*k] ^ {4{chip}});
  end

  // ADDER TREE
  logic signed [5:0] half_i [2];
  logic signed [5:0] half_q [2];
  logic [3:0]        used;
  logic signed [7:0] sum_i;
  logic signed [7:0] sum_q;

  always_ff @(posedge clk) begin
    half_i[0] <= 6'(term_i[0]) + 6'(term_i[1]) + 6'(term_i[2]) + 6'(term_i[3]);
    half_i[1] <= 6'(term_i[4]) + 6'(term_i[5]) + 6'(term_i[6]) + 6'(term_i[7]);
    half_q[0] <= 6'(term_q[0]) + 6'(term_q[1]) + 6'(term_q[2]) + 6'(term_q[3]);
    half_q[1] <= 6'(term_q[4]) + 6'(term_q[5]) + 6'(term_q[6]) + 6'(term_q[7]);
    used <= 4'($countones(use_lane));
  end

  // Between passes the sums are forced to 0, so the accumulators hold without an enable in their loop.
  always_ff @(posedge clk) begin
    sum_i <= tree_valid ? {7'(half_i[0]) + 7'(half_i[1]), 1'b0} + 8'(used) : 8'sd0;
    sum_q <= tree_valid ? {7'(half_q[0]) + 7'(half_q[1]), 1'b0} + 8'(used) : 8'sd0;
  end

  // ACCUMULATORS
  logic signed [16:0] acc_i;
  logic signed [16:0] acc_q;

  always_ff @(posedge clk) begin
    acc_i <= (acc_first ? 17'sd0 : acc_i) + 17'(sum_i);
    acc_q <= (acc_first ? 17'sd0 : acc_q) + 17'(sum_q);
  end

  // Bit 0 of a sum is read nowhere, because both records use sums shifted right by 1 or more.
  always_ff @(posedge dump_clk) begin
    dump_i <= acc_i[16:1];
    dump_q <= acc_q[16:1];
  end

endmodule
