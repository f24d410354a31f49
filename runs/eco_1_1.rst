Release 1.1: SMP_OVERFLOW by ECO
================================

Release 1.1 is release 1.0 with one functional fix, made as an ECO on the
released routed layout of ``l2c_corr``. The tiles do not change. The fault
and its fix are row R19 of ``doc/design_review.rst``.

The fault
---------

``smp_front`` carried a 2-bit count of lost entries in the next FIFO entry
that fitted, and ``buf_writer`` added it to ``SMP_OVERFLOW``. A run of more
than three lost entries counted as three, and losses carried by entries that
a sample reset discarded were not counted. With the specification's clock
periods the FIFO never fills, so the losses that matter come while
``clk_core`` is stopped or slowed, and then they come by the hundred.

The fix keeps a 16-bit Gray count of lost entries on ``clk_smp``, saturating
at ``0xFFFF``, held through a sample reset and cleared by a core reset like
the write pointer. A two-flop synchronizer takes it into ``clk_core``, where
``SMP_OVERFLOW`` loads its binary value while the FIFO's core half runs. A
count kept on the read side would stop with ``clk_core``, so the write side
holds all of it.

.. list-table::
   :header-rows: 1

   * - Registers
     - Domain
     - Change
   * - ``u_smp_front.drop_gray[15:0]``
     - ``clk_smp``
     - added, scan flops in chain 60 in the place of the removed ``drops[0]``
   * - ``u_buf_writer.u_drop_sync.stage1[15:0]``, ``q[15:0]``
     - ``clk_core``
     - added, synchronizer flops off the chains like the other synchronizers
   * - ``u_buf_writer.overflow[15:0]``
     - ``clk_core``
     - new fan-in: the binary value of the synchronized count
   * - ``u_smp_front.drops[1:0]``, ``g_entry[0..3].entry[33:32]``
     - ``clk_smp``
     - removed

Sources
-------

The frozen sources of release 1.0 stay as they are, and ``make`` still
builds release 1.0's layout from them, which is the ECO's start. The changes
of release 1.1 are three patches in ``eco/``, which ``make eco-src`` applies
to a copy in ``build/eco/src``:

- ``smp_overflow.patch``: the fix in ``smp_front.sv``, ``buf_writer.sv`` and
  ``l2c_corr.sv``.
- ``bench.patch``: the FIFO-loss case at the start of the ``resets`` run and
  the model's ``SampleFifo`` with its tests.
- ``assertions.patch``: the RTL's concurrent checks start from a count of
  clock edges since reset in place of a ``##8`` delay. The count sits
  outside synthesis, and the synthesized netlists of both levels are the
  same with and without it.

The bench, coverage, mutants, four-state and reset-domain checks of both
levels read the copy (``eco/l2c_corr.json``, ``designs/corr_tile.json``).

The ECO stage
-------------

``make eco`` runs ``flow/lib/eco.tcl`` with the block's patch settings in
``flow/l2c_corr/eco.tcl``:

1. The start is the route stage's ``5_route.odb`` of release 1.0, rebuilt
   from the frozen sources. Before the stage runs, the rebuilt top's DEF and
   the tile's netlist, LEF and Liberty must equal the checksums of the 1.0
   release run in ``eco/release_1_0.sha256``, and the tile's GDS its digest
   with the dates left out.
2. The patched RTL is synthesized with the same script and constraints.
3. ``scripts/eco_cones.py`` compares the registers of the start with the new
   netlist and writes the fan-in cones of the changed registers
   (``u_buf_writer.overflow``) and of the added ones, back to registers,
   ports and macros.
4. The cones are built in the database under new names, the changed
   registers take their new inputs, and gates, buffers and clock leaves
   that drive nothing any more are swept. The removed registers leave their
   scan chain, and the new ``clk_smp`` flops take the place of ``drops[0]``
   in chain 60.
5. New cells start at their neighbours, or next to the registers that
   ``eco.tcl`` names, and are made legal with every cell of the start
   locked and two free sites on either side. New registers get leaf
   buffers of their own, copies of the nearest leaf buffer on the same net.
   A new cell that reads an input port takes the nearest net of that port's
   buffer tree.
