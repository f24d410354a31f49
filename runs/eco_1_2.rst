Release 1.2: the 1 GHz grade by timing ECO
==========================================

Release 1.2 signs one layout of each level off at 900 MHz and at 1 GHz
(``doc/plan.rst``, Speed grades). Release 1.1 missed the grade by 25 ps in
the tile and 35 ps at the top on 17 and 4 endpoints (``runs/speed_1ghz.rst``),
so we repaired release 1.1's routed databases with the placement held: the
tile's route (release 1.0's, which 1.1 kept) and release 1.1's top ECO.
The RTL, the bench and the top's functional patch are those of release 1.1.

The stage
---------

``flow/lib/eco.tcl`` now holds timing steps for any block, which run when
the block's ECO file names no functional change. ``flow/corr_tile/eco.tcl``
and ``flow/l2c_corr/eco_1_2.tcl`` give the settings, ``make eco-1.2`` runs
both levels, the tile first, and the top is repaired against the repaired
tile's timing views.

1. Global routes for the whole design and an incremental session, then
   extraction with the platform's rules and a report of the start.
2. Clock changes that the block's file asks for, each with its reason there.
3. Setup repair at SS to 10 ps in the router's timer, with larger sizes, the
   LVT twin of a cell (never SLVT, which the set-up leaves out), buffering
   and buffer removal. No cell is moved by the repair and no logic is
   rebuilt. Hold repair at FF follows where hold is under the block's
   margin (tile 10 ps, top 0), and pads only the ends under it.
4. Cells of the start that the repair shifted go back and are locked; new
   and resized cells are made legal around them, and a resized cell that
   had to move is listed.
5. Nets with new or changed pins lose their wires and are routed again,
   incrementally in global routing and then in detail. A twin of another
   threshold voltage has the same pins, so its nets keep their wires.
6. Fill, extraction, and a new round while setup fails (at most three).
7. The stage stops if a cell of the start that was not resized stands
   elsewhere, and writes the changes (``reports/7_eco_changes.rpt``), the
   timing and leakage before and after, the chain report, the database,
   DEF, netlist, SPEF and, by the make rule, GDS and views.

The tile's abstract is written again from the repaired tile and must equal
release 1.1's byte for byte (``cmp`` in ``flow/eco_1_2.mk``); it does. Both
levels' timing views come from the 1 GHz SDC (R21 in
``doc/design_review.rst``).

The router's timer reads the paths of release 1.1 2 to 24 ps slower than
sign-off, also with sign-off's own SPEF of the tile (-38.6 ps against
-24.6 ps). The 10 ps target in that timer therefore left 13.5 ps (tile) and
11.2 ps (top) in sign-off.

Attempts
--------

