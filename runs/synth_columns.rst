Tile size against the column count
==================================

We synthesized ``corr_tile`` at 24, 32 and 40 columns to choose ``COLUMNS``
as the value that brings a tile nearest 26,000 cells. The RTL was the tile
as committed, and the other two counts were built from a copy of the package
with only ``COLUMNS`` changed (``make synth-corr_tile COLUMNS=24``). Every
run used the functional SDC at 1.111 ns, the slow corner with RVT and LVT
cells, and the register policy that keeps every register of the RTL.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Cells
     - Flops
     - Inverters
     - Buffers
     - Cell area (um2)
     - Estimated slack (ps)
   * - 24
     - 26,585
     - 6,546
     - 6,034
     - 12
     - 4,084
     - +3
   * - 32
     - 31,151
     - 7,690
     - 7,052
     - 12
     - 4,812
     - +8
   * - 40
     - 35,371
     - 8,834
     - 8,207
     - 12
     - 5,487
     - +3

The macros add 1,720 um2 at every size. Each group of four columns costs
about 2,200 cells, of which 570 are flops. At 24 columns the tile is 2% over
26,000 cells, and at 32 it is 20% over, so 24 is the nearest value.

About 22% of the cells are inverters. Every flop is a DFFHQN, and the
register keeps the polarity of the RTL, so most readers of a flop take its
value through an inverter. Layout will add the buffers that synthesis leaves
to it (FLOW-045).

The estimated slack is the synthesis figure with wires, clock tree and port
buffers: at 32 columns 31,154 cells, 7,690 of them registers, with 8 ps to
spare at 1,111 ps. The excerpts are in ``tools/logs/synth_columns.txt``.

The timing report with ideal clocks and unbuffered wide nets gives worse
figures. Its worst path at 32 columns starts at ``rst_core_n``, which drives
the synchronous reset of every register without a flop at the pin (-152 ps
into ``u_tile_if.pass_count[30]``). Between registers the worst is in the
code generator, where a count bit reaches a chain of full adders through
gates that drive 61 and 63 loads (-31 ps into
``u_replica_gen.g_generator[0].u_code_gen.freq7[14]``).

At 24 and 40 columns the worst internal paths end in the column adders
(-54 ps and -69 ps). At 40 columns, as at 32, they start at a group slice
register that drives 33 loads before any buffer is placed.

We set ``COLUMNS`` to 24. The tile then misses the 26,000-cell estimate by
2%, which we report and do not pad or cut.

Not checked here: placement, the clock tree and any equivalence check of
these netlists against the RTL.
