First whole sign-off runs
=========================

Both levels were signed off on the layouts of commit ``33fb5ed`` and later
(the tile unchanged since; the top rebuilt after the ring fix of
``ff8656a``). The runs are one at a time except where noted; excerpts are in
``signoff/corr_tile.txt`` and ``signoff/l2c_corr.txt``.

Tile
----

The first whole run failed only where the tile's bench could not build: the
bench builds the rest of the RTL, and the top's buffer SRAM wrapper needed
the ``fakeram7_256x256`` model under a ``[[macro]]`` entry of the tile. With
that entry, and power taken from the workload once every clock runs at its
own period, the second run gave ``SIGNOFF PASS corr_tile`` in 33 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, ``func`` and ``shift``
     - +78.1 ps
   * - Hold slack, FF
     - +16.2 ps
   * - Clock latency, skew, slew (TT)
     - 216 ps, 20 ps, 30.8 ps
   * - Port skew
     - 6.6 ps
   * - Power (workload, TT)
     - 24.8 mW
   * - Static IR drop
     - 0.34% (limit 1.0%)
   * - Lines and branches covered
     - 98.5%, 98.4%
   * - Mutants caught, all and control
     - 93%, 85%
   * - DRC
     - no marker beyond the 10 rules that stock blocks break
       (14,240 such markers on 36 of 126 windows)

Top
---

The first whole run of the top (layout before the ring fix) failed
``crossings`` (no entries yet), ``power`` (the workload ran ``clk_smp`` at
0.5 ns throughout), ``electrical`` (three pins at 0.3202 ns against 0.32 ns),
``drc`` (808 markers of M4.S.2 along the pin edge of the east buffer SRAM
column, x = 49.4 um) and ``levels`` (the tile's run predated the ring fix).
The second run, on the rebuilt layout with crossings listed and power taken
after the fill, passed 24 checks in 47 minutes, with levels now passing
on the tile's run: setup +72.5 ps at SS and hold +14.0 ps at FF in both
modes, clock slew 27.7 ps, port skew 12.9 ps, coverage 99.0% of lines and
98.5% of branches, mutants 90% and 85%, LVS and routing clean. It failed:

- crossings: the write pointer's publish register, which both reset
  ports clear, was listed under the reset scheme, whose structure it does not
  have. It is now listed as a crossing of its own kind with its reason; the
  next run will show whether that holds.
- electrical: nine test-enable pins of clock gates on the test_mode
  net at 0.470 ns against 0.32 ns at SS, which the first run did not show
  because the rebuilt layout placed the write-slot gates further apart.
- power and ir: the period check votes clk_smp over the whole
  workload, so the fast fill outvotes the nominal stretch that power reads.
- drc: 904 markers of M4.S.2 along the east buffer SRAM column.

Flat timing across the hierarchy (make flat-timing, both levels' sign-off
netlists and SPEF) gave +72.5 ps of setup at SS and +14.0 ps of hold at FF.

Not run: an ECO on the top's routed database, and a third whole run of the
top.
