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

The figures below are from ``make vt-mix`` in the release run (``make
signoff`` in a clean checkout of commit @RELEASE@, ``runs/release.rst``),
which wrote ``build/vt_mix.rpt`` with every section, and one file per
section in ``build/vt_mix/``: ``corr_tile.rpt``, ``l2c_corr.rpt`` and
``block.rpt``. It ended ``PASS no SLVT or SRAM-Vt cell``, with the GDS and
netlist counts equal at both levels and for the whole block.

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
     - 26,731
     - 3,768
     - 30,499
     - 12.4%
     - 5,012.62
     - 11.2%
   * - ``l2c_corr``, own cells
     - 22,736
     - 1,834
     - 24,570
     - 7.5%
     - 4,302.95
     - 6.5%
   * - Whole block, four tiles
     - 129,660
     - 16,906
     - 146,566
     - 11.5%
     - 24,353.43
     - 10.4%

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
     - 141,851
     - 14,481
     - 1,258
     - 64
     - 157,654
     - 4,476.57
   * - ``l2c_corr``, own cells
     - 514,084
     - 18,022
     - 5,222
     - 19
     - 537,347
     - 15,541.59
   * - Whole block, four tiles
     - 1,081,488
     - 75,946
     - 10,254
     - 275
     - 1,167,963
     - 33,447.88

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

The tile's LVT share rose from 9.4% on the layouts of commit ``b541767`` to
12.4%, since timing repair after the new chain order swapped fewer cells
back to RVT (``runs/scan_hold.rst``).

Before and after
----------------

The earlier count, run on the layouts of commit ``b541767``, gave these LVT
shares with fill included, against the new count on the same netlists:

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

``make signoff`` and ``make handoff`` both run ``make vt-mix``.
