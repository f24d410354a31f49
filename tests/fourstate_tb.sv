// Four-state reset check of l2c_corr: no control output stays unknown once the resets are released.
module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l2c_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real SMP_PERIOD = 61.095;
  localparam real RING_PERIOD = 20.0;
  localparam int SETTLE_CORE_CYCLES = 16;
  localparam int SETTLE_RING_CYCLES = 4;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int REPORTED = 10;

  // DESIGN PORTS
  logic                       clk_core;
  logic                       clk_smp;
  logic                       clk_ring;
  logic                       rst_core_n;
  logic                       rst_smp_n;
  logic                       rst_ring_n;
  logic [3:0]                 smp_data;
  logic                       smp_strobe;
  logic [7:0]                 ring_in_data;
  logic                       ring_in_valid;
  logic [7:0]                 ring_out_data;
  logic                       ring_out_valid;
  logic [63:0]                aid_data;
  logic                       aid_valid;
  logic                       aid_ready;
  logic [63:0]                meas_data;
  logic                       meas_valid;
  logic                       meas_ready;
  logic                       scan_en;
  logic                       test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  l2c_corr dut (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_ring_n     (rst_ring_n),
    .smp_data       (smp_data),
    .smp_strobe     (smp_strobe),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .aid_data       (aid_data),
    .aid_valid      (aid_valid),
    .aid_ready      (aid_ready),
    .meas_data      (meas_data),
    .meas_valid     (meas_valid),
    .meas_ready     (meas_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Each clock is unknown until it starts, after the resets have been asserted, because the
  // design's assertions count an edge under an unknown reset as a failure.
  initial begin
    clk_core = 1'bx;
    #(0.3);
    forever begin
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    clk_smp = 1'bx;
    #(0.7);
    forever begin
      clk_smp = 1'b0;
      #(SMP_PERIOD / 2.0);
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    clk_ring = 1'bx;
    #(0.5);
    forever begin
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
    end
  end

  // JUDGING
  string phase = "";
  int    checks = 0;
  int    unknowns = 0;

  function automatic void judge(string port, logic unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORTED) begin
        $error("fourstate: %s unknown %s at %0t", port, phase, $realtime);
      end
    end
  endfunction

  // Data buses count only with their valid.
  always @(posedge clk_core) begin
    if (phase != "") begin
      judge("aid_ready", $isunknown(aid_ready));
      judge("meas_valid", $isunknown(meas_valid));
      judge("meas_data", meas_valid === 1'b1 && $isunknown(meas_data));
      judge("scan_out", $isunknown(scan_out));
    end
  end

  always @(posedge clk_ring) begin
    if (phase != "") begin
      judge("ring_out_valid", $isunknown(ring_out_valid));
      judge("ring_out_data", ring_out_valid === 1'b1 && $isunknown(ring_out_data));
    end
  end

  // SAMPLES
  // Strobes and samples are drawn at random; without a strobe the data is unknown.
  bit samples_on = 1'b0;

  always @(negedge clk_smp) begin
    logic strobe;
    if (samples_on) begin
      strobe = 1'($urandom);
      smp_strobe <= strobe;
      smp_data <= strobe ? 4'($urandom) : 4'bx;
    end
  end

  // RING
  // A read of the ID register, one byte a cycle. The node answers it with the previous result.
  task automatic ring_read_id();
    logic [7:0] packet [7] = '{8'h21, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (packet[i]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = packet[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_core_n = 1'bx;
    rst_smp_n = 1'bx;
    rst_ring_n = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    smp_strobe = 1'bx;
    smp_data = 'x;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    aid_valid = 1'bx;
    aid_data = 'x;
    meas_ready = 1'bx;
    scan_in = 'x;

    #(0.1);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    smp_strobe = 1'b0;
    ring_in_valid = 1'b0;
    aid_valid = 1'b0;
    meas_ready = 1'b1;

    // The resets are held for four periods of the slowest clock and released apart.
    #(4 * SMP_PERIOD);
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    #(13.9);
    rst_smp_n = 1'b1;

    repeat (SETTLE_RING_CYCLES) @(posedge clk_ring);
    repeat (SETTLE_CORE_CYCLES) @(posedge clk_core);
    phase = "after the resets";
    repeat (4) @(posedge clk_core);

    phase = "in idle traffic";
    samples_on = 1'b1;
    ring_read_id();
    repeat (8) @(posedge clk_ring);
    ring_read_id();
    repeat (IDLE_CORE_CYCLES) @(posedge clk_core);

    if (unknowns > 0) begin
      $fatal(1, "fourstate: FAIL %0d of %0d checks found an unknown output", unknowns, checks);
    end
    $display("fourstate: PASS %0d checks, no unknown output", checks);
    $finish;
  end

endmodule
