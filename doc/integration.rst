L2C correlator: integration notes
=================================

The block that integration places is ``l2c_corr``, a hard macro of 416.88 x
208.44 um on ASAP7 (RVT and LVT cells only), closed at 1 GHz at the slow
corner (0.63 V, 100 C) and sold at 900 MHz and 1 GHz from the same layout. It holds four copies of the hardened tile
``corr_tile``, the four buffer SRAMs and the loop SRAM. Signals are routed on
M1 to M7, and M8 and M9 carry the supply mesh, whose M9 straps are the
block's supply pins. The tile's views are handed off as well, for flat timing
and for LVS of the whole, but the tile is never placed on its own.

Ports, records and registers are described in *Interface of the L2C
correlator*, and the floorplan, budgets and grids are derived in *L2C
correlator: specification* (Floorplan, Tile port budgets).

Release 2.0.3
-------------

Release 2.0.3 mends one fault of release 2.0.2's register ring node: after
a ring reset that ended while a packet was passing, the node took the rest
of that packet for a packet of its own. It now passes it unchanged
(*Interface of the L2C correlator*, Register ring). Nothing else changes at
the ports.

The tile's layout and views are release 2.0's. The top is laid out again on
the same floorplan, so integration takes the top's views again (GDS, both
netlists, SPEF, the Liberty views at SS and FF and the SDCs) and keeps the
tile's. Both LEFs are unchanged (``make pins-compare``). The top's chain 61
is one flop longer (Modes and scan, below).

The top's worst setup path at SS starts at the input ``meas_ready`` again.
The handed-off SDCs count the port budgets from one reference register
chosen with every corner loaded, and with them the router's timer gives
3.1 ps less setup at SS than sign-off (149.0 against 152.1 ps at 900 MHz,
41.4 against 44.5 ps at 1 GHz), 1.0 ps of it the two timers' gap; hold at
FF reads as in sign-off. Port budgets in these SDCs therefore read up to
about 2 ps pessimistic at SS.

Release 2.0.2
-------------

Release 2.0.2 mends one fault of release 2.0.1's top RTL: a core reset
asserted up to about two ``clk_smp`` periods after the release of a sample
reset made ``STATUS`` count sample resets that never happened. Only a half's
own reset port now raises its reset request, so the request rises once and
falls once for each reset (*L2C correlator: specification*, Clocks and
resets). Nothing else changes at the ports.

The tile's layout and views are release 2.0's. The top is laid out again on
the same floorplan, so integration takes the top's views again (GDS, both
netlists, SPEF, the Liberty views at SS and FF and the SDCs) and keeps the
tile's. Both LEFs are unchanged (``make pins-compare``). The top's chains 60
and 61 are one flop longer each (Modes and scan, below).

The handed-off SDCs name one register as the reference of the port budgets,
chosen with every corner loaded. The top's worst path now starts inside the
block, and in the router's timer both the handed-off SDCs and the project's
constraints give 146.6 ps of setup slack at SS at 900 MHz and 39.0 ps at
1 GHz, against 154.0 and 46.4 ps in sign-off, a gap of the two timers that
the read-back reports as a note. On a path from a port the handed-off
budgets may still read a few picoseconds pessimistic at SS, since that
reference register is not the one that a session of SS alone chooses.

Release 2.0.1
-------------

Release 2.0.1 mends three faults of release 2.0's top RTL:

- The measurement port is now ordinary valid/ready, and holds a word until
  it is taken. A consumer written for release 2.0 still works, since it
  took words only in cycles with ``meas_valid`` and ``meas_ready`` both 1.
- ``SMP_OVERFLOW`` reads 0 after every core reset, whatever the order of the
  resets, and after power-up.
- A ring read answer no longer mixes two values when a core reset comes
  during its data bytes.

The reset handshake now also holds a half in reset while the other domain's
reset port is asserted (*L2C correlator: specification*, Clocks and resets).

The tile's layout and views are release 2.0's. The top is laid out again, so
integration takes the top's views again (GDS, both netlists, SPEF, the
Liberty views at SS and FF and the SDCs) and keeps the tile's. Both LEFs are
unchanged, which ``make pins-compare`` checks again against the same
listings. The top's figures are in the README, Targets and results.