6. Repair changes only the patch: the cells of the start and their nets are
   held. A held cell that repair shifts by a site is put back and the new
   cells are made legal around it. The stage stops if any cell of the start
   has moved or changed master.
7. Incremental global route, the wires of every net whose pins changed are
   removed, detailed routing, fill, extraction, the chain report and the
   GDS.

Figures
-------

From the release run of release 1.1 (``runs/release.rst``): ``make
signoff`` in a fresh clone of commit ``4533019``, which built release 1.0's
layout from the frozen sources, checked it against 1.0's checksums, and ran
the ECO stage, both sign-off runs and the project's own checks.

The start equals release 1.0: every line of ``start_check.txt`` matched
``eco/release_1_0.sha256``, which holds the top's routed DEF (cells, places
and wires) and the tile's netlist, LEF and three Liberty views from the 1.0
release run, and the digest of the tile's GDS with its dates left out.

.. code-block:: text

   8865ce64e7df8e39...  l2c_corr/pnr/6_final.def
   6518c421a64f774d...  corr_tile/pnr/6_final.v
   d8d2c2588422108f...  corr_tile/views/corr_tile.lef
   1a62596f0fd282fc...  corr_tile/views/corr_tile_ss.lib
   e2797aaa5f6161f9...  corr_tile/views/corr_tile_tt.lib
   698975e4f7164301...  corr_tile/views/corr_tile_ff.lib
   aadf5cade30513fe...  corr_tile/pnr/6_final.gds (dates left out)

The GDS files of two builds differ only in the dates of their library and
structure records (984 bytes in the tile's), so they are compared by that
digest. ``make test-eco-start`` copies the start, places one cell of the
top elsewhere in the DEF and moves one point of the tile's GDS by a
database unit, and the check then fails on those two lines alone.

The patch, from the stage's log and report (``reports/7_eco_changes.rpt``):

.. code-block:: text

   eco_cones: 16 changed, 48 added and 10 removed registers, 199 cone cells
   eco: 16 registers on eco_1_1_clknet_0, fed from clknet_6_20__f_clk_core like clkbuf_leaf_76_clk_core
   eco: 16 registers on eco_1_1_clknet_4, fed from clknet_3_3__f_clk_smp like clkbuf_leaf_8_clk_smp
   new cells 252, of which registers 48
   removed cells 102
   eco: 399 nets to route again
   router violations: 0
   eco: chain 60 has 190 flops, 184 before

The 252 new cells are the 199 cone cells, the 48 registers and five leaf
buffers (16, 5, 7 and 4 registers on ``clk_core``, 16 on ``clk_smp``).
Repair added 88 buffers on the patch's nets (70 for slew and length, 13 for
setup, 6 for hold, one removed) and made 153 size changes on new cells. Three held
cells that repair had shifted by a site were put back. Legalization moved
128 new cells up to 42.4 um from where they started, in the crowded middle
of the top, where the FIFO sits between the tiles.

The sign-off ``frozen`` check compares the final layout with the start:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 340
   * - Cells removed
     - 102: the 10 registers, 84 gates and buffers that fed only them or
       the old adder, and 8 clock leaf buffers left without a sink
   * - Cells resized
     - 0
   * - Cells moved
     - 0
   * - Nets with other wires
     - 707
   * - Kept
     - ports, pins, pin order, outline, placement and clock tree, with the
       added and removed cells listed under ``except``

Timing, at sign-off and in the flat run of both netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Top setup at SS
     - +72.2 ps
     - +72.2 ps
   * - Top hold at FF
     - +6.2 ps
     - +4.8 ps
   * - Flat setup at SS, hold at FF
     - +72.15 ps, +12.89 ps
     - +72.15 ps, +12.89 ps
   * - New path, synchronizer to ``SMP_OVERFLOW``, setup at SS (router's
       timer)
     - 
     - +55.2 ps

The worst paths are those of release 1.0. The top's worst hold is still the
path from ``scan_in[25]`` to ``u_tile2``, 1.4 ps lower; the mean clock
arrivals at the port registers moved by less than 0.2 ps at FF, and the
cause of the change was not traced. Sign-off's clock skew figure rose from
49 ps to 95 ps. The new leaf buffers are copies of a neighbouring leaf
buffer on the same net and were not balanced further; the ``clocks`` check,
which bounds the skew at the port registers, passes.

