// Correlator tile: twelve channels replayed through the code-phase column array.
module corr_tile
  import l2c_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,

  // REPLAY
  input  logic                        rpl_frame,
  output logic                        rpl_req,
  output logic [15:0]                 rpl_addr,
  input  logic                        rpl_valid,
  input  logic                        rpl_stale,
  input  logic [255:0]                rpl_data,
  input  logic [15:0]                 rpl_wptr,

  // COMMANDS
  input  logic                        cmd_valid,
  input  logic [31:0]                 cmd_data,
  output logic                        cmd_ready,

  // EVENTS
  output logic                        evt_valid,
  output logic [31:0]                 evt_data,
  input  logic                        evt_ready,

  // SCAN
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET TREE
  // The reset port goes to one flop, which feeds one copy per unit. Every unit, the port flops
  // included, therefore enters and leaves reset two cycles after the pin. The copies are equal
  // registers and must not be merged.
  logic rst_port_n;
  logic rst_replay_n;
  logic rst_pipeline_n;
  logic rst_replica_n;
  logic rst_array_n;
  logic rst_sequencer_n;
  logic rst_words_n;
  logic rst_dump_n;
  logic rst_interface_n;

  always_ff @(posedge clk_core) begin
    rst_port_n <= rst_core_n;
    rst_replay_n <= rst_port_n;
    rst_pipeline_n <= rst_port_n;
    rst_replica_n <= rst_port_n;
    rst_array_n <= rst_port_n;
    rst_sequencer_n <= rst_port_n;
    rst_words_n <= rst_port_n;
    rst_dump_n <= rst_port_n;
    rst_interface_n <= rst_port_n;
  end

  // REPLAY INPUT
  logic        slot;
  logic        follow_slot;
  logic        pass_go;
  logic [15:0] pass_word;
  logic        pass_requested;
  logic        data_start;
  logic        data_active;
  logic [8:0]  data_cycle;
  logic        pass_stale;
  logic [31:0] samples;

  replay_in u_replay_in (
    .clk            (clk_core),
    .rst_n          (rst_replay_n),
    .rst_port_n     (rst_port_n),
    .test_mode      (test_mode),
    .rpl_frame      (rpl_frame),
    .rpl_req        (rpl_req),
    .rpl_addr       (rpl_addr),
    .rpl_valid      (rpl_valid),
    .rpl_stale      (rpl_stale),
    .rpl_data       (rpl_data),
    .pass_go        (pass_go),
    .pass_word      (pass_word),
    .slot           (slot),
    .follow_slot    (follow_slot),
    .pass_requested (pass_requested),
    .data_start     (data_start),
    .data_active    (data_active),
    .data_cycle     (data_cycle),
    .pass_stale     (pass_stale),
    .samples        (samples)
  );

  // PASS PIPELINE CONTROL
  // Stage n carries block t in cycle t+n.
  logic       pass_generator;
  logic       pass_continue;
  logic       pass_track;
  logic [1:0] pass_replica_mode;
  logic       pass_done;
  logic       pass_end;
  logic [6:1] stage_valid;
  logic [6:1] stage_last;
  logic [3:1] stage_first;
  logic [2:1] stage_generator;
  logic [2:1] stage_continue;
  logic [3:1] stage_track;
  logic [1:0] stage_replica_mode [1:3];

  assign pass_done = data_active && data_cycle == 9'd511;

  always_ff @(posedge clk_core) begin
    if (!rst_pipeline_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_first <= '0;
      pass_end <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], data_active};
      stage_last <= {stage_last[5:1], pass_done};
      stage_first <= {stage_first[2:1], data_start};
      pass_end <= pass_done;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_generator <= {stage_generator[1], pass_generator};
    stage_continue <= {stage_continue[1], pass_continue};
    stage_track <= {stage_track[2:1], pass_track};
    stage_replica_mode[1] <= pass_replica_mode;
    stage_replica_mode[2] <= stage_replica_mode[1];
    stage_replica_mode[3] <= stage_replica_mode[2];
  end

  // CARRIER WIPE-OFF
  logic [31:0] start_phase;
  logic [31:0] start_freq;
  logic [31:0] carrier_freq;
  logic [23:0] carrier_index;
  logic [31:0] samples_delayed;
  logic [31:0] rot_i;
  logic [31:0] rot_q;

  carrier_nco u_carrier_nco (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .start       (data_start),
    .start_phase (start_phase),
    .start_freq  (start_freq),
    .freq        (carrier_freq),
    .index       (carrier_index)
  );

  always_ff @(posedge clk_core) begin
    samples_delayed <= samples;
  end

  rotator u_rotator (
    .clk     (clk_core),
    .samples (samples_delayed),
    .index   (carrier_index),
    .rot_i   (rot_i),
    .rot_q   (rot_q)
  );

  // REPLICA
  // No column reads the window entries below FIRST_USED, so they are not stored.
  localparam int FIRST_USED = 8 * PREROLL - 2 * COLUMNS + 2;

  logic                           replica_load;
  logic                           replica_load_generator;
  logic [2:0]                     replica_load_word;
  logic [63:0]                    replica_load_data;
  logic                           replica_preroll;
  logic                           replica_preroll_generator;
  logic [1:0]                     generator_ready;
  logic                           snapshot;
  logic                           snapshot_generator;
  logic [31:0]                    snap_phase;
  logic                           snap_parity;
  logic [26:0]                    snap_cm_state;
  logic [13:0]                    snap_cm_count;
  logic [26:0]                    snap_cl_state;
  logic [19:0]                    snap_cl_count;
  logic [2*WINDOW-1:2*FIRST_USED] window;

  replica_gen #(
    .FIRST_USED (FIRST_USED)
  ) u_replica_gen (
    .clk                (clk_core),
    .rst_n              (rst_replica_n),
    .test_mode          (test_mode),
    .load               (replica_load),
    .load_generator     (replica_load_generator),
    .load_word          (replica_load_word),
    .load_data          (replica_load_data),
    .preroll            (replica_preroll),
    .preroll_generator  (replica_preroll_generator),
    .generator_ready    (generator_ready),
    .run_valid          (stage_valid[2]),
    .run_first          (stage_first[2]),
    .run_continue       (stage_continue[2]),
    .run_generator      (stage_generator[2]),
    .window             (window),
    .snapshot           (snapshot),
    .snapshot_generator (snapshot_generator),
    .snap_phase         (snap_phase),
    .snap_parity        (snap_parity),
    .snap_cm_state      (snap_cm_state),
    .snap_cm_count      (snap_cm_count),
    .snap_cl_state      (snap_cl_state),
    .snap_cl_count      (snap_cl_count)
  );

  // CORRELATOR ARRAY
  logic        dump;
  logic [5:0]  read_column;
  logic [15:0] read_si;
  logic [15:0] read_sq;

  corr_array #(
    .FIRST_USED (FIRST_USED)
  ) u_corr_array (
    .clk          (clk_core),
    .rst_n        (rst_array_n),
    .test_mode    (test_mode),
    .rot_i        (rot_i),
    .rot_q        (rot_q),
    .window       (window),
    .valid        (stage_valid[3]),
    .first        (stage_first[3]),
    .track        (stage_track[3]),
    .replica_mode (stage_replica_mode[3]),
    .dump         (dump),
    .read_column  (read_column),
    .read_si      (read_si),
    .read_sq      (read_sq)
  );

  // CHANNEL SEQUENCER
  logic                     run;
  logic [31:0]              cycle_count;
  logic [31:0]              pass_count;
  logic                     ctx_req;
  logic                     ctx_lock;
  logic                     ctx_we;
  logic [6:0]               ctx_addr;
  logic [63:0]              ctx_wdata;
  logic                     ctx_gnt;
  logic [63:0]              ctx_rdata;
  logic [TILE_CHANNELS-1:0] search_running;
  logic                     command_track;
  logic [3:0]               command_number;
  logic                     dump_idle;
  logic                     handover;
  logic                     done_track;
  logic [3:0]               done_channel;
  logic [3:0]               done_number;
  logic [15:0]              done_word;
  logic [4:0]               done_bin;
  logic                     done_first_ms;
  logic                     done_last_ms;
  logic                     done_last;
  logic                     done_stale;
  logic [31:0]              done_phase;
  logic [31:0]              done_code_phase;
  logic [14:0]              done_code_count;
  logic [31:0]              done_stamp;

  chan_seq u_chan_seq (
    .clk                       (clk_core),
    .rst_n                     (rst_sequencer_n),
    .rst_words_n               (rst_words_n),
    .test_mode                 (test_mode),
    .rpl_wptr                  (rpl_wptr),
    .run                       (run),
    .cycle_count               (cycle_count),
    .ctx_req                   (ctx_req),
    .ctx_lock                  (ctx_lock),
    .ctx_we                    (ctx_we),
    .ctx_addr                  (ctx_addr),
    .ctx_wdata                 (ctx_wdata),
    .ctx_gnt                   (ctx_gnt),
    .ctx_rdata                 (ctx_rdata),
    .search_running            (search_running),
    .command_track             (command_track),
    .command_number            (command_number),
    .slot                      (slot),
    .follow_slot               (follow_slot),
    .pass_requested            (pass_requested),
    .pass_go                   (pass_go),
    .pass_word                 (pass_word),
    .data_start                (data_start),
    .data_active               (data_active),
    .data_cycle                (data_cycle),
    .pass_stale                (pass_stale),
    .pass_generator            (pass_generator),
    .pass_continue             (pass_continue),
    .pass_track                (pass_track),
    .pass_replica_mode         (pass_replica_mode),
    .start_phase               (start_phase),
    .start_freq                (start_freq),
    .carrier_freq              (carrier_freq),
    .replica_load              (replica_load),
    .replica_load_generator    (replica_load_generator),
    .replica_load_word         (replica_load_word),
    .replica_load_data         (replica_load_data),
    .replica_preroll           (replica_preroll),
    .replica_preroll_generator (replica_preroll_generator),
    .generator_ready           (generator_ready),
    .snapshot                  (snapshot),
    .snapshot_generator        (snapshot_generator),
    .snap_phase                (snap_phase),
    .snap_parity               (snap_parity),
    .snap_cm_state             (snap_cm_state),
    .snap_cm_count             (snap_cm_count),
    .snap_cl_state             (snap_cl_state),
    .snap_cl_count             (snap_cl_count),
    .dump_idle                 (dump_idle),
    .handover                  (handover),
    .done_track                (done_track),
    .done_channel              (done_channel),
    .done_number               (done_number),
    .done_word                 (done_word),
    .done_bin                  (done_bin),
    .done_first_ms             (done_first_ms),
    .done_last_ms              (done_last_ms),
    .done_last                 (done_last),
    .done_stale                (done_stale),
    .done_phase                (done_phase),
    .done_code_phase           (done_code_phase),
    .done_code_count           (done_code_count),
    .done_stamp                (done_stamp)
  );

  // DUMP UNIT
  logic        record_valid;
  logic        record_track;
  logic [2:0]  record_index;
  logic [31:0] record_word;
  logic        record_done;

  dump_unit u_dump_unit (
    .clk             (clk_core),
    .rst_n           (rst_dump_n),
    .test_mode       (test_mode),
    .pass_end        (pass_end),
    .acc_last        (stage_valid[6] && stage_last[6]),
    .pass_track      (done_track),
    .pass_channel    (done_channel),
    .pass_number     (done_number),
    .pass_word       (done_word),
    .pass_bin        (done_bin),
    .pass_first_ms   (done_first_ms),
    .pass_last_ms    (done_last_ms),
    .pass_last       (done_last),
    .pass_stale      (done_stale),
    .pass_phase      (done_phase),
    .pass_code_phase (done_code_phase),
    .pass_code_count (done_code_count),
    .pass_stamp      (done_stamp),
    .pass_count      (pass_count),
    .idle            (dump_idle),
    .handover        (handover),
    .dump            (dump),
    .read_column     (read_column),
    .read_si         (read_si),
    .read_sq         (read_sq),
    .record_valid    (record_valid),
    .record_track    (record_track),
    .record_index    (record_index),
    .record_word     (record_word),
    .record_done     (record_done)
  );

  // COMMANDS, EVENTS AND REGISTERS
  tile_if u_tile_if (
    .clk            (clk_core),
    .rst_n          (rst_interface_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_ready      (evt_ready),
    .ctx_req        (ctx_req),
    .ctx_lock       (ctx_lock),
    .ctx_we         (ctx_we),
    .ctx_addr       (ctx_addr),
    .ctx_wdata      (ctx_wdata),
    .ctx_gnt        (ctx_gnt),
    .ctx_rdata      (ctx_rdata),
    .search_running (search_running),
    .command_track  (command_track),
    .command_number (command_number),
    .record_valid   (record_valid),
    .record_track   (record_track),
    .record_index   (record_index),
    .record_word    (record_word),
    .record_done    (record_done),
    .pass_done      (pass_done),
    .pass_stale     (pass_stale),
    .run            (run),
    .cycle_count    (cycle_count),
    .pass_count     (pass_count)
  );

endmodule