In release 2.0.1 the top's worst path started at a port (``meas_ready``),
and its handed-off SDCs gave 3.3 ps less setup slack at SS than sign-off.

Release 2.0
-----------

Release 2.0 is a new layout of both levels from RTL, for the next
tape-out. Its RTL folds in every change of releases 1.1 to 1.2.1, adds the
finer FLL discriminator, restructures the tile's power-bin adder and the
loop engine's CORDIC step, and carries spare cells for metal-only ECOs
(Spare cells, below). No layout of 2.0 holds an ECO or useful skew.

Integration takes every view again: both GDS files, both netlists (with and
without fill and taps), both SPEFs, the Liberty views at SS and FF, the
SDCs of each mode and grade, the Vt-mix report and the set-up script. The
floorplan does not change. Both LEFs keep release 1.2.1's outline, pins,
pin order, layers and shapes, which ``make pins-compare`` checks against
listings of that release's LEFs (``tests/cases/pins_1_2_1_corr_tile.txt``
and ``flow/l2c_corr/ports.txt``, from which the top's floorplan also places
its ports):

.. code-block:: text

   PASS build/handoff/corr_tile/corr_tile.lef: outline, 390 pins, their order, directions, layers and shapes as in tests/cases/pins_1_2_1_corr_tile.txt
   PASS build/handoff/l2c_corr/l2c_corr.lef: outline, 289 pins, their order, directions, layers and shapes as in flow/l2c_corr/ports.txt

The tile's channels, the SRAMs' places and the supply grid are those of
release 1.2.1. The FLL change is seen at the ports only in the loop's
carrier and FLL words of the measurement records (*L2C correlator:
specification*, Loop engine). Registers, records and port timing are as
before.

Release 1.2.1
-------------

Release 1.2.1 changes only the testbench, by ``eco/bench_order.patch``:
the design, its layouts and every view are release 1.2's. ``make
handoff-compare`` holds the hand-off folder to release 1.2's checksums
(``eco/release_1_2_handoff.sha256``, the GDS by a digest with the dates left
out), and in the release run all 22 views matched. Integration takes nothing
again; a part built with release 1.2's views is a part of release 1.2.1.
What changed is the sign-off of the 1 GHz grade, which now passes at both
levels (``runs/release.rst``).

The interface notes now say on which side of an event a clock edge in the
same instant counts (*Interface of the L2C correlator*, Top ports). Such an
edge counts as before a reset port's change or the other clock's edge. In
silicon the outcome can move by one edge, so a host must not rely on the
order where a reset or two clocks meet.

Release 1.2
-----------

Release 1.2 adds a 1 GHz speed grade to the 900 MHz part, on the same
masks: one layout of each level meets both (*Specification of the L2C
correlator*, Speed grades). The timing was repaired by an ECO on release
1.1's routed tile and top, which changed cell sizes and thresholds, added a
few buffers and held the outlines, pins, pin order, placement and clock
trees apart from the listed cells (``runs/eco_1_2.rst``). Functions,
registers and ports are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Release 1.2 against 1.1
   * - ``corr_tile.lef``, ``l2c_corr.lef``
     - unchanged, byte for byte
   * - ``corr_tile_func.sdc``, ``corr_tile_shift.sdc``
     - unchanged, byte for byte (the same reference registers)
   * - ``corr_tile.gds``, ``corr_tile.v``, ``corr_tile_physical.v``,
       ``corr_tile.spef``, ``corr_tile_ss.lib``, ``corr_tile_ff.lib``
     - new: take them again. The timing views now come from the 1 GHz
       constraints, and give the clock pin a minimum period of 0.990 ns
   * - ``l2c_corr.gds``, ``l2c_corr.v``, ``l2c_corr_physical.v``,
       ``l2c_corr.spef``, ``l2c_corr_ss.lib``, ``l2c_corr_ff.lib``,
       ``l2c_corr_func.sdc``, ``l2c_corr_shift.sdc``
     - new: take them again. The top's views give its clock pin a minimum
       period of 0.996 ns at SS
   * - ``corr_tile_func_1ghz.sdc``, ``l2c_corr_func_1ghz.sdc``
     - new: the functional mode of the 1 GHz grade, the 900 MHz constraints
       with ``clk_core`` redefined at 1.000 ns and 30 ps of setup
       uncertainty; the tile's also sets its port budgets to 600 ps
   * - ``tech_setup.py``
     - unchanged
   * - ``vt_mix.rpt``
     - new: 12.5% of the tile's functional cells and 7.2% of the top's are
       LVT, and no cell is SLVT

