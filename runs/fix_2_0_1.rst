Release 2.0.1 fixes
===================

Release 2.0.1 mends three faults of release 2.0 at the top's ports and one
more that a reading of the changed plan found. The tile's RTL, layout and
views are release 2.0's; the top is laid out again from its new RTL. The
limits now count SRAM power once: the locked 900 MHz limits add 1.4 mW to
each ``fakeram7_256x256`` and nothing to the other SRAMs, whose Liberty
power already exceeds the specification's, and the two 1 GHz limits files
do the same.

Each new check was run on release 2.0's RTL (``rtl/`` of ``1b6447b``, built
with the new testbench in a scratch folder) and on the mended RTL. With the
testbench of ``9f9dea4`` the ``resets`` run fails on release 2.0 with 36
errors and ``meas_stall`` with 11,083; the bench prints the first 30. The
messages below are from those runs, except the read behind a waiting write
and the drain and consumer counts, which come from runs of the same checks
at the commits that added them (``a5e990c``, ``518c18c``), where the other
failures did not hide them. On release 2.0 the final bench also reports
``SAMPLE_COUNT`` 16 samples high after three sample resets, since its model
of the handshake gives the acknowledge the added edge.

Measurement port
----------------

A consumer whose ``meas_ready`` is the ``meas_valid`` of the cycle before
never took a word. ``meas_out`` showed each word for one cycle, dropped
``meas_valid`` while it judged the registered ``meas_ready``, and showed the
word again two cycles later, so valid had period two in a fixed phase.

The port now has an output register that drives ``meas_valid`` and
``meas_data`` and a skid entry behind it. A word moves up from the store
while the skid entry is empty, judged from flops alone, and ``meas_ready``
reaches only the two entries' enables and the flop that marks a transfer.
The FIFO still holds 16 words in all.

A first version selected ``meas_data`` from the two entries with a
multiplexer. Sign-off's ``electrical`` check failed it on the first layout
(``port_buffers: 65 ports meet logic with no buffer or pad between:
meas_data[0], ...``), and the output register replaced it before the next
layout.

.. code-block:: text

   release 2.0   word 0x1000400000030041 not taken, then meas_valid 0 with ... in the next cycle
   release 2.0   consumer with meas_ready one cycle after meas_valid took 0 records in 6000 cycles, expected 2
   release 2.0   consumer ... on even cycles took 0 records ...
   release 2.0   1 stored words taken in consecutive cycles with meas_ready held at 1, expected 12 to 16
   2.0.1         meas_stall BENCH PASS (15 stored words drained in consecutive cycles, 2 records each consumer)

The consumer ready on odd cycles still took both records from release 2.0,
whose re-offers fall in that phase.

SMP_OVERFLOW and the reset handshake
------------------------------------

A half in reset could not see the other half's reset request, because its
request synchronizer was cleared by its own port, yet it acknowledged. After
a power-up that released ``rst_core_n`` before ``rst_smp_n``, or a core reset
inside a sample reset, the sample half never cleared its count of lost
entries and the core took it over. With ``clk_smp`` stopped from power-up
the acknowledge flop, which had no reset, could let the core leave reset on
its power-up value.

The request synchronizer now has no clear, so a half in reset still sees
the other half's request and clears what it publishes. The acknowledge is a
level that follows the request one edge after the half clears, held at 0 by
its own port, and the core takes the count only while it runs and does not
see the sample half's request. The first version cleared the acknowledge
from the port in one flop, which sign-off's ``crossings`` check took as the
first stage of a reset bridge feeding another domain (``rst_core_n to
u_buf_writer.u_rst.ack: stage 1 of 2 ... must feed one flip-flop of its own
clock and nothing else``). Clearing it from the reset bridge's output then
failed the same check on 406 clock-gate enables that the bridge output
reaches through logic. The acknowledge is now the second of two flops that
the port clears, as the request is, which passes and adds one edge to it.

