Vt mix of the routed layouts
============================

The Vt-mix count used to give one share per level over every standard cell
of the routed netlist. Fill is 82% of those cells in the tile and 94% at the
top, almost all RVT, so it pulled the LVT share down and hid the mix that timing closure needed.
The count now splits the cells of each level, and of the whole block with
every tile counted once for each instance, into functional cells, physical
cells and macros. It adds each group's area from the set-up's LEF.

Each level is read twice, from its routed netlist (``6_final.v``) and from
its GDS (``6_final.gds``). The GDS must place exactly as many instances of
every master as the netlist, and the whole block is read a second time from
the top's GDS, which holds the tile's layout. The count fails on any SLVT or
SRAM-Vt instance or cell definition, on a master without a LEF size, and on
a netlist or GDS that is missing or cannot be read.

What counts as physical
-----------------------

A cell is physical by its LEF class, and every other kit cell is functional:

- fill, ``CORE SPACER`` (``FILLER*``), and decap, ``CORE SPACER`` cells
  named ``DECAP*``
- tap, ``CORE WELLTAP``
- tie, ``CORE TIEHIGH`` and ``CORE TIELOW``
- antenna, ``CORE ANTENNACELL``, and end caps, ``ENDCAP``

We count tie cells as physical. They have no timing arc, and the router
inserts them in one threshold whatever the paths need, so they tell nothing
of the mix. There are 64 in the tile and 11 at the top, all LVT. Clock
buffers, clock gates and the buffers that layout added are functional. The
SRAMs and, at the top, ``corr_tile`` are listed apart. An SLVT cell is not
in the set-up, so it takes the size of its RVT twin, which has the same
footprint.

Run
---

The layouts were those in ``build/`` on 2026-12-20 (routed netlists of 10:03
and 10:08, GDS of 10:10 and 10:11). The target was run
with the report sent to a folder of our own::

    make vt-mix VT_REPORT=build/h_vt/vt_mix.rpt

``make vt-mix`` writes ``build/vt_mix.rpt`` with every section, and one
file per section in ``build/vt_mix/``: ``corr_tile.rpt``, ``l2c_corr.rpt``
and ``block.rpt``. The run took about 25 s and ended
``PASS no SLVT or SRAM-Vt cell``, with the GDS and netlist counts equal at
both levels and for the whole block.

Functional cells:

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - Total
     - LVT share of instances
     - Area (um2)
     - LVT share of area
   * - ``corr_tile``
     - 28,961
     - 3,019
     - 31,980
     - 9.4%
     - 5,125.86
     - 8.3%
   * - ``l2c_corr``, own cells
     - 27,202
     - 1,908
     - 29,110
     - 6.6%
     - 4,662.93
     - 5.9%
   * - Whole block, four tiles
     - 143,046
     - 13,984
     - 157,030
     - 8.9%
     - 25,166.38
     - 7.9%

Physical cells (none is SLVT, and there are no decap, antenna or end cap
cells):

.. list-table::
   :header-rows: 1

   * - Level
     - Fill RVT
     - Fill LVT
     - Tap RVT
     - Tie LVT
     - Total
     - Area (um2)
   * - ``corr_tile``
     - 141,430
     - 11,008
     - 1,258
     - 64
     - 153,760
     - 4,363.33
   * - ``l2c_corr``, own cells
     - 499,693
     - 20,398
     - 5,222
     - 11
     - 525,324
     - 15,181.61
   * - Whole block, four tiles
     - 1,065,413
     - 64,430
     - 10,254
     - 267
     - 1,140,364
     - 32,634.92

Macros:

.. list-table::
   :header-rows: 1

   * - Level
     - Master
     - Instances
     - Area (um2)
   * - ``corr_tile``
     - ``fakeram7_128x64``, ``fakeram_256x64``
     - 1, 2
     - 361.15, 1,404.48
   * - ``l2c_corr``
     - ``corr_tile``, ``fakeram7_128x64``, ``fakeram7_256x256``
     - 4, 1, 4
     - 48,211.98, 361.15, 11,172.00
   * - Whole block
     - ``fakeram7_128x64``, ``fakeram7_256x256``, ``fakeram_256x64``
     - 5, 4, 8
     - 1,805.76, 11,172.00, 5,617.92

Before and after
----------------

The earlier count, run on the same netlists, gave these LVT shares with fill
included:

.. list-table::
   :header-rows: 1

   * - Level
     - Earlier, all standard cells
     - Now, functional cells
   * - ``corr_tile``
     - 7.6% of 185,740
     - 9.4% of 31,980
   * - ``l2c_corr``
     - 4.0% of 554,434
     - 6.6% of 29,110
   * - Whole block
     - not counted
     - 8.9% of 157,030

Checks of the count
-------------------

``make test-vt-mix`` must see the count fail on ``tests/cases/vt_mix_slvt.v``
with its GDS (one SLVT instance, and the SLVT cell in the GDS), on that GDS
without the netlist's LVT flop, on a missing netlist and GDS, and on a
netlist and GDS given in each other's place. It passed.

Not run here: ``make signoff`` and ``make handoff``, which call
``make vt-mix`` on the whole build.