Attempt 1 repaired with sizes, twins and buffers alone. The tile met 1 GHz
by 1.4 ps in sign-off, on the power-bin adder of ``dump_unit``
(``held_first_ms`` to ``bin_new[24]``), which the repair left at +0.2 ps in
its own timer after trying every size on its 24-stage ripple carry. Its
view, written from the 900 MHz SDC, gave the clock pin a minimum period of
1.0034 ns, and the top failed ``min_period`` at 1 GHz by 3.4 ps on the four
tile pins; written from the 1 GHz SDC it still read 1.00004 ns. The top needed two
more rounds for the CORDIC step: 772 cells resized, 675 added and 112
moved, for 4 endpoints that failed in sign-off (the router's timer saw 30).

Attempt 2, released, adds useful skew where the paths allow it. The top four
bits of ``u_dump_unit.bin_new`` and the CORDIC's ``u_loop.u_cordic.y[19]``
are clocked through a BUFx4 of their own behind their leaf. The paths that
these registers launch had over 200 ps (tile) and 40 ps (top) to spare, and
the functional hold paths into them over 100 and 70 ps. Their scan inputs
come straight from other flops of the chain, and the first tile run of this
attempt left one at +5.8 ps of hold at FF, so the tile's hold repair pads
ends under 10 ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Level
     - Resized (twin only)
     - Added
     - Moved
     - Nets routed again
     - Setup at 1.000 ns, sign-off (ps)
     - Hold at FF, sign-off (ps)
   * - 1
     - tile
     - 65 (35)
     - 2
     - 6
     - 93
     - +1.4
     - +12.9
   * - 1
     - top
     - 772 (399)
     - 675
     - 112
     - 2,074
     - +9.9, ``min_period`` -3.4
     - +6.2
   * - 2
     - tile
     - 61 (35)
     - 6
     - 5
     - 90
     - +13.5
     - +10.6
   * - 2
     - top
     - 37 (16)
     - 7
     - 5
     - 68
     - +11.2
     - +5.3

Figures
-------

Sign-off figures are from the whole runs of ``make signoff`` on the
released layouts (``runs/release.rst``); release 1.1's are from its release
run and from the runs of ``runs/speed_1ghz.rst``. The changes are sign-off's
``frozen`` figures against release 1.1's routes; sign-off counts a net as
rerouted where any of its wires changed, the stage counts the nets it routed
again itself (90 and 68).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``, 1.1
     - ``corr_tile``, 1.2
     - ``l2c_corr``, 1.1
     - ``l2c_corr``, 1.2
   * - Cells resized, of them to the LVT twin only
     - 
     - 61, 35
     - 
     - 37, 16 (and ``eco_1_1_clkbuf_4``)
   * - Cells added, removed, moved
     - 
     - 6 (3 skew and 3 hold buffers), 0, 5
     - 
     - 7 (1 skew and 6 hold buffers), 0, 5
   * - Nets rerouted
     - 
     - 160
     - 
     - 146
   * - Setup at SS, 1.111 ns
     - +83.0 ps
     - +121.1 ps
     - +72.2 ps
     - +118.8 ps
   * - Setup at SS, 1.000 ns
     - -24.6 ps, 17 endpoints
     - +13.5 ps
     - -35.4 ps, 4 endpoints
     - +11.2 ps
   * - Hold at FF, both grades
     - +12.9 ps
     - +10.6 ps
     - +4.8 ps
     - +5.3 ps
   * - Functional cells in LVT
     - 12.4% (3,768)
     - 12.5% (3,801)
     - 7.2% (1,783)
     - 7.2% (1,794)
   * - Power on the workload at TT, 900 MHz and 1 GHz
     - 25.4 mW
     - 25.4 and 27.6 mW
     - 137.6 mW
     - 137.7 and 148.4 mW
   * - Static IR drop, 900 MHz and 1 GHz
     - 0.34%
     - 0.34% and 0.37%
     - 1.52%
     - 1.52% and 1.63%
   * - Clock skew figure (sign-off)
     - 44 ps
     - 44 ps
     - 95 ps
     - 62 ps

Flat timing of the whole block (``make flat-timing``, ``make flat-
timing-1ghz``): SS setup +118.84 ps and FF hold +8.51 ps at 900 MHz, SS
setup +11.24 ps and FF hold +8.51 ps at 1 GHz, with no failing endpoint,
against +72.15 and +12.89 ps at 900 MHz and 72 failing endpoints at 1 GHz
(worst -35.45 ps) for release 1.1. The whole block has 16,998 LVT functional
cells of 146,834 (11.6%), against 16,855 (11.5%) in release 1.1, and no SLVT
cell in any netlist or GDS (``make vt-mix``).

The leakage of the standard cells (the ECO stage's ``7_eco_start_power.rpt``
and ``7_eco_power.rpt``, from the library's leakage at each corner) rose by
0.053 uW at TT (7.00 to 7.05 uW) and 0.49 uW at SS (81.5 to 82.0 uW) in a
tile, and by 0.043 and 0.40 uW at the top, so by 0.25 uW at TT and 2.4 uW at
SS in the whole block, with four tiles. The SRAMs' leakage does not change.

Worst paths at 1 GHz after the ECO
----------------------------------

In the tile the worst paths are now spread over the dump unit's adder (+13.5
ps into ``bin_new[31]``, above the skewed bits), the coherent
accumulators (+13.6 ps), the carrier NCO (+16.1 ps) and the channel
sequencer's frequency words (+16.5 to +19.6 ps). At the top the CORDIC step
into ``y[19]`` is worst, now from ``iteration[3]`` (+11.2 ps), then the
divider's remainder (+14.7 to +19.6 ps), ``x[13]`` to ``y[18]`` (+17.9 ps),
the loop accumulator (+18.2 ps) and the first path from a tile pin,
``u_tile2`` to ``u_reg_bus.state[2]`` (+19.6 ps).

The clock skew figure
---------------------

Sign-off's ``clock_skew_ns`` is the widest spread of register clock
arrivals of one clock at SS. At release 1.0 it was 49 ps, on ``clk_core``.
At release 1.1 it was 95 ps, on ``clk_smp``: release 1.1 hung the 16 flops
of ``u_smp_front.drop_gray`` on a BUFx4 leaf of their own, 126 um from its
parent, which clocked them at 0.386 ns against a mean of 0.323 ns. Release
1.2 makes that leaf a BUFx16f and feeds it from the net one level up
(``clknet_2_1_0_clk_smp``), so those flops now arrive at 0.311 ns against a
mean of 0.320 ns. The larger input on that net slows its other branch by
16 ps (``u_smp_front.pack_count[0]`` from 0.338 to 0.353 ns), and the
earliest ``clk_smp`` register is still at 0.291 ns, where release 1.1's
removal of eight leaf buffers left it. The figure is now 62 ps, on
``clk_smp``, whose period is 61 ns; ``clk_core`` spreads over 51 ps.

The top's hold at FF fell from +6.2 ps (release 1.0) to +4.8 ps (release 1.1)
on the same path, ``scan_in[25]`` into ``u_tile2``. Its input delay counts
from the register nearest the mean clock arrival, and release 1.1's added
and removed registers moved the mean, so sign-off took another reference
register whose clock arrives 0.9 ps earlier. The rest, 0.4 ps, is the tile's
clock pin arriving later: the wire of ``clkbuf_trunk_branch`` carried
32.20 fF against 31.53 fF, from nets routed again beside it. Neither comes
from the new leaf buffers, so release 1.2 leaves the path alone; it reads
+5.3 ps now.

The bench at 1.000 ns
---------------------

The locked bench runs at the core period of the design file, which for the
1 GHz grade is 1.000 ns. Its ``resets`` run then fails four of its checks,
on RTL and netlists alike: ``SAMPLE_COUNT`` one entry short after a sample
reset with ``clk_core`` stopped and after a core reset with it stopped, and
``aid_ready`` seen high in the first cycles after a core reset. We ran the
same run on the same RTL at other periods with the project's simulator build
(``make sim``, then ``build/sim/Vl2c_tb +test=resets +period_ns=P``):

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - 0.5
     - 0.75
     - 0.95
     - 1.0
     - 1.001
     - 1.05
     - 1.25
     - 1.5
     - 1.111
     - 2.0
   * - ``resets``
     - FAIL
     - pass
     - pass
     - FAIL
     - pass
     - pass
     - pass
     - FAIL
     - pass
     - FAIL

The run fails exactly where the core half period is a multiple of 0.25 ns,
the half period of the bench's fast sample clock (0.5 ns), so that core
edges, sample edges and the bench's stimulus fall in the same time steps,
at 500 MHz as at 1 GHz, and passes at a faster 0.95 ns. The four-state
simulator gives the same four failures at 1.000 ns. We read this as the
bench's count of strobes and of cycles since a reset release depending on
the order of events in one time step, not as a limit of the RTL's speed,
but we did not trace each failure to its events. The bench is locked, so the
four checks that need the run (``bench``, ``gatesim``, ``coverage``,
``mutants``) stand in ``signoff/pending`` for the 1 GHz configurations, and
the top's ``levels`` check with them. At 900 MHz the same bench and RTL pass
them all.

Release 1.2.1 traced the four failures to their time steps
(``runs/resets_trace.rst``). The bench counted an edge shared by
``clk_core`` and ``clk_smp``, or by ``clk_core`` and a reset assertion, on
the wrong side of the event, by the order of its own processes; the RTL was
not at fault. The failures at 1.5 and 2.0 ns were mostly of another kind,
fills too fast for the sample FIFO with so slow a core.

What was not checked
--------------------

- The router's timer and sign-off disagree by 2 to 24 ps on single paths;
  the stage's margin of 10 ps rests on that measurement of release 1.1.
- The useful skew was chosen from the paths on both sides of the skewed
  registers in the router's timer, and is judged by sign-off's slack in
  both modes. The stage times the functional mode only, where the scan
  inputs keep their hold checks; the shift mode is timed by sign-off.
