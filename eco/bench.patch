diff --git a/model/README.rst b/model/README.rst
index 8391e79..ddadb17 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -14,8 +14,8 @@ Python 3 and NumPy, and pytest for the tests.
      - Content
    * - ``l2c_model.py``
      - code generator and its jump ahead, replica, carrier NCO and rotator,
-       passes, search windows, tracking passes, loop engine and the record
-       and command words
+       passes, the sample FIFO's loss count, search windows, tracking passes,
+       loop engine and the record and command words
    * - ``l2c_signal.py``
      - synthetic L2C samples and the true code error of a replica
    * - ``make_cases.py``
@@ -63,6 +63,16 @@ squarings. ``code_state_jump`` gives the whole code state at an interleaved
 chip in this way, as the producer of an aid record would, and the tests
 check it against plain stepping and the end states of IS-GPS-200.
 
+``SampleFifo`` follows the sample path in whole entries of eight strobed
+samples, not in cycles. A read side that runs takes each entry at once, and a
+held one (``clk_core`` stopped or far slower than ``clk_smp``) takes none, so
+the FIFO keeps four entries and every entry completed after them is lost and
+counted in ``SMP_OVERFLOW``, up to ``0xFFFF``. A sample reset empties the
+FIFO and drops the partial word but keeps the count. With the read side held,
+the sample half stays in reset after its port is released until that side
+runs. A core reset clears the count and the sample count. Strobes while
+either reset is in force are dropped and not counted.
+
 A tracking record, its ``LOOP`` command and its measurement carry the
 assignment number of the channel (context word 5 ``[7:4]``). The loop
 update returns ``None`` for a record whose number is not that of the loop
diff --git a/model/l2c_model.py b/model/l2c_model.py
index db49c39..4f6bba7 100644
--- a/model/l2c_model.py
+++ b/model/l2c_model.py
@@ -341,6 +341,84 @@ def pass_samples(samples, word):
     return codes
 
 
+# SAMPLE FIFO
+
+ENTRY_SAMPLES = 8
+FIFO_ENTRIES = 4
+OVERFLOW_LIMIT = 0xFFFF
+
+
+# Entries, not cycles. A read side that runs takes every entry as soon as it is written. A held
+# one stands for clk_core stopped or far slower than clk_smp and takes nothing, so the FIFO
+# fills after four entries and every entry completed after that is lost and counted.
+class SampleFifo:
+    def __init__(self):
+        self.read_held = False
+        self.sample_port = False        # rst_smp_n asserted
+        self.core_port = False          # rst_core_n asserted
+        self.waiting_ack = False        # sample reset released, read side not yet run
+        self.clear()
+
+    def clear(self):
+        self.packed = []
+        self.entries = []
+        self.buffer = []                # samples that entered the buffer writer
+        self.overflow = 0               # SMP_OVERFLOW
+
+    @property
+    def sample_count(self):
+        return len(self.buffer)
+
+    @property
+    def taking(self):
+        return not (self.core_port or self.sample_port or self.waiting_ack)
+
+    def strobe(self, samples):
+        if not self.taking:
+            return
+        packed = self.packed + list(samples)
+        whole = len(packed) - len(packed) % ENTRY_SAMPLES
+        self.packed = packed[whole:]
+        if not self.read_held:
+            self.buffer.extend(packed[:whole])
+            return
+
+        # Held read side: entries past the free ones are lost
+        free = FIFO_ENTRIES - len(self.entries)
+        done = whole // ENTRY_SAMPLES
+        kept = min(done, free)
+        for k in range(kept):
+            self.entries.append(packed[k * ENTRY_SAMPLES:(k + 1) * ENTRY_SAMPLES])
+        self.overflow = min(OVERFLOW_LIMIT, self.overflow + done - kept)
+
+    def hold_read(self, held):
+        self.read_held = held
+        if held:
+            return
+        for entry in self.entries:
+            self.buffer.extend(entry)
+        self.entries = []
+        self.waiting_ack = False
+
+    # The FIFO empties and the buffer writer drops its partial word. The loss count stays. The
+    # sample half leaves reset only once the read side has acknowledged, so with that side held
+    # it stays in reset after the port is released.
+    def sample_reset(self, asserted):
+        if asserted:
+            self.packed = []
+            self.entries = []
+            del self.buffer[len(self.buffer) - len(self.buffer) % WORD_SAMPLES:]
+        elif self.sample_port:
+            self.waiting_ack = self.read_held
+        self.sample_port = asserted
+
+    def core_reset(self, asserted):
+        if asserted:
+            self.clear()
+            self.waiting_ack = False
+        self.core_port = asserted
+
+
 # SEARCH WINDOW
 
 @dataclasses.dataclass(frozen=True)