The scan chains, their lengths and the shift mode are those of release 1.1.
A part of the 1 GHz grade is timed with ``l2c_corr_func_1ghz.sdc`` and the
same SPEF; the shift mode is the same in both grades.

Release 1.1
-----------

Release 1.1 changes one register's behaviour: ``SMP_OVERFLOW`` counts every
entry lost to a full sample FIFO, saturating at ``0xFFFF``, where release 1.0
counted a run of more than three as three (*Interface of the L2C
correlator*, Registers). The fix was made as an ECO on release 1.0's routed
top, so the block's outline, pins, pin order, cell placement and clock tree
are those of release 1.0, apart from the cells that the ECO added or
removed (``runs/eco_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Release 1.1 against 1.0
   * - ``l2c_corr.gds``, ``l2c_corr.v``, ``l2c_corr_physical.v``,
       ``l2c_corr.spef``, ``l2c_corr_ss.lib``, ``l2c_corr_ff.lib``,
       ``l2c_corr_func.sdc``, ``l2c_corr_shift.sdc``
     - new: take them again
   * - ``l2c_corr.lef``
     - unchanged
   * - every ``corr_tile`` view
     - unchanged
   * - ``tech_setup.py``
     - unchanged
   * - ``vt_mix.rpt``
     - new, with the top's added cells

Scan chain 60 (``clk_smp``) is 190 flops long, six more than in release 1.0.
The other chains are unchanged.

Views
-----

``make handoff`` builds every level from a clean checkout, writes the views
below into ``build/handoff/`` and reads each one back with the tool that
would use it. ``readback.rpt`` in the same folder lists every check. The
read-back compares the timing with the sign-off runs of both levels, so
``make signoff`` comes first.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (for ``l2c_corr`` and ``corr_tile`` alike)
     - Content
   * - ``<block>.gds``
     - layout, with the SRAMs as empty cells
   * - ``<block>.lef``
     - abstract: size, pins, supply straps, obstructions on every metal
   * - ``<block>_ss.lib``, ``<block>_ff.lib``
     - timing views at SS (0.63 V, 100 C) and FF, each written in a session
       of its own from the 1 GHz functional constraints without driving
       cells
   * - ``<block>.v``
     - netlist without fill and tap cells, for timing and simulation
   * - ``<block>_physical.v``
     - netlist with fill and tap cells, for LVS
   * - ``<block>.spef``
     - routed parasitics, as the flow extracted them
   * - ``<block>_func.sdc``, ``<block>_shift.sdc``, ``<block>_func_1ghz.sdc``
     - constraints of each mode at 900 MHz and of the functional mode at
       1 GHz, standalone
   * - ``tech_setup.py``
     - the script that sets up the RVT and LVT views of the kit
   * - ``vt_mix.rpt``
     - cells by threshold voltage, and the check that no SLVT cell is used

The project's own constraints take their port delays from procedures of the
sign-off command, which integration does not have. The handed-off SDCs state
the result as plain commands: ``set_propagated_clock [all_clocks]``, and each
port delay with ``-reference_pin`` on the register whose clock arrival is
nearest the mean at SS, TT and FF. They are only valid on the routed layout
they were written from. Read the SDC first and the SPEF after it, so that the
output loads of the SDC are timed with the parasitics.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Signal layers
     - Supply pins
     - Obstructions
   * - ``l2c_corr``
     - 416.88 x 208.44
     - 414.72 x 206.28
     - M1 to M7
     - M9
     - M1 to M9, whole die
   * - ``corr_tile``
     - 134.46 x 89.64
     - 132.30 x 87.48
     - M1 to M6
     - M6
     - M1 to M6, whole die

The core sits 1.08 um inside the die on every side, so no rail or pin shape
reaches the die edge except the signal pins. The abstract blocks every metal
layer over the whole die, so no chip wire may cross the block.

Pins
----

All signal pins are measured from ``l2c_corr.lef``. Each is a 0.084 x 0.024
um shape on M4 (east and west edges) or a 0.024 x 0.084 um shape on M5 (south
edge), flush with the die edge, at a pitch of 0.192 um (four tracks). Each
bus keeps its bit order along the edge. The north edge has no pins. Positions
are pin centres, in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins
     - Position
   * - West, M4
     - ``clk_ring``, ``ring_in_valid``, ``ring_out_valid``, ``rst_ring_n``,
       ``ring_in_data[7:0]``, ``ring_out_data[7:0]``
     - y 10.140 to 13.788
   * - West, M4
     - ``clk_smp``, ``rst_smp_n``, ``smp_strobe``, ``smp_data[3:0]``
     - y 193.884 to 195.036
   * - East, M4
     - ``meas_ready``, ``meas_valid``, ``meas_data[63:0]``
     - y 72.924 to 85.404
   * - East, M4
     - ``aid_ready``, ``aid_valid``, ``aid_data[63:0]``
     - y 147.228 to 159.708
   * - South, M5
     - ``scan_in[61:0]``
     - x 202.908 to 214.620
   * - South, M5
     - ``rst_core_n``, ``scan_en``, ``test_mode``
     - x 218.076 to 218.460
   * - South, M5
     - ``clk_core``
     - x 230.076
   * - South, M5
     - ``scan_out[61:0]``
     - x 232.284 to 243.996

That makes 27 pins on the west edge, 132 on the east edge and 128 on the
south edge, 287 in all. ``clk_core`` enters below the vertical channel
between the tiles, where the tile trunk starts.

The tile's pins, for reference, are all on M5: the replay, clock, reset and
scan pins along the south edge (x 2.076 to 114.588) and the command and event
pins along the north edge (x 95.196 to 108.060).

Supply
------

``VDD`` and ``VSS`` are the M9 straps of the block's mesh, 1.6 um wide and
running the full core height (y 1.071 to 207.369). Each net has 19 straps at
a pitch of 21.6 um, ``VDD`` from x 8.28 and ``VSS`` from x 5.68. The chip
joins them from above, through V9 and the pad layer, since the abstract
obstructs the rest of M9 over the whole die. The tile's own pins are 16 M6 straps per net,
0.288 um wide at a pitch of 5.4 um, which the top's M7 straps land on.

The project's IR-drop limit is 3% of the typical 0.7 V per rail, and the
block spends all of it between its M9 pins and the cells:

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - From
     - Measured
   * - ``corr_tile``
     - 1.0% (7 mV)
     - its M6 pins to its cells
     - 0.24% (sign-off of the tile)
   * - ``l2c_corr``, own grid
     - 2.0% (14 mV)
     - its M9 pins to the tiles' M6 pins and the top's cells
     - 0.88% on VDD and 0.97% on VSS, worst at the loop SRAM (sign-off of
       the top, workload power)

The top's figure was found with the mesh fed on every M9 strap, so the drop
in the chip's grid above the M9 pins is not part of the 3% and must be
budgeted by the chip. With bumps some 50 um apart instead of a feed on every
strap, the spreading resistance of the M8 and M9 mesh dominates, and the
grid has to be checked again with the real bump sites.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Pin
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Mean latency at TT (ps)
   * - ``clk_core``
     - core clock of the chip
     - south, M5
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33.4 ps
     - 282.5
   * - ``clk_smp``
     - sample clock of the RF front end
     - west, M4
     - 61.095 ns (16.368 MHz)
     - 10 ns
     - 1,833 ps
     - 272.8
   * - ``clk_ring``
     - register ring clock
     - west, M4
     - 20 ns (50 MHz)
     - 10 ns
     - 600 ps
     - 314.0

The hold uncertainty is 8 ps on every clock. The three clocks are
asynchronous to each other, and every crossing inside the block is bounded by
a 1 ns maximum delay with no hold check. The latencies are the mean arrivals
of rising edges at the top's own registers at the typical corner, from the
whole sign-off run of release 2.0.2 at 900 MHz. The tiles' registers are clocked
through each tile's own tree, whose delay the tile's timing view carries
(153 ps on average at TT). The port budgets
below count from the mean of these arrivals, so the chip's tree should
deliver ``clk_core`` to the block pin balanced against that insertion delay,
which the timing views carry.

Resets
------

``rst_core_n``, ``rst_smp_n`` and ``rst_ring_n`` are active low. Each asserts
the flops of its own domain at once, asynchronously, and is released through
a two-flop synchronizer in that domain, so the chip may assert them for any
time, even between two clock edges, and release them at any time. A reset
clears its own domain only. The two halves of the sample FIFO and of the ring
interface tell each other of a reset by a four-phase handshake, and a half
leaves reset only once the other half has acknowledged.

- A half acknowledges only while its own reset port is released and its
  clock runs, so a half that waits for the other's acknowledge stays in
  reset while the other reset port is asserted or the other clock is
  stopped. This is harmless, because without ``clk_smp`` or with
  ``rst_smp_n`` asserted there are no samples, without ``clk_ring`` or with
  ``rst_ring_n`` asserted no register accesses, and with ``rst_core_n``
  asserted the core is in reset itself.
- All three reset ports must be asserted at power-up. A half whose clock has
  not yet run then holds the other half in reset until that clock runs.
- After a reset port is released, both clocks of each of its crossings must
  run for at least eight periods of the slower one before either clock
  stops or the port is asserted again, so ``rst_core_n`` stays released for
  at least eight periods of ``clk_smp``. Only then have both halves seen
  every step of the handshake. A half whose clock stops earlier can keep its
  acknowledge, and a later reset of the other half would restart on it.
- In ``func`` the path from each reset port to its flops is bounded to 1 ns
  and has no hold check. In ``shift`` the tester holds every reset port at
  1.

Inside the block the top drives each tile's ``rst_core_n`` synchronously,
and the tile enters and leaves reset two cycles after its pin.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - free
     - as above
   * - ``shift``
     - 1
     - 1
     - held at 1
     - every clock port at the 100 MHz shift clock

There are only these two modes. ``test_mode`` holds every clock gate open
and blocks the asynchronous clears, and in ``shift`` every SRAM wrapper holds
its enable low, so nothing relies on SRAM contents after reset. Scan is full
scan with muxed scan flops (``SDFHx1`` to ``SDFHx3``), which have only an
inverted output, so a chain of odd length inverts its data. The flops of the
reset synchronizers and of the clock-crossing synchronizers are not on any
chain.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Length (flops)
   * - ``scan_in[11:0]`` to ``scan_in[47:36]``, same ``scan_out``
     - 0 to 11 of ``u_tile0`` to ``u_tile3``
     - ``clk_core``
     - 561 or 562
   * - ``scan_in[59:48]``, ``scan_out[59:48]``
     - the top's registers on ``clk_core``
     - ``clk_core``
     - 529 or 530
   * - ``scan_in[60]``, ``scan_out[60]``
     - the top's registers on ``clk_smp``
     - ``clk_smp``
     - 192
   * - ``scan_in[61]``, ``scan_out[61]``
     - the top's registers on ``clk_ring``
     - ``clk_ring``
     - 195

The lengths are those of the current layout (``scan_chains.rpt`` of each
level), and they change when the layout is rebuilt. No chain mixes clock
domains or holds more than 600 flops. ``make scan-sim-l2c_corr`` shifts a
pattern through every chain of the routed netlist.

Spare cells
-----------

Each level carries groups of spare cells for metal-only ECOs, about 1% of its
standard cells: 32 groups in each tile and 28 in the top's own logic. The
layout flow adds them after global placement, not the RTL, so the RTL, its
coverage and its mutants are the same with or without them. The groups are
spread by free row area over the core, in the channels between the macros
too, and never under a macro or its halo. Each group is fixed in one row and
holds the same ten RVT cells:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Instance
     - Cell
     - Inputs
   * - ``spare_<n>_nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - tied high
   * - ``spare_<n>_nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - tied low
   * - ``spare_<n>_aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - tied low
   * - ``spare_<n>_ao22``
     - ``AO22x1_ASAP7_75t_R``
     - tied low, a mux with the inverter, since the kit has no MUX2
   * - ``spare_<n>_inv``
     - ``INVx1_ASAP7_75t_R``
     - tied low
   * - ``spare_<n>_buf``
     - ``BUFx2_ASAP7_75t_R``
     - tied low
   * - ``spare_<n>_xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - tied low
   * - ``spare_<n>_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - ``CLK``, ``D``, ``SE`` and ``SI`` tied low
   * - ``spare_<n>_tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - drives net ``spare_<n>_hi``
   * - ``spare_<n>_tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - drives net ``spare_<n>_lo``

Every input sits at the value that does not control its gate, and every
output is open. The spare flops are not on any chain. The stitcher and the
floorplan check leave out ``spare_*`` by name, because a flop whose clock is
tied low traces back to a tie cell and not to a clock port, and the chain
report lists each spare flop as non-scan. ``make spare-report-corr_tile`` and
``make spare-report-l2c_corr`` write ``runs/spares_corr_tile.rst`` and
``runs/spares_l2c_corr.rst`` from the routed DEF, with the place of each group,
its state (tied or used) and the counts and areas of the level.

A metal-only ECO uses them as follows:

- Take the nearest group that is still tied to the logic to be changed, from
  the spare report or the DEF.
- Lift only the inputs that the new function needs from the group's tie net
  and connect them and the output. The inputs left on the tie do not change
  the function: a NAND2 with one input high is an inverter, an AO22 or AOI22
  with one pair low is an AND2 or NAND2, and an XOR2 with one input low is a
  buffer.
- A spare flop needs its ``CLK`` moved from the tie net to a clock leaf of
  its domain, and ``D`` connected. ``SE`` and ``SI`` stay low, so the flop is
  not scanned.
- Only metal and vias change: V1 and M2 to M6 in the tile, V1 and M2 to M7 at
  the top. The cells, their places and the fill stay as they are.
- The sign-off configuration's ``[frozen]`` section keeps ``base_layers`` and
  ``placement`` and excepts the spares by name (``except = ["spare_*"]``), with
  a reason, because the netlist and the clock tree check count a reconnected
  spare as a change.

Port budgets
------------

Every input of the block goes to a flop on its own clock and every output
comes from one. The exception is ``meas_ready``, which passes a few gates
before it reaches the flops of the measurement port's output register and
skid entry and a flop that marks each transfer. The block takes the share
below of each path across its pins, counted from the mean clock arrival at
its registers. Hold is left to each side: the minimum delay is 0 on every port,
which gives the block no credit for the chip's clock-to-output time, and the
chip's own hold is timed against the block's timing views. Each input is
taken as driven by a ``BUFx4_ASAP7_75t_R`` and each output as loaded with
4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, outside the block
     - Output, outside the block
   * - ``smp_data[3:0]``, ``smp_strobe``
     - ``clk_smp``
     - 24,000 ps
     - 
   * - ``ring_in_data[7:0]``, ``ring_in_valid``; ``ring_out_data[7:0]``,
       ``ring_out_valid``
     - ``clk_ring``
     - 8,000 ps
     - 9,000 ps
   * - ``aid_data[63:0]``, ``aid_valid``; ``aid_ready``
     - ``clk_core``
     - 500 ps
     - 500 ps
   * - ``meas_ready``; ``meas_data[63:0]``, ``meas_valid``
     - ``clk_core``
     - 555 ps
     - 555 ps
   * - ``scan_in``, ``scan_out``, chains 0 to 59
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - ``scan_in[60]``, ``scan_out[60]``
     - ``clk_smp``
     - 400 ps
     - 400 ps
   * - ``scan_in[61]``, ``scan_out[61]``
     - ``clk_ring``
     - 400 ps
     - 400 ps

In ``shift`` every port has 3,000 ps outside the block against the 10 ns
shift clock. ``scan_en`` and ``test_mode`` are static in each mode.

Within the block each tile port takes 444 ps of the 1,111 ps period and leaves
667 ps to the top, against the mean clock arrival at the tile's registers.

SRAMs
-----

The SRAMs are the kit's ``fakeram`` models. The GDS holds each of them as an
empty cell of the same name, which the memory's own layout must replace
before tape-out. Their LEF abstracts are the kit's.

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Use
   * - ``fakeram7_256x256``
     - ``u_buffer.u_bank0.u_ram`` to ``u_buffer.u_bank3.u_ram``
     - sample buffer
   * - ``fakeram7_128x64``
     - ``u_loop.u_state_ram.u_ram``
     - loop state
   * - ``fakeram7_128x64``
     - ``u_chan_seq.u_contexts.u_ram`` in each tile
     - channel contexts
   * - ``fakeram_256x64``
     - ``u_dump_unit.g_bank[0].u_bins.u_ram`` and ``g_bank[1]`` in each tile
     - power bins

That makes 4 ``fakeram7_256x256``, 5 ``fakeram7_128x64`` and 8
``fakeram_256x64`` in the block.

Estimates
---------

The SRAMs have a timing view at the typical corner only, and their power is
their Liberty's own, with 1.4 mW added to each ``fakeram7_256x256`` to reach
the specification's 4 mW. The following figures rest on either and are
therefore estimates:

- every slack of a path that starts or ends at an SRAM pin, at every corner.
  The typical view is used at SS and FF with a derate of 10% on the SRAM
  cells in place of the 5% of the other cells, and the hold buffers at the
  SRAM inputs were inserted against it,
- the SRAMs' minimum period and pulse-width checks,
- the tile's power (19.6 mW on the workload at TT) and its IR drop (0.24%),
  in which each SRAM counts its Liberty power, about 2.6 mW at 900 MHz and
  above the specification's 2 mW and 1.5 mW,
- the whole block's power (102.4 mW on the workload at TT) and the top's IR
  drop (0.88% and 0.97%), with 4 mW for each ``fakeram7_256x256`` and the
  loop SRAM's Liberty power, besides the tiles at their own sign-off power.
  These figures are from the whole sign-off runs of release 2.0.2 at
  900 MHz.

Timing with the views
---------------------

Read back in the router's timer, one corner a session, the handed-off SDCs
give these worst slacks on the layouts of the release run of release 1.2,
with the handed-off SPEF and with the parasitics that sign-off extracts
itself, with via resistances:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS (ps), hand-off SPEF
     - Setup at SS (ps), sign-off
     - Hold at FF (ps), hand-off SPEF
     - Hold at FF (ps), sign-off
   * - ``l2c_corr``
     - ``func``
     - 111.7
     - 118.8
     - 3.4
     - 5.3
   * - ``l2c_corr``
     - ``func_1ghz``
     - 4.1
     - 11.2
     - 3.4
     - 5.3
   * - ``l2c_corr``
     - ``shift``
     - 537.9
     - 547.5
     - 3.4
     - 5.3
   * - ``corr_tile``
     - ``func``
     - 117.6
     - 121.1
     - 10.7
     - 10.6
   * - ``corr_tile``
     - ``func_1ghz``
     - 10.0
     - 13.5
     - 10.7
     - 10.6
   * - ``corr_tile``
     - ``shift``
     - 6,448.6
     - 6,469.7
     - 10.7
     - 10.6

Sign-off's own extraction gives up to 21 ps more setup and 2 ps more hold
than the handed-off SPEF. Two points are worth knowing when the block is
timed with another tool:

- OpenSTA, as OpenROAD runs it with the kit's Liberty, passes no clock edge
  through an ``ICG`` cell whose test enable is held at 1. In ``shift`` every
  register behind a clock gate is then left untimed (seen on the tile's
  ``scan_out[2]``). The router's timer and sign-off time them.
- Timers differ in which clock arrival at a ``-reference_pin`` they take for
  an output's setup check. The router's takes the early arrival and, with the
  same constraints and parasitics, gives the tile 14 ps less setup slack
  than sign-off in ``func`` and 26 ps less in ``shift``.

The top's Liberty views leave out the path exceptions with ``-to``, which are
the crossing bounds between the clocks, so they may be a little tighter than
the block itself.

Open items
----------

What integration must still do:

- replace the empty SRAM cells with the memory's own GDS and run DRC and LVS
  again, since the block's DRC took the SRAMs as black boxes with their LEF
  pins,
- time the block again with the memory's own slow and fast views, since
  paths through the SRAMs rest on their typical-only abstracts,
- check the chip's grid above the M9 pins with the real bump sites.
