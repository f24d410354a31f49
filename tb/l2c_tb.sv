module l2c_tb;
  import l2c_pkg::*;
  import l2c_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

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

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_LOOP_GAINS = 16'h0002;
  localparam bit [15:0] REG_STATUS = 16'h0003;
  localparam bit [15:0] REG_SAMPLE_COUNT = 16'h0004;
  localparam bit [15:0] REG_MEAS_DROPS = 16'h0005;
  localparam bit [15:0] REG_SMP_OVERFLOW = 16'h0006;
  localparam bit [15:0] REG_AID_DROPS = 16'h0007;
  localparam bit [7:0] TILE_ID = 8'h00;
  localparam bit [7:0] TILE_CTRL = 8'h01;
  localparam bit [7:0] TILE_PASS_COUNT = 8'h02;
  localparam bit [7:0] TILE_CYCLE_COUNT = 8'h03;
  localparam bit [7:0] TILE_SEARCH_DROPS = 8'h04;
  localparam bit [7:0] TILE_STALE_PASSES = 8'h05;
  localparam int SEARCH_MODE0 = 0;   // replica mode of a search: CL only, as 2 and 3
  localparam int SEARCH_CM = 1;
  localparam int SEARCH_CL = 2;
  localparam bit [15:0] GAINS_RESET = 16'h3442;
  localparam bit [15:0] GAINS_OTHER = 16'h2242;   // kp 2, ki 4, kf 2, kd 2

  bit [15:0] loop_gains = GAINS_RESET;   // LOOP_GAINS as the bench last wrote it

  // CLOCKS
  localparam real SMP_NOMINAL = 61.095;
  localparam real RING_NOMINAL = 20.0;

  real core_period = 1.111;
  real smp_period = SMP_NOMINAL;
  real ring_period = RING_NOMINAL;
  real fast_smp = 0.5;      // clk_smp period where a run needs samples quickly
  real fill_smp = 0.25;     // clk_smp period of the long fills
  real fast_ring = 1.0;
  real loss_smp = 0.05;     // clk_smp period of the runs of lost entries
  bit  nominal = 1'b0;      // every clock at its nominal period from reset on
  bit  core_stopped = 1'b0; // clk_core held low from its next falling edge
  longint cycle = 0;

  // Half periods are rounded up to the picosecond, so that no clock runs faster than its period.
  function automatic real half_period(real period);
    return $ceil(period * 500.0 - 0.001) / 1000.0;
  endfunction

  // Times of each clock's last and next edge
  real core_edges [2] = '{-1.0, -1.0};
  real smp_edges [2] = '{-1.0, -1.0};
  real ring_edges [2] = '{-1.0, -1.0};

  function automatic bit at_edge(real now, real edges [2]);
    foreach (edges[k]) begin
      if (now > edges[k] - 0.0005 && now < edges[k] + 0.0005) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    clk_core = 1'b0;
    forever begin
      if (!clk_core && core_stopped) begin
        wait (!core_stopped);
      end
      core_edges[1] = $realtime + half_period(core_period);
      #(half_period(core_period));
      clk_core = ~clk_core;
      core_edges[0] = $realtime;
    end
  end

  // clk_smp and clk_ring stop low while nothing needs them, to save simulation time. A run
  // that needs every clock running sets clocks_always.
  bit clocks_always = 1'b0;
  logic smp_active;
  bit ring_active = 1'b0;
  bit ring_keep = 1'b0;   // clk_ring runs between accesses too
  int smp_tail = 0;
  int ring_tail = 0;

  initial begin
    clk_smp = 1'b0;
    forever begin
      if (!clk_smp && !(clocks_always || smp_active || smp_tail > 0)) begin
        wait (clocks_always || smp_active || smp_tail > 0);
      end
      smp_edges[1] = $realtime + half_period(smp_period);
      #(half_period(smp_period));
      clk_smp = ~clk_smp;
      smp_edges[0] = $realtime;
    end
  end

  initial begin
    clk_ring = 1'b0;
    forever begin
      if (!clk_ring && !(clocks_always || ring_keep || ring_active || ring_tail > 0)) begin
        wait (clocks_always || ring_keep || ring_active || ring_tail > 0);
      end
      ring_edges[1] = $realtime + half_period(ring_period);
      #(half_period(ring_period));
      clk_ring = ~clk_ring;
      ring_edges[0] = $realtime;
    end
  end

  always @(posedge clk_smp) begin
    if (smp_tail > 0) smp_tail--;
  end

  always @(posedge clk_ring) begin
    if (ring_tail > 0) ring_tail--;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic set_clocks(real smp, real ring);
    smp_period = smp;
    ring_period = ring;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Resets change 1 ps or more away from every clock edge. In the time step of an edge the
  // simulator may run the change before or after the processes of that edge, which then count
  // the edge in or out of the reset in either order.
  task automatic step_off_edges();
    real now;
    now = $realtime;
    while (at_edge(now, core_edges) || at_edge(now, smp_edges) || at_edge(now, ring_edges)) begin
      #0.001;
      now = $realtime;
    end
  endtask

  task automatic stop_core_clock();
    core_stopped = 1'b1;
    @(negedge clk_core);
  endtask

  // FAILURES
  bit    judging = 1'b0;   // outputs are judged only once a reset has acted
  string test_name;

  function automatic void fail(string text);
    bench_report::fail(text, cycle);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    bench_report::expect_equal(what, got, expected, cycle);
  endfunction

  // RESETS
  // Edges of each domain since its reset port fell and since it rose again. A pulse shorter
  // than a clock period still clears them.
  int core_since_assert = 100;
  int core_since_release = 100;
  int ring_since_assert = 100;
  int ring_since_release = 100;

  always @(negedge rst_core_n) begin
    core_since_assert = 0;
    core_since_release = 0;
  end

  always @(negedge rst_ring_n) begin
    ring_since_assert = 0;
    ring_since_release = 0;
  end

  function automatic int saturate(int value);
    return (value < 100) ? value + 1 : 100;
  endfunction

  // FIFO RESET HANDSHAKE
  // Both halves of the sample FIFO's reset handshake, followed by its rules so that the bench
  // knows which clk_smp edges take samples. A request reaches the other half through two flops
  // that no reset clears, and an acknowledge follows the request seen through a stage of its
  // own, both held at 0 by its own port.
  bit [1:0] smp_released = '0;
  bit [1:0] smp_ack_seen = '0;
  bit [1:0] smp_sees_core = '0;
  bit       smp_request_stage = 1'b1;
  bit       smp_request = 1'b1;
  bit       smp_ack_stage = 1'b0;
  bit       smp_ack = 1'b0;
  bit       smp_run;
  bit [1:0] core_released = '0;
  bit [1:0] core_ack_seen = '0;
  bit [1:0] core_sees_smp = '0;
  bit       core_settled = 1'b0;
  bit       core_request_stage = 1'b1;
  bit       core_request = 1'b1;
  bit       core_ack_stage = 1'b0;
  bit       core_ack = 1'b0;
  bit       core_ready;
  bit       core_run;
  bit       core_reset_unseen = 1'b1;   // strobes are lost until the sample half sees the core's request

  assign smp_run = smp_released[1] && (smp_ack_seen[1] || !smp_request);
  assign core_ready = core_released[1] && (core_ack_seen[1] || !core_request);
  assign core_run = core_ready && core_settled;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_released <= '0;
      smp_ack_seen <= '0;
      smp_request_stage <= 1'b1;
      smp_request <= 1'b1;
      smp_ack_stage <= 1'b0;
      smp_ack <= 1'b0;
    end else begin
      smp_released <= {smp_released[0], 1'b1};
      smp_ack_seen <= {smp_ack_seen[0], core_ack};
      smp_request_stage <= !smp_run;
      smp_request <= smp_request_stage;
      smp_ack_stage <= smp_sees_core[1];
      smp_ack <= smp_ack_stage;
    end
  end

  always @(posedge clk_smp) begin
    smp_sees_core <= {smp_sees_core[0], core_request};
  end

  always @(posedge clk_smp or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_unseen <= 1'b1;
    end else if (smp_sees_core[0]) begin
      core_reset_unseen <= 1'b0;
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_released <= '0;
      core_ack_seen <= '0;
      core_request_stage <= 1'b1;
      core_request <= 1'b1;
      core_ack_stage <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_released <= {core_released[0], 1'b1};
      core_ack_seen <= {core_ack_seen[0], smp_ack};
      core_request_stage <= !core_run;
      core_request <= core_request_stage;
      core_ack_stage <= core_sees_smp[1];
      core_ack <= core_ack_stage;
    end
  end

  always @(posedge clk_core) begin
    core_sees_smp <= {core_sees_smp[0], smp_request};
    core_settled <= core_ready;
  end

  // SAMPLE DRIVER
  bit     smp_feed = 1'b0;
  bit     smp_preloaded = 1'b0;   // samples already in the array, from a case file
  longint smp_count = 0;          // sample count of the design, as the bench follows it
  longint smp_limit = 0;
  int     smp_every = 1;
  int     smp_phase = 0;
  bit     smp_taking;

  // Strobes are made on the falling edge for the rising edge that follows, which takes them while
  // the sample half runs and does not see the core's request.
  assign smp_taking = smp_run && !smp_sees_core[1] && !core_reset_unseen;

  always @(negedge clk_smp) begin
    bit [3:0] value;
    if (!smp_taking) begin
      smp_strobe = smp_feed;
      smp_data = 4'(handshake_random());
    end else if (smp_active && smp_phase == 0) begin
      value = smp_preloaded ? samples[smp_count] : next_sample();
      samples[smp_count] = value;
      smp_data = value;
      smp_strobe = 1'b1;
      smp_count <= smp_count + 1;
    end else begin
      smp_strobe = 1'b0;
    end
    smp_phase = (smp_phase + 1 < smp_every) ? smp_phase + 1 : 0;
    if (smp_active) smp_tail = 8;
  end

  assign smp_active = smp_feed && smp_count < smp_limit;

  // Lets samples run up to a count while the run goes on.
  function automatic void feed_start(longint count);
    smp_limit = count;
    smp_feed = 1'b1;
  endfunction

  // Feeds samples up to a count and waits until they have been strobed.
  task automatic feed_to(longint count);
    int guard;
    feed_start(count);
    guard = 0;
    while (smp_count < count && guard < 2000000) begin
      @(posedge clk_core);
      guard++;
    end
    if (smp_count < count) begin
      fail($sformatf("sample feed stuck at %0d of %0d", smp_count, count));
    end
    core_wait(40);
  endtask

  function automatic longint words_written();
    return smp_count / 64;
  endfunction

  // RING HOST
  // One process drives the ring and serves every access, so the packet code exists once.
  // The tasks below post a job and wait for it.
  localparam int JOB_RAW = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_READ = 2;
  localparam int JOB_OTHER = 3;

  bit        ring_lock = 1'b0;
  bit [7:0]  ring_received [$];
  int        ring_packets = 0;
  int        ring_foreign = 0;
  bit        job_pending = 1'b0;
  int        job_kind = 0;
  bit [3:0]  job_op = '0;
  bit [3:0]  job_node = '0;
  bit [15:0] job_address = '0;
  bit [31:0] job_data = '0;
  bit [3:0]  job_answer = '0;
  bit [31:0] job_result = '0;

  always @(posedge clk_ring) begin
    if (judging && rst_ring_n && ring_out_valid === 1'b1) begin
      ring_received.push_back(ring_out_data);
    end
  end

  initial begin
    bit [3:0] op;
    bit [3:0] node;
    bit [15:0] address;
    bit [31:0] data;
    bit [55:0] bytes;
    bit [3:0] answer;
    bit [31:0] answer_data;
    bit other;
    bit done;
    int step;
    int tries;
    int waited;

    forever begin
      wait (job_pending);
      ring_active = 1'b1;
      other = (job_kind == JOB_OTHER) || (job_kind != JOB_RAW && ring_packets % 9 == 8);
      step = 0;
      tries = 0;
      done = 1'b0;
      while (!done) begin
        // Choose the packet
        if (other) begin
          node = 4'(handshake_random());
          op = 4'(handshake_random());
          if (node == 4'd1 && (op == 4'd1 || op == 4'd2)) op = 4'd9;
          address = 16'(handshake_random());
          data = handshake_random();
        end else if (job_kind == JOB_WRITE) begin
          {op, node, address, data} = {4'd1, 4'd1, job_address, job_data};
        end else if (job_kind == JOB_READ) begin
          {op, node, address, data} = {4'd2, 4'd1, job_address, handshake_random()};
        end else begin
          {op, node, address, data} = {job_op, job_node, job_address, job_data};
        end

        // Send it and collect what comes back
        bytes = {data, address, op, node};
        @(negedge clk_ring);
        ring_received.delete();
        for (int k = 0; k < 7; k++) begin
          ring_in_valid = 1'b1;
          ring_in_data = bytes[8*k +: 8];
          @(negedge clk_ring);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'(handshake_random());
        waited = 0;
        while (ring_received.size() < 7 && waited < 16) begin
          @(posedge clk_ring);
          waited++;
        end
        answer = 4'd0;
        answer_data = '0;
        if (ring_received.size() != 7) begin
          fail($sformatf("ring returned %0d bytes for a packet of 7", ring_received.size()));
        end else begin
          answer = ring_received[0][7:4];
          answer_data = {ring_received[6], ring_received[5], ring_received[4], ring_received[3]};
          if (ring_received[0][3:0] != node || {ring_received[2], ring_received[1]} != address) begin
            fail("ring packet came back with another node or address");
          end
        end
        ring_packets++;
        tries++;

        // Interpret the answer
        if (other) begin
          if (answer != op || answer_data != data) begin
            fail($sformatf("ring packet op %0d for node %0d was changed", op, node));
          end
          ring_foreign++;
          other = 1'b0;
          done = (job_kind == JOB_OTHER);
        end else if (job_kind == JOB_RAW) begin
          done = 1'b1;
        end else if (job_kind == JOB_WRITE) begin
          if (answer == 4'd9 || answer != 4'd10 || tries >= 400) begin
            done = 1'b1;
            if (answer != 4'd9) fail($sformatf("ring write to 0x%04h answered %0d", address, answer));
            if (answer_data != data) fail("ring write answer changed the data bytes");
          end
        end else begin
          // A read answers with the previous result: it is sent until taken, then once more.
          if (answer == 4'd12 && answer_data != data) begin
            fail("busy read answer changed the data bytes");
          end
          if (answer == 4'd11) begin
            step++;
            tries = 0;
            done = (step == 2);
          end else if (answer != 4'd12 || tries >= 400) begin
            fail($sformatf("ring read of 0x%04h answered %0d", address, answer));
            done = 1'b1;
          end
        end
      end
      job_answer = answer;
      job_result = answer_data;
      ring_tail = 12;
      ring_active = 1'b0;
      job_pending = 1'b0;
    end
  end

  task automatic ring_job(int kind, bit [3:0] op, bit [3:0] node, bit [15:0] address, bit [31:0] data);
    if (ring_lock || job_pending) begin
      fail("ring used by two processes at once");
    end
    job_kind = kind;
    job_op = op;
    job_node = node;
    job_address = address;
    job_data = data;
    job_pending = 1'b1;
    wait (!job_pending);
  endtask

  task automatic ring_send(input bit [3:0] op, input bit [3:0] node, input bit [15:0] address,
                           input bit [31:0] data, output bit [3:0] answer, output bit [31:0] answer_data);
    ring_job(JOB_RAW, op, node, address, data);
    answer = job_answer;
    answer_data = job_result;
  endtask

  task automatic ring_other_packet();
    ring_job(JOB_OTHER, 4'd0, 4'd0, 16'd0, 32'd0);
  endtask

  task automatic ring_write(input bit [15:0] address, input bit [31:0] value);
    ring_job(JOB_WRITE, 4'd1, 4'd1, address, value);
    if (address == REG_LOOP_GAINS) begin
      loop_gains = value[15:0];
    end
  endtask

  task automatic ring_read(input bit [15:0] address, output bit [31:0] value);
    ring_job(JOB_READ, 4'd2, 4'd1, address, 32'd0);
    value = job_result;
  endtask

  task automatic ring_write64(input bit [15:0] address, input bit [63:0] value);
    ring_write(address, value[31:0]);
    ring_write(address + 16'd1, value[63:32]);
  endtask

  task automatic ring_read64(input bit [15:0] address, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    ring_read(address, low);
    ring_read(address + 16'd1, high);
    value = {high, low};
  endtask

  function automatic bit [15:0] tile_reg_address(int tile, bit [7:0] register);
    return 16'h2000 + 16'(tile) * 16'h400 + 16'(register);
  endfunction

  function automatic bit [15:0] ctx_address(int channel, int word);
    return 16'h2100 + 16'(channel / TILE_CHANNELS) * 16'h400 + 16'(16 * (channel % TILE_CHANNELS) + 2 * word);
  endfunction

  function automatic bit [15:0] state_address(int channel, int word);
    return 16'h1000 + 16'(4 * channel + 2 * word);
  endfunction

  task automatic read_tile_reg(int tile, bit [7:0] register, output bit [31:0] value);
    ring_read(tile_reg_address(tile, register), value);
  endtask

  task automatic tile_run(int tile, bit run);
    ring_write(tile_reg_address(tile, TILE_CTRL), {31'd0, run});
  endtask

  // RING MONITOR
  // Every byte leaves two ring edges after it entered. The operation of a node 1 write or
  // read is replaced, and the data of a read answered 11 carries the previous result.
  bit       ring_pipe_valid [3];
  bit [7:0] ring_pipe_data [3];
  int       ring_pipe_index [3];
  bit [7:0] ring_pipe_header [3];
  int       ring_in_index = 0;
  bit [7:0] ring_in_header = '0;
  bit       ring_in_last = 1'b0;
  bit [3:0] ring_answer = '0;

  always @(posedge clk_ring) begin
    bit expected_valid;
    bit [7:0] expected;
    bit [7:0] header;
    int index;
    bit ok;

    if (ring_in_valid === 1'b1) begin
      ring_in_index = ring_in_last ? ring_in_index + 1 : 0;
      if (ring_in_index == 0) begin
        ring_in_header = ring_in_data;
      end
    end
    ring_in_last = (ring_in_valid === 1'b1);
    ring_pipe_valid[0] = (ring_in_valid === 1'b1);
    ring_pipe_data[0] = ring_in_data;
    ring_pipe_index[0] = ring_in_index;
    ring_pipe_header[0] = ring_in_header;

    if (judging && ring_since_assert >= 1 && (!rst_ring_n || ring_since_release <= 3)
        && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is 1 in ring reset or for bytes that entered before its end");
    end
    // A read's answer code holds for its own data bytes only, so it is cleared with every byte 0,
    // also one dropped in a ring reset.
    if (ring_pipe_valid[2] && ring_pipe_index[2] == 0) begin
      ring_answer = 4'd0;
    end
    if (judging && rst_ring_n && ring_since_release >= 4) begin
      expected_valid = ring_pipe_valid[2];
      expected = ring_pipe_data[2];
      header = ring_pipe_header[2];
      index = ring_pipe_index[2];
      if (ring_out_valid !== expected_valid) begin
        fail($sformatf("ring_out_valid is %b two edges after ring_in_valid %b", ring_out_valid, expected_valid));
      end else if (expected_valid) begin
        ok = (ring_out_data === expected);
        if (header[3:0] == 4'd1 && header[7:4] == 4'd1) begin
          if (index == 0) begin
            ok = ring_out_data === 8'h91 || ring_out_data === 8'hA1;
          end
        end else if (header[3:0] == 4'd1 && header[7:4] == 4'd2) begin
          if (index == 0) begin
            ok = ring_out_data === 8'hB1 || ring_out_data === 8'hC1;
            ring_answer = ring_out_data[7:4];
          end else if (index >= 3 && ring_answer == 4'd11) begin
            ok = 1'b1;
          end
        end
        if (!ok) begin
          fail($sformatf("ring byte %0d of a packet with header 0x%02h left as 0x%02h, entered as 0x%02h",
                         index, header, ring_out_data, expected));
        end
      end
    end

    ring_since_assert = saturate(ring_since_assert);
    ring_since_release = rst_ring_n ? saturate(ring_since_release) : 0;
    for (int k = 2; k > 0; k--) begin
      ring_pipe_valid[k] = ring_pipe_valid[k-1];
      ring_pipe_data[k] = ring_pipe_data[k-1];
      ring_pipe_index[k] = ring_pipe_index[k-1];
      ring_pipe_header[k] = ring_pipe_header[k-1];
    end
  end

  // AID DRIVER
  bit         aid_pending = 1'b0;
  bit [255:0] aid_job_record = '0;
  bit         aid_job_hold = 1'b0;
  int         aid_records = 0;

  // Inputs change on the falling edge, because a change made on the rising edge can reach the
  // design in that same edge in this simulator.
  initial begin
    bit taken;
    int waited;
    forever begin
      wait (aid_pending);
      @(negedge clk_core);
      for (int k = 0; k < 4; k++) begin
        aid_data = aid_job_record[64*k +: 64];
        aid_valid = 1'b1;
        waited = 0;
        do begin
          taken = (aid_ready === 1'b1);
          @(negedge clk_core);
          waited++;
        end while (!taken && waited < 20000);
        if (!taken) begin
          fail("aid word not taken in 20000 cycles");
        end
      end
      if (!aid_job_hold) begin
        aid_valid = 1'b0;
      end
      aid_records++;
      aid_pending = 1'b0;
    end
  end

  task automatic aid_send(input bit [255:0] record, input bit hold);
    if (aid_pending) begin
      fail("aid port used by two processes at once");
    end
    aid_job_record = record;
    aid_job_hold = hold;
    aid_pending = 1'b1;
    wait (!aid_pending);
  endtask

  function automatic bit [255:0] aid_record(window_t win);
    return {aid_word(win, 3), aid_word(win, 2), aid_word(win, 1), aid_word(win, 0)};
  endfunction

  // MODEL STATE
  int          epoch_low = 0;          // epochs accepted in headers
  int          epoch_high = 0;
  bit          drops_allowed = 1'b0;
  int          drops_reported = 0;

  bit          track_on [CHANNELS];
  track_ctx_t  track_ctx [CHANNELS];
  code_init_t  track_init [CHANNELS];
  loop_state_t track_loop [CHANNELS];
  int          track_seen [CHANNELS];
  int          header_seen [CHANNELS];        // headers taken, ahead of the record's checks
  int          track_skipped [CHANNELS];
  int          track_stale_word [CHANNELS];   // pass expected stale, or -1
  int          track_cancel_word [CHANNELS];  // pass whose update a host write cancels, or -1
  int          track_cancelled [CHANNELS];
  bit [3:0]    track_number [CHANNELS];       // assignment number the next setup writes
  int          track_total = 0;
  int          track_log_channel [$];
  int          track_log_pll [$];
  int          track_log_fll [$];
  int          track_log_dll [$];
  bit [319:0]  track_log_words [$];
  longint      track_log_offered [$];
  bit [3:0]    word5_number [CHANNELS];       // number in context word 5 as the bench last wrote it

  // An assignment replaced while one of its records may still be on its way
  bit          retired_on [CHANNELS];
  track_ctx_t  retired_ctx [CHANNELS];
  code_init_t  retired_init [CHANNELS];
  loop_state_t retired_loop [CHANNELS];
  int          retired_seen [CHANNELS];

  bit             window_pending [CHANNELS];
  window_t        window_expect [CHANNELS];
  code_init_t     window_init [CHANNELS];
  bit             window_stale [CHANNELS];
  search_result_t window_result [CHANNELS];
  int             search_seen [CHANNELS];
  int             search_total = 0;
  bit [255:0]     search_log_words [$];
  longint         tile_stamps [TILES][$];
  longint         tile_counts [TILES][$];

  function automatic void model_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      track_on[c] = 1'b0;
      track_seen[c] = 0;
      header_seen[c] = 0;
      track_skipped[c] = 0;
      track_stale_word[c] = -1;
      track_cancel_word[c] = -1;
      track_cancelled[c] = 0;
      // Channels of one local index share a number across the tiles, so that a LOOP command
      // delivered to the wrong tile would pass that tile's number test.
      track_number[c] = 4'(7 * (c % TILE_CHANNELS) + 3);
      word5_number[c] = 4'd0;
      retired_on[c] = 1'b0;
      retired_seen[c] = 0;
      window_pending[c] = 1'b0;
      window_stale[c] = 1'b0;
      search_seen[c] = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      tile_stamps[t].delete();
      tile_counts[t].delete();
    end
    loop_gains = GAINS_RESET;
    epoch_low = 0;
    epoch_high = 0;
  endfunction

  // MEASUREMENT MONITOR
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_STALLS = 3;        // low and high for random lengths
  localparam int READY_AFTER_VALID = 4;   // meas_valid of the cycle before
  localparam int READY_EVEN = 5;          // on even cycles only
  localparam int READY_ODD = 6;
  localparam int READY_POLICIES = 7;

  int        meas_policy = READY_RANDOM;
  int        meas_plan [$];               // policies that follow the present one
  int        meas_plan_records = 0;       // records taken under each policy of the plan
  int        meas_policy_records = 0;
  int        meas_records [READY_POLICIES] = '{default: 0};
  int        meas_record_policy = 0;      // policy in force when the header was taken
  bit [63:0] meas_words [5];
  int        meas_index = 0;
  int        meas_length = 0;
  int        meas_stall_left = 0;
  bit        meas_stall_low = 1'b0;
  bit        meas_valid_before = 1'b0;

  // A word that is not taken stays offered, with the same data, until a cycle with meas_ready 1.
  bit        meas_waiting = 1'b0;
  bit [63:0] meas_waiting_word = '0;
  int        meas_refusals = 0;           // words that waited at least one cycle
  longint    meas_header_offered = 0;     // first offer of the header being received
  int        meas_burst = 0;              // words taken in consecutive cycles up to this one
  int        meas_burst_longest = 0;

  always @(posedge clk_core) begin
    bit [3:0] kind;
    bit taken;
    taken = (meas_valid === 1'b1 && meas_ready === 1'b1);
    if (judging && rst_core_n && core_since_release > 3) begin
      if (meas_waiting && (meas_valid !== 1'b1 || meas_data !== meas_waiting_word)) begin
        fail($sformatf("word 0x%016h not taken, then meas_valid %b with 0x%016h in the next cycle",
                       meas_waiting_word, meas_valid, meas_data));
      end
      if (meas_valid === 1'b1 && meas_index == 0 && !meas_waiting) meas_header_offered = cycle;
      if (meas_valid === 1'b1 && !taken && !meas_waiting) meas_refusals++;
      meas_waiting = (meas_valid === 1'b1 && !taken);
      meas_waiting_word = meas_data;
    end else begin
      meas_waiting = 1'b0;
    end
    meas_burst = taken ? meas_burst + 1 : 0;
    if (meas_burst > meas_burst_longest) meas_burst_longest = meas_burst;

    if (judging) begin
      if (!rst_core_n || core_since_assert == 0) begin
        meas_index = 0;
      end else if (taken) begin
        if (meas_index == 0) begin
          kind = meas_data[63:60];
          meas_length = (kind == MEAS_TRACK) ? 5 : (kind == MEAS_SEARCH) ? 4 : 0;
          if (meas_length == 0) begin
            fail($sformatf("measurement header of type %0d", kind));
          end
          if (meas_data[59:54] < CHANNELS) header_seen[meas_data[59:54]]++;
          meas_record_policy = meas_policy;
        end
        if (meas_length != 0) begin
          meas_words[meas_index] = meas_data;
          meas_index++;
          if (meas_index == meas_length) begin
            handle_record();
            meas_index = 0;
            meas_record_done();
          end
        end
      end

      if (core_since_assert >= 1 && (!rst_core_n || core_since_release <= 2)) begin
        if (meas_valid !== 1'b0) begin
          fail("meas_valid is 1 in core reset");
        end
        if (aid_ready !== 1'b0) begin
          fail("aid_ready is 1 in core reset or in the first cycle after it");
        end
      end
    end

    core_since_assert = saturate(core_since_assert);
    core_since_release = rst_core_n ? saturate(core_since_release) : 0;
  end

  // The plan moves on between records, so that every word of a record is taken under one policy.
  function automatic void meas_record_done();
    if (meas_record_policy != meas_policy) return;
    meas_records[meas_policy]++;
    meas_policy_records++;
    if (meas_plan.size() > 0 && meas_policy_records >= meas_plan_records) begin
      meas_policy = meas_plan.pop_front();
      meas_policy_records = 0;
    end
  endfunction

  function automatic string consumer_name(int policy);
    case (policy)
      READY_ALWAYS: return "with meas_ready held at 1";
      READY_RANDOM: return "with meas_ready at random";
      READY_LOW: return "with meas_ready held at 0";
      READY_STALLS: return "with stalls";
      READY_AFTER_VALID: return "with meas_ready one cycle after meas_valid";
      READY_EVEN: return "with meas_ready on even cycles";
      default: return "with meas_ready on odd cycles";
    endcase
  endfunction

  function automatic void meas_plan_start(int policies [$], int records);
    meas_policy = policies.pop_front();
    meas_plan = policies;
    meas_plan_records = records;
    meas_policy_records = 0;
  endfunction

  always @(negedge clk_core) begin
    case (meas_policy)
      READY_ALWAYS: meas_ready <= 1'b1;
      READY_RANDOM: meas_ready <= (handshake_random() % 10) < 7;
      READY_STALLS: begin
        if (meas_stall_left == 0) begin
          meas_stall_low = !meas_stall_low;
          meas_stall_left = meas_stall_low ? 1 + handshake_random() % 24 : 1 + handshake_random() % 6;
        end
        meas_stall_left--;
        meas_ready <= !meas_stall_low;
      end
      READY_AFTER_VALID: meas_ready <= meas_valid_before;
      READY_EVEN: meas_ready <= (cycle % 2 == 0);
      READY_ODD: meas_ready <= (cycle % 2 == 1);
      default: meas_ready <= 1'b0;
    endcase
    meas_valid_before = (meas_valid === 1'b1);
  end

  function automatic void handle_record();
    bit [63:0] header;
    int channel;
    int epoch;
    int drops;
    header = meas_words[0];
    channel = int'(header[59:54]);
    epoch = int'(header[53:46]);
    drops = int'(header[45:30]);
    if (channel >= CHANNELS) begin
      fail($sformatf("measurement for channel %0d", channel));
      return;
    end
    if (epoch < epoch_low || epoch > epoch_high) begin
      fail($sformatf("header epoch %0d, expected %0d to %0d", epoch, epoch_low, epoch_high));
    end
    drops_reported += drops;
    if (drops != 0 && !drops_allowed) begin
      fail($sformatf("header reports %0d dropped records", drops));
    end
    if (header[28:20] != '0) begin
      fail("reserved header bits are set");
    end
    if (header[63:60] == MEAS_TRACK) begin
      check_track(channel);
    end else begin
      check_search(channel);
    end
  endfunction

  // Runs the model over one tracking pass of a channel, with its loop update unless a host
  // write cancelled it.
  function automatic void model_track_pass(int channel, bit stale, bit cancelled, output track_result_t result);
    track_ctx_t next;
    loop_state_t loop_next;
    track_pass(track_ctx[channel], track_init[channel], result, next);
    if (stale && !cancelled) begin
      track_loop[channel].valid = 1'b0;
    end else if (!cancelled) begin
      loop_update(track_loop[channel], loop_gains, track_ctx[channel].word, result, loop_next);
      track_loop[channel] = loop_next;
      next.carrier_freq = result.carrier_freq;
      next.code_freq = result.code_freq;
    end
    track_ctx[channel] = next;
  endfunction

  function automatic void swap_retired(int channel);
    track_ctx_t ctx;
    code_init_t init;
    loop_state_t loop;
    ctx = track_ctx[channel];
    init = track_init[channel];
    loop = track_loop[channel];
    track_ctx[channel] = retired_ctx[channel];
    track_init[channel] = retired_init[channel];
    track_loop[channel] = retired_loop[channel];
    retired_ctx[channel] = ctx;
    retired_init[channel] = init;
    retired_loop[channel] = loop;
  endfunction

  // A record of a replaced assignment is checked against the model of that assignment.
  function automatic void check_track(int channel);
    bit [3:0] number;
    bit retired;
    number = meas_words[0][19:16];
    retired = retired_on[channel] && number == retired_ctx[channel].number && number != track_ctx[channel].number;
    track_seen[channel]++;
    track_total++;
    track_log_words.push_back({meas_words[4], meas_words[3], meas_words[2], meas_words[1], meas_words[0]});
    track_log_offered.push_back(meas_header_offered);
    if (!track_on[channel] && !retired) begin
      fail($sformatf("tracking measurement for channel %0d, which does not track", channel));
      return;
    end
    if (!retired && number != track_ctx[channel].number) begin
      fail($sformatf("channel %0d record for word %0d has assignment number %0d, expected %0d", channel,
                     meas_words[0][15:0], number, track_ctx[channel].number));
    end
    if (retired) begin
      retired_seen[channel]++;
      swap_retired(channel);
    end
    check_track_record(channel);
    if (retired) begin
      swap_retired(channel);
    end
  endfunction

  function automatic void check_track_record(int channel);
    bit [63:0] header;
    bit [15:0] word;
    bit stale;
    bit stale_expected;
    int guard;
    track_ctx_t start;
    track_result_t result;
    bit [63:0] expected [5];

    header = meas_words[0];
    word = header[15:0];
    stale = header[29];
    if (longint'(word) + 64 > words_written()) begin
      fail($sformatf("tracking pass on words %0d to %0d ran before they were written", word, word + 63));
    end

    if ((word - track_ctx[channel].word) % 64 != 0 || 16'(word - track_ctx[channel].word) >= 16'(64 * 256)) begin
      fail($sformatf("channel %0d tracking record for word %0d, model is at word %0d", channel, word,
                     track_ctx[channel].word));
      return;
    end

    // Passes whose records were dropped, or whose updates were cancelled
    guard = 0;
    while (track_ctx[channel].word != word && guard < 256) begin
      if (int'(track_ctx[channel].word) == track_cancel_word[channel]) begin
        model_track_pass(channel, 1'b0, 1'b1, result);
        track_cancel_word[channel] = -1;
        track_cancelled[channel]++;
      end else begin
        model_track_pass(channel, 1'b0, 1'b0, result);
        track_skipped[channel]++;
      end
      guard++;
    end
    if (track_ctx[channel].word != word) begin
      fail($sformatf("channel %0d tracking record for word %0d, model is at word %0d", channel, word,
                     track_ctx[channel].word));
      track_on[channel] = 1'b0;
      return;
    end

    stale_expected = (track_stale_word[channel] == int'(word));
    if (stale != stale_expected) begin
      fail($sformatf("channel %0d pass on word %0d has stale %b, expected %b", channel, word, stale, stale_expected));
    end
    if (int'(word) == track_cancel_word[channel]) begin
      fail($sformatf("channel %0d has a measurement for word %0d, whose update a host write should have cancelled",
                     channel, word));
      track_cancel_word[channel] = -1;
    end
    start = track_ctx[channel];
    model_track_pass(channel, stale, 1'b0, result);

    expected[0] = {MEAS_TRACK, 6'(channel), 24'd0, stale, 9'd0, start.number, word};
    expected[1] = stale ? 64'd0 : {result.code_freq, result.carrier_freq};
    expected[2] = {start.code.phase, start.carrier_phase};
    expected[3] = {result.cm_i, result.cm_q, result.prompt_i, result.prompt_q};
    expected[4] = stale ? 64'd0 : {1'b0, start.code.parity, start.code.cm_count, result.dll_error,
                                   result.fll_error, result.pll_error};
    if ((header & ~64'h003F_FFFF_C000_0000) != expected[0]) begin
      fail($sformatf("channel %0d tracking header 0x%016h, expected 0x%016h", channel, header, expected[0]));
    end
    for (int k = 1; k < 5; k++) begin
      if (stale && k == 3) continue;
      if (meas_words[k] != expected[k]) begin
        fail($sformatf("channel %0d pass on word %0d: record word %0d is 0x%016h, expected 0x%016h",
                       channel, word, k, meas_words[k], expected[k]));
      end
    end

    track_log_channel.push_back(channel);
    track_log_pll.push_back(signed16(meas_words[4][15:0]));
    track_log_fll.push_back(signed16(meas_words[4][31:16]));
    track_log_dll.push_back(signed16(meas_words[4][47:32]));
  endfunction

  function automatic void check_search(int channel);
    bit [63:0] header;
    bit stale;
    int tile;
    window_t win;
    search_result_t result;

    header = meas_words[0];
    stale = header[29];
    tile = channel / TILE_CHANNELS;
    search_seen[channel]++;
    search_total++;
    search_log_words.push_back({meas_words[3], meas_words[2], meas_words[1], meas_words[0]});
    tile_stamps[tile].push_back(longint'(meas_words[2][63:32]));
    tile_counts[tile].push_back(longint'(meas_words[3][31:0]));

    if (meas_words[2][31:16] != '0 || meas_words[3][63:36] != '0) begin
      fail("reserved search result bits are set");
    end
    expect_equal($sformatf("tile number in the search result of channel %0d", channel), meas_words[3][35:32], tile);
    expect_equal($sformatf("assignment number in the search result of channel %0d", channel), header[19:16],
                 word5_number[channel]);
    if (!window_pending[channel]) begin
      fail($sformatf("search result for channel %0d, which has no window", channel));
      return;
    end
    window_pending[channel] = 1'b0;
    win = window_expect[channel];
    if (header[15:0] != win.w0) begin
      fail($sformatf("search result of channel %0d for W0 %0d, expected %0d", channel, header[15:0], win.w0));
    end
    if (stale != window_stale[channel]) begin
      fail($sformatf("search result of channel %0d has stale %b, expected %b", channel, stale, window_stale[channel]));
    end
    if (stale) begin
      return;
    end

    result = search_model(win, window_init[channel]);
    window_result[channel] = result;
    if (meas_words[1] != {result.sum, result.peak} || meas_words[2][15:0] != {result.bin, result.column}) begin
      fail($sformatf("channel %0d search result peak %0d sum %0d column %0d bin %0d, model peak %0d sum %0d column %0d bin %0d",
                     channel, meas_words[1][31:0], meas_words[1][63:32], meas_words[2][7:0], meas_words[2][15:8],
                     result.peak, result.sum, result.column, result.bin));
    end
  endfunction

  // CHANNEL SETUP
  task automatic write_init(int channel, code_init_t init);
    ring_write64(ctx_address(channel, 4), {10'd0, init.cl, init.cm});
  endtask

  // The host writes the loop state first and the context word that sets tracking last.
  task automatic open_track(int channel, track_ctx_t ctx, code_init_t init);
    prepare_track(channel, ctx, init, 1'b1);
    start_track(channel);
  endtask

  task automatic prepare_track(int channel, track_ctx_t ctx, code_init_t init, bit with_init);
    ctx.number = track_number[channel];
    write_loop_start(channel, ctx);
    write_track_context(channel, ctx, init, with_init);
  endtask

  task automatic write_loop_start(int channel, track_ctx_t ctx);
    loop_state_t state;
    state = '0;
    state.f_int = ctx.carrier_freq;
    state.number = ctx.number;
    ring_write64(state_address(channel, 0), {state.prev_q, state.prev_i, state.f_int});
    ring_write64(state_address(channel, 1), {40'd0, state.number, 3'd0, state.valid, state.prev_word});
    track_loop[channel] = state;
  endtask

  task automatic write_track_context(int channel, track_ctx_t ctx, code_init_t init, bit with_init);
    ring_write64(ctx_address(channel, 0), {ctx.code.phase, ctx.carrier_phase});
    ring_write64(ctx_address(channel, 1), {ctx.code_freq, ctx.carrier_freq});
    ring_write64(ctx_address(channel, 2), {22'd0, ctx.code.parity, ctx.code.cm_count, ctx.code.cm});
    ring_write64(ctx_address(channel, 3), {17'd0, ctx.code.cl_count, ctx.code.cl});
    if (with_init) begin
      write_init(channel, init);
    end
    track_ctx[channel] = ctx;
    track_init[channel] = init;
    track_stale_word[channel] = -1;
  endtask

  task automatic start_track(int channel);
    track_on[channel] = 1'b1;
    write_word5(channel, {32'd0, track_ctx[channel].word, 8'd0, track_ctx[channel].number, 2'd0, MODE_TRACK});
  endtask

  // A core reset sets every channel's number to 0 with its mode, and a search keeps the number.
  task automatic write_word5(int channel, bit [63:0] value);
    ring_write64(ctx_address(channel, 5), value);
    word5_number[channel] = value[7:4];
  endtask

  task automatic open_window(window_t win, code_init_t init, bit applied);
    aid_send(aid_record(win), 1'b0);
    if (applied) begin
      expect_window(win, init);
    end
  endtask

  function automatic void expect_window(window_t win, code_init_t init);
    window_pending[win.channel] = 1'b1;
    window_expect[win.channel] = win;
    window_init[win.channel] = init;
    window_stale[win.channel] = 1'b0;
    track_on[win.channel] = 1'b0;
  endfunction

  function automatic window_t make_window(int channel, int mode, int ms, int w0, code_state_t code,
                                          bit [31:0] centre, bit [21:0] step, bit [31:0] code_freq);
    window_t win;
    win.channel = 6'(channel);
    win.mode = 2'(mode);
    win.ms_minus_1 = 8'(ms - 1);
    win.w0 = 16'(w0);
    win.code = code;
    win.centre = centre;
    win.step = step;
    win.code_freq = code_freq;
    return win;
  endfunction

  function automatic code_state_t random_code(int cm_count, int cl_count);
    code_state_t code;
    code.phase = random32();
    code.parity = random32() % 2;
    code.cm = 27'(random32());
    code.cm_count = 14'(cm_count);
    code.cl = 27'(random32());
    code.cl_count = 20'(cl_count);
    return code;
  endfunction

  function automatic bit [31:0] hz(real frequency);
    return 32'(int'(frequency * 4294967296.0 / 4.092e6));
  endfunction

  function automatic bit [31:0] aided_code_freq(bit [31:0] carrier);
    return 32'(NOMINAL_CODE_FREQ) + 32'((longint'(int'(carrier)) * CARRIER_TO_CODE) >>> 32);
  endfunction

  // WAITS
  task automatic wait_searches(int count, int limit);
    int waited;
    waited = 0;
    while (search_total < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (search_total < count) begin
      fail($sformatf("%0d search results after %0d cycles, expected %0d", search_total, limit, count));
    end
  endtask

  task automatic wait_tracks(int channel, int count, int limit);
    int waited;
    waited = 0;
    while (track_seen[channel] < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (track_seen[channel] < count) begin
      fail($sformatf("channel %0d has %0d tracking records after %0d cycles, expected %0d", channel,
                     track_seen[channel], limit, count));
    end
  endtask

  task automatic wait_no_window(int limit);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        pending |= window_pending[c];
      end
      if (pending) begin
        @(posedge clk_core);
        waited++;
      end
    end while (pending && waited < limit);
    if (pending) begin
      fail($sformatf("search windows still open after %0d cycles", limit));
    end
  endtask

  // START OF A RUN
  function automatic real reset_hold();
    real hold;
    hold = 40.0 * core_period;
    if (4.0 * smp_period > hold) hold = 4.0 * smp_period;
    if (4.0 * ring_period > hold) hold = 4.0 * ring_period;
    return hold;
  endfunction

  task automatic reset_all();
    real hold;
    bit always_before;
    always_before = clocks_always;
    clocks_always = 1'b1;
    judging = 1'b0;
    step_off_edges();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    hold = reset_hold();
    #(hold / 2.0);
    judging = 1'b1;
    #(hold / 2.0);
    model_reset();
    smp_count = 0;
    step_off_edges();
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    core_wait(8);
    clocks_always = always_before;
  endtask

  task automatic check_ids();
    bit [31:0] value;
    ring_read(REG_ID, value);
    expect_equal("ID", value, 32'h4C32_0000 | COLUMNS);
    for (int t = 0; t < TILES; t++) begin
      read_tile_reg(t, TILE_ID, value);
      expect_equal($sformatf("TILE_ID of tile %0d", t), value, {16'd0, 8'(TILE_CHANNELS), 8'(COLUMNS)});
    end
  endtask

  // A core reset leaves every channel idle, so a run only sets up the channels it uses.
  task automatic start_run();
    reset_all();
  endtask

  task automatic final_checks();
    bit [31:0] value;
    ring_read(REG_SMP_OVERFLOW, value);
    expect_equal("SMP_OVERFLOW", value, 0);
    if (!drops_allowed) begin
      ring_read(REG_MEAS_DROPS, value);
      expect_equal("MEAS_DROPS", value, 0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (window_pending[c]) begin
        fail($sformatf("no search result for the window of channel %0d", c));
      end
      if (!drops_allowed && track_skipped[c] != 0) begin
        fail($sformatf("%0d records of channel %0d are missing", track_skipped[c], c));
      end
    end
  endtask

  // PASS RATE FROM SEARCH RESULTS
  function automatic real pass_cycles(int tile, int first, int last);
    longint stamps;
    longint counts;
    if (last <= first || last >= tile_stamps[tile].size()) return 0.0;
    stamps = (tile_stamps[tile][last] - tile_stamps[tile][first]) & 64'hFFFF_FFFF;
    counts = (tile_counts[tile][last] - tile_counts[tile][first]) & 64'hFFFF_FFFF;
    if (counts == 0) return 0.0;
    return real'(stamps) / real'(counts);
  endfunction

  // SIGNALS
  function automatic void add_emitter(int index, int prn, code_state_t code, bit [31:0] carrier,
                                      bit [31:0] phase, real amplitude);
    emitter_on[index] = 1'b1;
    emitter_init[index] = prn_init(prn);
    emitter_code[index] = code;
    emitter_freq[index] = carrier;
    emitter_code_freq[index] = aided_code_freq(carrier);
    emitter_phase[index] = phase;
    emitter_amplitude[index] = amplitude;
  endfunction

  // A carrier with no code: both code registers at 0 keep the chip at +1.
  function automatic void add_tone(int index, bit [31:0] carrier, bit [31:0] phase, real amplitude);
    emitter_on[index] = 1'b1;
    emitter_init[index] = '0;
    emitter_code[index] = '0;
    emitter_freq[index] = carrier;
    emitter_code_freq[index] = 32'(NOMINAL_CODE_FREQ);
    emitter_phase[index] = phase;
    emitter_amplitude[index] = amplitude;
  endfunction

  // Code state that puts an emitter on column `column` of a pass starting at word `word`.
  function automatic code_state_t code_for_column(int index, code_state_t start, int word, int column);
    return advance_samples(start, emitter_code_freq[index], emitter_init[index], 64 * word - LEAD + 2 * column);
  endfunction

  // CASE FILES
  bit [64:0] case_words [16384];
  string     case_dir = "tests/cases";

  // Entries that a missing or short file leaves alone keep their marker bit.
  function automatic bit load_case(string name, int count);
    for (int k = 0; k < count; k++) begin
      case_words[k] = {1'b1, 64'd0};
    end
    $readmemh({case_dir, "/", name}, case_words, 0, count - 1);
    for (int k = 0; k < count; k++) begin
      if (case_words[k][64]) begin
        fail($sformatf("case file %s/%s is missing or has fewer than %0d values (model/make_cases.py writes it)",
                       case_dir, name, count));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit [63:0] masked(bit [63:0] value, bit [63:0] mask);
    return value & ~mask;
  endfunction

  // Holds back the last word of the next pass until the previous update has come out, so that
  // every pass runs on the loop values from the pass before.
  task automatic paced_tracking(int channel, int first_word, int passes, longint sample_cap);
    longint limit;
    for (int k = 0; k < passes; k++) begin
      limit = 64 * (longint'(first_word) + 64 * (k + 1) + 63);
      if (limit > sample_cap) limit = sample_cap;
      feed_start(limit);
      wait_tracks(channel, k + 1, 40000);
      core_wait(150);
    end
  endtask

  // RUN CODES
  task automatic test_codes();
    bit [26:0] cm_end [3];
    bit [26:0] cl_end [3];
    bit [15:0] unmapped [28] = '{16'h1101, 16'h1201, 16'h1401, 16'h1801, 16'h3001, 16'h5001, 16'h9001, 16'h10C1,
                                 16'h000A, 16'h0012, 16'h0022, 16'h0042, 16'h0082, 16'h0102, 16'h0202, 16'h0402,
                                 16'h0802, 16'h4002, 16'h8002, 16'h2201, 16'h6001, 16'hA001, 16'h2301, 16'h3101,
                                 16'h6101, 16'hA101, 16'h0101, 16'h21C1};
    code_init_t init;
    window_t win;
    track_ctx_t ctx;
    bit [63:0] value;
    bit [63:0] context_before;
    bit [31:0] register;
    search_result_t result;

    cm_end[0] = 27'o552566002;
    cm_end[1] = 27'o034445034;
    cm_end[2] = 27'o723443711;
    cl_end[0] = 27'o267724236;
    cl_end[1] = 27'o167516066;
    cl_end[2] = 27'o771756405;
    for (int prn = 1; prn <= 3; prn++) begin
      init = prn_init(prn);
      expect_equal($sformatf("CM end state of PRN %0d", prn), code_end_state(init.cm, CM_LENGTH), cm_end[prn-1]);
      expect_equal($sformatf("CL end state of PRN %0d", prn), code_end_state(init.cl, CL_LENGTH), cl_end[prn-1]);
    end

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();

    // Both short cycles in the first millisecond of a two-millisecond window, replica mode 3
    win = make_window(0, 3, 2, 0, random_code(CM_LENGTH - 250, CL_LENGTH - 300), hz(-1500.0), 22'(hz(500.0)),
                      32'h4000_0400);

    // Tracking across both short cycles
    ctx.carrier_phase = random32();
    ctx.carrier_freq = hz(700.0);
    ctx.code = random_code(CM_LENGTH - 300, CL_LENGTH - 400);
    ctx.code_freq = 32'h4000_0258;
    ctx.word = 16'd0;

    // The passes wait for their words, so the samples are fed while the host sets up
    feed_start(64 * 130);
    write_init(0, prn_init(2));
    open_window(win, prn_init(2), 1'b1);
    open_track(3, ctx, prn_init(3));

    tile_run(0, 1'b1);
    wait_searches(1, 40000);
    wait_tracks(3, 2, 20000);

    // Window state written back at the end of the window
    result = window_result[0];
    ring_read64(ctx_address(0, 6), value);
    if (!value[16] || value[17]) begin
      fail($sformatf("context word 6 of channel 0 is 0x%016h after the window: not done, or stale", value));
    end
    ring_read64(ctx_address(0, 2), value);
    expect_equal("CM state written back", value[41:0],
                 {result.code_end.parity, result.code_end.cm_count, result.code_end.cm});
    ring_read64(ctx_address(0, 3), value);
    expect_equal("CL state written back", value[46:0], {result.code_end.cl_count, result.code_end.cl});
    ring_read64(ctx_address(0, 0), value);
    expect_equal("code phase written back", value[63:32], result.code_end.phase);

    // Unmapped addresses and a context channel above 11
    ring_write(16'h0001, 32'hFFFF_FFFF);
    ring_write(tile_reg_address(0, 8'h06), 32'hFFFF_FFFF);
    ring_write64(16'h2100 + 16'(16 * 13), 64'hFFFF_FFFF_FFFF_FFFF);
    ring_read(16'h0001, register);
    expect_equal("unmapped top register", register, 0);
    ring_read(16'h0FFF, register);
    expect_equal("unmapped top register 0x0FFF", register, 0);
    ring_read(tile_reg_address(0, 8'h06), register);
    expect_equal("unmapped tile register", register, 0);
    ring_read(16'h2100 + 16'(16 * 13), register);
    expect_equal("context of local channel 13", register, 0);

    // Addresses one bit away from LOOP_GAINS, TILE_CTRL of tile 0 and the high halves of word 0 of
    // channel 0 in the loop state and the contexts. They read 0, and writes to them change nothing.
    ring_write64(state_address(0, 0), 64'h1357_2468_0BAD_F00D);
    ring_read64(ctx_address(0, 0), context_before);
    foreach (unmapped[k]) begin
      ring_write(unmapped[k], 32'h5A5A_0776);
    end
    foreach (unmapped[k]) begin
      ring_read(unmapped[k], register);
      expect_equal($sformatf("unmapped address 0x%04h", unmapped[k]), register, 0);
    end
    ring_read64(state_address(0, 0), value);
    expect_equal("loop state word 0 of channel 0 after writes to unmapped addresses", value, 64'h1357_2468_0BAD_F00D);
    ring_read64(ctx_address(0, 0), value);
    expect_equal("context word 0 of channel 0 after writes to unmapped addresses", value, context_before);
    ring_read(REG_LOOP_GAINS, register);
    expect_equal("LOOP_GAINS after writes to unmapped addresses", register, GAINS_RESET);
    read_tile_reg(0, TILE_CTRL, register);
    expect_equal("TILE_CTRL of tile 0 after writes to unmapped addresses", register, 1);
    ring_read(REG_SAMPLE_COUNT, register);
    expect_equal("SAMPLE_COUNT", register, smp_count);
    ring_read(REG_STATUS, register);
    expect_equal("STATUS", register, 0);
    answers_like_headers();
    final_checks();
  endtask

  // Read answers whose values carry the type field of a READ or SEARCH event. Every tile gets
  // one in each half of a context word, and the next read of the same tile must still find its
  // own answer.
  task automatic answers_like_headers();
    bit [63:0] written;
    bit [63:0] value;
    bit [31:0] register;
    int channel;

    for (int t = 0; t < TILES; t++) begin
      channel = TILE_CHANNELS * t + TILE_CHANNELS - 1;
      written = {4'(EVT_SEARCH), 4'(t), 24'h5A_0F1E, 4'(EVT_READ), 4'(t), 24'hC3_3CA5};
      ring_write64(ctx_address(channel, 0), written);
      ring_read64(ctx_address(channel, 0), value);
      expect_equal($sformatf("context word 0 of channel %0d", channel), value, written);
      read_tile_reg(t, TILE_ID, register);
      expect_equal($sformatf("TILE_ID of tile %0d after a read answer of 0x%08h", t, written[63:32]), register,
                   {16'd0, 8'(TILE_CHANNELS), 8'(COLUMNS)});
    end
  endtask

  // RUN ACQUIRE
  task automatic test_acquire();
    code_state_t start [2];
    bit [31:0] centre;
    bit [21:0] step;
    int column [2];
    int bin [2];
    int word [2];
    int channel [2];
    int mode [2];
    window_t win;
    bit [255:0] words;

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();
    centre = hz(-1000.0);
    step = 22'(hz(500.0));
    column = '{13, COLUMNS - 5};
    bin = '{DOPPLER_BINS - 5, 4};
    word = '{3, 7};
    channel = '{12, 0};
    mode = '{SEARCH_MODE0, SEARCH_CL};
    start[0] = random_code(2000, 300000);
    start[1] = random_code(4000, 12345);
    add_emitter(0, 2, start[0], centre + 32'((bin[0] - DOPPLER_BINS / 2) * int'(step)), random32(), 0.5);
    add_emitter(1, 3, start[1], centre + 32'((bin[1] - DOPPLER_BINS / 2) * int'(step)), random32(), 0.4);

    // Replica mode 0 on a CM data symbol of -1, which a coherent sum of both codes would cancel
    emitter_cm_minus[0] = 1'b1;
    feed_start(64 * 72);

    for (int s = 0; s < 2; s++) begin
      win = make_window(channel[s], mode[s], 1, word[s], code_for_column(s, start[s], word[s], column[s]),
                        centre, step, emitter_code_freq[s]);
      open_window(win, emitter_init[s], 1'b1);
    end
    tile_run(0, 1'b1);
    tile_run(1, 1'b1);
    wait_searches(2, 30000);

    for (int k = 0; k < search_log_words.size(); k++) begin
      words = search_log_words[k];
      for (int s = 0; s < 2; s++) begin
        if (int'(words[59:54]) == channel[s]) begin
          if (int'(words[135:128]) != column[s] || int'(words[143:136]) != bin[s]) begin
            fail($sformatf("signal on channel %0d found at column %0d bin %0d, sent at column %0d bin %0d",
                           channel[s], words[135:128], words[143:136], column[s], bin[s]));
          end
        end
      end
    end
    window_on_partial_words();
    final_checks();
  endtask

  // A window on channel 5 is opened with tile 0 stopped, while only 40 of its 64 words are
  // written, and no pass may run until the last word is in. W0 has bit 5 set, so a word test
  // that dropped that bit would start the window at once.
  task automatic window_on_partial_words();
    localparam int CHANNEL = 5;
    localparam int COLUMN = 21;
    localparam int BIN = 8;
    code_state_t start;
    bit [31:0] centre;
    bit [21:0] step;
    bit [31:0] passes;
    bit [31:0] value;
    bit [255:0] words;
    longint base;
    int w0;
    int found;
    window_t win;

    tile_run(0, 1'b0);
    wait (smp_count == smp_limit);
    base = smp_count;
    signal_clear();
    centre = hz(-1000.0);
    step = 22'(hz(500.0));
    start = random_code(5000, 200000);
    add_emitter(0, 1, start, centre + 32'((BIN - DOPPLER_BINS / 2) * int'(step)), random32(), 0.5);

    w0 = 64 * int'((words_written() + 63) / 64) + 32;
    feed_to(64 * (longint'(w0) + 40));
    read_tile_reg(0, TILE_PASS_COUNT, passes);
    win = make_window(CHANNEL, SEARCH_CM, 1, w0,
                      advance_samples(start, emitter_code_freq[0], emitter_init[0],
                                      64 * w0 - int'(base) - LEAD + 2 * COLUMN),
                      centre, step, emitter_code_freq[0]);
    open_window(win, emitter_init[0], 1'b1);
    tile_run(0, 1'b1);
    core_wait(1500);
    read_tile_reg(0, TILE_PASS_COUNT, value);
    expect_equal("PASS_COUNT of tile 0 with 40 words of a window written", value, passes);

    feed_to(64 * (longint'(w0) + 64));
    wait_searches(3, 30000);
    found = 0;
    foreach (search_log_words[k]) begin
      words = search_log_words[k];
      if (int'(words[59:54]) != CHANNEL) continue;
      found++;
      if (int'(words[135:128]) != COLUMN || int'(words[143:136]) != BIN) begin
        fail($sformatf("signal on channel %0d found at column %0d bin %0d, sent at column %0d bin %0d", CHANNEL,
                       words[135:128], words[143:136], COLUMN, BIN));
      end
    end
    expect_equal($sformatf("search results of channel %0d", CHANNEL), found, 1);
  endtask

  // RUN TRACK
  function automatic real magnitude(int value);
    return (value < 0) ? -real'(value) : real'(value);
  endfunction

  task automatic test_track();
    code_state_t start;
    track_ctx_t ctx;
    bit [31:0] carrier;
    int passes;
    int count;
    real first_pll;
    real last_pll;
    real first_dll;
    real last_dll;
    real last_fll;

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();
    carrier = hz(-2500.0);
    start = code_start(prn_init(1));
    start.phase = 32'h1234_5678;
    add_emitter(0, 1, start, carrier, 32'h2000_0000, 0.4);

    // 50 Hz, a quarter chip and 45 degrees off
    ctx.word = 16'd2;
    ctx.code = advance_samples(code_for_column(0, start, 2, 1), emitter_code_freq[0], prn_init(1), 1);
    ctx.code_freq = 32'(NOMINAL_CODE_FREQ);
    ctx.carrier_freq = carrier + hz(50.0);
    ctx.carrier_phase = 32'h2000_0000 + 32'(128) * carrier + 32'h2000_0000;
    open_track(0, ctx, prn_init(1));
    tile_run(0, 1'b1);

    passes = 12;
    paced_tracking(0, 2, passes, 64 * 4096);

    first_pll = 0.0;
    first_dll = 0.0;
    last_pll = 0.0;
    last_dll = 0.0;
    last_fll = 0.0;
    count = track_log_pll.size();
    if (count < passes) begin
      fail($sformatf("%0d tracking records, expected %0d", count, passes));
    end else begin
      for (int k = 0; k < 3; k++) begin
        first_pll += magnitude(track_log_pll[k]) / 3.0;
        first_dll += magnitude(track_log_dll[k]) / 3.0;
      end
      for (int k = count - 5; k < count; k++) begin
        last_pll += magnitude(track_log_pll[k]) / 5.0;
        last_dll += magnitude(track_log_dll[k]) / 5.0;
        last_fll += magnitude(track_log_fll[k]) / 5.0;
      end
      $display("track: mean |PLL error| %0.0f first 3, %0.0f last 5; |DLL error| %0.0f, %0.0f; |FLL error| last 5 %0.0f",
               first_pll, last_pll, first_dll, last_dll, last_fll);
      if (!(last_pll < first_pll / 2.0 && last_pll < 3000.0)) fail("PLL error did not settle");
      if (!(last_dll < first_dll / 2.0 && last_dll < 6000.0)) fail("DLL error did not settle");
      if (!(last_fll < 3000.0)) fail("FLL error did not settle");
    end

    // Loop state written back by the last update
    core_wait(400);
    begin
      bit [63:0] value;
      loop_state_t state;
      state = track_loop[0];
      ring_read64(state_address(0, 0), value);
      expect_equal("loop state word 0", value, {state.prev_q, state.prev_i, state.f_int});
      ring_read64(state_address(0, 1), value);
      expect_equal("loop state word 1", value, {40'd0, state.number, 3'd0, state.valid, state.prev_word});
    end
    shared_words(start);
    final_checks();
  endtask

  // Waits until every listed channel has one more record than `seen` holds.
  task automatic wait_group(int channel [TILES], int seen [TILES], int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int t = 0; t < TILES; t++) done &= track_seen[channel[t]] > seen[t];
      if (!done) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!done && waited < limit);
    if (!done) fail("records of a group of passes missing");
  endtask

  // LOOP UPDATE TIME
  // The records of a group reach the loop engine within a few cycles of each other, so from the
  // second on each one waits for the update before it and is taken once that update's measurement
  // has been accepted. The interval between the first offers of consecutive measurement headers is
  // then one update. The engine's own start is not seen at the ports, so no other run is timed.
  localparam int UPDATE_LIMIT = 300;

  int update_worst = 0;

  function automatic void group_updates(int logged);
    longint interval;
    for (int k = logged + 1; k < track_log_offered.size(); k++) begin
      interval = track_log_offered[k] - track_log_offered[k - 1];
      $display("track: update of channel %0d in %0d cycles", track_log_words[k][59:54], interval);
      if (interval > update_worst) update_worst = int'(interval);
      if (interval > longint'(UPDATE_LIMIT)) begin
        fail($sformatf("loop update of channel %0d took %0d cycles, more than %0d", track_log_words[k][59:54], interval,
                       UPDATE_LIMIT));
      end
    end
  endfunction

  // Feeds the words of a group of passes with the tiles stopped, then starts the tiles in the
  // given order, so that their records reach the loop engine in that order and close together.
  task automatic group_start(int word, int order [TILES]);
    for (int t = 0; t < TILES; t++) tile_run(t, 1'b0);
    feed_to(64 * (word + 64));
    for (int k = 0; k < TILES; k++) begin
      tile_run(order[k], 1'b1);
      core_wait(8);
    end
  endtask

  // One tracking channel on each tile, all on the same words. The tiles start in the order 2,
  // 3, 0, 1, which is also their turn at the loop engine, so the records are served in the
  // order 24, 36, 0, 12. In the first group of passes the host reassigns channel 12 while its
  // record waits at the top: word 5 idle, the loop state with a new number, the other context
  // words, and word 5 with the number last. The record is dropped, and the new assignment
  // starts from what the host wrote. The host also writes the loop state of channel 0 during
  // its update, which cancels the update. Channel 0 has tracked for a while, so its update
  // includes the FLL and is the longest.
  task automatic shared_words(code_state_t start);
    int channel [TILES] = '{0, 12, 24, 36};
    int order [TILES] = '{2, 3, 0, 1};
    int seen [TILES];
    int word;
    int cancelled;
    int moved;
    int logged;
    int heads [TILES];
    longint previous;
    longint base;
    bit [31:0] phase;
    code_state_t other;
    track_ctx_t ctx;
    loop_state_t host;
    bit [63:0] value;

    // Second satellite, for the new assignment
    wait (smp_count == smp_limit);
    base = smp_count;
    other = random_code(3000, 400000);
    phase = random32();
    add_emitter(1, 2, other, hz(1700.0), phase, 0.4);

    word = int'(track_ctx[0].word);
    for (int t = 1; t < TILES; t++) begin
      ctx.word = 16'(word);
      ctx.code = code_for_column(0, start, word, 1);
      ctx.code_freq = emitter_code_freq[0];
      ctx.carrier_freq = emitter_freq[0] + hz(5.0 * t);
      ctx.carrier_phase = 32'h2000_0000 + 32'(64 * word) * emitter_freq[0];
      open_track(channel[t], ctx, prn_init(1));
    end

    // First group: the host acts as the first header comes out
    for (int t = 0; t < TILES; t++) seen[t] = track_seen[channel[t]];
    cancelled = channel[0];
    moved = channel[1];
    for (int t = 0; t < TILES; t++) heads[t] = header_seen[channel[t]];
    logged = track_log_offered.size();
    group_start(word, order);
    ring_keep = 1'b1;
    meas_policy = READY_ALWAYS;
    while (header_seen[channel[2]] == heads[2]) begin
      @(posedge clk_core);
    end
    for (int t = 0; t < TILES; t++) begin
      if (t != 2 && header_seen[channel[t]] != heads[t]) begin
        fail($sformatf("record of channel %0d came out before that of channel 24, whose tile started first", channel[t]));
      end
    end

    retired_on[moved] = 1'b1;
    retired_ctx[moved] = track_ctx[moved];
    retired_init[moved] = track_init[moved];
    retired_loop[moved] = track_loop[moved];
    track_number[moved] = track_ctx[moved].number + 4'd5;
    ctx.word = 16'(word + 64);
    ctx.code = advance_samples(other, emitter_code_freq[1], emitter_init[1], 64 * (word + 64) - int'(base) - LEAD + 2);
    ctx.code_freq = emitter_code_freq[1];
    ctx.carrier_freq = emitter_freq[1] + hz(15.0);
    ctx.carrier_phase = phase + 32'(64 * (word + 64) - int'(base)) * emitter_freq[1];
    ctx.number = track_number[moved];
    track_ctx[moved] = ctx;
    track_init[moved] = prn_init(2);
    write_word5(moved, 64'd0);
    write_loop_start(moved, ctx);

    // The low half waits at the top. The update of channel 0 starts as the measurement of
    // channel 36 leaves the engine, and the high half is sent as its header comes out.
    host = track_loop[cancelled];
    host.f_int = host.f_int + hz(30.0);
    host.prev_i = 16'(random32());
    host.prev_q = 16'(random32());
    ring_write(state_address(cancelled, 0), host.f_int);
    while (header_seen[channel[3]] == heads[3]) begin
      @(posedge clk_core);
    end
    previous = cycle;
    if (header_seen[cancelled] != heads[0]) begin
      fail($sformatf("record of channel %0d came out before that of channel 36", cancelled));
    end
    track_loop[cancelled] = host;
    track_cancel_word[cancelled] = word;
    ring_write(state_address(cancelled, 0) + 16'd1, {host.prev_q, host.prev_i});
    meas_policy = READY_RANDOM;
    $display("track: loop state of channel %0d written %0d cycles after the header of channel 36", cancelled,
             cycle - previous);

    write_track_context(moved, ctx, prn_init(2), 1'b1);
    start_track(moved);

    ring_keep = 1'b0;
    seen[0] = -1;
    seen[1] = -1;
    wait_group(channel, seen, 8000);
    group_updates(logged);
    core_wait(800);
    ring_read64(state_address(cancelled, 0), value);
    expect_equal($sformatf("loop state word 0 of channel %0d after a host write during its update", cancelled), value,
                 {host.prev_q, host.prev_i, host.f_int});
    ring_read64(state_address(moved, 1), value);
    expect_equal($sformatf("loop state word 1 of channel %0d after its reassignment", moved), value,
                 {40'd0, track_number[moved], 20'd0});

    // Second and third groups: the cancelled channel goes on from the host's state and its old
    // frequency, the reassigned one from its new context and number
    for (int g = 0; g < 2; g++) begin
      word += 64;
      for (int t = 0; t < TILES; t++) seen[t] = track_seen[channel[t]];
      logged = track_log_offered.size();
      group_start(word, order);
      wait_group(channel, seen, 8000);
      group_updates(logged);
    end
    $display("FIGURE loop_update_cycles %0d", update_worst);
    expect_equal($sformatf("cancelled updates of channel %0d", cancelled), track_cancelled[cancelled], 1);
    if (retired_seen[moved] != 0) begin
      fail($sformatf("a measurement of the earlier assignment of channel %0d came out: its record was either updated before the reassignment reached the loop state or not dropped",
                     moved));
    end
    ring_read64(ctx_address(moved, 5), value);
    expect_equal($sformatf("context word 5 of channel %0d after two passes", moved), value,
                 {32'd0, 16'(word + 64), 8'd0, track_number[moved], 2'd0, MODE_TRACK});
    retired_on[moved] = 1'b0;
  endtask

  // RUN MODEL CASES
  // Window 0 is on words 0 to 127. Words 128 to 191 carry PRN 3 with CM data -1, searched in
  // replica mode 0 on tile 1, and PRN 2 at half its CL period, searched CL only on tile 2 and
  // CM only on tile 3 from code states that the model reached by jumps.
  task automatic test_model_acq();
    window_t win [4];
    code_init_t init [4];
    bit [255:0] got;
    bit [63:0] mask [4];
    bit [63:0] ctx4 [4];
    bit [63:0] aid [16];
    bit [63:0] expected [16];
    int found;

    if (!load_case("acq_samples.hex", 8192)) return;
    for (int k = 0; k < 8192; k++) samples[k] = case_words[k][3:0];
    if (!load_case("acq2_samples.hex", 4096)) return;
    for (int k = 0; k < 4096; k++) samples[8192 + k] = case_words[k][3:0];
    if (!load_case("acq_ctx4.hex", 1)) return;
    ctx4[0] = case_words[0][63:0];
    if (!load_case("acq2_ctx4.hex", 3)) return;
    for (int k = 0; k < 3; k++) ctx4[k + 1] = case_words[k][63:0];
    if (!load_case("acq_aid.hex", 4)) return;
    for (int k = 0; k < 4; k++) aid[k] = case_words[k][63:0];
    if (!load_case("acq2_aid.hex", 12)) return;
    for (int k = 0; k < 12; k++) aid[k + 4] = case_words[k][63:0];
    if (!load_case("acq_expect.hex", 4)) return;
    for (int k = 0; k < 4; k++) expected[k] = case_words[k][63:0];
    if (!load_case("acq2_expect.hex", 12)) return;
    for (int k = 0; k < 12; k++) expected[k + 4] = case_words[k][63:0];
    for (int w = 0; w < 4; w++) begin
      win[w] = aid_decode(aid[4*w], aid[4*w + 1], aid[4*w + 2], aid[4*w + 3]);
      init[w].cm = ctx4[w][26:0];
      init[w].cl = ctx4[w][53:27];
    end

    set_clocks(fill_smp, fast_ring);
    start_run();
    for (int w = 0; w < 4; w++) begin
      ring_write64(ctx_address(win[w].channel, 4), ctx4[w]);
    end
    smp_preloaded = 1'b1;
    feed_start(8192 + 4096);
    for (int w = 0; w < 4; w++) begin
      open_window(win[w], init[w], 1'b1);
    end
    for (int t = 0; t < TILES; t++) tile_run(t, 1'b1);
    feed_to(8192 + 4096);
    smp_preloaded = 1'b0;
    wait_searches(4, 40000);

    // Reset epoch, drop count, cycle stamp, pass count and tile number are not compared
    mask[0] = 64'h003F_FFFF_C000_0000;
    mask[1] = 64'd0;
    mask[2] = 64'hFFFF_FFFF_0000_0000;
    mask[3] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int w = 0; w < 4; w++) begin
      found = 0;
      foreach (search_log_words[r]) begin
        got = search_log_words[r];
        if (got[59:54] != win[w].channel) continue;
        found++;
        for (int k = 0; k < 4; k++) begin
          if (masked(got[64*k +: 64], mask[k]) != masked(expected[4*w + k], mask[k])) begin
            fail($sformatf("channel %0d search result word %0d is 0x%016h, case file has 0x%016h", win[w].channel, k,
                           got[64*k +: 64], expected[4*w + k]));
          end
        end
      end
      expect_equal($sformatf("search results of channel %0d", win[w].channel), found, 1);
    end
    final_checks();
  endtask

  task automatic test_model_trk();
    bit [63:0] ctx [8];
    bit [63:0] state [2];
    bit [63:0] expected [20];
    bit [319:0] got;
    bit [31:0] gains;
    track_ctx_t model_ctx;
    code_init_t init;
    int channel;

    if (!load_case("trk_samples.hex", 16384)) return;
    for (int k = 0; k < 16384; k++) samples[k] = case_words[k][3:0];
    if (!load_case("trk_ctx.hex", 8)) return;
    for (int k = 0; k < 8; k++) ctx[k] = case_words[k][63:0];
    if (!load_case("trk_state.hex", 2)) return;
    for (int k = 0; k < 2; k++) state[k] = case_words[k][63:0];
    if (!load_case("trk_expect.hex", 20)) return;
    for (int k = 0; k < 20; k++) expected[k] = case_words[k][63:0];
    if (!load_case("trk_gains.hex", 1)) return;
    gains = case_words[0][31:0];

    channel = 0;
    set_clocks(fill_smp, fast_ring);
    start_run();
    ring_write(REG_LOOP_GAINS, gains);
    ring_write64(state_address(channel, 0), state[0]);
    ring_write64(state_address(channel, 1), state[1]);
    for (int k = 0; k < 8; k++) begin
      if (k != 5) ring_write64(ctx_address(channel, k), ctx[k]);
    end

    model_ctx.carrier_phase = ctx[0][31:0];
    model_ctx.code.phase = ctx[0][63:32];
    model_ctx.carrier_freq = ctx[1][31:0];
    model_ctx.code_freq = ctx[1][63:32];
    model_ctx.code.cm = ctx[2][26:0];
    model_ctx.code.cm_count = ctx[2][40:27];
    model_ctx.code.parity = ctx[2][41];
    model_ctx.code.cl = ctx[3][26:0];
    model_ctx.code.cl_count = ctx[3][46:27];
    model_ctx.word = ctx[5][31:16];
    model_ctx.number = ctx[5][7:4];
    init.cm = ctx[4][26:0];
    init.cl = ctx[4][53:27];
    track_on[channel] = 1'b1;
    track_ctx[channel] = model_ctx;
    track_init[channel] = init;
    track_loop[channel].f_int = state[0][31:0];
    track_loop[channel].prev_i = state[0][47:32];
    track_loop[channel].prev_q = state[0][63:48];
    track_loop[channel].prev_word = state[1][15:0];
    track_loop[channel].valid = state[1][16];
    track_loop[channel].number = state[1][23:20];
    write_word5(channel, ctx[5]);

    smp_preloaded = 1'b1;
    tile_run(0, 1'b1);
    paced_tracking(channel, int'(model_ctx.word), 4, 16384);
    smp_preloaded = 1'b0;

    for (int r = 0; r < 4 && r < track_log_words.size(); r++) begin
      got = track_log_words[r];
      for (int k = 0; k < 5; k++) begin
        if (masked(got[64*k +: 64], (k == 0) ? 64'h003F_FFFF_C000_0000 : 64'd0)
            != masked(expected[5*r + k], (k == 0) ? 64'h003F_FFFF_C000_0000 : 64'd0)) begin
          fail($sformatf("tracking record %0d word %0d is 0x%016h, case file has 0x%016h", r, k, got[64*k +: 64],
                         expected[5*r + k]));
        end
      end
    end
    final_checks();
  endtask

  // RUN RESETS
  // Sample reset in mid-traffic. The design drops its partial word, so the count falls back
  // to a multiple of 64. The strobes made after the reset are moved to where they landed.
  task automatic sample_reset(real length);
    longint count_before;
    longint base;
    bit [31:0] value;
    int waited;

    epoch_high++;
    #(smp_period * 0.37);
    step_off_edges();
    rst_smp_n = 1'b0;
    #(length);
    count_before = smp_count;
    smp_limit = count_before + 16;
    smp_feed = 1'b1;
    step_off_edges();
    rst_smp_n = 1'b1;
    waited = 0;
    while (smp_count < count_before + 16 && waited < 200000) begin
      @(posedge clk_core);
      waited++;
    end
    #(4.0 * smp_period);
    core_wait(40);
    ring_read(REG_SAMPLE_COUNT, value);
    base = longint'(value) - 16;
    if (base % 64 != 0 || base > count_before || base < count_before - 128) begin
      fail($sformatf("SAMPLE_COUNT %0d after a sample reset, from %0d samples and 16 after it", value, count_before));
      base = count_before;
    end
    for (int k = 0; k < 16; k++) begin
      samples[base + k] = samples[count_before + k];
    end
    smp_count = base + 16;
    ring_read(REG_STATUS, value);
    expect_equal("STATUS after a sample reset", value, epoch_high);
    epoch_low = epoch_high;
  endtask

  // Ring reset inside a packet, and a packet from the first edge after the reset ends.
  task automatic ring_reset(real length, bit write_in_flight);
    bit [31:0] value;
    bit [55:0] bytes;
    int waited;

    ring_lock = 1'b1;
    @(negedge clk_ring);
    ring_received.delete();
    bytes = write_in_flight ? {32'h0000_2468, REG_LOOP_GAINS, 4'd1, 4'd1} : {32'd0, REG_STATUS, 4'd2, 4'd1};
    for (int k = 0; k < 7; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8*k +: 8];
      @(negedge clk_ring);
      if (!write_in_flight && k == 3) begin
        #(ring_period * 0.3);
        step_off_edges();
        rst_ring_n = 1'b0;
      end
    end
    ring_in_valid = 1'b0;
    if (write_in_flight) begin
      waited = 0;
      while (ring_received.size() < 7 && waited < 16) begin
        @(posedge clk_ring);
        waited++;
      end
      if (ring_received.size() != 7 || ring_received[0] != 8'h91) begin
        fail("write before the ring reset was not taken");
      end
      repeat (3) @(posedge clk_ring);
      #(ring_period * 0.3);
      step_off_edges();
      rst_ring_n = 1'b0;
    end
    #(length);
    step_off_edges();
    rst_ring_n = 1'b1;

    // The synchronizer takes two edges, and the next packet's first byte meets the third
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring_lock = 1'b0;
    first_read_after_reset("ring reset");
    ring_read(REG_LOOP_GAINS, value);
    expect_equal("LOOP_GAINS after a ring reset", value, write_in_flight ? 32'h2468 : 32'h1357);
    if (write_in_flight) loop_gains = 16'h2468;
  endtask

  // A byte that enters on the second ring edge after the release still meets the reset, which
  // the synchronizer holds until that edge. The monitor then requires ring_out_valid 0 through
  // the fourth edge.
  task automatic ring_byte_after_release();
    ring_lock = 1'b1;
    @(negedge clk_ring);
    #(ring_period * 0.3);
    step_off_edges();
    rst_ring_n = 1'b0;
    #(2.0 * ring_period);
    step_off_edges();
    rst_ring_n = 1'b1;

    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h00;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(handshake_random());
    repeat (4) @(posedge clk_ring);
    ring_lock = 1'b0;
    first_read_after_reset("ring reset with a byte on its second edge");
  endtask

  // After any reset the previous read result is 0.
  task automatic first_read_after_reset(string reset);
    bit [3:0] answer;
    bit [31:0] answer_data;
    int tries;
    tries = 0;
    do begin
      ring_send(4'd2, 4'd1, REG_ID, 32'hFFFF_FFFF, answer, answer_data);
      tries++;
    end while (answer == 4'd12 && tries < 100);
    if (answer != 4'd11) begin
      fail($sformatf("first read after a %s answered %0d", reset, answer));
    end
    expect_equal($sformatf("previous read result after a %s", reset), answer_data, 0);
  endtask

  // A core reset shorter than a clk_core period, with a read result held from before it and a
  // write to LOOP_GAINS on its way to the core. The reset restarts the top: the previous result
  // reads 0 and the gains keep their reset value. The ring runs at its own period here, so the
  // reset falls two and a half ring periods after the last byte entered, well before the core
  // could apply the write.
  task automatic write_lost_to_core_reset();
    bit [55:0] bytes;
    bit [31:0] value;
    bit taken;
    int tries;
    int waited;

    ring_read(REG_ID, value);

    // A write is refused while the previous access finishes, so it is sent again until taken.
    // Each try waits for the bytes of the one before to come back first.
    ring_lock = 1'b1;
    bytes = {32'h0000_0777, REG_LOOP_GAINS, 4'd1, 4'd1};
    tries = 0;
    do begin
      repeat (3) @(posedge clk_ring);
      @(negedge clk_ring);
      ring_received.delete();
      for (int k = 0; k < 7; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[8*k +: 8];
        @(negedge clk_ring);
      end
      ring_in_valid = 1'b0;
      taken = ring_received.size() > 0 && ring_received[0] == 8'h91;
      tries++;
    end while (!taken && tries < 20);
    if (!taken) begin
      fail("write to LOOP_GAINS not taken before the short core reset");
    end

    #(2.0 * ring_period);
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(0.6);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    waited = 0;
    while (ring_received.size() < 7 && waited < 16) begin
      @(posedge clk_ring);
      waited++;
    end
    repeat (4) @(posedge clk_ring);
    ring_lock = 1'b0;

    set_clocks(smp_period, fast_ring);
    first_read_after_reset("core reset that followed a finished read");
    ring_read(REG_LOOP_GAINS, value);
    expect_equal("LOOP_GAINS after a write lost to a core reset", value, GAINS_RESET);
  endtask

  // Core reset with an aid record offered through it and ring packets during it.
  task automatic core_reset(real length);
    bit [3:0] answer;
    bit [31:0] answer_data;
    bit [31:0] value;
    window_t win;
    int records;
    int waited;
    real asserted;

    // The reset handshake of the one before must have ended
    #(8.0 * smp_period);
    win = make_window(60, 0, 1, 0, random_code(0, 0), 32'd0, 22'd0, 32'h4000_0000);
    records = aid_records;
    asserted = $realtime;
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    if (length < core_period) begin
      #(length);
      step_off_edges();
      rst_core_n = 1'b1;
    end

    // The aid record is offered once the reset has acted on aid_ready
    @(posedge clk_core);
    @(posedge clk_core);
    fork
      aid_send(aid_record(win), 1'b0);
    join_none
    if (!rst_core_n) begin
      ring_send(4'd1, 4'd1, REG_LOOP_GAINS, 32'h0000_0777, answer, answer_data);
      expect_equal("answer to a write in core reset", answer, 4'd10);
      ring_send(4'd2, 4'd1, REG_ID, 32'h0, answer, answer_data);
      if (answer != 4'd11 && answer != 4'd12) begin
        fail($sformatf("read in core reset answered %0d", answer));
      end
      if ($realtime < asserted + length) begin
        #(asserted + length - $realtime);
      end
      step_off_edges();
      rst_core_n = 1'b1;
    end
    model_reset();

    waited = 0;
    while (aid_records == records && waited < 60) begin
      @(posedge clk_core);
      waited++;
    end
    if (aid_records == records) begin
      fail("aid record offered through the core reset was not taken after it");
    end
    wait (aid_records != records);

    first_read_after_reset("core reset");
    ring_read(REG_STATUS, value);
    expect_equal("STATUS after a core reset", value, 0);
    ring_read(REG_LOOP_GAINS, value);
    expect_equal("LOOP_GAINS after a core reset", value, GAINS_RESET);
    ring_read(REG_AID_DROPS, value);
    expect_equal("AID_DROPS after a core reset and one record for channel 60", value, 1);
    ring_read(REG_MEAS_DROPS, value);
    expect_equal("MEAS_DROPS after a core reset", value, 0);
    ring_read(REG_SAMPLE_COUNT, value);
    if (longint'(value) > smp_count || longint'(value) + 80 < smp_count) begin
      fail($sformatf("SAMPLE_COUNT %0d after a core reset, %0d samples strobed since", value, smp_count));
    end
    read_tile_reg(0, TILE_CTRL, value);
    expect_equal("TILE_CTRL after a core reset", value, 0);
    read_tile_reg(0, TILE_PASS_COUNT, value);
    expect_equal("PASS_COUNT after a core reset", value, 0);
  endtask

  // A read for node 1 after a finished read whose result is `previous`, with rst_core_n falling
  // in the middle of ring cycle `offset` counted from the one in which the first byte enters, and
  // held for 1 to 24 clk_core cycles. The answer takes its value once, with its code on byte 0,
  // so it carries the previous result or 0, whole.
  int torn_previous = 0;   // answers that carried the previous result
  int torn_zero = 0;       // answers that carried 0

  task automatic read_answer_in_core_reset(bit [31:0] previous, int offset);
    bit [55:0] bytes;
    bit [31:0] data;
    int hold;
    int waited;

    // The read that carried the previous result back has finished by then
    core_wait(50);
    hold = 1 + handshake_random() % 24;
    bytes = {32'hA5C3_3C5A, REG_ID, 4'd2, 4'd1};
    ring_lock = 1'b1;
    @(negedge clk_ring);
    ring_received.delete();
    fork
      begin
        repeat (3) @(negedge clk_ring);
        for (int k = 0; k < 7; k++) begin
          ring_in_valid = 1'b1;
          ring_in_data = bytes[8*k +: 8];
          @(negedge clk_ring);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'(handshake_random());
      end
      begin
        repeat (4 + offset) @(posedge clk_ring);
        #(0.5 * ring_period);
        step_off_edges();
        rst_core_n = 1'b0;
        smp_count = 0;
        repeat (hold) @(posedge clk_core);
        #(0.3 * core_period);
        step_off_edges();
        rst_core_n = 1'b1;
      end
    join
    model_reset();
    waited = 0;
    while (ring_received.size() < 7 && waited < 16) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_lock = 1'b0;

    // The next core reset waits eight periods of the slowest clock, so that this one's
    // handshakes have ended
    repeat (8) @(posedge clk_smp);
    repeat (8) @(posedge clk_ring);

    if (ring_received.size() != 7) begin
      fail($sformatf("read with rst_core_n falling in ring cycle %0d came back with %0d bytes", offset,
                     ring_received.size()));
      return;
    end
    data = {ring_received[6], ring_received[5], ring_received[4], ring_received[3]};
    if (ring_received[0] != 8'hB1 || (data != previous && data != 0)) begin
      fail($sformatf("read with rst_core_n falling in ring cycle %0d for %0d clk_core cycles answered 0x%02h with 0x%08h, expected 0xB1 with 0x%08h or 0",
                     offset, hold, ring_received[0], data, previous));
    end else if (data == previous) begin
      torn_previous++;
    end else begin
      torn_zero++;
    end
  endtask

  // The read before the torn one must have been served by a running core, so the result is read
  // until it comes back.
  task automatic read_until(bit [15:0] address, bit [31:0] expected);
    bit [31:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(address, value);
      tries++;
    end while (value != expected && tries < 4);
    expect_equal($sformatf("read of 0x%04h before a read in a core reset", address), value, expected);
  endtask

  // Reads whose answers meet a core reset, from three ring cycles before the first byte enters to
  // two after the last leaves, once after a read of ID and once after LOOP_GAINS was written
  // 0x1403 and read back. clk_smp runs fast and without samples, so that the resets can follow
  // each other closely.
  task automatic read_answers_in_core_reset();
    smp_feed = 1'b0;
    set_clocks(fast_smp, fast_ring);
    for (int offset = -3; offset <= 10; offset++) begin
      read_until(REG_ID, 32'h4C32_0000 | COLUMNS);
      read_answer_in_core_reset(32'h4C32_0000 | COLUMNS, offset);
    end
    for (int offset = -3; offset <= 10; offset++) begin
      ring_write(REG_LOOP_GAINS, 32'h0000_1403);
      read_until(REG_LOOP_GAINS, 32'h0000_1403);
      read_answer_in_core_reset(32'h0000_1403, offset);
    end
    $display("ring: %0d read answers in a core reset carried the previous result and %0d carried 0", torn_previous,
             torn_zero);
    if (torn_previous == 0 || torn_zero == 0) begin
      fail("read answers in a core reset carried only one kind of value");
    end
    loop_gains = GAINS_RESET;
  endtask

  // READ BEHIND A WAITING WRITE
  // The bench follows the reads answered 11: each is taken, so the next one answered 11 must carry
  // the value of its register, and a read answered 12 changes nothing.
  bit [31:0] taken_read_value;   // value of the register of the last read answered 11

  task automatic read_once(bit [15:0] address, bit [31:0] register_value, output bit [3:0] answer);
    bit [31:0] answer_data;
    ring_send(4'd2, 4'd1, address, 32'h0F0F_F0F0, answer, answer_data);
    if (answer == 4'd11) begin
      if (answer_data != taken_read_value) begin
        fail($sformatf("read of 0x%04h answered 11 with 0x%08h, expected 0x%08h from the read answered 11 before it",
                       address, answer_data, taken_read_value));
      end
      taken_read_value = register_value;
    end else if (answer != 4'd12) begin
      fail($sformatf("read of 0x%04h answered %0d", address, answer));
    end
  endtask

  task automatic read_taken(bit [15:0] address, bit [31:0] register_value);
    bit [3:0] answer;
    int tries;
    tries = 0;
    do begin
      read_once(address, register_value, answer);
      tries++;
    end while (answer != 4'd11 && tries < 20);
    if (answer != 4'd11) begin
      fail($sformatf("read of 0x%04h not taken in 20 tries", address));
    end
  endtask

  // clk_core stops while the core still acknowledges a read of ID, so the ring side keeps seeing
  // that acknowledge after the read has finished. A write to LOOP_GAINS is then taken and waits to
  // be handed to the core, and a read of LOOP_GAINS that meets it must be answered 12. The ring
  // runs at its own period, which gives the core about 40 ns from the hand-over edge to acknowledge
  // and stops its clock at least two ring edges before the ring side drops the request.
  task automatic read_behind_waiting_write();
    localparam bit [31:0] ID_VALUE = 32'h4C32_0000 | COLUMNS;
    bit [3:0] answer;
    bit [31:0] answer_data;

    smp_feed = 1'b0;
    set_clocks(smp_period, RING_NOMINAL);
    ring_keep = 1'b1;
    ring_read(REG_ID, answer_data);
    taken_read_value = ID_VALUE;
    repeat (4) @(posedge clk_ring);
    stop_core_clock();

    ring_send(4'd1, 4'd1, REG_LOOP_GAINS, 32'h0000_2413, answer, answer_data);
    expect_equal("answer to a write after a read whose acknowledge the stopped core still holds", answer, 4'd9);
    read_once(REG_LOOP_GAINS, 32'h0000_2413, answer);
    if (answer != 4'd12) begin
      fail($sformatf("read of LOOP_GAINS behind a write waiting to be handed to the core answered %0d, expected 12",
                     answer));
    end

    core_stopped = 1'b0;
    read_taken(REG_LOOP_GAINS, 32'h0000_2413);
    read_taken(REG_ID, ID_VALUE);
    loop_gains = 16'h2413;
    ring_keep = 1'b0;
    set_clocks(smp_period, fast_ring);
  endtask

  // ACKNOWLEDGE AS A LEVEL
  // A sample or ring reset inside a long core reset, after the half on that side has acknowledged
  // the core's request. Its port drops that acknowledge, and the half must raise it again on its
  // first edge after the release, or neither half of the crossing leaves reset.
  task automatic sample_reset_in_core_reset(real periods);
    bit [31:0] value;
    string when;

    when = $sformatf("after a sample reset of %0.1f clk_smp periods inside a core reset", periods);
    smp_feed = 1'b0;
    set_clocks(SMP_NOMINAL, fast_ring);
    clocks_always = 1'b1;
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(4.0 * smp_period);
    step_off_edges();
    rst_smp_n = 1'b0;
    #(periods * smp_period);
    step_off_edges();
    rst_smp_n = 1'b1;
    #(3.0 * smp_period);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    repeat (8) @(posedge clk_smp);
    clocks_always = 1'b0;

    // The core half still sees the sample half's request when its reset synchronizer releases, so
    // the sample reset is not counted in the epoch.
    overflow_expected = 0;
    check_overflow(when);
    ring_read(REG_STATUS, value);
    expect_equal($sformatf("STATUS %s", when), value, 0);
    set_clocks(fast_smp, fast_ring);
    feed_to(16);
    smp_feed = 1'b0;
    #(4.0 * smp_period);
    check_overflow($sformatf("%s and 16 samples", when));
  endtask

  // RESET AFTER A RELEASE
  // Reset `second` is asserted `delay` ns after the release of reset `first`, one of them the core
  // reset, while the half of `first`'s domain may have begun to run and still raise its request.
  // Reset indexes are those of reset_name(). No sample is strobed. The only sample reset, if any,
  // is the first reset, which the core reset then clears from the epoch, or the second, which the
  // epoch counts if the core half sees its request after leaving reset, so STATUS is 0, or at most
  // 1 after a sample reset that follows the core reset.
  task automatic set_reset(int index, bit value);
    case (index)
      0: rst_core_n = value;
      1: rst_smp_n = value;
      default: rst_ring_n = value;
    endcase
  endtask

  task automatic reset_after_release(int first, int second, real first_ns, real delay, real second_ns,
                                     real wait_periods);
    bit [31:0] value;
    string when;

    when = $sformatf("after %s asserted %0.2f ns after the release of %s", reset_name(second), delay,
                     reset_name(first));
    smp_feed = 1'b0;
    set_clocks(SMP_NOMINAL, RING_NOMINAL);
    clocks_always = 1'b1;
    step_off_edges();
    set_reset(first, 1'b0);
    if (first == 0) smp_count = 0;
    #(first_ns);
    step_off_edges();
    set_reset(first, 1'b1);
    if (first == 0) model_reset();
    #(delay);
    step_off_edges();
    set_reset(second, 1'b0);
    if (second == 0) smp_count = 0;
    #(second_ns);
    step_off_edges();
    set_reset(second, 1'b1);
    if (second == 0) model_reset();
    #(wait_periods * smp_period);
    clocks_always = 1'b0;

    set_clocks(SMP_NOMINAL, fast_ring);
    first_read_after_reset(when);
    overflow_expected = 0;
    check_overflow(when);
    ring_read(REG_STATUS, value);
    if (!(value == 0 || (first == 0 && second == 1 && value == 1))) begin
      fail($sformatf("STATUS %s is %0d", when, value));
    end
  endtask

  // Each reset pair at steps over the window in which the first reset's half may have begun to
  // run with its request still raised: the core reset from 0 to 2 clk_smp periods after a sample
  // reset's release in 25 steps, with resets of 4 to 9 clk_smp periods and STATUS read twelve
  // clk_smp periods after the release; then in 13 steps each, with shorter resets and waits, the
  // core reset from 0 to 2 clk_ring periods after a ring reset's release, and the sample or ring
  // reset from 0 to 8 clk_core periods after the core reset's release. Every reset port has been
  // released for more than eight clk_smp periods when it is asserted.
  task automatic resets_after_release();
    #(9.0 * smp_period);
    for (int k = 0; k <= 24; k++) begin
      reset_after_release(1, 0, (4 + k % 6) * SMP_NOMINAL, k * SMP_NOMINAL / 12.0,
                          (4 + (k / 6 + k) % 6) * SMP_NOMINAL, 12.0);
    end
    for (int k = 0; k <= 12; k++) begin
      reset_after_release(2, 0, (4 + k % 3) * RING_NOMINAL, k * RING_NOMINAL / 6.0,
                          (4 + (k + 1) % 3) * SMP_NOMINAL, 9.0);
    end
    for (int k = 0; k <= 12; k++) begin
      reset_after_release(0, 1, (4 + k % 3) * SMP_NOMINAL, k * core_period * 2.0 / 3.0,
                          (4 + (k + 1) % 3) * SMP_NOMINAL, 9.0);
    end
    for (int k = 0; k <= 12; k++) begin
      reset_after_release(0, 2, (4 + k % 3) * SMP_NOMINAL, k * core_period * 2.0 / 3.0,
                          (4 + (k + 1) % 3) * RING_NOMINAL, 9.0);
    end
  endtask

  // A ring reset that ends while a packet passes, released at steps from before its byte 0 to
  // after its byte 6, for packets for node 1 and for node 3 whose address and data bytes would
  // read as byte 0 of a node 1 read (0x21) or write (0x11). The reset is asserted between the
  // sixth and fifth clk_ring edges before byte 0 enters on edge E0, and released in the cycle
  // before edge Ek, k from -3 to 7. The bytes that enter up to the second edge after the release
  // are dropped; every later one must leave unchanged, apart from byte 0 of a node 1 packet,
  // which is taken when it enters after that edge. The ring monitor judges each byte and this
  // task counts them. After each step a read of ID must be answered 11 with the previous
  // result, 0 after the reset unless the step's packet was a node 1 read that was taken, and
  // after each packet's steps the next read answered 11 must return the ID.
  task automatic ring_reset_in_packet();
    bit [7:0] headers [4] = '{8'h13, 8'h13, 8'h21, 8'h11};
    bit [7:0] fills [4] = '{8'h21, 8'h11, 8'h21, 8'h11};
    bit [31:0] value;
    bit answered;
    int expected;
    string step;

    smp_feed = 1'b0;
    clocks_always = 1'b0;
    set_clocks(smp_period, RING_NOMINAL);
    ring_keep = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int k = -3; k <= 7; k++) begin
        step = $sformatf("packet 0x%02h with bytes 0x%02h, ring reset released before edge E%0d (byte 0 on E0)",
                         headers[p], fills[p], k);
        ring_lock = 1'b1;
        ring_received.delete();
        for (int c = -5; c <= 9; c++) begin
          @(negedge clk_ring);
          ring_in_valid = (c >= 0 && c <= 6);
          ring_in_data = (c == 0) ? headers[p] : (c <= 6 ? fills[p] : 8'(handshake_random()));
          if (c == -5 || c == k) begin
            #(0.2 * ring_period);
            step_off_edges();
            rst_ring_n = (c == k);
          end
        end
        ring_lock = 1'b0;
        expected = (k + 2 <= 0) ? 7 : (k + 2 >= 7 ? 0 : 7 - (k + 2));
        if (ring_received.size() != expected) begin
          fail($sformatf("%s: %0d bytes left, not %0d", step, ring_received.size(), expected));
        end
        read_id_answer(step, value, answered);
        if (answered && !(headers[p] == 8'h21 && k + 2 <= 0)) begin
          expect_equal($sformatf("%s: previous read result", step), value, 0);
        end
      end
      read_id_answer(step, value, answered);
      if (answered) begin
        expect_equal($sformatf("%s: ID", step), value, 32'h4C32_0000 | COLUMNS);
      end
    end
    ring_keep = 1'b0;
  endtask

  // A read of ID, sent until it is answered 11 or 16 times, returns the previous result.
  task automatic read_id_answer(string step, output bit [31:0] value, output bit answered);
    bit [3:0] answer;
    int tries;
    tries = 0;
    do begin
      ring_send(4'd2, 4'd1, REG_ID, 32'hFFFF_FFFF, answer, value);
      tries++;
    end while (answer == 4'd12 && tries < 16);
    answered = (answer == 4'd11);
    if (!answered) begin
      fail($sformatf("%s: read of ID answered %0d", step, answer));
    end
  endtask

  task automatic ring_reset_in_core_reset(real periods);
    bit [31:0] value;
    string reset;

    reset = $sformatf("ring reset of %0.1f clk_ring periods inside a core reset", periods);
    smp_feed = 1'b0;
    set_clocks(fast_smp, RING_NOMINAL);
    clocks_always = 1'b1;
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(4.0 * ring_period);
    step_off_edges();
    rst_ring_n = 1'b0;
    #(periods * ring_period);
    step_off_edges();
    rst_ring_n = 1'b1;
    #(3.0 * ring_period);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    repeat (8) @(posedge clk_ring);
    clocks_always = 1'b0;

    set_clocks(fast_smp, fast_ring);
    first_read_after_reset(reset);
    ring_write(REG_LOOP_GAINS, 32'h0000_2413);
    ring_read(REG_LOOP_GAINS, value);
    expect_equal($sformatf("LOOP_GAINS after a %s", reset), value, 32'h2413);
  endtask

  task automatic test_resets();
    track_ctx_t ctx;
    bit [31:0] value;
    longint strobed;

    // Nominal periods of every clock, all running
    clocks_always = 1'b1;
    set_clocks(SMP_NOMINAL, RING_NOMINAL);
    start_run();
    ring_write(REG_LOOP_GAINS, 32'h0000_1357);
    signal_clear();
    smp_limit = 64'd1 << 40;
    smp_feed = 1'b1;

    ring_reset(12.0, 1'b0);
    ring_other_packet();
    ring_reset(400.0, 1'b1);
    ring_byte_after_release();
    ring_write(REG_LOOP_GAINS, 32'h0000_1357);
    write_lost_to_core_reset();

    // The register checks after the other resets go faster on a quicker ring
    set_clocks(SMP_NOMINAL, fast_ring);
    sample_reset(0.6 * smp_period);
    sample_reset(20.0 * smp_period);
    core_reset(0.6);
    core_reset(600.0);
    read_answers_in_core_reset();

    // Fast clocks: the data path after the resets, checked on tracking passes
    smp_feed = 1'b0;
    clocks_always = 1'b0;
    set_clocks(fill_smp, fast_ring);
    ctx.carrier_phase = random32();
    ctx.carrier_freq = hz(300.0);
    ctx.code = random_code(100, 100);
    ctx.code_freq = 32'h4000_0100;
    ctx.word = 16'(smp_count / 64 + 1);
    open_track(0, ctx, prn_init(1));
    feed_to(64 * (longint'(ctx.word) + 65));
    ring_read(REG_SAMPLE_COUNT, value);
    expect_equal("SAMPLE_COUNT after the core reset", value, smp_count);
    tile_run(0, 1'b1);
    wait_tracks(0, 1, 20000);

    // Sample reset with samples flowing: passes after it must see the samples where the count puts them
    smp_limit = 64'd1 << 40;
    smp_feed = 1'b1;
    core_wait(333);
    sample_reset(0.3);
    feed_to(smp_count + 64 * 130);
    wait_tracks(0, 3, 20000);
    final_checks();

    // Samples far faster than the crossing can take them
    strobed = smp_count;
    set_clocks(0.05, fast_ring);
    feed_to(smp_count + 4096);
    set_clocks(fill_smp, fast_ring);
    core_wait(100);
    ring_read(REG_SMP_OVERFLOW, value);
    if (value == 0) begin
      fail("no FIFO overflow with samples 22 times faster than clk_core");
    end else begin
      bit [31:0] count;
      ring_read(REG_SAMPLE_COUNT, count);
      if (count % 8 != 0 || longint'(count) + 8 * longint'(value) > smp_count || longint'(count) >= smp_count) begin
        fail($sformatf("SAMPLE_COUNT %0d and SMP_OVERFLOW %0d after %0d samples", count, value, smp_count));
      end
    end
    track_on[0] = 1'b0;
    channels_after_core_reset();
    read_behind_waiting_write();
    sample_reset_in_core_reset(0.4);
    sample_reset_in_core_reset(3.0);
    ring_reset_in_core_reset(0.4);
    ring_reset_in_core_reset(3.0);
    resets_after_release();
    ring_reset_in_packet();
  endtask

  // A core reset leaves every channel idle, whatever its word 5 held: with the tiles stopped,
  // every channel is set to search from word 0 before the reset, and no pass may follow it.
  // Then each local channel in turn, on all tiles at once, gets a window on words not yet
  // written, which must wait for them.
  task automatic channels_after_core_reset();
    window_t win;
    bit [31:0] value;
    int future_word;

    for (int t = 0; t < TILES; t++) tile_run(t, 1'b0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_word5(c, {48'd0, 14'd0, MODE_SEARCH});
    end
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(100.0);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    core_wait(10);
    feed_to(64 * 70);
    for (int t = 0; t < TILES; t++) tile_run(t, 1'b1);
    core_wait(800);
    for (int t = 0; t < TILES; t++) begin
      read_tile_reg(t, TILE_PASS_COUNT, value);
      expect_equal($sformatf("PASS_COUNT of tile %0d after a core reset, with every channel idle", t), value, 0);
    end

    future_word = int'(words_written()) + 1000;
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      for (int t = 0; t < TILES; t++) begin
        win = make_window(TILE_CHANNELS * t + c, SEARCH_MODE0, 1, future_word, random_code(100, 100), hz(0.0),
                          22'(hz(500.0)), 32'h4000_0000);
        open_window(win, prn_init(1), 1'b0);
      end
      core_wait(200);
      for (int t = 0; t < TILES; t++) begin
        write_word5(TILE_CHANNELS * t + c, 64'd0);
      end
    end
    core_wait(800);
    for (int t = 0; t < TILES; t++) begin
      read_tile_reg(t, TILE_PASS_COUNT, value);
      expect_equal($sformatf("PASS_COUNT of tile %0d after windows on words not yet written", t), value, 0);
    end
  endtask

  // RUN RESETS, PART 1: FIFO OVERFLOW
  // With clk_core stopped the FIFO fills after four entries, and every entry completed after
  // them is lost. Each run of losses starts with the FIFO empty and the packing on an entry
  // boundary, so the bench knows the exact count.
  int overflow_expected = 0;

  // The ring half learns of a core reset only while clk_ring runs, and a read that it takes
  // before that handshake has ended returns 0. ID is read until it comes back, so that such a
  // read cannot pass for a count of 0.
  task automatic check_overflow(string when);
    bit [31:0] lost;
    bit [31:0] count;
    int tries;
    tries = 0;
    do begin
      ring_read(REG_ID, lost);
      tries++;
    end while (lost != (32'h4C32_0000 | COLUMNS) && tries < 4);
    expect_equal($sformatf("ID %s", when), lost, 32'h4C32_0000 | COLUMNS);
    ring_read(REG_SMP_OVERFLOW, lost);
    expect_equal($sformatf("SMP_OVERFLOW %s", when), lost, overflow_expected);
    ring_read(REG_SAMPLE_COUNT, count);
    expect_equal($sformatf("SAMPLE_COUNT %s", when), count, smp_count);
    $display("overflow: SMP_OVERFLOW %0d, SAMPLE_COUNT %0d %s", lost, count, when);
  endtask

  task automatic lose_entries(int lost);
    longint start;
    start = smp_count;
    stop_core_clock();
    feed_start(start + 8 * (4 + lost));
    wait (smp_count == smp_limit);
    repeat (4) @(posedge clk_smp);
    smp_feed = 1'b0;
    core_stopped = 1'b0;

    // Only the four entries that fit reach the sample count
    smp_count = start + 32;
    core_wait(40);
    overflow_expected = (overflow_expected + lost < 32'hFFFF) ? overflow_expected + lost : 32'hFFFF;
    if (lost == 1) begin
      check_overflow("after a run of 1 lost entry");
    end else begin
      check_overflow($sformatf("after a run of %0d lost entries", lost));
    end
  endtask

  // Strobes go on through the reset and its handshake, and none of them may count as lost. The
  // sample half leaves reset only after the core has acknowledged, so with clk_core stopped it
  // stays in reset long after the release.
  task automatic overflow_sample_reset(bit clock_stopped);
    longint kept;
    bit [31:0] value;
    string when;

    when = clock_stopped ? "after a sample reset held by the stopped clk_core" : "after a sample reset";
    kept = smp_count - smp_count % 64;
    epoch_high++;
    if (clock_stopped) stop_core_clock();
    step_off_edges();
    rst_smp_n = 1'b0;
    feed_start(smp_count + 16);
    repeat (20) @(posedge clk_smp);
    step_off_edges();
    rst_smp_n = 1'b1;
    if (clock_stopped) begin
      repeat (800) @(posedge clk_smp);
      core_stopped = 1'b0;
    end
    feed_to(smp_limit);
    smp_feed = 1'b0;

    // The partial word is dropped
    smp_count = kept + 16;
    check_overflow(when);
    ring_read(REG_STATUS, value);
    expect_equal($sformatf("STATUS %s", when), value, epoch_high);
    epoch_low = epoch_high;
  endtask

  // clk_smp runs through the handshake, with no samples strobed.
  task automatic core_reset_quiet();
    smp_feed = 1'b0;
    clocks_always = 1'b1;
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(20.0 * core_period);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    core_wait(20);
    clocks_always = 1'b0;
    overflow_expected = 0;
    check_overflow("after a core reset");
  endtask

  // The core's request reaches the sample half even while clk_core is stopped, so the strobes
  // are dropped and not counted from the assertion on, also after the release until clk_core
  // runs again. Sampling then starts exactly as after a core reset with the clock running.
  task automatic overflow_core_reset_core_stopped();
    stop_core_clock();
    feed_start(smp_count + 8 * (4 + 20));
    wait (smp_count == smp_limit);
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    feed_start(16);
    repeat (200) @(posedge clk_smp);
    step_off_edges();
    rst_core_n = 1'b1;
    repeat (200) @(posedge clk_smp);
    core_stopped = 1'b0;
    model_reset();
    feed_to(16);
    smp_feed = 1'b0;
    overflow_expected = 0;
    check_overflow("after a core reset with clk_core stopped");
  endtask

  // RESETS TOGETHER
  // All three resets are asserted at once, held until every half has seen the others' requests,
  // and released one after another in one of six orders, 5 to 30 ns apart. The clocks run
  // until the handshakes have ended.
  localparam int RELEASE_ORDERS [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

  function automatic string reset_name(int index);
    case (index)
      0: return "rst_core_n";
      1: return "rst_smp_n";
      default: return "rst_ring_n";
    endcase
  endfunction

  function automatic string release_order_name(int order);
    return $sformatf("%s, %s, %s", reset_name(RELEASE_ORDERS[order][0]), reset_name(RELEASE_ORDERS[order][1]),
                     reset_name(RELEASE_ORDERS[order][2]));
  endfunction

  task automatic release_resets(int order);
    for (int k = 0; k < 3; k++) begin
      if (k > 0) #(5.0 + real'(release_random() % 25001) / 1000.0);
      step_off_edges();
      case (RELEASE_ORDERS[order][k])
        0: rst_core_n = 1'b1;
        1: rst_smp_n = 1'b1;
        default: rst_ring_n = 1'b1;
      endcase
    end
  endtask

  task automatic resets_together(int order);
    bit always_before;
    always_before = clocks_always;
    clocks_always = 1'b1;
    step_off_edges();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    smp_count = 0;
    #(reset_hold());
    model_reset();
    release_resets(order);
    repeat (8) @(posedge clk_smp);
    repeat (8) @(posedge clk_ring);
    clocks_always = always_before;
  endtask

  // POWER-UP
  // The run starts with every reset asserted. The order of the first release follows
  // +release_seed, and from any state of the flops SMP_OVERFLOW, SAMPLE_COUNT and STATUS then
  // read 0.
  task automatic power_up();
    int seed;
    int order;
    bit [31:0] value;
    seed = 0;
    void'($value$plusargs("release_seed=%d", seed));
    release_seed(seed);
    order = seed % 6;
    set_clocks(SMP_NOMINAL, RING_NOMINAL);
    clocks_always = 1'b1;
    #(reset_hold() / 2.0);
    judging = 1'b1;
    #(reset_hold() / 2.0);
    release_resets(order);
    $display("power-up: resets released in the order %s", release_order_name(order));
    repeat (8) @(posedge clk_smp);
    clocks_always = 1'b0;
    set_clocks(SMP_NOMINAL, fast_ring);
    overflow_expected = 0;
    check_overflow($sformatf("after power-up, released in the order %s", release_order_name(order)));
    ring_read(REG_STATUS, value);
    expect_equal("STATUS after power-up", value, 0);
  endtask

  // Entries lost before the three resets: the core reset clears the count in every order of
  // release. Release 2.0 kept it where rst_smp_n was released after rst_core_n.
  task automatic overflow_resets_together();
    bit [31:0] value;
    for (int order = 0; order < 6; order++) begin
      set_clocks(loss_smp, fast_ring);
      lose_entries(2 + order);
      set_clocks(SMP_NOMINAL, fast_ring);
      resets_together(order);
      overflow_expected = 0;
      check_overflow($sformatf("after the resets released in the order %s", release_order_name(order)));
      ring_read(REG_STATUS, value);
      expect_equal($sformatf("STATUS after the resets released in the order %s", release_order_name(order)), value, 0);
    end
  endtask

  // A core reset inside a sample reset, with five entries lost before: the sample half sees the
  // core's request while in its own reset and clears the count, and the core half waits for its
  // acknowledge until rst_smp_n is released.
  task automatic overflow_core_reset_in_sample_reset();
    bit [31:0] value;
    set_clocks(loss_smp, fast_ring);
    lose_entries(5);
    set_clocks(SMP_NOMINAL, fast_ring);
    clocks_always = 1'b1;
    step_off_edges();
    rst_smp_n = 1'b0;
    #(3.0 * smp_period);
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(10.0 * smp_period);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    #(10.0 * smp_period);
    step_off_edges();
    rst_smp_n = 1'b1;
    repeat (8) @(posedge clk_smp);
    clocks_always = 1'b0;
    overflow_expected = 0;
    check_overflow("after a core reset inside a sample reset");
    ring_read(REG_STATUS, value);
    expect_equal("STATUS after a core reset inside a sample reset", value, 0);
    feed_to(16);
    smp_feed = 1'b0;
    #(4.0 * smp_period);
    check_overflow("after a core reset inside a sample reset and 16 samples");
  endtask

  // With clk_smp stopped, a sample and a ring reset and then a core reset. The core half waits
  // for clk_smp and leaves reset on its first edges, while the sample half has yet to clear its
  // count. SMP_OVERFLOW must read 0 then, read just after the first edge, and once samples
  // flow again.
  task automatic overflow_resets_smp_stopped();
    bit [31:0] value;
    set_clocks(loss_smp, fast_ring);
    lose_entries(3);
    set_clocks(SMP_NOMINAL, fast_ring);
    clocks_always = 1'b0;
    smp_feed = 1'b0;
    smp_tail = 0;
    #(2.0 * smp_period);

    step_off_edges();
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    #(50.0);
    step_off_edges();
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_tail = 12;
    core_wait(100);
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(50.0);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    ring_tail = 12;
    core_wait(100);
    overflow_expected = 0;
    check_overflow("with clk_smp stopped through a sample, ring and core reset");

    core_wait(200);
    clocks_always = 1'b1;
    @(posedge clk_smp);
    ring_read(REG_SMP_OVERFLOW, value);
    expect_equal("SMP_OVERFLOW just after the first clk_smp edge that follows a sample, ring and core reset",
                 value, 0);
    clocks_always = 1'b0;
    feed_to(16);
    smp_feed = 1'b0;
    #(4.0 * smp_period);
    check_overflow("once clk_smp runs after a sample, ring and core reset");
    ring_read(REG_STATUS, value);
    expect_equal("STATUS once clk_smp runs after a sample, ring and core reset", value, 0);
  endtask

  task automatic test_overflow();
    set_clocks(loss_smp, fast_ring);
    start_run();
    signal_clear();
    check_overflow("after reset");

    lose_entries(1);
    lose_entries(3);
    lose_entries(4);
    overflow_sample_reset(1'b1);
    lose_entries(300);
    core_reset_quiet();

    lose_entries(1);
    lose_entries(65540);
    lose_entries(2);
    overflow_sample_reset(1'b0);
    overflow_core_reset_core_stopped();
    overflow_resets_together();
    overflow_core_reset_in_sample_reset();
    overflow_resets_smp_stopped();
    final_checks();
  endtask

  // RUN MEASUREMENT STALL
  task automatic test_meas_stall();
    code_state_t start [2];
    track_ctx_t ctx;
    window_t win;
    bit [31:0] value;
    bit [63:0] word6;
    int missing;
    int last_word;
    int waited;

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();
    start[0] = random_code(100, 1000);
    start[1] = random_code(200, 2000);
    add_emitter(0, 1, start[0], hz(1200.0), random32(), 0.4);
    add_emitter(1, 2, start[1], hz(-800.0), random32(), 0.4);
    for (int k = 0; k < 2; k++) begin
      ctx.word = 16'd2;
      ctx.code = code_for_column(k, start[k], 2, 1);
      ctx.code_freq = emitter_code_freq[k];
      ctx.carrier_freq = emitter_freq[k] + hz(20.0);
      ctx.carrier_phase = emitter_phase[k] + 32'(128) * emitter_freq[k];
      open_track(k, ctx, prn_init(k + 1));
    end
    // The window of channel 4 is opened before its words are written and must wait for all of them
    win = make_window(4, SEARCH_MODE0, 1, 32, random_code(300, 300), hz(0.0), 22'(hz(500.0)), 32'h4000_0000);
    open_window(win, prn_init(3), 1'b1);
    win = make_window(12, SEARCH_MODE0, 1, 1, random_code(400, 400), hz(0.0), 22'(hz(500.0)), 32'h4000_0000);
    open_window(win, prn_init(3), 1'b1);

    // Samples run ahead of the passes, which then follow each other at full rate
    last_word = 2 + 64 * 6;
    feed_start(64 * last_word);
    tile_run(0, 1'b1);
    wait_tracks(0, 1, 20000);
    wait_tracks(1, 1, 20000);

    // Tile 1 starts a window that ends inside the stall, after tracking records have filled the
    // FIFO, so its result must be dropped whole
    drops_allowed = 1'b1;
    meas_policy = READY_LOW;
    tile_run(1, 1'b1);
    core_wait(11000);

    // Window of tile 1 done, result dropped
    missing = 0;
    waited = 0;
    do begin
      ring_read64(ctx_address(12, 6), word6);
      if (!word6[16]) core_wait(500);
      waited++;
    end while (!word6[16] && waited < 20);
    if (!word6[16]) begin
      fail("window of channel 12 not done in the stall");
    end
    core_wait(1000);
    if (window_pending[12]) begin
      window_pending[12] = 1'b0;
      missing++;
    end else begin
      fail("search result of channel 12 went out while the FIFO was held full");
    end

    // With tile 0 stopped the FIFO holds only what the stall left, 12 to 16 words, and they must
    // leave one a cycle once meas_ready is held at 1
    tile_run(0, 1'b0);
    core_wait(1100);
    meas_burst_longest = 0;
    meas_policy = READY_ALWAYS;
    core_wait(100);
    $display("meas_stall: %0d stored words taken in consecutive cycles", meas_burst_longest);
    if (meas_burst_longest < 12 || meas_burst_longest > 16) begin
      fail($sformatf("%0d stored words taken in consecutive cycles with meas_ready held at 1, expected 12 to 16",
                     meas_burst_longest));
    end
    tile_run(0, 1'b1);

    // One more pass of each channel, so that each consumer below takes two records. A consumer
    // that takes none in time gives way to the next.
    last_word += 64;
    feed_start(64 * last_word);
    for (int policy = READY_AFTER_VALID; policy <= READY_ODD; policy++) begin
      meas_plan_start('{policy, READY_RANDOM}, 2);
      waited = 0;
      while (meas_policy != READY_RANDOM && waited < 6000) begin
        @(posedge clk_core);
        waited++;
      end
      if (meas_policy != READY_RANDOM) begin
        fail($sformatf("consumer %s took %0d records in 6000 cycles, expected 2", consumer_name(policy),
                       meas_policy_records));
        meas_plan.delete();
        meas_policy = READY_RANDOM;
      end
      $display("meas_stall: %0d records taken whole by the consumer %s", meas_records[policy], consumer_name(policy));
    end

    waited = 0;
    while ((track_ctx[0].word + 64 <= last_word || track_ctx[1].word + 64 <= last_word) && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 40000) begin
      fail("tracking did not reach the end of the samples after the stall");
    end

    // A window whose result was dropped is found done in its context
    if (window_pending[4]) begin
      ring_read64(ctx_address(4, 6), word6);
      if (!word6[16]) begin
        wait_searches(1, 20000);
      end else begin
        core_wait(500);
        if (window_pending[4]) begin
          window_pending[4] = 1'b0;
          missing++;
        end
      end
    end
    core_wait(500);
    for (int c = 0; c < 2; c++) begin
      missing += track_skipped[c];
    end
    ring_read(REG_MEAS_DROPS, value);
    $display("meas_stall: %0d records dropped (MEAS_DROPS %0d, headers %0d)", missing, value, drops_reported);
    if (missing == 0) fail("the stall dropped no record");
    expect_equal("MEAS_DROPS against the records missing", value, missing);
    expect_equal("drop counts in headers against the records missing", drops_reported, missing);
    // The loops are still locked: mean PLL error of each channel's last three records
    for (int c = 0; c < 2; c++) begin
      real error;
      int count;
      error = 0.0;
      count = 0;
      for (int k = track_log_pll.size() - 1; k >= 0 && count < 3; k--) begin
        if (track_log_channel[k] == c) begin
          error += magnitude(track_log_pll[k]) / 3.0;
          count++;
        end
      end
      if (count < 3 || error > 4000.0) begin
        fail($sformatf("channel %0d mean PLL error %0.0f over its last records after the stall", c, error));
      end
    end

    // No pass ran ahead of its words
    for (int t = 0; t < 2; t++) begin
      read_tile_reg(t, TILE_STALE_PASSES, value);
      expect_equal($sformatf("STALE_PASSES of tile %0d", t), value, 0);
    end
    final_checks();
  endtask

  // RUN AID BURST
  task automatic test_aid_burst();
    code_state_t start;
    track_ctx_t ctx;
    window_t win [4];
    bit [31:0] value;
    int tracks;

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();
    start = random_code(500, 5000);
    add_emitter(0, 1, start, hz(-300.0), random32(), 0.4);
    ctx.word = 16'd2;
    ctx.code = code_for_column(0, start, 2, 1);
    ctx.code_freq = emitter_code_freq[0];
    ctx.carrier_freq = emitter_freq[0];
    ctx.carrier_phase = random32();
    win[0] = make_window(0, SEARCH_CM, 1, 0, random_code(10, 10), hz(0.0), 22'(hz(500.0)), 32'h4000_0000);
    win[1] = make_window(50, SEARCH_MODE0, 1, 0, random_code(30, 30), hz(0.0), 22'(hz(500.0)), 32'h4000_0000);
    win[2] = make_window(1, SEARCH_CL, 1, 10, random_code(20, 20), hz(100.0), 22'(hz(300.0)), 32'h4000_0010);
    feed_start(64 * 140);
    open_track(13, ctx, prn_init(1));

    // First burst: a window, a record above 47 and a second window
    for (int k = 0; k < 3; k++) begin
      aid_send(aid_record(win[k]), k < 2);
      if (k != 1) expect_window(win[k], prn_init(1));
    end
    tile_run(0, 1'b1);
    tile_run(1, 1'b1);

    // Channel 13 runs out of samples after two passes. Its aid record comes more than two
    // passes after the last update.
    wait_tracks(13, 2, 20000);
    core_wait(1300);
    tracks = track_seen[13];

    // Second burst: the running window, the tracking channel, a record above 47, the waiting window
    win[0] = make_window(0, SEARCH_MODE0, 1, 40, random_code(50, 50), hz(0.0), 22'(hz(500.0)), 32'h4000_0000);
    win[1] = make_window(13, SEARCH_MODE0, 1, 60, random_code(60, 60), hz(50.0), 22'(hz(450.0)), 32'h4000_0020);
    win[2] = make_window(63, SEARCH_MODE0, 1, 0, random_code(70, 70), hz(0.0), 22'(hz(500.0)), 32'h4000_0000);
    win[3] = make_window(1, SEARCH_MODE0, 1, 30, random_code(80, 80), hz(-50.0), 22'(hz(350.0)), 32'h4000_0030);
    for (int k = 0; k < 4; k++) begin
      aid_send(aid_record(win[k]), k < 3);
      if (k == 1 || k == 3) expect_window(win[k], prn_init(1));
    end
    wait_searches(3, 40000);
    core_wait(1000);
    expect_equal("tracking records of channel 13 after its aid record", track_seen[13], tracks);

    read_tile_reg(0, TILE_SEARCH_DROPS, value);
    expect_equal("SEARCH_DROPS of tile 0", value, 1);
    read_tile_reg(1, TILE_SEARCH_DROPS, value);
    expect_equal("SEARCH_DROPS of tile 1", value, 0);
    ring_read(REG_AID_DROPS, value);
    expect_equal("AID_DROPS", value, 2);
    final_checks();
  endtask

  // RUN BACK TO BACK
  task automatic test_back_to_back();
    code_state_t start [2];
    window_t win;
    int column [2];
    int bin [2];
    bit [31:0] centre;
    bit [21:0] step;
    bit [63:0] value;
    bit [31:0] register;
    bit [255:0] words;

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();
    centre = hz(1500.0);
    step = 22'(hz(500.0));
    column = '{7, COLUMNS - 3};
    bin = '{3, DOPPLER_BINS - 2};
    start[0] = random_code(1000, 1000);
    start[1] = random_code(2000, 2000);
    add_emitter(0, 1, start[0], centre + 32'((bin[0] - DOPPLER_BINS / 2) * int'(step)), random32(), 0.4);
    add_emitter(1, 2, start[1], centre + 32'((bin[1] - DOPPLER_BINS / 2) * int'(step)), random32(), 0.4);
    feed_start(64 * 76);

    win = make_window(0, SEARCH_MODE0, 1, 5, code_for_column(0, start[0], 5, column[0]), centre, step,
                      emitter_code_freq[0]);
    open_window(win, prn_init(1), 1'b1);
    win = make_window(1, SEARCH_MODE0, 1, 9, code_for_column(1, start[1], 9, column[1]), centre, step,
                      emitter_code_freq[1]);
    open_window(win, prn_init(2), 1'b1);
    tile_run(0, 1'b1);
    wait_searches(2, 30000);

    for (int k = 0; k < search_log_words.size(); k++) begin
      words = search_log_words[k];
      if (int'(words[59:54]) < 2 && (int'(words[135:128]) != column[words[59:54]]
                                     || int'(words[143:136]) != bin[words[59:54]])) begin
        fail($sformatf("channel %0d peak at column %0d bin %0d", words[59:54], words[135:128], words[143:136]));
      end
    end
    if (tile_counts[0].size() == 2) begin
      expect_equal("passes between the two windows", tile_counts[0][1] - tile_counts[0][0], DOPPLER_BINS);
      expect_equal("cycles between the two windows", tile_stamps[0][1] - tile_stamps[0][0], DOPPLER_BINS * 512);
    end

    for (int c = 0; c < 2; c++) begin
      ring_read64(ctx_address(c, 6), value);
      if (!value[16] || value[17]) fail($sformatf("context word 6 of channel %0d is 0x%016h", c, value));
      ring_read64(ctx_address(c, 2), value);
      expect_equal($sformatf("CM state of channel %0d after its window", c), value[41:0],
                   {window_result[c].code_end.parity, window_result[c].code_end.cm_count, window_result[c].code_end.cm});
      ring_read64(ctx_address(c, 3), value);
      expect_equal($sformatf("CL state of channel %0d after its window", c), value[46:0],
                   {window_result[c].code_end.cl_count, window_result[c].code_end.cl});
    end
    read_tile_reg(0, TILE_PASS_COUNT, register);
    expect_equal("PASS_COUNT", register, 2 * DOPPLER_BINS);
    read_tile_reg(0, TILE_CYCLE_COUNT, register);
    if (tile_stamps[0].size() == 2 && longint'(register) <= tile_stamps[0][1]) begin
      fail("CYCLE_COUNT is behind the last cycle stamp");
    end
    window_after_tracking();
    window_cut_by_core_reset();
    final_checks();
  endtask

  // One tracking pass on older words and then, while the sequencer still counts that pass among
  // the last three, a window on channel 4. The choice of the next pass then goes straight to the
  // search, and may meet the SEARCH command still writing the context. Channels 0 and 1 are
  // still in search mode with their windows done.
  task automatic window_after_tracking();
    localparam int TRACKED = 3;
    localparam int SEARCHED = 4;
    track_ctx_t ctx;
    window_t win;
    int waited;

    ctx.carrier_phase = random32();
    ctx.carrier_freq = hz(300.0);
    ctx.code = random_code(100, 100);
    ctx.code_freq = 32'h4000_0100;
    ctx.word = 16'(words_written() - 64);
    open_track(TRACKED, ctx, prn_init(1));
    wait_tracks(TRACKED, 1, 20000);
    write_word5(TRACKED, 64'd0);
    track_on[TRACKED] = 1'b0;

    win = make_window(SEARCHED, SEARCH_CL, 1, int'(ctx.word) - 4, random_code(200, 200), hz(-300.0), 22'(hz(500.0)),
                      32'h4000_0000);
    open_window(win, prn_init(1), 1'b1);
    waited = 0;
    while (window_pending[SEARCHED] && waited < 30000) begin
      @(posedge clk_core);
      waited++;
    end
    if (window_pending[SEARCHED]) begin
      fail($sformatf("no search result for channel %0d after a tracking pass", SEARCHED));
    end
  endtask

  // A core reset in the last pass of a window, before its write-back. The window is not done
  // in its context, so when the host sets the channel to search again through word 5 alone,
  // the window runs once more from millisecond 0 and bin 0 and sends its result.
  task automatic window_cut_by_core_reset();
    localparam int CHANNEL = 2;
    code_init_t init;
    window_t win;
    bit [63:0] word6;
    bit [31:0] passes;
    bit [31:0] value;
    int w0;
    int waited;

    init = prn_init(1);
    write_init(CHANNEL, init);
    w0 = int'(words_written()) + 1;
    feed_to(64 * (longint'(w0) + 64));
    smp_feed = 1'b0;
    win = make_window(CHANNEL, SEARCH_CL, 1, w0, random_code(100, 100), hz(300.0), 22'(hz(500.0)), 32'h4000_0100);
    read_tile_reg(0, TILE_PASS_COUNT, passes);
    open_window(win, init, 1'b1);

    // Last pass of the window
    waited = 0;
    do begin
      read_tile_reg(0, TILE_PASS_COUNT, value);
      waited++;
    end while (value - passes < DOPPLER_BINS - 1 && waited < 2000);
    if (value - passes != DOPPLER_BINS - 1) begin
      fail($sformatf("PASS_COUNT of tile 0 went from %0d to %0d, not to the last pass of a window", passes, value));
    end
    step_off_edges();
    rst_core_n = 1'b0;
    smp_count = 0;
    #(100.0);
    step_off_edges();
    rst_core_n = 1'b1;
    model_reset();
    core_wait(10);

    // The host sets up the window again with word 6 as the reset left it. A write is refused
    // until the reset handshake has ended, so the read of word 6 comes after the writes.
    w0 = 2;
    feed_to(64 * (longint'(w0) + 64));
    win.w0 = 16'(w0);
    ring_write64(ctx_address(CHANNEL, 0), {win.code.phase, 32'd0});
    ring_write64(ctx_address(CHANNEL, 1), {win.code_freq, win.centre});
    ring_write64(ctx_address(CHANNEL, 2), {22'd0, win.code.parity, win.code.cm_count, win.code.cm});
    ring_write64(ctx_address(CHANNEL, 3), {17'd0, win.code.cl_count, win.code.cl});
    ring_write64(ctx_address(CHANNEL, 7), {10'd0, win.step, win.centre});
    ring_read64(ctx_address(CHANNEL, 6), word6);
    if (word6[16]) begin
      fail($sformatf("context word 6 of channel %0d is 0x%016h after a core reset in the last pass of its window",
                     CHANNEL, word6));
    end
    expect_window(win, init);
    write_word5(CHANNEL, {32'd0, win.w0, win.ms_minus_1, 4'd0, win.mode, MODE_SEARCH});
    tile_run(0, 1'b1);
    waited = 0;
    while (window_pending[CHANNEL] && waited < 30000) begin
      @(posedge clk_core);
      waited++;
    end
    if (window_pending[CHANNEL]) begin
      fail($sformatf("no search result for channel %0d, set to search again after a core reset cut its window",
                     CHANNEL));
    end
  endtask

  // RUN STALE
  task automatic test_stale();
    code_state_t start;
    track_ctx_t ctx;
    window_t win;
    bit [31:0] value;
    int seen [2];
    int next_word;
    int target;

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();
    start = random_code(100, 100);
    add_emitter(0, 1, start, hz(300.0), random32(), 0.4);
    for (int k = 0; k < 2; k++) begin
      ctx.word = 16'd2;
      ctx.code = code_for_column(0, start, 2, 1);
      ctx.code_freq = emitter_code_freq[0];
      ctx.carrier_freq = emitter_freq[0];
      ctx.carrier_phase = emitter_phase[0] + 32'(128) * emitter_freq[0];
      open_track(12 * k, ctx, prn_init(1));
    end
    feed_start(64 * (2 + 64 * 2));
    tile_run(0, 1'b1);
    tile_run(1, 1'b1);
    wait_tracks(0, 2, 20000);
    wait_tracks(12, 2, 20000);

    // Stream paused: no pass may run on words not yet written
    core_wait(1000);
    seen[0] = track_seen[0];
    seen[1] = track_seen[12];
    core_wait(3000);
    expect_equal("channel 0 records while the stream is paused", track_seen[0], seen[0]);
    expect_equal("channel 12 records while the stream is paused", track_seen[12], seen[1]);

    // Tile 1 stops and channel 0 goes idle while more than 16 ms of samples go by
    tile_run(1, 1'b0);
    write_word5(0, 64'd0);
    next_word = int'(track_ctx[12].word);
    target = next_word + 1050;
    feed_to(64 * target);

    // A window on words that have all been overwritten
    win = make_window(6, SEARCH_MODE0, 1, target - 1100, random_code(400, 400), hz(0.0), 22'(hz(500.0)),
                      32'h4000_0000);
    open_window(win, prn_init(2), 1'b1);
    window_stale[6] = 1'b1;

    // Tile 1 resumes more than 16 ms behind: one stale pass, then a good one without the FLL
    track_stale_word[12] = next_word;
    tile_run(1, 1'b1);
    wait_tracks(12, seen[1] + 2, 20000);
    write_word5(12, 64'd0);
    wait_searches(1, 30000);
    read_tile_reg(0, TILE_STALE_PASSES, value);
    expect_equal("STALE_PASSES of tile 0", value, DOPPLER_BINS);
    read_tile_reg(1, TILE_STALE_PASSES, value);
    expect_equal("STALE_PASSES of tile 1", value, 1);
    final_checks();
  endtask

  // RUN MANY TRACKS
  bit keep_searching = 1'b0;

  // Opens a new window on the last channel of a tile each time its previous one is reported.
  task automatic search_feeder();
    window_t win;
    int channel;
    int done [TILES];
    for (int t = 0; t < TILES; t++) begin
      done[t] = search_seen[TILE_CHANNELS * t + TILE_CHANNELS - 1];
    end
    while (keep_searching) begin
      for (int t = 0; t < TILES; t++) begin
        channel = TILE_CHANNELS * t + TILE_CHANNELS - 1;
        if (keep_searching && search_seen[channel] != done[t]) begin
          done[t] = search_seen[channel];
          win = make_window(channel, SEARCH_MODE0, 1, int'(words_written()) - 70, random_code(500, 500), hz(0.0),
                            22'(hz(500.0)), 32'h4000_0000);
          open_window(win, prn_init(3), 1'b1);
        end
      end
      @(posedge clk_core);
    end
  endtask

  // Waits until every tracking channel of the run has a number of records.
  task automatic wait_all_tracks(int count, int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (c % TILE_CHANNELS != TILE_CHANNELS - 1) done &= track_seen[c] >= count;
      end
      if (!done) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!done && waited < limit);
    if (!done) fail($sformatf("tracking channels short of %0d records", count));
  endtask

  task automatic test_many_tracks();
    code_state_t start [3];
    track_ctx_t ctx [CHANNELS];
    window_t win [TILES];
    real search_only [TILES];
    real mixed;
    int first [TILES];
    int channel;
    int emitter;
    int track_word;
    int passes;
    int waited;
    bit done;

    set_clocks(fill_smp, fast_ring);
    start_run();
    signal_clear();

    // meas_ready low for 1 to 24 cycles at a time and high for 1 to 6, while every record is
    // checked whole against the model
    meas_policy = READY_STALLS;
    for (int k = 0; k < 3; k++) begin
      start[k] = random_code(100 * k, 1000 * k);
      add_emitter(k, k + 1, start[k], hz(-1000.0 + 900.0 * k), random32(), 0.3);
    end
    passes = 2;
    track_word = 72;

    // Search alone, two windows back to back on every tile, while the tracking contexts are
    // written. Code counts stay far from the short cycles, so the initial states are not needed.
    for (int t = 0; t < TILES; t++) begin
      win[t] = make_window(TILE_CHANNELS * t + TILE_CHANNELS - 1, SEARCH_MODE0, 1, 0, random_code(10, 10), hz(0.0),
                           22'(hz(500.0)), 32'h4000_0000);
    end
    for (int t = 0; t < TILES; t++) begin
      for (int local_channel = 0; local_channel < TILE_CHANNELS - 1; local_channel++) begin
        channel = TILE_CHANNELS * t + local_channel;
        emitter = channel % 3;
        ctx[channel].word = 16'(track_word);
        ctx[channel].code = code_for_column(emitter, start[emitter], track_word, 1);
        ctx[channel].code_freq = emitter_code_freq[emitter];
        ctx[channel].carrier_freq = emitter_freq[emitter] + hz(10.0 * (local_channel % 4));
        ctx[channel].carrier_phase = emitter_phase[emitter] + 32'(64 * track_word) * emitter_freq[emitter];
      end
    end
    feed_start(64 * (track_word + 64 * passes));
    for (int t = 0; t < TILES; t++) begin
      open_window(win[t], prn_init(3), 1'b1);
    end
    keep_searching = 1'b1;
    fork
      search_feeder();
    join_none
    for (int t = 0; t < TILES; t++) tile_run(t, 1'b1);
    for (int c = 0; c < CHANNELS; c++) begin
      if (c % TILE_CHANNELS != TILE_CHANNELS - 1) begin
        prepare_track(c, ctx[c], prn_init(c % 3 + 1), 1'b0);
      end
    end
    waited = 0;
    do begin
      done = 1'b1;
      for (int t = 0; t < TILES; t++) done &= tile_stamps[t].size() >= 2;
      if (!done) begin
        @(posedge clk_core);
        waited++;
      end
    end while (!done && waited < 40000);
    for (int t = 0; t < TILES; t++) begin
      first[t] = tile_stamps[t].size() - 1;
      search_only[t] = pass_cycles(t, 0, first[t]);
    end

    // Eleven tracking channels on every tile, next to the search channel
    for (int c = 0; c < CHANNELS; c++) begin
      if (c % TILE_CHANNELS != TILE_CHANNELS - 1) begin
        start_track(c);
      end
    end

    // New windows stop once every channel has all but its last record, so that the windows still
    // open end before the last records do
    wait_all_tracks(passes - 1, 80000);
    keep_searching = 1'b0;
    wait_all_tracks(passes, 80000);
    wait_no_window(30000);

    for (int t = 0; t < TILES; t++) begin
      mixed = pass_cycles(t, first[t], tile_stamps[t].size() - 1);
      $display("many_tracks: tile %0d, %0.2f cycles a pass searching alone, %0.2f with tracking", t, search_only[t], mixed);
      if (mixed == 0.0 || search_only[t] == 0.0) begin
        fail($sformatf("tile %0d has too few search results to measure its pass rate", t));
      end else if (mixed > 1.01 * search_only[t]) begin
        fail($sformatf("tile %0d pass rate with tracking is more than 1%% below search alone", t));
      end
    end
    $display("many_tracks: %0d measurement words offered and not taken", meas_refusals);
    if (meas_refusals < 100) fail($sformatf("only %0d measurement words refused by the stalls", meas_refusals));
    final_checks();
  endtask

  // RUN WORKLOAD
  localparam int WORKLOAD_TRACKS = 3;   // tracking channels a tile at nominal clocks

  int fill_words = 150;   // buffer words written before the steady part

  // Window 0 of a tile sums a code from a random state. Window 1 has both code registers at 0,
  // so its replica is +1 wherever the mask lets a chip through, and the tone puts the mask of
  // every column into the peak and the sum. Its code frequency, near the limit, makes cycles
  // that cross three chips.
  function automatic window_t workload_window(int tile, int index, int ms, int w0);
    code_state_t flat;
    if (index == 0) begin
      return make_window(TILE_CHANNELS * tile, tile % 3, ms, w0, random_code(0, 1000 * tile), hz(-3000.0),
                         22'(hz(500.0)), 32'h4000_0000);
    end
    flat = '0;
    flat.phase = random32();
    return make_window(TILE_CHANNELS * tile + 1, 1 + tile % 2, ms, w0, flat, hz(-2000.0), 22'(hz(500.0)),
                       32'h5F00_0000 - 32'h0040_0000 * tile);
  endfunction

  // Front end at its own rate: one sample in four cycles of clk_smp
  task automatic front_end_nominal();
    set_clocks(SMP_NOMINAL, RING_NOMINAL);
    smp_every = 4;
    feed_start(64'd1 << 40);
  endtask

  // The fill runs with fast clocks, and the windows open once the front end is at its own rate.
  // Window 0 of a tile sums two milliseconds.
  task automatic workload_fast();
    feed_to(64 * fill_words);
    for (int t = 0; t < TILES; t++) tile_run(t, 1'b1);
    front_end_nominal();
    $display("FIGURE steady_start_ns %0d", int'($realtime) + 100);
    for (int t = 0; t < TILES; t++) begin
      open_window(workload_window(t, 0, 2, 4 * t), prn_init(1), 1'b1);
      open_window(workload_window(t, 1, 1, 8 + 4 * t), prn_init(2), 1'b1);
    end
  endtask

  // Every clock runs at its own period from reset on, and the fill writes words 0 to 63 only.
  // Both windows of every tile replay them, one millisecond each, and so do two tracking
  // channels a tile. A third one starts on word 1, so it runs once the front end, by then at
  // its own rate, has written word 64.
  task automatic workload_nominal(code_state_t start [3]);
    window_t win [TILES][2];
    track_ctx_t ctx [TILES][WORKLOAD_TRACKS];
    int emitter;
    int word;

    // The random draws come before the samples, whose noise draws from the same stream
    for (int t = 0; t < TILES; t++) begin
      win[t][0] = workload_window(t, 0, 1, 0);
      win[t][1] = workload_window(t, 1, 1, 0);
      for (int k = 0; k < WORKLOAD_TRACKS; k++) begin
        emitter = (t + k) % 3;
        word = k / 2;
        ctx[t][k].word = 16'(word);
        ctx[t][k].code = code_for_column(emitter, start[emitter], word, 1);
        ctx[t][k].code_freq = emitter_code_freq[emitter];
        ctx[t][k].carrier_freq = emitter_freq[emitter] + hz(20.0 * k);
        ctx[t][k].carrier_phase = emitter_phase[emitter] + 32'(64 * word) * emitter_freq[emitter];
      end
    end

    // The host sets up while the buffer fills, and the passes wait for their words
    feed_start(64 * fill_words);
    check_ids();
    for (int t = 0; t < TILES; t++) begin
      open_window(win[t][0], prn_init(1), 1'b1);
      open_window(win[t][1], prn_init(2), 1'b1);
      for (int k = 0; k < WORKLOAD_TRACKS; k++) begin
        open_track(TILE_CHANNELS * t + 2 + k, ctx[t][k], prn_init((t + k) % 3 + 1));
      end
    end
    for (int t = 0; t < TILES; t++) tile_run(t, 1'b1);
    feed_to(64 * fill_words);
    front_end_nominal();
    $display("FIGURE steady_start_ns %0d", int'($realtime));
  endtask

  task automatic test_workload();
    code_state_t start [3];
    real worst;
    real cycles;
    bit [31:0] value;
    int passes;

    set_clocks(fill_smp, fast_ring);
    start_run();
    if (!nominal) check_ids();
    signal_clear();
    for (int k = 0; k < 3; k++) begin
      start[k] = random_code(100 * k, 1000 * k);
      add_emitter(k, k + 1, start[k], hz(-2000.0 + 1500.0 * k), random32(), 0.3);
    end
    add_tone(3, hz(500.0), random32(), 0.8);
    if (nominal) begin
      workload_nominal(start);
    end else begin
      workload_fast();
    end
    $display("workload: steady part from %0.0f ns", $realtime);

    for (int k = 0; k < 2; k++) begin
      core_wait(4000);
      read_tile_reg(k, TILE_PASS_COUNT, value);
      ring_other_packet();
    end
    wait_searches(2 * TILES, 60000);
    if (nominal) begin
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < WORKLOAD_TRACKS; k++) wait_tracks(TILE_CHANNELS * t + 2 + k, 1, 30000);
      end
      $display("FIGURE steady_end_ns %0d", int'($realtime));
    end
    $display("workload: last search result at %0.0f ns", $realtime);

    // The registers are read back on the fast ring, if the run has one
    set_clocks(SMP_NOMINAL, fast_ring);

    worst = 0.0;
    for (int t = 0; t < TILES; t++) begin
      cycles = pass_cycles(t, 0, tile_stamps[t].size() - 1);
      if (cycles == 0.0) begin
        fail($sformatf("tile %0d gave too few search results for a pass rate", t));
      end
      if (cycles > worst) worst = cycles;
    end
    ring_read(REG_ID, value);
    $display("FIGURE pass_cycles %0d", int'($ceil(worst)));
    $display("FIGURE columns %0d", value[7:0]);
    if (worst > 512.0) begin
      fail($sformatf("%0.2f cycles between passes, more than 512", worst));
    end
    for (int t = 0; t < TILES; t++) begin
      passes = nominal ? 2 * DOPPLER_BINS : 3 * DOPPLER_BINS;
      for (int c = TILE_CHANNELS * t; c < TILE_CHANNELS * (t + 1); c++) passes += track_seen[c];
      read_tile_reg(t, TILE_PASS_COUNT, value);
      expect_equal($sformatf("PASS_COUNT of tile %0d", t), value, passes);
    end
    final_checks();
  endtask

  // The reset ports fall 1 ps into the run, before any clock edge. The simulator sees no edge in
  // a change at time 0, and a flop that starts from a random value would keep it until its clock.
  initial begin
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    #0.001;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  // MAIN
  initial begin
    int timeout_us;
    real core_ns;
    smp_data = '0;
    smp_strobe = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    aid_data = '0;
    aid_valid = 1'b0;
    meas_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    signal_clear();
    model_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    bench_report::test = test_name;
    if ($test$plusargs("nominal")) begin
      $display("every clock at its nominal period");
      nominal = 1'b1;
      clocks_always = 1'b1;
      fast_smp = SMP_NOMINAL;
      fill_smp = SMP_NOMINAL;
      fast_ring = RING_NOMINAL;
    end
    if ($value$plusargs("fast_smp_ns=%f", fast_smp)) begin
      $display("clk_smp fast period %0.3f ns", fast_smp);
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    // The fills keep the ratio of clocks of 900 MHz at any core period. With clk_core more than
    // five times slower than clk_smp the sample FIFO loses entries, and at a whole number of core
    // cycles per entry the entries always meet the buffer's write slot in the same phase.
    if ($value$plusargs("fill_smp_ns=%f", fill_smp)) begin
      $display("clk_smp fill period %0.3f ns", fill_smp);
    end else if (!nominal && $value$plusargs("period_ns=%f", core_ns)) begin
      fill_smp = 0.225 * core_ns;
    end
    if ($value$plusargs("fast_ring_ns=%f", fast_ring)) begin
      $display("clk_ring fast period %0.3f ns", fast_ring);
    end
    if ($value$plusargs("fill_words=%d", fill_words)) begin
      $display("workload fill of %0d words", fill_words);
    end
    // Watchdog at about three times a run's length, and twice the workload's fill on top
    case (test_name)
      "many_tracks": timeout_us = 300;
      "stale": timeout_us = 150;
      "resets": timeout_us = 250;
      "workload": timeout_us = 100 + int'($ceil(128.0 * fill_words * fill_smp / 1000.0));
      default: timeout_us = 100;
    endcase
    void'($value$plusargs("timeout_us=%d", timeout_us));
    fork
      begin
        #(real'(timeout_us) * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", timeout_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "model_acq": test_model_acq();
      "model_trk": test_model_trk();
      "codes": test_codes();
      "acquire": test_acquire();
      "track": test_track();
      "resets": begin
        power_up();
        test_overflow();
        test_resets();
      end
      "meas_stall": test_meas_stall();
      "aid_burst": test_aid_burst();
      "back_to_back": test_back_to_back();
      "stale": test_stale();
      "many_tracks": test_many_tracks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d cycles, %0d ring packets (%0d for other nodes), %0d aid records, %0d tracking and %0d search records",
             test_name, cycle, ring_packets, ring_foreign, aid_records, track_total, search_total);
    if (bench_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, bench_report::errors);
    end
    $finish;
  endtask

endmodule
