Placement at 24 columns
=======================

With ``COLUMNS`` at 24 (commit ``6171036``) the tile outline first came out at
125.2 x 83.4 um of core, 0.6 um lower than the two bin SRAMs stacked on the
east edge, and the floorplan stopped. The tile is full scan, so the outline
is now sized on the area after the scan swap (commit ``5fe8614``), which
gives a die of 132.3 x 88.8 um at 56.1%.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Placed utilization
     - WNS (ps)
     - TNS (ps)
     - Hold before the tree (ps)
   * - ``corr_tile``
     - ``5fe8614``
     - 26,585 (synthesis)
     - 57.4%
     - +9.5
     - 0
     - -4.8
   * - ``l2c_corr``
     - ``5fe8614``
     - 16,836 (synthesis)
     - 
     - +23.6
     - 0
     - -4.5

The tile's worst paths started at ``rst_core_n``, which reached the
synchronous reset of every flop without a flop at the pin. After the reset
tree of commit ``f52cbe4`` the tile placed at +59.6 ps, with the accumulator
restart and the column masks now registered per column. Hold is repaired
after the clock tree.
