The resets run at a core period of 1.000 ns
===========================================

Release 1.2 signs the 1 GHz grade off on the same RTL and bench as 900 MHz,
but the bench's ``resets`` run failed four of its checks at a core period of
exactly 1.000 ns, on RTL and on both netlists (``runs/eco_1_2.rst``). We
traced each failure to its time step before changing anything, in the
Verilator build that sign-off also uses and in the four-state simulator.

What was run
------------

- ``make resets-trace``: a copy of release 1.2's RTL and bench (``rtl/``,
  ``tb/`` and ``model/`` with the patches of ``eco/``), to which
  ``scripts/trace_resets.py`` adds a ``$display`` line in each process that
  takes part: the three clock generators, every write of a reset port or of
  ``core_stopped``, the bench's handshake model on each clock, the sample
  driver, the ``aid_ready`` monitor, and in the RTL the reset bridges, both
  ends of every reset handshake, the sample input flop and the aid input
  flop. Each line prints the values that its process reads, so the lines of
  one time step stand in the order in which the simulator ran the
  processes. The run is ``+test=resets +period_ns=1.0`` with the lines on
  in three windows (``+trace_from``, ``+trace_to``), in both simulators.
  Logs: ``build/trace/before/{verilated,fourstate}_*.log``.
- The ``resets`` run at the ten periods of ``runs/eco_1_2.rst`` on release
  1.0's bench and RTL (``tb/`` and ``rtl/`` as they are), on release 1.0's
  bench with release 1.1's RTL, and on release 1.1's bench and RTL, which
  are release 1.2's, since 1.2 changed layouts only. Each was a Verilator
  build of that tree with the flags of ``make sim``.

The four failures
-----------------

All four are the same in both simulators, but for the cycle of the last.

.. list-table::
   :header-rows: 1

   * - Check
     - Reported at
     - Time step traced
   * - ``SAMPLE_COUNT after a sample reset held by the stopped clk_core is 0x48, expected 0x50``
     - 648.500 ns
     - 527.000 ns
   * - ``SAMPLE_COUNT after a run of 300 lost entries is 0x68, expected 0x70``
     - 931.275 ns
     - none, it follows from the first
   * - ``SAMPLE_COUNT after a core reset with clk_core stopped is 0x8, expected 0x10``
     - 27907.375 ns
     - 27795.875 ns
   * - ``aid_ready is 1 in core reset or in the first cycle after it``
     - 32847.875 ns (Verilator), 32848.875 ns (four states)
     - 32847.875 ns

Sample reset with ``clk_core`` stopped
--------------------------------------

``overflow_sample_reset`` stops ``clk_core``, pulses ``rst_smp_n`` with
``clk_smp`` at 0.05 ns and starts ``clk_core`` again on a ``clk_smp`` edge,
so every ``clk_core`` edge after the restart falls in the time step of a
``clk_smp`` rising edge. The core half acknowledges on its third edge after
the request, at 527.000 ns. Both simulators ran the processes of that step
in the same order:

.. code-block:: text

   527.000 ns  [tb clock]    clk_core=1
   527.000 ns  [tb clock]    clk_smp=1
   527.000 ns  [tb model]    @clk_core reads core_ack_edges=100, smp_ack_edges=2 core_request_edges=100 before this edge
   527.000 ns  [rtl]         l2c_tb.dut.u_buf_writer.u_rst @clk reads rst_n=1 ack_seen=1 req=0 run=1 other_reset=1 ack=0
   527.000 ns  [tb model]    @clk_smp reads smp_ack_edges=3 core_request_edges=100, smp_since_release=0 before this edge
   527.000 ns  [rtl]         l2c_tb.dut.u_smp_front @clk reads active=0 smp_strobe=1 pack_count=0
   527.000 ns  [rtl]         l2c_tb.dut.u_smp_front.u_rst @clk reads rst_n=1 ack_seen=0 req=1 run=0 other_reset=0 ack=1

