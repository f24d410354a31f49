// Array of code-phase columns in groups of four, each group with its own copy of the inputs.
module corr_array
  import l2c_pkg::*;
#(
  parameter int FIRST_USED = 8 * PREROLL - 2 * COLUMNS + 2    // oldest window entry a column reads
)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // BLOCK t IN CYCLE t+3
  input  logic [31:0]                    rot_i,
  input  logic [31:0]                    rot_q,
  input  logic [2*WINDOW-1:2*FIRST_USED] window,
  input  logic                           valid,
  input  logic                           first,
  input  logic                           track,
  input  logic [1:0]                     replica_mode,

  // DUMP READOUT
  input  logic                           dump,
  input  logic [5:0]                     read_column,
  output logic [15:0]                    read_si,        // sums shifted right by 1
  output logic [15:0]                    read_sq
);

  logic [15:0] dump_i [COLUMNS];
  logic [15:0] dump_q [COLUMNS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // Group g takes r(8t-8g-6) to r(8t-8g+7); in a tracking pass group 1 takes group 0's slice.
    localparam int BASE = 8 * PREROLL - 8 * g - 6;
    localparam int BASE_TRACK = (g == 1) ? 8 * PREROLL - 6 : BASE;

    // GROUP REGISTERS
    // The slice is held twice, for columns 0 and 1 (entries 4 to 13) and for columns 2 and 3
    // (entries 0 to 9), so that no chip drives more than two columns. acc_first is held once per
    // column, because it selects every accumulator bit.
    logic [31:0] group_i;
    logic [31:0] group_q;
    logic [19:0] pair_slice [2];
    logic        group_valid;
    logic        group_first;
    logic        tree_valid;
    logic        tree_first;
    logic [3:0]  acc_first;
    logic        dump_clk;

    always_ff @(posedge clk) begin
      group_i <= rot_i;
      group_q <= rot_q;
      for (int p = 0; p < 2; p++) begin
        pair_slice[p] <= track ? window[2 * (BASE_TRACK + 4 - 4 * p) +: 20] : window[2 * (BASE + 4 - 4 * p) +: 20];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid <= 1'b0;
        group_first <= 1'b0;
        tree_valid <= 1'b0;
        tree_first <= 1'b0;
        acc_first <= 4'd0;
      end else begin
        group_valid <= valid;
        group_first <= valid && first;
        tree_valid <= group_valid;
        tree_first <= group_first;
        acc_first <= {4{tree_first}};
      end
    end

    clk_gate u_dump_gate (
      .clk       (clk),
      .enable    (dump),
      .test_mode (test_mode),
      .gated_clk (dump_clk)
    );

    // COLUMNS
    for (genvar c = 0; c < 4; c++) begin : g_column
      localparam int J = 4 * g + c;

      logic take_cm;

      // A search column never adds CM and CL chips together: with a data symbol of -1 the CM
      // part cancels the CL part, so the combined mask is not offered.
      always_ff @(posedge clk) begin
        if (!track) begin
          take_cm <= replica_mode == MASK_CM;
        end else begin
          take_cm <= J == 5;
        end
      end

      corr_column u_column (
        .clk        (clk),
        .dump_clk   (dump_clk),
        .in_i       (group_i),
        .in_q       (group_q),
        .replica    (pair_slice[c / 2][4 * (1 - c % 2) +: 16]),
        .take_cm    (take_cm),
        .tree_valid (tree_valid),
        .acc_first  (acc_first[c]),
        .dump_i     (dump_i[J]),
        .dump_q     (dump_q[J])
      );
    end
  end

  // READOUT
  always_comb begin
    read_si = 16'd0;
    read_sq = 16'd0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (read_column == 6'(j)) begin
        read_si = dump_i[j];
        read_sq = dump_q[j];
      end
    end
  end

endmodule
