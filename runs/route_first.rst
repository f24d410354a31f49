First routed layouts and the tile's first whole sign-off
========================================================

Both levels went through the clock tree, routing, fill and the GDS merge
(commit ``33fb5ed``, RTL of ``945c3c4``), the top with the routed tile's
views. Neither level overflowed in global routing, and the detailed router
left no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Clock skew (ps)
     - Hold buffers
   * - ``corr_tile``
     - 134.46 x 89.64
     - +73.0 (flow), +78.1 (sign-off)
     - +16.3 (flow), +16.2 (sign-off)
     - 20
     - about 3,100
   * - ``l2c_corr``
     - 2:1, see the top run
     - +75.6 (flow, earlier outline)
     - +15.8 (flow)
     - 28
     - about 6,200

Most hold buffers sit on scan paths, where one flop's QN drives the next
flop's SI directly. Ordering the chains by clock leaf would cut them.

The tile's whole sign-off run (``runs/signoff/corr_tile_full.txt``) passed
every layout, timing, logic and deck check: DRC on 36 of 126 windows with
only the markers that stock blocks also show, LVS by tracing, setup +78 ps at
SS and hold +16 ps at FF in both modes, clock slew 31 ps against 60 ps, port
skew 7 ps, equivalence and RTL comparison with scan held off. It failed in
three ways:

- The bench did not build at the tile level, because the tile's bench builds
  the rest of the RTL, whose buffer SRAM wrapper needs the
  ``fakeram7_256x256`` model. Bench, coverage, mutants, gate simulation,
  power and IR drop therefore could not run. The tile's configuration now
  names that macro (commit ``610fea0``).
- ``record`` had no row in ``runs/signoff.csv`` yet.
- The first layout-only run, before this one, failed
  ``electrical: port_buffers`` on ``rpl_frame`` and ``rpl_valid``, whose
  ports met logic directly. The clock-tree stage now buffers the inputs.

Not run here: the top's whole sign-off (its own record), flat timing across
the hierarchy.