The bench's ``clk_core`` process writes ``smp_ack_edges`` from 2 to 3 with a
blocking assignment, and its ``clk_smp`` process, which runs after it in
the same step, reads 3 and counts 527.000 ns as the first ``clk_smp`` edge
after the acknowledge. The driver then makes its first counted strobe on the
falling edge at 527.075 ns for the edge at 527.100 ns. The design takes the
acknowledge through a two-flop synchronizer whose flops use nonblocking
assignments, so at 527.000 ns its first flop reads the acknowledge from
before the edge (``ack_seen=0``, ``ack=0`` in the core half) whatever the
order, and the sample half runs from 527.150 ns:

.. code-block:: text

   527.100 ns  [rtl]         l2c_tb.dut.u_smp_front @clk reads active=0 smp_strobe=1 pack_count=0
   527.150 ns  [rtl]         l2c_tb.dut.u_smp_front @clk reads active=1 smp_strobe=1 pack_count=0

The sample strobed for 527.100 ns is dropped by the design and counted by
the bench. The run feeds 16 samples after the reset, so the design holds
one entry of eight and seven in packing, and ``SAMPLE_COUNT`` reads 72
(0x48) where the bench expects 80 (0x50). Had the ``clk_smp`` process run
first, it would have read 2, and the first counted strobe would have been
the one for 527.150 ns, as the design takes it.

The next check, after a run of 300 lost entries, sets the bench's count to
the count before the run plus 32. It starts from the bench's 80 where the
design holds 72, so it expects 0x70 against 0x68. It has no time step of
its own.

Core reset with ``clk_core`` stopped
------------------------------------

``overflow_core_reset_core_stopped`` asserts and releases ``rst_core_n``
while ``clk_core`` is stopped and starts it on a ``clk_smp`` edge. The core
half of the FIFO drops its request five ``clk_core`` edges after both the
release and the sample half's acknowledge, at 27795.875 ns, again in the
step of a ``clk_smp`` rising edge, and again in the same order in both
simulators:

.. code-block:: text

   27795.875 ns  [tb model]    @clk_core reads core_ack_edges=100, smp_ack_edges=100 core_request_edges=4 before this edge
   27795.875 ns  [rtl]         l2c_tb.dut.u_buf_writer.u_rst @clk reads rst_n=1 ack_seen=1 req=1 run=1 other_reset=0 ack=0
   27795.875 ns  [tb model]    @clk_smp reads smp_ack_edges=100 core_request_edges=5, smp_since_release=0 before this edge
   27795.875 ns  [rtl]         l2c_tb.dut.u_smp_front.u_rst @clk reads rst_n=1 ack_seen=0 req=0 run=1 other_reset=1 ack=1

Here the blocking write is ``core_request_edges`` from 4 to 5. The bench
counts the shared edge as the first after the request fell, while the
design's synchronizer reads the request from before it (``other_reset=1``).
One of the 16 samples is dropped by the design and counted by the bench, and
``SAMPLE_COUNT`` reads 8 against 16.

Short core reset on a ``clk_core`` edge
---------------------------------------

``core_reset(0.6)`` asserts ``rst_core_n`` for 0.6 ns. At 1.000 ns its
assertion falls in the step of a ``clk_core`` rising edge, E0 at
32847.875 ns. Three processes of the bench take part: the test, which writes
``rst_core_n`` with a blocking assignment, the monitor on ``clk_core``,
which reads ``rst_core_n`` and ``core_since_assert``, and the process on the
falling edge of ``rst_core_n``, which clears ``core_since_assert``. Verilator
ran the monitor between the other two:

.. code-block:: text

   32847.875 ns  [tb stimulus] rst_core_n=0, blocking
   32847.875 ns  [tb clock]    clk_core=1
   32847.875 ns  [tb monitor]  @clk_core reads rst_core_n=0 core_since_assert=100 core_since_release=100 aid_ready=1
   BENCH FAIL resets: aid_ready is 1 in core reset or in the first cycle after it (cycle 6424, 32847.875 ns)
   32847.875 ns  [rtl]         l2c_tb.dut.u_aid_in @clk reads rst_n=1 ready_q=1

