// Array of code-phase columns in groups of four, each group with its own copy of the inputs.
module corr_array
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core_n,
  input  logic                test_mode,

  // BLOCK t IN CYCLE t+3
  input  logic [31:0]         rot_i,
  input  logic [31:0]         rot_q,
  input  logic [2*WINDOW-1:0] window,
  input  logic                valid,
  input  logic                first,
  input  logic                track,
  input  logic [1:0]          replica_mode,

  // DUMP READOUT
  input  logic                dump,
  input  logic [5:0]          read_column,
  output logic [16:0]         read_si,
  output logic [16:0]         read_sq
);

  // The two oldest window samples are only there to keep the window a whole number of blocks.
  localparam int SPARE = 8 * PREROLL - 2 * COLUMNS + 2;

  logic unused_window;
  assign unused_window = ^window[2*SPARE-1:0];

  logic [16:0] dump_i [COLUMNS];
  logic [16:0] dump_q [COLUMNS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // Group g takes r(8t-8g-6) to r(8t-8g+7); in a tracking pass group 1 takes group 0's slice.
    localparam int BASE = 8 * PREROLL - 8 * g - 6;
    localparam int BASE_TRACK = (g == 1) ? 8 * PREROLL - 6 : BASE;

    // GROUP REGISTERS
    logic [31:0] group_i;
    logic [31:0] group_q;
    logic [27:0] group_slice;
    logic        group_valid;
    logic        group_first;
    logic        group_track;
    logic [1:0]  group_mode;
    logic        tree_valid;
    logic        tree_first;
    logic        acc_first;
    logic        dump_clk;

    always_ff @(posedge clk) begin
      group_i <= rot_i;
      group_q <= rot_q;
      group_slice <= track ? window[2*BASE_TRACK +: 28] : window[2*BASE +: 28];
      group_track <= track;
      group_mode <= replica_mode;
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        group_valid <= 1'b0;
        group_first <= 1'b0;
        tree_valid <= 1'b0;
        tree_first <= 1'b0;
        acc_first <= 1'b0;
      end else begin
        group_valid <= valid;
        group_first <= valid && first;
        tree_valid <= group_valid;
        tree_first <= group_first;
        acc_first <= tree_first;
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

      logic [1:0] mask;

      always_comb begin
        if (!group_track) begin
          mask = group_mode;
        end else if (J <= 2) begin
          mask = MASK_CL;
        end else if (J == 5) begin
          mask = MASK_CM;
        end else begin
          mask = MASK_COMBINED;
        end
      end

      corr_column u_column (
        .clk        (clk),
        .dump_clk   (dump_clk),
        .in_i       (group_i),
        .in_q       (group_q),
        .replica    (group_slice[2*(6-2*c) +: 16]),
        .mask       (mask),
        .tree_valid (tree_valid),
        .acc_first  (acc_first),
        .dump_i     (dump_i[J]),
        .dump_q     (dump_q[J])
      );
    end
  end

  // READOUT
  always_comb begin
    read_si = 17'd0;
    read_sq = 17'd0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (read_column == 6'(j)) begin
        read_si = dump_i[j];
        read_sq = dump_q[j];
      end
    end
  end

endmodule
