Release 2.0.2 fix
=================

Release 2.0.2 mends one fault of release 2.0.1's reset handshake, which
``STATUS`` showed at the ports. The tile's RTL, layout and views are release
2.0's; the top is laid out again from its new RTL.

Each new check was run on release 2.0.1's RTL (``rtl/`` of ``899b28d``,
built with the new testbench in a scratch folder) and on the mended RTL.

The fault
---------

A core reset asserted while the sample half had begun to leave its own
reset (``run`` 1, the request stage 0, the request still 1) cleared the
core's acknowledge at once, as release 2.0.1's port does. The sample half saw
the acknowledge fall two edges later with its request still raised. With
``run = rst_n && (ack_seen || !req)``, ``req_stage <= !run`` and ``req <=
req_stage``, the two request flops then swapped on every ``clk_smp`` edge
until the core acknowledged after its own release, and the buffer writer
counted each rise of that request that it saw after the core's reset
synchronizer had released. The same structure is at all four ends of the two
handshakes.

A half now runs until its own reset once it has run: a synchronous flop
``ran`` follows ``run``, and ``ready = rst_n && (ack_seen || !req || ran)``.
The request stage stays ``!run``, so a half's request rises only with its
port and falls once for each reset of its domain, and a half that has left
reset no longer reads the acknowledge. ``ran`` is cleared on the first edge
with ``rst_n`` low, which the reset synchronizer holds for two edges after
any release.

The first mend (``cb0f969``) held the request stage at 0 through its own
feedback, ``req_stage <= req_stage && !run``. It
passed the bench, but sign-off's ``crossings`` check failed it at both
grades on its first layout, since the stage that the port sets then feeds
itself as well as the request flop:

.. code-block:: text

   rst_core_n to u_buf_writer.u_rst.req_stage: stage 1 of 2 (u_buf_writer.u_rst.req_stage) must feed
   one flip-flop of its own clock and nothing else, and feeds u_buf_writer.u_rst.req,
   u_buf_writer.u_rst.req_stage (and the same at reg_bus, ring_if and smp_front)

Tests
-----

The ``resets`` run asserts a core reset at 25 steps of a twelfth of a
``clk_smp`` period, from 0 to 2 periods after the release of a sample reset
of 4 to 9 periods, holds it 4 to 9 periods, and reads ``STATUS`` twelve
``clk_smp`` periods after the release: it must be 0. In 13 steps each it
also asserts a core reset 0 to 2 ``clk_ring`` periods after a ring reset's
release, and a sample or a ring reset 0 to 8 ``clk_core`` periods after a
core reset's release, and checks the first read's previous result, ``ID``,
``SMP_OVERFLOW``, ``SAMPLE_COUNT`` and ``STATUS`` after each.

A monitor (``tb/monitors/rst_request_monitor.sv``) is bound into every
``rst_handshake`` for the project's own builds of the bench (``make
resets-periods``, ``resets-powerup`` and ``resets-trace``), and fails a run
in which a request rises while its reset port is released. The sign-off
bench does not read it, since that bench may not reach inside the design.
The four-state simulator reports its errors without ending the run, so
``make resets-periods`` also fails on such reports.

.. code-block:: text

   release 2.0.1  STATUS after rst_core_n asserted 35.60 ns after the release of rst_smp_n is 1
   release 2.0.1  ... 40.73 ns ... is 2, and so on for every step from 35.6 to 91.6 ns: 12 errors at 1.111 ns
   release 2.0.1  signoff run signoff/l2c_corr.toml --only design,bench: FAIL bench, 16 of 17 items passed,
                  fail run/test=resets: STATUS after rst_core_n asserted 35.64 ns after the release of rst_smp_n is 1
   release 2.0.1  request monitor, error limit raised, resets run at 1.111 ns: requests rose with the
                  port released at smp_front 43 times, ring_if 48, buf_writer 2, reg_bus 2
   release 2.0.1  make resets-powerup: 0 of 8 seeds pass, each stopped by the monitor at smp_front
   2.0.2          resets BENCH PASS; make resets-periods 20 of 20 (ten core periods, both simulators,
                  no monitor error); make resets-powerup 8 of 8

The failing points first reported (``STATUS`` 2 at 8.6 ns, 1 at 54 ns) fall
at other phases of ``clk_smp`` than the bench's release; the bench's steps find the
same window, 35.6 to 91.6 ns after its release, at 1.111 ns.

The ``resets`` run takes 7.5 s at 1.111 ns against 4.0 s with release
2.0.1's bench, and the twelve runs of the bench, timed one after another on
this machine, about 37 s together.

Ring hand-over bound
--------------------

*Interface*, Register ring, now gives the bound on a ring reset that meets
a hand-over as two ``clk_core`` periods. The core side takes the access
request and the ring side's reset request through two synchronizers of the
same depth. An access already handed over is lost only if the reset request
is taken on or before the edge that takes the access request, which is at
most one core period after the access request reaches its synchronizer. In
the routed top at SS that request arrives 130.2 ps after its ``clk_ring``
edge at the launching flop (843.1 ps of slack on the 1 ns bound of the
crossing, ``make path-slack-l2c_corr PATH_STAGE=5_route`` on the layout of
``ee92be2``; 119.6 ps on the first mend's layout), and the mean clock
arrival at the top's ``clk_ring`` registers is 40.2 ps later than at its
``clk_core`` registers at SS (433.2 against 393.0 ps, sign-off ``clocks``
of the 900 MHz release run). The access request thus reaches the core's
synchronizer about 0.17 ns after the hand-over edge on the core's time
base, and is taken within about 1.2 core periods of it at both grades.
No test was written for it (T6 of ``doc/design_review.rst``).

Layouts of the top
------------------

Flow figures are at 1 GHz SS (setup) and FF (hold); sign-off figures are
from ``--only slack,electrical`` runs of both grades, with ``crossings`` at
900 MHz for the second.

.. list-table::
   :header-rows: 1

   * - Commit
     - Flow setup / hold (ps)
     - Sign-off setup 900 MHz / 1 GHz, hold (ps)
     - Result
   * - ``df37044``
     - +42.0 / +10.7
     - +149.6 / +42.0, +7.2
     - ``crossings`` failed in the whole runs on the request stage's
       feedback; the runs were stopped
   * - ``ee92be2``
     - +46.3 / +11.0
     - +154.0 / +46.4, +11.0; ``crossings`` 9 of 9
     - whole runs ``SIGNOFF PASS`` at both grades (30 checks each, with
       ``--record``), release run in ``runs/release.rst``

The tile was rebuilt from scratch in an empty build folder, and its whole
runs at both grades (at ``11d6034``, with the first mend's top RTL, through
which the tile's bench runs) wrote the same 17 figures each to
``runs/signoff.csv`` as release 2.0.1's. The top's whole runs at ``ee92be2``
wrote 19 figures each; setup at SS moved from +155.1 to +154.0 ps at 900 MHz
and from +47.5 to +46.4 ps at 1 GHz, hold at FF from +11.1 to +11.0 ps, the
top's cells from 17,909 to 17,814 after synthesis and from 25,261 to 25,865
placed, and the whole block's power from 102.42 to 102.35 mW at 900 MHz and
from 113.00 to 112.92 mW at 1 GHz. The excerpts ``runs/signoff/NAME.txt`` are these four
whole runs.