It saw the reset asserted and no edge since the assertion cleared, so it
judged E0 as a cycle in reset. The four-state simulator cleared
``core_since_assert`` before the monitor ran, so the monitor counted E0 as
the first edge after the assertion and judged E1:

.. code-block:: text

   32847.875 ns  [tb stimulus] rst_core_n=0, blocking
   32847.875 ns  [tb clock]    clk_core=1
   32847.875 ns  [rtl]         l2c_tb.dut.u_core_rst reads rst_in_n=0 stage1=1 stage2=1
   32847.875 ns  [tb monitor]  @clk_core reads rst_core_n=0 core_since_assert=0 core_since_release=0 aid_ready=1
   32847.875 ns  [rtl]         l2c_tb.dut.u_aid_in @clk reads rst_n=1 ready_q=1
   32848.475 ns  [tb stimulus] rst_core_n=1, blocking
   32848.875 ns  [tb clock]    clk_core=1
   32848.875 ns  [tb monitor]  @clk_core reads rst_core_n=1 core_since_assert=1 core_since_release=0 aid_ready=1
   BENCH FAIL resets: aid_ready is 1 in core reset or in the first cycle after it (cycle 6425, 32848.875 ns)
   32848.875 ns  [rtl]         l2c_tb.dut.u_aid_in @clk reads rst_n=0 ready_q=1

The design does the same in both: the reset bridge clears its output at
once, but by a nonblocking update, so the aid input flop reads ``rst_n=1``
at E0 in either order and ``rst_n=0`` at E1. ``aid_ready`` is 1 before the
reset, stays 1 through E1 and is 0 from E1 on; it does not rise in reset.
A word offered at E1 is dropped, because ``taken_q`` takes its reset value
at that edge. In a third order, with the write after the monitor, the
monitor would have read ``rst_core_n=1`` at E0 and judged nothing there.

By release
----------

Errors of the ``resets`` run (``BENCH FAIL resets: N errors``), Verilator
builds as ``make sim``:

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - 0.5
     - 0.75
     - 0.95
     - 1.0
     - 1.001
     - 1.05
     - 1.111
     - 1.25
     - 1.5
     - 2.0
   * - Bench and RTL of release 1.0
     - 1
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - 13
     - 13
   * - Bench of 1.0, RTL of 1.1
     - 1
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - 13
     - 13
   * - Bench and RTL of 1.1 and 1.2
     - 6
     - pass
     - pass
     - 4
     - pass
     - pass
     - pass
     - pass
     - 13
     - 13

Release 1.0's bench passes at 1.000 ns, on release 1.0's RTL and on release
1.1's, and gives the same messages on both RTLs at every period. The four
failures at 1.000 ns came in with release 1.1's bench patch, which added the
FIFO-loss part with ``clk_core`` stopped and ``clk_smp`` at 0.05 ns, and
with it a shift of the later resets in time. Release 1.1's RTL change is not
involved.

The bisect also shows two things that the table of ``runs/eco_1_2.rst`` did
not tell apart:

- At 0.5 ns release 1.0's bench already fails once, with ``aid_ready is 1 in
  core reset or in the first cycle after it`` at 17948.750 ns, a reset
  assertion in the step of a ``clk_core`` edge as above.
- At 1.5 and 2.0 ns the failures are of another kind. The long fills run
  ``clk_smp`` at 0.25 ns, and with ``clk_core`` six and eight times slower
  the sample FIFO fills and loses entries (``SAMPLE_COUNT after the core
  reset is 0xdc8, expected 0x1080``, then the passes that read those
  samples). The specification allows this: the FIFO fills while
  ``clk_core`` is much slower than ``clk_smp``. With ``+fill_smp_ns`` the
  same bench on the same RTL lost entries at 0.29 ns and not at 0.30 ns
  (1.5 ns core), and at 0.38 ns and not at 0.40 ns (2.0 ns core), so the
  crossing keeps up while ``clk_core`` is at most five times slower. At
  0.30 ns the only failure left at 1.5 ns was the ``aid_ready`` check.

Against the specification
-------------------------