diff --git a/model/test_model.py b/model/test_model.py
index aaf2b41..d124ae8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -290,3 +290,152 @@ def test_record_of_another_assignment_is_discarded():
                                  case["initial"], 2)
     assert [update for _, update, _ in steps] == [None, None]
     assert steps[-1][2].carrier_frequency == context.carrier_frequency
+
+
+# SAMPLE FIFO OVERFLOW
+
+def sample_values(count, start=0):
+    return [(start + k) % 16 for k in range(count)]
+
+
+# Holds the read side while the four free entries and `lost` more arrive, then lets it run.
+def lose_entries(fifo, lost):
+    fifo.hold_read(True)
+    fifo.strobe(sample_values(model.ENTRY_SAMPLES * (model.FIFO_ENTRIES + lost)))
+    fifo.hold_read(False)
+
+
+def test_running_read_side_loses_nothing():
+    fifo = model.SampleFifo()
+    samples = sample_values(10_000, 5)
+    fifo.strobe(samples[:3])
+    fifo.strobe(samples[3:])
+    assert fifo.overflow == 0
+    assert fifo.buffer == samples
+
+
+def test_each_lost_entry_counts():
+    fifo = model.SampleFifo()
+    count = 0
+    for lost, expected in [(1, 1), (3, 4), (4, 8), (300, 308)]:
+        lose_entries(fifo, lost)
+        count += model.ENTRY_SAMPLES * model.FIFO_ENTRIES
+        assert fifo.overflow == expected
+        assert fifo.sample_count == count
+
+
+def test_entry_lost_at_its_eighth_sample():
+    fifo = model.SampleFifo()
+    fifo.hold_read(True)
+    fifo.strobe(sample_values(8 * 4 + 7))
+    assert fifo.overflow == 0
+    fifo.strobe([9])
+    assert fifo.overflow == 1
+    fifo.strobe(sample_values(7))
+    assert fifo.overflow == 1
+    fifo.hold_read(False)
+    assert fifo.buffer == sample_values(32)
+
+    # The partial entry is still packed and completes once the read side runs
+    fifo.strobe([3])
+    assert fifo.overflow == 1
+    assert fifo.buffer == sample_values(32) + sample_values(7) + [3]
+
+
+def test_held_read_side_keeps_the_first_four_entries():
+    fifo = model.SampleFifo()
+    samples = sample_values(8 * 20, 2)
+    fifo.hold_read(True)
+    fifo.strobe(samples)
+    fifo.hold_read(False)
+    assert fifo.buffer == samples[:32]
+    assert fifo.overflow == 16
+
+
+def test_count_saturates():
+    fifo = model.SampleFifo()
+    lose_entries(fifo, 65_534)
+    assert fifo.overflow == 65_534
+    lose_entries(fifo, 1)
+    assert fifo.overflow == 0xFFFF
+    lose_entries(fifo, 1)
+    assert fifo.overflow == 0xFFFF
+
+    fifo = model.SampleFifo()
+    lose_entries(fifo, 1)
+    lose_entries(fifo, 65_540)
+    assert fifo.overflow == 0xFFFF
+    lose_entries(fifo, 2)
+    assert fifo.overflow == 0xFFFF
+    assert fifo.sample_count == 3 * 32
+
+
+def test_count_kept_through_sample_reset():
+    fifo = model.SampleFifo()
+    lose_entries(fifo, 4)
+    lose_entries(fifo, 3)
+    fifo.sample_reset(True)
+    fifo.strobe(sample_values(800))
+    fifo.sample_reset(False)
+    assert fifo.overflow == 7
+    assert fifo.sample_count == 64
+    lose_entries(fifo, 300)
+    assert fifo.overflow == 307
+    assert fifo.sample_count == 96
+
+
+def test_sample_reset_against_held_read_side():
+    fifo = model.SampleFifo()
+    lose_entries(fifo, 8)
+    fifo.strobe(sample_values(96))
+    assert fifo.sample_count == 128
+
+    # Released while the read side is held: the sample half waits for its acknowledge, and
+    # what arrives meanwhile is dropped without a count
+    fifo.hold_read(True)
+    fifo.sample_reset(True)
+    fifo.sample_reset(False)
+    fifo.strobe(sample_values(8 * 100))
+    assert fifo.overflow == 8
+    fifo.hold_read(False)
+    fifo.strobe(sample_values(16))
+    assert fifo.overflow == 8
+    assert fifo.sample_count == 128 + 16
+
+
+def test_sample_reset_drops_packed_samples_and_held_entries():
+    fifo = model.SampleFifo()
+    fifo.strobe(sample_values(70))
+    fifo.hold_read(True)
+    fifo.strobe(sample_values(8 * 3 + 5))
+    fifo.sample_reset(True)
+    fifo.sample_reset(False)
+    fifo.hold_read(False)
+    assert fifo.sample_count == 64
+    assert fifo.overflow == 0
+
+    # Packing starts again from the reset, so four whole entries fit again
+    lose_entries(fifo, 2)
+    assert fifo.overflow == 2
+    assert fifo.sample_count == 96
+
+
+def test_core_reset_clears_count():
+    fifo = model.SampleFifo()
+    lose_entries(fifo, 300)
+    assert fifo.overflow == 300
+    fifo.core_reset(True)
+    fifo.strobe(sample_values(8 * 50))
+    assert fifo.overflow == 0
+    fifo.core_reset(False)
+    assert (fifo.overflow, fifo.sample_count) == (0, 0)
+    lose_entries(fifo, 1)
+    assert fifo.overflow == 1
+
+    lose_entries(fifo, 70_000)
+    assert fifo.overflow == 0xFFFF
+    fifo.core_reset(True)
+    fifo.core_reset(False)
+    assert fifo.overflow == 0
+    lose_entries(fifo, 3)
+    assert fifo.overflow == 3
diff --git a/tb/l2c_tb.sv b/tb/l2c_tb.sv
index 8f74ebe..b76a13c 100644
--- a/tb/l2c_tb.sv
+++ b/tb/l2c_tb.sv
@@ -87,6 +87,7 @@ module l2c_tb;
   real fill_smp = 0.25;     // clk_smp period of the long fills
   real fast_ring = 1.0;
   bit  nominal = 1'b0;      // every clock at its nominal period from reset on
