Floorplan
=========

The correlator is laid out in two levels. ``corr_tile`` is hardened once, on
M1 to M6, and placed four times as a macro in ``l2c_corr``, which routes
signals on M1 to M7 and carries its supply mesh on M8 and M9. This note
derives the outlines, channels and margins of both levels, the pin sides and
the power grids, and gives the rules that ``scripts/check_floorplan.py``
holds a placed layout to. Figures marked as current come from the netlists
of the present RTL and move with it until the RTL is frozen.

Sites are 0.054 x 0.27 um. Every outline is snapped to that grid, and every
core sits 1.08 um (four rows) inside its die, so that no rail or pin shape
reaches the die edge.

Tile
----

Outline
~~~~~~~

The tile core is sized for 56% utilization at an aspect ratio of 1.5:1:

``core area = (standard-cell area + macro area) / 0.56``

The macros are two ``fakeram_256x64`` (16.72 x 42.0 um) and one
``fakeram7_128x64`` (16.72 x 21.6 um), 1,765.6 um2 together. With about
4,500 um2 of cells the core comes to about 130 x 87 um. The floorplan step
takes the cell area from the synthesized netlist and prints the outline in
``1_floorplan_outline.rpt``. Once the RTL is frozen the die size is written
into the tile settings (``die_size``) and no longer follows the netlist.

.. list-table:: Tile outline, current netlist
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells
     - 5,136.0 um2
   * - Macros
     - 1,765.6 um2
   * - Core
     - 135.918 x 90.450 um
   * - Die
     - 138.078 x 92.610 um
   * - Utilization at the floorplan
     - 56.1%

Macros
~~~~~~

Every SRAM has all its signal pins on the left edge, on M4. Each macro is
flush with the core edge and turned so that its pin edge faces the logic that
uses it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Place
     - Orientation
   * - ``fakeram_256x64``, first by name
     - power bins (``dump_unit``)
     - north-east corner
     - R0, pins facing west
   * - ``fakeram_256x64``, second by name
     - power bins (``dump_unit``)
     - south-east corner
     - R0, pins facing west
   * - ``fakeram7_128x64``
     - contexts (``chan_seq``)
     - north-west corner
     - MY, pins facing east

The two bin SRAMs stand in one column on the east edge. They need 84 um of
the core height, so the core must be at least 84 um high, and the floorplan
step stops if it is not. The contexts SRAM sits away from the replay pins, which
crowd the south-west corner.

Rows are cut 2 um around each macro, which is the keep-out. A further 3 um
strip beside each pin edge is a soft blockage during global placement, so
that the hold buffers of the SRAM inputs (about five per input) later find
room next to the pins. The sliver between the bin SRAMs keeps a few full
rows, which run on into the core.

Pins
~~~~

Signal pins on the north and south edges are on M5, those on the east and
west edges on M4, at a pitch of four tracks (0.192 um). Each interface keeps
its bit order along the edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``rpl_addr``, ``rpl_req``, ``rpl_frame``, ``rpl_valid``, ``rpl_stale``,
       ``rpl_wptr``, ``rpl_data`` (293 pins)
     - south
     - from 2 um off the west end to the clock, in this order
   * - ``clk_core``
     - south
     - middle of the edge
   * - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - east of the clock, up to the bin SRAM column
   * - ``cmd_*``, ``evt_*``
     - north
     - just west of the bin SRAM column

The 293 replay pins need 56 um at this pitch, which the west half of the
south edge holds. At the top the south edge of every tile faces the
horizontal tile channel, so all replay, clock, reset and scan pins are
reached from there.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch (each net)
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - upright straps, also over the SRAMs
     - 0.12 um
     - 5.4 um
   * - M6
     - level straps, the supply pins of the tile
     - 0.288 um
     - 5.4 um

The M2 rails join the M5 straps through stacked vias, and the M5 straps join
the level M4 supply bars of the SRAMs. Tap cells (``TAPCELL_ASAP7_75t_R``)
stand every 25 um along the rows, against the 30 um rule, and the same cell
closes both ends of every row. A short row piece beside a macro therefore
has a tap at each end.

IR drop
~~~~~~~

The drop limit is 1.0% in the tile and 2.0% at the top, at the typical
supply of 0.7 V, that is 7 mV and 14 mV. The tile is fed on its M6 pins, so its share
covers M6 down to the cells. We take the wire resistance from the kit's RC
values. M1 and M2 in parallel give 28 ohm/um of rail, a 0.12 um M5 strap 3.9
ohm/um.

