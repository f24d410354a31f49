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

endmodule