``doc/interface.rst`` says that a domain's outputs are 0 from the first
clock edge after the assertion of its reset, that a word offered at that
edge is dropped, and that samples are dropped until the reset handshake of
the sample FIFO has ended. ``doc/plan.rst`` gives the edges: samples are
taken from the third ``clk_smp`` edge after the release and the core's
acknowledge, and after a core reset from the third ``clk_smp`` edge after
the read half drops its request. Neither says where an edge in the same
instant as the event counts. The design counts it before the event: its
flops read every other domain's signal, and the output of its own reset
bridge, as they were before the edge. With that reading:

- ``SAMPLE_COUNT`` after the sample reset: the acknowledge rises at
  527.000 ns, the third ``clk_smp`` edge after it is 527.150 ns, and that
  is the design's first sample. The design meets the specification.
- ``SAMPLE_COUNT`` after the core reset: the request falls at
  27795.875 ns, and the design's first sample is on the third edge after.
  The design meets the specification.
- ``aid_ready``: the first edge after the assertion is E1. ``aid_ready``
  is 0 from E1 on, and the word that E1 could have taken is dropped. The
  design meets the specification. It also never raises ``aid_ready`` while
  the aid input is in reset.

The bench is at fault in all four. Its counts of the handshake's edges are
written with blocking assignments on one clock and read on the other, and
the test writes the reset ports with blocking assignments in the step of an
edge, so in a shared time step the bench counts the edge on one side or
the other of the event by the order of its processes. We record the
reading of a shared edge in ``doc/interface.rst`` and as R22 in
``doc/design_review.rst``.

The fix
-------

The bench is locked, so the fix is a patch of its own,
``eco/bench_order.patch``, which make applies after ``eco/bench.patch`` to
the copy in ``build/eco/src``. It changes no check and no expected value.

- The handshake model's counts (``smp_ack_edges``, ``core_request_edges``,
  ``core_ack_edges``, ``smp_since_release``) and the driver's
  ``smp_count`` change by nonblocking assignments, as flops do. A process
  of the other clock in the same step then reads them as the design's
  synchronizers read the other half, from before the edge.
- Every write of a reset port waits until the time step is 1 ps or more
  away from every clock edge (``step_off_edges``). Each clock generator
  keeps the times of its last and next edge for it.
- The long fills run ``clk_smp`` at 0.225 core periods, the ratio of the
  900 MHz runs, where they ran at 0.25 ns at every core period. At 1.111 ns
  the fill clock is the same as before. At 1.000 ns it is 0.226 ns, so an
  entry of eight samples no longer takes exactly two core cycles (see
  below).

``clk_core`` is still started on a ``clk_smp`` edge, so at 1.000 ns the two
clocks still share every ``clk_core`` edge after a restart. In the step of
the acknowledge, now 527.001 ns after the 1 ps move of the sample reset,
Verilator ran the ``clk_smp`` process first and the four-state simulator
the ``clk_core`` process first, and both read the count from before the
edge:

.. code-block:: text

   Verilator
   527.001 ns  [tb model]    @clk_smp reads smp_ack_edges=2 core_request_edges=100, smp_since_release=0 before this edge
   527.001 ns  [tb model]    @clk_core reads core_ack_edges=100, smp_ack_edges=2 core_request_edges=100 before this edge
   four states
   527.001 ns  [tb model]    @clk_core reads core_ack_edges=100, smp_ack_edges=2 core_request_edges=100 before this edge
   527.001 ns  [tb model]    @clk_smp reads smp_ack_edges=2 core_request_edges=100, smp_since_release=0 before this edge
   both
   527.126 ns  [tb driver]   strobe counted, smp_count=96 before it
   527.151 ns  [rtl]         l2c_tb.dut.u_smp_front @clk reads active=1 smp_strobe=1 pack_count=0

The first counted strobe is now the one that the design takes first. The
short core reset is asserted at 32847.877 ns, 1 ps after the ``clk_core``
edge at 32847.876 ns, and the monitor judges ``aid_ready`` from the second
edge after it, as the specification reads.

