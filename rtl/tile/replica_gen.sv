// Replica window and its shadow, fed by two code generators.
module replica_gen
  import l2c_pkg::*;
#(
  parameter int FIRST_USED = 8 * PREROLL - 2 * COLUMNS + 2    // oldest window entry a column reads
)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // CONTEXT LOAD AND PRE-ROLL
  input  logic                           load,
  input  logic                           load_generator,
  input  logic [2:0]                     load_word,
  input  logic [63:0]                    load_data,
  input  logic                           preroll,
  input  logic                           preroll_generator,
  output logic [1:0]                     generator_ready,    // pre-roll done, waiting for its pass

  // PASS, CYCLE t+2
  input  logic                           run_valid,
  input  logic                           run_first,
  input  logic                           run_continue,
  input  logic                           run_generator,
  output logic [2*WINDOW-1:2*FIRST_USED] window,             // entry i is r(8t - 8 PREROLL + i) in cycle t+3

  // STATE FOR WRITE-BACK
  input  logic                           snapshot,
  input  logic                           snapshot_generator,
  output logic [31:0]                    snap_phase,
  output logic                           snap_parity,
  output logic [26:0]                    snap_cm_state,
  output logic [13:0]                    snap_cm_count,
  output logic [26:0]                    snap_cl_state,
  output logic [19:0]                    snap_cl_count
);

  localparam int SHADOW_BITS = 16 * PREROLL;
  localparam int COUNT_BITS = $clog2(PREROLL + 1);

  // GENERATORS
  logic [15:0]           chunk [2];
  logic [31:0]           phase [2];
  logic                  parity [2];
  logic [26:0]           cm_state [2];
  logic [13:0]           cm_count [2];
  logic [26:0]           cl_state [2];
  logic [19:0]           cl_count [2];
  logic [1:0]            multiples_ready;
  logic [COUNT_BITS-1:0] preroll_count [2];
  logic [1:0]            preroll_active;
  logic [1:0]            generator_step;

  for (genvar g = 0; g < 2; g++) begin : g_generator
    assign preroll_active[g] = preroll_count[g] != '0;
    assign generator_step[g] = (run_valid && run_generator == 1'(g)) || preroll_active[g];

    code_gen u_code_gen (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .load       (load && load_generator == 1'(g)),
      .load_word  (load_word),
      .load_data  (load_data),
      .ready      (multiples_ready[g]),
      .step       (generator_step[g]),
      .chunk      (chunk[g]),
      .phase      (phase[g]),
      .parity     (parity[g]),
      .cm_state   (cm_state[g]),
      .cm_count   (cm_count[g]),
      .cl_state   (cl_state[g]),
      .cl_count   (cl_count[g])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        preroll_count[g] <= '0;
        generator_ready[g] <= 1'b0;
      end else begin
        if (preroll && preroll_generator == 1'(g)) begin
          preroll_count[g] <= COUNT_BITS'(PREROLL);
        end else if (preroll_active[g]) begin
          preroll_count[g] <= preroll_count[g] - COUNT_BITS'(1);
        end

        if (preroll_count[g] == COUNT_BITS'(1)) begin
          generator_ready[g] <= 1'b1;
        end else if ((run_valid && run_first && run_generator == 1'(g)) || (load && load_generator == 1'(g))) begin
          generator_ready[g] <= 1'b0;
        end
      end
    end
  end

  // WINDOW AND SHADOW
  // A pass that continues the previous one on the same generator keeps shifting the window,
  // because its pre-roll samples are the previous pass's last ones.
  logic [15:0]                       run_chunk;
  logic [15:0]                       preroll_chunk;
  logic [SHADOW_BITS-1:2*FIRST_USED] shadow;
  logic                              shadow_clk;

  assign run_chunk = run_generator ? chunk[1] : chunk[0];
  assign preroll_chunk = preroll_active[1] ? chunk[1] : chunk[0];

  always_ff @(posedge clk) begin
    if (run_valid) begin
      if (run_first && !run_continue) begin
        window <= {run_chunk, shadow};
      end else begin
        window <= {run_chunk, window[2*WINDOW-1:2*FIRST_USED+16]};
      end
    end
  end

  clk_gate u_shadow_gate (
    .clk       (clk),
    .enable    (|preroll_active),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {preroll_chunk, shadow[SHADOW_BITS-1:2*FIRST_USED+16]};
  end

  // SNAPSHOT
  logic snapshot_clk;

  clk_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_phase <= phase[snapshot_generator];
    snap_parity <= parity[snapshot_generator];
    snap_cm_state <= cm_state[snapshot_generator];
    snap_cm_count <= cm_count[snapshot_generator];
    snap_cl_state <= cl_state[snapshot_generator];
    snap_cl_count <= cl_count[snapshot_generator];
  end

  // CHECKS
  // Column COLUMNS-1 reads the replica 2 (COLUMNS-1) samples before the pass, which the pre-roll
  // must have made.
  if (8 * PREROLL < 2 * (COLUMNS - 1)) begin : g_preroll_depth
    $fatal(1, "pre-roll of %0d cycles is short of column %0d", PREROLL, COLUMNS - 1);
  end

  // A check judges the state only from the eighth edge after reset, so that nothing before the
  // first reset is judged when a simulation starts from random values. The edges are counted,
  // because a ##8 delay starts a thread in every cycle and costs far more simulation time. The
  // count is kept from synthesis and starts at 0, so a random start opens no check early.
`ifndef SYNTHESIS
  logic [3:0] edges_since_reset = '0;   // saturates at 8

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset <= '0;
    end else if (edges_since_reset != 4'd8) begin
      edges_since_reset <= edges_since_reset + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   edges_since_reset == 4'd8 |-> ~(preroll_active[0] && preroll_active[1]))
    else $error("both generators pre-roll at once");
  assert property (@(posedge clk) disable iff (!rst_n)
                   edges_since_reset == 4'd8 |-> ~(preroll && ~multiples_ready[preroll_generator]))
    else $error("pre-roll before the code frequency multiples are ready");
  assert property (@(posedge clk) disable iff (!rst_n)
                   edges_since_reset == 4'd8 |-> ~(run_valid && preroll_active[run_generator]))
    else $error("generator runs a pass during its pre-roll");
`endif

endmodule