.. list-table:: Tile drop per W/mm2 of cell power
   :header-rows: 1

   * - Path
     - Drop
   * - Rail, halfway between two M5 straps 5.4 um apart
     - 0.04 mV
   * - Via stack M2 to M5 at one crossing
     - 0.10 mV
   * - M5 strap between two M6 straps, and the M5 to M6 via
     - 0.35 mV
   * - Total
     - about 0.5 mV

The 1% share would thus allow some 14 W/mm2, far beyond what the tile draws.
The SRAMs are budgeted at 2 mW per ``fakeram_256x64`` (2.9 mA) and 1.5 mW per
``fakeram7_128x64`` (2.1 mA). A bin SRAM spreads its current over about 27
supply bars per net, each crossed by three M5 straps, so about 80 vias of
11.8 ohm share 2.9 mA, for 0.4 mV, and its straps add another 0.3 mV.

Top
---

Arrangement
~~~~~~~~~~~

The top is laid out from its macros outward:

- West: the four ``fakeram7_256x256`` of the sample buffer in two columns.
  The west column is mirrored (MY) and the east column upright (R0), so the
  pin edges face each other across the SRAM channel, which holds the write
  register, the bank mux and the bank output register.
- Between the east SRAM column and the tiles, the routing column holds the
  replay bus register.
- Centre: the 2 x 2 tile array. ``u_tile0`` (north-west) and ``u_tile1``
  (north-east) are upright, ``u_tile2`` (south-west) and ``u_tile3``
  (south-east) are mirrored (MX), so that every tile's replay and clock pins
  face the horizontal channel.
- The sample front lies north and the ring interface south of the SRAM
  columns, next to their pins on the west edge.
- East: the loop engine with its ``fakeram7_128x64`` in the north-east
  corner (R0, pins facing west), the event router, the measurement FIFO and
  the aid input.
- Margins north and south of the tiles carry ``cmd_`` and ``evt_`` between
  the tiles and the east region.

The two SRAMs of each column leave a gap in line with the horizontal tile
channel, so the replay bus leaves the SRAM channel through the east column
on M2, M4 and M6 and never runs over a macro.

Outline
~~~~~~~

The outline is the sum of its parts and follows the tile size. With the
current tile it is 420.930 x 213.570 um, and with a 130 x 87 um tile it comes to
about 410 x 205 um, close to 2:1 in both cases.

.. list-table:: West to east
   :header-rows: 1

   * - Part
     - Width (um)
   * - Core margin
     - 1.08
   * - West SRAM column
     - 33.25
   * - SRAM channel
     - 15.00
   * - East SRAM column
     - 33.25
   * - Routing column
     - 10.03
   * - Tile
     - 138.08
   * - Vertical tile channel
     - 6.05
   * - Tile
     - 138.08
   * - East region
     - 45.04
   * - Core margin
     - 1.08

.. list-table:: South to north
   :header-rows: 1

   * - Part
     - Height (um)
   * - Core margin
     - 1.08
   * - South margin
     - 8.10
   * - Tile
     - 92.61
   * - Horizontal tile channel
     - 9.99
   * - Tile
     - 92.61
   * - North margin
     - 8.10
   * - Core margin
     - 1.08

The SRAM columns then leave 16.7 um of rows north and south of them for the
sample front and the ring interface.

Channels and margins
~~~~~~~~~~~~~~~~~~~~

Track counts below are for the layers that run along each channel, at pitches
of 48 nm (M4, M5) and 64 nm (M6, M7).

- SRAM channel, 15 um. Each of the two SRAMs that face it brings 523 signal
  pins on an 84 um edge, a third of the M4 tracks there. The channel holds
  512 flops of the write and bank output registers and about 770 gates of
  the bank mux, roughly 300 um2, and the hold buffers of 4 x 266 SRAM
  inputs, about 400 um2. Its rows, 11 um wide between the 2 um keep-outs,
  give about 1,950 um2, so the channel is about a third full.
- Routing column, 10 um. The 256 flops of the replay bus register and their
  drivers take about 130 um2 of the 1,000 um2 of rows in the column. Each
  flop drives one bit to four tiles.
