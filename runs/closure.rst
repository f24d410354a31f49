Closure of the top
==================

The whole runs of commit ``7719eba`` left ``l2c_corr`` at ``SIGNOFF OPEN``
with three rows in ``signoff/pending``: power, IR drop and DRC rule M4.S.2.
Our own static estimate of the top's IR drop gave 2.00% on VDD and 2.01% on
VSS against the top's 2.0% share, and both levels carried thousands of hold
buffers on scan shift paths. This record takes each class at its cause. The
after figures are from the release run of commit ``ad7500c`` (``runs/release.rst``)
unless a line names another run.
Both levels now end ``SIGNOFF PASS`` and ``signoff/pending`` is empty.

Power at the real clock periods
-------------------------------

The power check holds every clock of the workload to its signed-off period
over the whole run. The workload filled 150 buffer words with ``clk_smp`` at
0.5 ns before its power window, so the check failed on ``period/clk_smp``:

.. code-block:: text

   fail period/clk_smp: the workload test=workload runs clk_smp at 0.5 ns, and the
        mode func signs it off at 61.095 ns; pass the bench that period in power.workload

The row blamed the command, but the fault was the bench's. The bench now
takes ``+nominal``, which runs every clock at its own period from reset on
(half periods rounded up to the picosecond, so that no clock runs faster),
and ``+fill_words=N``. The power workload is ``test=workload +nominal
+fill_words=64``: it fills the 64 words that a 1 ms window replays, with a
strobe on every ``clk_smp`` cycle, then opens two windows and three tracking
channels in every tile while the front end runs at 4.092 Msps. Power is read
from 250,600 to 276,548 ns, the part in which all four tiles search and
track; ``from_ns`` is a number, so the run is simulated once. The twelve
bench runs keep their fast fills.

On the netlist the power check took 441 s, of which the gate-level
simulation took 166 s, so ``patience`` is not set. Both pending rows went.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``7719eba``)
     - After
   * - ``period/clk_smp``
     - fail, 0.5 ns
     - pass, 61.096 ns
   * - Top power
     - not measured
     - 137.6 mW, of which 132.1 mW in the macros (each tile at the 25.42 mW of its own run, the SRAMs at the specification's figures)
   * - Top IR drop, by sign-off
     - not measured
     - 1.38% on VDD, 1.52% on VSS

IR drop margin
--------------

The own estimate put the worst node where a tile's current enters the middle
of its M6 pin strap, 4 to 7 um from the nearest M7 landing. The top's grid
had M7 straps every 10.8 um per net and M8 every 21.6 um, over the tiles as
everywhere. The tiles now have a grid of their own (``flow/l2c_corr/pdn.tcl``,
``tiles``): M7 landings on their M6 supply pins every 5.4 um per net, which
bounds the run along a pin to 2.7 um, and M8 straps every 10.8 um, joined to
M7 and to the M9 pins. Each tile now has 400 V6 landings per net (28 cuts
each) against 192. Over the top's own logic the grid is unchanged, so the
replay bus and the ``cmd_`` and ``evt_`` rows keep their M7 tracks, and
global routing ends without overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst node
   * - Own estimate, old grid (``make top-ir``, build of ``b541767``)
     - 2.00%
     - 2.01%
     - tile supply nodes (14.0 mV)
   * - Own estimate, new grid, same tile power
     - 1.11%
     - 1.25%
     - top cells at the north-east corner; tiles 5.8 and 6.7 mV
   * - Sign-off, old grid, tile from its Liberty only
     - 1.38%
     - 1.53%
     - loop SRAM
   * - Sign-off, new grid (release run)
     - 1.38% (9.65 mV)
     - 1.52% (10.7 mV)
     - loop SRAM at the north-east corner

With the command measuring the top's drop, ``make top-ir`` and its test left
the project. The tile's own drop stays within its 1.0% (0.34% in the release run).

DRC at the SRAM abstracts
-------------------------

The GDS merge filled each SRAM cell with its LEF shapes as metal, so the
deck judged the abstract's own 24 nm gaps between an M4 signal pin and the
supply bar on the same track: 876 markers of M4.S.2 at the top. The merge
now streams the SRAM cells empty (``flow/lib/gds.py``, ``GDS_BLACK_BOXES``
in ``flow/flow.mk``) and still stops on any other cell without layout. The
command then takes them as black boxes and draws their LEF pins itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Windows
     - Judged markers
   * - Whole run of ``7719eba``
     - top
     - 177 of 882
     - 876 (M4.S.2)
   * - ``--only drc,lvs`` on the new GDS
     - top
     - 177 of 882
     - 0
   * - ``--only drc,lvs``, default draw
     - tile
     - 36 of 126
     - 0
   * - ``--only drc --seed 1``
     - tile
     - 36 of 126, with windows on both bin SRAMs' pin edges
     - 0
   * - Release run
     - both
     - as drawn
     - 0 (tile 36 of 126 windows, top 177 of 882)

The seed-1 draw was chosen because its markers of the rules that stock
blocks break reach x = 114.35 um in rows y = 0 to 10 and 70 to 80 um, the
halo edge in front of the pins of both ``fakeram_256x64`` at x = 116.66 um.
The integration notes say that the memory's own GDS replaces the empty
cells.

Hold buffers on shift paths
---------------------------

See ``runs/scan_hold.rst``. The chains are stitched again after the clock
tree, by clock gate and leaf, which takes the hold buffers from 3,057 to
1,573 in the tile and from 5,887 to 1,289 at the top.

Bench time
----------

Half of the bench's simulation time goes on the RTL's concurrent
assertions, whose ``##8`` starts a thread every cycle. Within the bench,
fills now run in the background while the host sets up, ``many_tracks``
stops opening windows once every channel has all but its last record, and
the search model sums columns from runs of the replica. Every run still
passes with the same checks, the mutant verdicts are the same 53, and
coverage is unchanged.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - ``rtl_simulation_s`` of ``--only bench``, six pairs at load 0.2 to 2.6
     - 26.2 to 35.8 s (mean 32.2)
     - 22.9 to 30.5 s (mean 26.5)
   * - Instructions of the twelve runs (callgrind)
     - 104.9 G
     - 93.3 G
   * - Release run
     - 
     - 26.6 s (tile run) and 35.1 s (top run), with a CI run in another clone beside the tile's run and the start of the top's (load average up to 20 on 15 cores)

Open
----

- Under heavy load the bench is not shown to stay under 40 s. Gating the
  RTL assertions with a count of cycles since reset in place of ``##8``
  would about halve it, and is an RTL change that this round did not make.
- The top's worst hold slack at FF is +6.2 ps at sign-off (+14.7 ps
  before), on the path from the port ``scan_in[25]`` to the pin
  ``u_tile2/scan_in[1]``, which the tile's timing view ends at its pin. Flat
  timing, with the tile's netlist in place, gives +12.9 ps.