+  bit  core_stopped = 1'b0; // clk_core held low from its next falling edge
   longint cycle = 0;
 
   // Half periods are rounded up to the picosecond, so that no clock runs faster than its period.
@@ -101,6 +102,9 @@ module l2c_tb;
     end
     clk_core = 1'b0;
     forever begin
+      if (!clk_core && core_stopped) begin
+        wait (!core_stopped);
+      end
       #(half_period(core_period));
       clk_core = ~clk_core;
     end
@@ -158,6 +162,11 @@ module l2c_tb;
     repeat (cycles) @(posedge clk_core);
   endtask
 
+  task automatic stop_core_clock();
+    core_stopped = 1'b1;
+    @(negedge clk_core);
+  endtask
+
   // FAILURES
   bit    judging = 1'b0;   // outputs are judged only once a reset has acted
   string test_name;
@@ -2145,6 +2154,131 @@ module l2c_tb;
     end
   endtask
 
+  // RUN RESETS, PART 1: FIFO OVERFLOW
+  // With clk_core stopped the FIFO fills after four entries, and every entry completed after
+  // them is lost. Each run of losses starts with the FIFO empty and the packing on an entry
+  // boundary, so the bench knows the exact count.
+  int overflow_expected = 0;
+
+  task automatic check_overflow(string when);
+    bit [31:0] lost;
+    bit [31:0] count;
+    ring_read(REG_SMP_OVERFLOW, lost);
+    expect_equal($sformatf("SMP_OVERFLOW %s", when), lost, overflow_expected);
+    ring_read(REG_SAMPLE_COUNT, count);
+    expect_equal($sformatf("SAMPLE_COUNT %s", when), count, smp_count);
+    $display("overflow: SMP_OVERFLOW %0d, SAMPLE_COUNT %0d %s", lost, count, when);
+  endtask
+
+  task automatic lose_entries(int lost);
+    longint start;
+    start = smp_count;
+    stop_core_clock();
+    feed_start(start + 8 * (4 + lost));
+    wait (smp_count == smp_limit);
+    repeat (4) @(posedge clk_smp);
+    smp_feed = 1'b0;
+    core_stopped = 1'b0;
+
+    // Only the four entries that fit reach the sample count
+    smp_count = start + 32;
+    core_wait(40);
+    overflow_expected = (overflow_expected + lost < 32'hFFFF) ? overflow_expected + lost : 32'hFFFF;
+    if (lost == 1) begin
+      check_overflow("after a run of 1 lost entry");
+    end else begin
+      check_overflow($sformatf("after a run of %0d lost entries", lost));
+    end
+  endtask
+
+  // Strobes go on through the reset and its handshake, and none of them may count as lost. The
+  // sample half leaves reset only after the core has acknowledged, so with clk_core stopped it
+  // stays in reset long after the release.
+  task automatic overflow_sample_reset(bit clock_stopped);
+    longint kept;
+    bit [31:0] value;
+    string when;
+
+    when = clock_stopped ? "after a sample reset held by the stopped clk_core" : "after a sample reset";
+    kept = smp_count - smp_count % 64;
+    epoch_high++;
+    if (clock_stopped) stop_core_clock();
+    rst_smp_n = 1'b0;
+    feed_start(smp_count + 16);
+    repeat (20) @(posedge clk_smp);
+    rst_smp_n = 1'b1;
+    if (clock_stopped) begin
+      repeat (800) @(posedge clk_smp);
+      core_stopped = 1'b0;
+    end
+    feed_to(smp_limit);
+    smp_feed = 1'b0;
+
+    // The partial word is dropped
+    smp_count = kept + 16;
+    check_overflow(when);
+    ring_read(REG_STATUS, value);
+    expect_equal($sformatf("STATUS %s", when), value, epoch_high);
+    epoch_low = epoch_high;
+  endtask
+
+  // clk_smp runs through the handshake, with no samples strobed.
+  task automatic core_reset_quiet();
+    smp_feed = 1'b0;
+    clocks_always = 1'b1;
+    rst_core_n = 1'b0;
+    smp_count = 0;
+    #(20.0 * core_period);
+    rst_core_n = 1'b1;
+    model_reset();
+    core_wait(20);
+    clocks_always = 1'b0;
+    overflow_expected = 0;
+    check_overflow("after a core reset");
+  endtask
+
+  // The core's request reaches the sample half even while clk_core is stopped, so the strobes
+  // are dropped and not counted from the assertion on, also after the release until clk_core
+  // runs again. Sampling then starts exactly as after a core reset with the clock running.
+  task automatic overflow_core_reset_core_stopped();
+    stop_core_clock();
+    feed_start(smp_count + 8 * (4 + 20));
+    wait (smp_count == smp_limit);
+    rst_core_n = 1'b0;
+    smp_count = 0;
+    feed_start(16);
+    repeat (200) @(posedge clk_smp);
+    rst_core_n = 1'b1;
+    repeat (200) @(posedge clk_smp);
+    core_stopped = 1'b0;
+    model_reset();
+    feed_to(16);
+    smp_feed = 1'b0;
+    overflow_expected = 0;
+    check_overflow("after a core reset with clk_core stopped");
+  endtask
+
+  task automatic test_overflow();
+    set_clocks(0.05, fast_ring);
+    start_run();
+    signal_clear();
+    check_overflow("after reset");
+
+    lose_entries(1);
+    lose_entries(3);
+    lose_entries(4);
+    overflow_sample_reset(1'b1);
+    lose_entries(300);
+    core_reset_quiet();
+
+    lose_entries(1);
+    lose_entries(65540);
+    lose_entries(2);
+    overflow_sample_reset(1'b0);
+    overflow_core_reset_core_stopped();
+    final_checks();
+  endtask
+
   // RUN MEASUREMENT STALL
   task automatic test_meas_stall();
     code_state_t start [2];
@@ -2811,7 +2945,10 @@ module l2c_tb;
       "codes": test_codes();
       "acquire": test_acquire();
       "track": test_track();
-      "resets": test_resets();
+      "resets": begin
+        test_overflow();
+        test_resets();
+      end
       "meas_stall": test_meas_stall();
       "aid_burst": test_aid_burst();
       "back_to_back": test_back_to_back();
