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

endmodule