A first version kept the edge times in ps, computed as ``$realtime *
1000.0`` in a function and in a task. Verilator 5.046, which sign-off runs,
gave that product in whole ns there, so the wait for a free step never
ended and the run hit its watchdog in sign-off's ``bench`` check. The build
of ``make sim`` and the four-state simulator computed it right. The patch
now keeps the times in ns and reads ``$realtime`` into a variable first; a
Verilator 5.046 build of the bench (``make sim VERILATE=verilator``) passes
the run at every period below.

The ``resets`` run before and after (``make resets-periods``, Verilator
build of ``make sim`` and four-state simulator; ``SMP_OVERFLOW`` misses are
those of the same bench on release 1.0's RTL, the case of the ``faults``
check):

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - 0.5
     - 0.75
     - 0.95
     - 1.0
     - 1.001
     - 1.05
     - 1.111
     - 1.25
     - 1.5
     - 2.0
   * - Release 1.2's bench, errors
     - 6
     - pass
     - pass
     - 4
     - pass
     - pass
     - pass
     - pass
     - 13
     - 13
   * - With ``eco/bench_order.patch``, both simulators
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - The same on release 1.0's RTL, ``SMP_OVERFLOW`` misses
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
   * - Run length with the patch, cycles (Verilator, four states)
     - 47,083, 47,081
     - 36,476, 36,476
     - 31,838, 31,838
     - 31,004, 31,006
     - 30,902, 30,902
     - 30,096, 30,096
     - 29,513, 29,513
     - 27,824, 27,826
     - 26,250, 26,248
     - 23,502, 23,504

At 1.111 ns every bench run (all twelve) has the same cycle count with and
without the patch, so the 900 MHz runs see the same stimulus as before. With
the patch the simulator's build prints no note on the bench.

Mutants at 1 GHz
----------------

The first version of the patch kept the fills at 0.25 ns at 1.000 ns. With
it, sign-off's ``bench``, ``gatesim`` and ``coverage`` passed at both grades
and levels (``signoff run ... --only bench,gatesim,coverage,mutants`` with
their own ``--out``), and the mutants of both levels had the verdicts of
release 1.2's 900 MHz runs, but for one: at the top at 1 GHz,
``u_buf_writer.word_full`` stuck at 0 in ``!word_full`` (mutant 26), which
lets the FIFO's read half take an entry while a whole word waits for its
write slot, survived. At 900 MHz ``+test=acquire`` catches it. An entry of
eight samples at 0.25 ns takes exactly two cycles of a 1.000 ns core, so
every entry met the buffer's write slot in the same phase and the collision
never came. In the ``make sim`` build with the mutant written into a copy
of ``buf_writer.sv``, ``acquire``, ``workload`` and ``track`` passed at
1.000 ns with 0.25 ns fills and failed with 3, 9 and 31 errors with fills of
0.225, 0.2375 or 0.24 ns. The patch therefore runs the fills at 0.225 core
periods at every period, which catches the mutant at 1.000 ns in those
three runs. The sign-off runs of the release are the record of the mutant
scores at both grades (``runs/release.rst``).

Not traced
----------

- Which other checks of the bench read values written on another clock in
  the same step; the four failures and the simulator's build note are what
  we followed.
- The run lengths of the two simulators still differ by up to 2 cycles in
  the resets run and by up to 18 in the other runs at 1.000 ns
  (``many_tracks``). The handshake draws of all three clocks come from one random
  stream, so where their falling edges meet, the order of the processes
  decides which one gets which number, and the ``meas_ready`` pattern
  differs. Every check passes in both; the stream was left as it is, since
  splitting it would change the stimulus at 900 MHz too.
- Before the patch, the simulator printed a note, when it built the bench,
  for the sample driver's falling-edge block, which stored with blocking
  assignments what other processes read in the same step
  (``tools/logs/bench_build_notes.txt``). The nonblocking ``smp_count``
  removes it; we did not find a failure that it caused.
- The netlists were not traced. Before the patch they failed the same four
  checks at 1.000 ns in sign-off's gate-level runs.
