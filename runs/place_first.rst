First placement of both levels
==============================

The first full-size netlists, at 32 columns (RTL of commit ``a31985c``), were
placed on the designed floorplans with ideal clocks at the slow corner and 5%
derates. The tile met timing; the top did not.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - Placed utilization
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - ``corr_tile``
     - 34,644
     - 138.1 x 92.6
     - 62.1%
     - +17.0
     - 0
     - none
   * - ``l2c_corr``
     - 16,842 and 9 macros
     - 420.9 x 213.6
     - 75.6%
     - -267.1
     - -2,861 (``clk_core``)
     - none

Two causes were found in the top's paths:

- The bank select register ``u_buffer.bank_q`` drove all 256 bits of the
  4:1 bank mux along the 178 um SRAM channel. Its buffer tree and wire made
  the -267 ps path. We now keep one copy of the select for each 32-bit slice
  (commit ``1936b0c``).
- ``ring_out_valid``, ``aid_ready`` and ``meas_valid`` were gated by their
  domain's reset after the flop, so ``rst_ring_n`` reached ``ring_out_valid``
  through logic. Against the 9 ns output budget no bound can hold that path
  (-8,160 ps in the report). The three outputs now come straight from their
  flops, which clear at the first clock edge of the reset (same commit, and
  ``doc/interface.rst`` says so).

The tile's count, 34,644 cells after the scan swap and repair, also showed
that 32 columns are far above the 26,000-cell estimate (``synth_columns.rst``).