- Horizontal tile channel, at most 10 um. At the west tiles it carries 256
  data bits, 16 bits of ``rpl_wptr``, the frame, valid and stale lines and
  the requests of all four tiles, about 350 nets, and past their pins about
  310. The channel has 208 M4 and 156 M6 tracks, less about 23 M6 tracks
  under the supply straps, and M2 between the rails of its rows. The replay
  pins of a north tile and the mirrored south tile below it share their x
  positions, so each bit drops to both on one M5 track.
- Vertical tile channel, 6 um. It carries only the clock trunk and holds no
  cells. Its row pieces would be under 2 um wide, so they are removed with
  their end caps.
- North and south margins, 8 um. Each carries the ``cmd_`` and ``evt_``
  wires of the two tiles beside it, 66 per tile, and the wires of the west
  tile run about 200 um. A margin has 168 M4 and 126 M6 tracks, less about
  13 under the supply straps, so 132 wires use under half, and its 30 rows
  take the repeaters.

Clock trunk
~~~~~~~~~~~

``clk_core`` enters on the south edge under the vertical channel. The trunk
runs north in that channel to the middle of the horizontal channel, and
branches there east and west to the clock pins of the four tiles, which sit
in the middle of each tile's channel edge. The tiles' branches are therefore
equal in length. The top's own registers hang on the same trunk.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``clk_smp``, ``rst_smp_n``, ``smp_*``
     - west
     - north of the SRAM columns
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - west
     - south of the SRAM columns
   * - ``aid_*``, ``meas_*``
     - east
     - below the loop SRAM
   * - ``clk_core``
     - south
     - under the vertical tile channel
   * - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - south
     - under the west tiles
   * - ``scan_out``
     - south
     - under the east tiles

Layers and pitch are those of the tile.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch (each net)
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5, M6
     - straps between and over the SRAMs, not over the tiles
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M7
     - upright straps over everything
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh, M9 straps are the supply pins
     - 1.6 um
     - 21.6 um

The M7 straps cross the M6 supply pins of each tile and join them there. The
via arrays follow the kit's deck: M6 to M7 with a cut pitch of 0.078 um,
since the generated 34 nm spacing breaks its V6 rule, and M8 to M9 with
0.114 um. The kit gives M8 and M9 no resistance, which the grid analysis
refuses, so the power grid step sets 8.4 and 8.9 ohm/um at minimum width,
from the extraction rules. Long M8 and M9 straps need 1 um of spacing.

The buffer SRAMs are budgeted at 4 mW each (5.7 mA) and the loop SRAM at 1.5
mW (2.1 mA). Fed on all M9 straps, a tile sees its current through about 55
M7 segments of 21.6 um between M8 crossings, at 0.74 ohm/um. That gives
0.036 mV per mA of tile current, so the top's 14 mV would allow some 380 mA
per tile. Fed at bumps 50 um apart instead, the mesh spreading resistance
dominates, and the grid has to be checked with the real bump sites.

Scan
----

After the floorplan every ``DFFHQNx1`` to ``DFFHQNx3`` becomes the
``SDFHx1`` to ``SDFHx3`` of the same drive and threshold. ``SE`` joins
``scan_en``, and ``SI`` is tied low until the chains are stitched. The
placement step frees ``scan_en`` and ``test_mode`` from their case analysis
while it repairs, so that both get a buffer tree.

Flops with an asynchronous clear have no scan twin and stay as they are,
as do all flops of ``rst_sync`` and ``cdc_sync``. The scan step lists each of
them with its reason in ``2_scan.rpt``. In the current tile netlist all
7,834 flops are scan flops.

Chains are stitched by location after the first global placement. A chain
holds at most 600 flops of one clock domain.

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF and the block's flow
settings, and fails on any of these:

- an aspect ratio more than 5% off the target, or placed utilization (cells,
  taps and macros over the core) above 72% in the tile or 80% at the top,
- a macro off the manufacturing grid, not fixed, outside the core,
  overlapping another, in a wrong orientation, or not flush with its edge,
- a cell inside a macro keep-out or a hard placement blockage,
- a signal pin on the wrong edge, on the wrong layer for its edge, or a bus
  out of bit order, and a supply pin off its layer,
- signal wires outside the block's routing layers, or supply wires above
  its top supply layer,
- a plain flop left without scan, or a flop kept without scan that has no
  asynchronous clear,
- once chains exist, a chain of more than 600 flops or of two clock domains.

``make test-check-floorplan`` runs it on a DEF with one fault of each kind
and compares the faults found with the expected list.
