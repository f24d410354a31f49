// L2C correlator top: sample buffer, replay, loop engine and four tiles.
module l2c_corr
  import l2c_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_smp,
  input  logic                       clk_ring,
  input  logic                       rst_core_n,
  input  logic                       rst_smp_n,
  input  logic                       rst_ring_n,

  // SAMPLES
  input  logic [3:0]                 smp_data,
  input  logic                       smp_strobe,

  // REGISTER RING
  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,

  // L1 AID
  input  logic [63:0]                aid_data,
  input  logic                       aid_valid,
  output logic                       aid_ready,

  // MEASUREMENTS
  output logic [63:0]                meas_data,
  output logic                       meas_valid,
  input  logic                       meas_ready,

  // SCAN
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // RESET BRIDGES
  logic core_rst_n;                           // clk_core
  logic smp_rst_n;                            // clk_smp
  logic ring_rst_n;                           // clk_ring

  rst_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_smp_rst (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  rst_sync u_ring_rst (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // RESET HANDSHAKES
  // Each half of a crossing tells the other of its reset and waits for its acknowledge.
  logic front_rst_req;                        // clk_smp
  logic front_rst_ack;
  logic writer_rst_req;                       // clk_core
  logic writer_rst_ack;
  logic ring_rst_req;                         // clk_ring
  logic ring_rst_ack;
  logic bus_rst_req;                          // clk_core
  logic bus_rst_ack;

  logic [TILES-1:0] tile_rst_n;

  always_ff @(posedge clk_core) begin
    tile_rst_n <= {TILES{core_rst_n}};
  end

  // SAMPLE PATH
  logic [2:0]       wr_gray;
  logic [2:0]       rd_gray;
  logic [3:0][31:0] fifo_entries;
  logic [15:0]      fifo_drop_gray;
  logic             slot_odd;
  logic             wr_en;
  logic [1:0]       wr_bank;
  logic [7:0]       wr_row;
  logic [255:0]     wr_data;
  logic [15:0]      word_count;
  logic [31:0]      sample_count;
  logic [7:0]       epoch;
  logic [15:0]      smp_overflow;

  smp_front u_smp_front (
    .clk             (clk_smp),
    .rst_port_n      (rst_smp_n),
    .rst_n           (smp_rst_n),
    .test_mode       (test_mode),
    .rst_req         (front_rst_req),
    .rst_ack         (front_rst_ack),
    .core_rst_req    (writer_rst_req),
    .core_rst_ack    (writer_rst_ack),
    .smp_data        (smp_data),
    .smp_strobe      (smp_strobe),
    .wr_gray         (wr_gray),
    .rd_gray         (rd_gray),
    .entries         (fifo_entries),
    .drop_gray       (fifo_drop_gray)
  );

  buf_writer u_buf_writer (
    .clk             (clk_core),
    .rst_port_n      (rst_core_n),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .rst_req         (writer_rst_req),
    .rst_ack         (writer_rst_ack),
    .smp_rst_req     (front_rst_req),
    .smp_rst_ack     (front_rst_ack),
    .wr_gray         (wr_gray),
    .rd_gray         (rd_gray),
    .entries         (fifo_entries),
    .drop_gray       (fifo_drop_gray),
    .slot_odd        (slot_odd),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .word_count      (word_count),
    .sample_count    (sample_count),
    .epoch           (epoch),
    .overflow        (smp_overflow)
  );

  // REPLAY
  logic [TILES-1:0]       rpl_frame;
  logic [TILES-1:0]       rpl_req;
  logic [TILES-1:0][15:0] rpl_addr;
  logic [TILES-1:0]       rpl_valid;
  logic [TILES-1:0]       rpl_stale;
  logic [255:0]           rpl_data;
  logic                   rd_en;
  logic [1:0]             rd_bank;
  logic [7:0]             rd_row;
  logic                   rd_load;
  logic [255:0]           rd_data;

  sample_buffer u_buffer (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_row    (rd_row),
    .rd_load   (rd_load),
    .rd_data   (rd_data),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank),
    .wr_row    (wr_row),
    .wr_data   (wr_data)
  );

  replay_ctrl u_replay (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rpl_frame  (rpl_frame),
    .rpl_req    (rpl_req),
    .rpl_addr   (rpl_addr),
    .rpl_valid  (rpl_valid),
    .rpl_stale  (rpl_stale),
    .rpl_data   (rpl_data),
    .word_count (word_count),
    .slot_odd   (slot_odd),
    .rd_en      (rd_en),
    .rd_bank    (rd_bank),
    .rd_row     (rd_row),
    .rd_load    (rd_load),
    .rd_data    (rd_data)
  );

  // EVENTS AND MEASUREMENTS
  logic [TILES-1:0]        evt_valid;
  logic [TILES-1:0][31:0]  evt_data;
  logic [TILES-1:0]        evt_ready;
  logic                    trk_valid;
  logic                    trk_ready;
  logic [1:0]              trk_tile;
  logic [31:0]             trk_header;
  logic [223:0]            trk_words;
  logic [TILES-1:0]        srch_valid;
  logic [TILES-1:0][255:0] srch_words;
  logic [TILES-1:0]        srch_done;
  logic [TILES-1:0]        srch_lost;
  logic [TILES-1:0]        rsp_valid;
  logic [TILES-1:0][31:0]  rsp_data;
  logic                    mrec_valid;
  logic                    mrec_ready;
  logic [319:0]            mrec_words;
  logic [15:0]             meas_drops;

  evt_router u_evt_router (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_tile   (trk_tile),
    .trk_header (trk_header),
    .trk_words  (trk_words),
    .srch_valid (srch_valid),
    .srch_words (srch_words),
    .srch_done  (srch_done),
    .srch_lost  (srch_lost),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
  );

  meas_out u_meas_out (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .epoch       (epoch),
    .mrec_valid  (mrec_valid),
    .mrec_words  (mrec_words),
    .mrec_ready  (mrec_ready),
    .srch_valid  (srch_valid),
    .srch_words  (srch_words),
    .srch_done   (srch_done),
    .srch_lost   (srch_lost),
    .meas_data   (meas_data),
    .meas_valid  (meas_valid),
    .meas_ready  (meas_ready),
    .drops_total (meas_drops)
  );

  // LOOP ENGINE
  logic [15:0] gains;
  logic        st_req;
  logic        st_we;
  logic [6:0]  st_addr;
  logic [63:0] st_wdata;
  logic        st_ack;
  logic [63:0] st_rdata;
  logic        lcmd_valid;
  logic        lcmd_ready;
  logic [1:0]  lcmd_tile;
  logic [3:0]  lcmd_channel;
  logic [3:0]  lcmd_number;
  logic [31:0] lcmd_carrier;
  logic [31:0] lcmd_code;

  loop_engine u_loop (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .trk_valid    (trk_valid),
    .trk_ready    (trk_ready),
    .trk_tile     (trk_tile),
    .trk_header   (trk_header),
    .trk_words    (trk_words),
    .gains        (gains),
    .st_req       (st_req),
    .st_we        (st_we),
    .st_addr      (st_addr),
    .st_wdata     (st_wdata),
    .st_ack       (st_ack),
    .st_rdata     (st_rdata),
    .lcmd_valid   (lcmd_valid),
    .lcmd_ready   (lcmd_ready),
    .lcmd_tile    (lcmd_tile),
    .lcmd_channel (lcmd_channel),
    .lcmd_number  (lcmd_number),
    .lcmd_carrier (lcmd_carrier),
    .lcmd_code    (lcmd_code),
    .mrec_valid   (mrec_valid),
    .mrec_ready   (mrec_ready),
    .mrec_words   (mrec_words)
  );

  // AID INPUT
  logic [TILES-1:0] search_valid;
  logic [31:0]      search_word;
  logic             search_last;
  logic             search_next;
  logic [15:0]      aid_drops;

  aid_in u_aid_in (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .aid_data   (aid_data),
    .aid_valid  (aid_valid),
    .aid_ready  (aid_ready),
    .cmd_valid  (search_valid),
    .cmd_word   (search_word),
    .cmd_last   (search_last),
    .cmd_next   (search_next),
    .drops      (aid_drops)
  );

  // REGISTER RING
  logic        hs_req;
  logic        hs_write;
  logic [15:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic [TILES-1:0] reg_valid;
  logic [31:0]      reg_word;
  logic             reg_last;
  logic             reg_next;

  ring_if u_ring_if (
    .clk             (clk_ring),
    .rst_port_n      (rst_ring_n),
    .rst_n           (ring_rst_n),
    .test_mode       (test_mode),
    .rst_req         (ring_rst_req),
    .rst_ack         (ring_rst_ack),
    .core_rst_req    (bus_rst_req),
    .core_rst_ack    (bus_rst_ack),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .req             (hs_req),
    .hs_write        (hs_write),
    .hs_addr         (hs_addr),
    .hs_wdata        (hs_wdata),
    .ack             (hs_ack),
    .hs_rdata        (hs_rdata)
  );

  reg_bus u_reg_bus (
    .clk             (clk_core),
    .rst_port_n      (rst_core_n),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .rst_req         (bus_rst_req),
    .rst_ack         (bus_rst_ack),
    .ring_rst_req    (ring_rst_req),
    .ring_rst_ack    (ring_rst_ack),
    .req             (hs_req),
    .hs_write        (hs_write),
    .hs_addr         (hs_addr),
    .hs_wdata        (hs_wdata),
    .ack             (hs_ack),
    .hs_rdata        (hs_rdata),
    .epoch           (epoch),
    .sample_count    (sample_count),
    .meas_drops      (meas_drops),
    .smp_overflow    (smp_overflow),
    .aid_drops       (aid_drops),
    .gains           (gains),
    .st_req          (st_req),
    .st_we           (st_we),
    .st_addr         (st_addr),
    .st_wdata        (st_wdata),
    .st_ack          (st_ack),
    .st_rdata        (st_rdata),
    .cmd_valid       (reg_valid),
    .cmd_word        (reg_word),
    .cmd_last        (reg_last),
    .cmd_next        (reg_next),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data)
  );

  // TILE COMMANDS
  logic [TILES-1:0]       cmd_valid;
  logic [TILES-1:0][31:0] cmd_data;
  logic [TILES-1:0]       cmd_ready;
  logic [TILES-1:0]       loop_done;
  logic [TILES-1:0]       reg_taken;
  logic [TILES-1:0]       search_taken;

  for (genvar t = 0; t < TILES; t++) begin : g_cmd
    cmd_arbiter u_cmd_arbiter (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .loop_valid   (lcmd_valid && lcmd_tile == 2'(t)),
      .loop_channel (lcmd_channel),
      .loop_number  (lcmd_number),
      .loop_carrier (lcmd_carrier),
      .loop_code    (lcmd_code),
      .loop_done    (loop_done[t]),
      .reg_valid    (reg_valid[t]),
      .reg_word     (reg_word),
      .reg_last     (reg_last),
      .reg_next     (reg_taken[t]),
      .search_valid (search_valid[t]),
      .search_word  (search_word),
      .search_last  (search_last),
      .search_next  (search_taken[t]),
      .cmd_valid    (cmd_valid[t]),
      .cmd_data     (cmd_data[t]),
      .cmd_ready    (cmd_ready[t])
    );
  end

  assign lcmd_ready = |loop_done;
  assign reg_next = |reg_taken;
  assign search_next = |search_taken;

  // TILES
  corr_tile u_tile0 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[0]),
    .rpl_frame  (rpl_frame[0]),
    .rpl_req    (rpl_req[0]),
    .rpl_addr   (rpl_addr[0]),
    .rpl_valid  (rpl_valid[0]),
    .rpl_stale  (rpl_stale[0]),
    .rpl_data   (rpl_data),
    .rpl_wptr   (word_count),
    .cmd_valid  (cmd_valid[0]),
    .cmd_data   (cmd_data[0]),
    .cmd_ready  (cmd_ready[0]),
    .evt_valid  (evt_valid[0]),
    .evt_data   (evt_data[0]),
    .evt_ready  (evt_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:0]),
    .scan_out   (scan_out[11:0])
  );

  corr_tile u_tile1 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[1]),
    .rpl_frame  (rpl_frame[1]),
    .rpl_req    (rpl_req[1]),
    .rpl_addr   (rpl_addr[1]),
    .rpl_valid  (rpl_valid[1]),
    .rpl_stale  (rpl_stale[1]),
    .rpl_data   (rpl_data),
    .rpl_wptr   (word_count),
    .cmd_valid  (cmd_valid[1]),
    .cmd_data   (cmd_data[1]),
    .cmd_ready  (cmd_ready[1]),
    .evt_valid  (evt_valid[1]),
    .evt_data   (evt_data[1]),
    .evt_ready  (evt_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:12]),
    .scan_out   (scan_out[23:12])
  );

  corr_tile u_tile2 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[2]),
    .rpl_frame  (rpl_frame[2]),
    .rpl_req    (rpl_req[2]),
    .rpl_addr   (rpl_addr[2]),
    .rpl_valid  (rpl_valid[2]),
    .rpl_stale  (rpl_stale[2]),
    .rpl_data   (rpl_data),
    .rpl_wptr   (word_count),
    .cmd_valid  (cmd_valid[2]),
    .cmd_data   (cmd_data[2]),
    .cmd_ready  (cmd_ready[2]),
    .evt_valid  (evt_valid[2]),
    .evt_data   (evt_data[2]),
    .evt_ready  (evt_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[35:24]),
    .scan_out   (scan_out[35:24])
  );

  corr_tile u_tile3 (
    .clk_core   (clk_core),
    .rst_core_n (tile_rst_n[3]),
    .rpl_frame  (rpl_frame[3]),
    .rpl_req    (rpl_req[3]),
    .rpl_addr   (rpl_addr[3]),
    .rpl_valid  (rpl_valid[3]),
    .rpl_stale  (rpl_stale[3]),
    .rpl_data   (rpl_data),
    .rpl_wptr   (word_count),
    .cmd_valid  (cmd_valid[3]),
    .cmd_data   (cmd_data[3]),
    .cmd_ready  (cmd_ready[3]),
    .evt_valid  (evt_valid[3]),
    .evt_data   (evt_data[3]),
    .evt_ready  (evt_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:36]),
    .scan_out   (scan_out[47:36])
  );

  // Chains of the top's own flops are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:48] = '0;

endmodule