Bench
-----

The FIFO-loss case runs first in ``resets``. On the RTL of release 1.0 it
fails nine times, here in the sign-off ``faults`` check, whose copy runs the
bench without the fix's patch:

.. code-block:: text

   BENCH FAIL resets: SMP_OVERFLOW after a run of 1 lost entry is 0x0, expected 0x1 (cycle 181, 203.367 ns)
   BENCH FAIL resets: SMP_OVERFLOW after a run of 3 lost entries is 0x1, expected 0x4 (cycle 293, 330.886 ns)
   BENCH FAIL resets: SMP_OVERFLOW after a run of 300 lost entries is 0x4, expected 0x134 (cycle 687, 935.131 ns)
   BENCH FAIL resets: SMP_OVERFLOW after a run of 65540 lost entries is 0x1, expected 0xffff (cycle 1032, 27538.721 ns)
   BENCH FAIL resets: 9 errors

On release 1.1's RTL it passes. ``SMP_OVERFLOW`` reads 0, 1, 4, 8, 8 after
the sample reset held by the stopped clock, 308, 0 after the core reset,
then 1, 65,535, 65,535, 65,535 after a sample reset and 0 after a core reset
with ``clk_core`` stopped, with ``SAMPLE_COUNT`` exact at every step.

The model's ``SampleFifo`` and nine tests cover the same runs; the tests
fail on models without saturation, with the 1.0 rule, with a sample reset
that clears the count, and without the wait for the acknowledge.

Simulation time of the bench's twelve runs (``rtl_simulation_s``):

.. list-table::
   :header-rows: 1

   * - Run
     - Tile
     - Top
   * - ``make signoff`` in a clean checkout of ``fa36bd3``, no other job on
       the machine
     - 40 s
     - 43 s
   * - Before the edge counts, twelve runs at load 2.6 to 2.7
     - 34.7 s
     - 36.0 s
   * - Release 1.1 release run
     - 20.9 s
     - 17.7 s

The counted edges give each check the same failure times as ``##8`` did: a
scratch comparison over 200,000 cycles with glitching resets, and checks
forced to fail in ``dump_unit`` and ``replay_in``, fired at the same times
in both forms. Coverage and mutants did not fall:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches (1.0)
     - Lines, branches (1.1)
     - Mutants, all and control (1.0)
     - Mutants (1.1)
   * - ``corr_tile``
     - 98.5%, 98.4%
     - 98.6%, 98.5%
     - 87%, 85%
     - 87%, 85%
   * - ``l2c_corr``
     - 99.0%, 98.5%
     - 99.0%, 98.6%
     - 87%, 85%
     - 90%, 85%

A mutant that left the reset of ``u_buf_writer.u_rst.req`` out survived a
first draw of the new case. A core reset asserted and released while
``clk_core`` is stopped, with entries being lost, now catches it.

Hand-off
--------

``make handoff`` of the release run read every view back (47 checks
passed, two notes on the tile's timers, none failed) and the files were
compared with those of the 1.0 release run:

.. list-table::
   :header-rows: 1

   * - Files
     - Against release 1.0
   * - ``l2c_corr.lef``, every ``corr_tile`` view, ``tech_setup.py``
     - equal by SHA-256 (the tile's GDS by its digest with the dates left
       out)
   * - ``l2c_corr.gds``, ``.v``, ``_physical.v``, ``.spef``, ``_ss.lib``,
       ``_ff.lib``, ``_func.sdc``, ``_shift.sdc``
     - new

The top's worst ``shift`` setup path of release 1.0, from bit 32 of a FIFO
entry to ``SMP_OVERFLOW`` (+191.5 ps at sign-off), went with the ECO; the
worst is now +547.5 ps.

Not checked
-----------

- The Gray count's single-bit steps and the synchronizer's behaviour with
  ``clk_smp`` much faster than ``clk_core`` are left to the bench, as the
  crossings check judges structure only.
- The new ``clk_core`` synchronizer flops are off the scan chains, as the
  other synchronizers are. The 16 new ``clk_smp`` flops are on chain 60.
- No DRC run covered the patch's neighbourhood in particular; the sign-off
  deck ran on its sampled windows as in release 1.0.