.. code-block:: text

   release 2.0   SMP_OVERFLOW after the resets released in the order rst_core_n, rst_smp_n, rst_ring_n is 0x2, expected 0x0
   release 2.0   SMP_OVERFLOW after a core reset inside a sample reset is 0x5, expected 0x0
   release 2.0   SMP_OVERFLOW just after the first clk_smp edge that follows a sample, ring and core reset is 0x8, expected 0x0
   release 2.0   make resets-powerup: 0 of 8 seeds pass, e.g. SMP_OVERFLOW after power-up, released in the order
                 rst_core_n, rst_ring_n, rst_smp_n is 0x3077, expected 0x0
   2.0.1         resets BENCH PASS; make resets-powerup 8 of 8

``make resets-powerup`` builds the bench with random initial values for
every flop and variable and runs the resets run from eight seeds, each
releasing the three resets in its own order. In the two-state bench the
count starts at 0, so the resets run loses entries before each of the six
release orders. Cases with a sample or ring reset inside a long core reset,
whose half has acknowledged before its own reset, pass on both RTLs; a copy
of the mended RTL whose acknowledge does not rise again after its own reset
fails exactly these cases.

The bench models both halves of the sample FIFO's handshake flop by flop to
know which ``clk_smp`` edges take samples. Its sample-reset check failed on
the first mended RTL (``SAMPLE_COUNT 8 after a sample reset, from 0 samples
and 16 after it``), where a sample reset met a core reset's handshake still
in progress, which now holds sampling until the core's request falls; the
model follows that rule.

Ring read answers
-----------------

A core reset one to three ``clk_ring`` cycles after byte 0 of a read answered
11 tore its data bytes: ``ring_if`` chose the code on byte 0 but took each
data byte from ``result`` as it passed, and ``result`` was cleared once the
ring side saw the reset. The answer's value is now taken once, with its
code.

A read that met a write still waiting to be handed to the core was answered
11 and not taken, so the next read returned the older result for it. A read
is now answered 11 exactly when it is taken, else 12.

.. code-block:: text

   release 2.0   read with rst_core_n falling in ring cycle 1 ... answered 0xb1 with 0x00000018, expected 0xB1 with 0x4c320018 or 0
   release 2.0   ... answered 0xb1 with 0x00000003 (LOOP_GAINS 0x1403)
   release 2.0   read of LOOP_GAINS behind a write waiting to be handed to the core answered 11, expected 12
   release 2.0   read of 0x0002 answered 11 with 0x4c320018, expected 0x00002413 from the read answered 11 before it
   2.0.1         resets BENCH PASS (24 answers carried the previous result and 4 carried 0)

Layouts of the top
------------------

Each RTL step was laid out at once, since the top's flow takes about ten
minutes here. Flow figures are at 1 GHz SS (setup) and FF (hold); sign-off
figures are from ``--only slack,electrical`` runs of both grades.

.. list-table::
   :header-rows: 1

   * - Commit
     - Flow setup / hold (ps)
     - Sign-off setup 900 MHz / 1 GHz, hold (ps)
     - Result
   * - ``eb1e25c``
     - +52.4 / +7.7
     - +160.2 / +52.6, +4.4
     - ``electrical`` failed on 65 ports driven through the port multiplexer
   * - ``258e6f0``
     - route stage stopped
     -
     - a slow ``scan_en`` net driven straight from its port had no driving
       cell for the repeater distance; fixed in ``47794a5``, which leaves
       the tile's route and views unchanged
   * - ``47794a5``
     - +63.3 / +7.7
     - +172.9 / +65.3, +6.8
     - passed
   * - ``c3ff290``
     - +41.7 / +5.5
     - +146.7 / +39.1, +11.7
     - ``crossings`` failed on the four acknowledge flops
   * - ``ea8d4d5``
     - +62.2 / +9.4
     -
     - ``crossings`` failed on the reset bridge's output reaching logic
   * - ``9f9dea4``
     - +51.0 / +11.0
     - sign-off in ``runs/release.rst``
     - released

The tile was rebuilt from scratch in the same build folder. Its LEF, SS and
FF Liberty views, physical netlist and GDS (dates left out) equal release
2.0's sums in ``runs/handoff_2_0.sha256``, and did so again after the route
stage's change.
