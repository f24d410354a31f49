Runs
====

Every run that decided something, in order. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, from the
flow's reports unless the sign-off column says otherwise. A dash means the
run did not reach that stage. Records: ``synth_columns.rst``,
``place_first.rst``, ``place_c24.rst``, ``route_first.rst``,
``signoff_first.rst``, ``review_cases.rst``, ``scan_hold.rst``,
``closure.rst``, ``vt_mix.rst``, ``tech_setup.rst``, ``handoff.rst``,
``release.rst``, ``eco_1_1.rst``, ``speed_1ghz.rst``, ``eco_1_2.rst``,
``resets_trace.rst``, ``respin_2_0.rst``, ``fix_2_0_1.rst``,
``fix_2_0_2.rst`` and ``fix_2_0_3.rst``;
sign-off excerpts are in
``signoff/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area
   * - Column count, 24/32/40
     - ``b248362``
     - tile
     - synthesis
     - +3 / +8 / +3 (estimate)
     - 
     - 
     - 
     - 
     - 26,585 / 31,151 / 35,371 cells
   * - First placement, 32 columns
     - ``a31985c``
     - tile
     - placement
     - +17.0
     - 0
     - 
     - 0
     - 
     - 34,644 cells, 62.1%
   * - First placement, 32 columns
     - ``a31985c``
     - top
     - placement
     - -267.1
     - -2,861
     - 
     - 0
     - 
     - 16,842 cells, 75.6%
   * - 24 columns
     - ``5fe8614``
     - tile
     - placement
     - +9.5
     - 0
     - 
     - 0
     - 
     - 57.4%
   * - 24 columns
     - ``5fe8614``
     - top
     - placement
     - +23.6
     - 0
     - 
     - 0
     - 
     - 
   * - Reset tree and column controls
     - ``f52cbe4``
     - tile
     - placement
     - +59.6
     - 0
     - 
     - 0
     - 
     - 26,998 cells
   * - First route
     - ``437d4d2``
     - tile
     - GDS
     - +79.7
     - 0
     - +15.5
     - 0
     - 0
     - 
   * - First route
     - ``437d4d2``
     - top
     - GDS
     - +75.6
     - 0
     - +15.8
     - 0
     - 0
     - 
   * - Outlines at 1.5:1 and 2:1
     - ``33fb5ed``
     - tile
     - sign-off
     - +78.1 (sign-off)
     - 0
     - +16.2 (sign-off)
     - 0
     - 0
     - 134.46 x 89.64 um
   * - Ring reset fix
     - ``ff8656a``
     - top
     - sign-off
     - +72.5 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 0
     - 0
     - 416.88 x 208.44 um
   * - Review cases, first top layout
     - before ``3e0f434``
     - top
     - global route
     - 
     - 
     - 
     - 6
     - 
     - 17,044 cells
   * - Channel mouth blockage, test nets left long
     - before ``3e0f434``
     - top
     - sign-off (slack, electrical)
     - +63.0 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - 1 pin over the slew limit
   * - Review cases, clean checkout
     - ``c9c2754``
     - tile
     - sign-off
     - +70.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0
     - 27,282 cells, 55.7%
   * - Review cases, clean checkout
     - ``c9c2754``
     - top
     - sign-off
     - +62.6 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 0
     - 0
     - 17,035 cells
   * - Tile grid over the tiles, own IR estimate
     - ``654d8d3``
     - top
     - GDS
     - +70.3
     - 0
     - +5.2
     - 0
     - 0
     - IR estimate 1.11% / 1.25%
   * - Chains stitched by clock leaf
     - ``d24451d``
     - tile
     - sign-off (slack, electrical)
     - +83.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0
     - 1,573 hold buffers (3,057)
   * - Chains stitched by clock leaf
     - ``d24451d``
     - top
     - sign-off (slack, electrical)
     - +59.0 (sign-off)
     - 0
     - +18.0 (sign-off)
     - 0
     - 0
     - 1,289 hold buffers (5,887)
   * - Release, clean checkout
     - ``ad7500c``
     - tile
     - sign-off, release
     - +83.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0
     - 30,563 placed cells, 55.7%
   * - Release, clean checkout
     - ``ad7500c``
     - top
     - sign-off, release
     - +72.2 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 24,589 placed cells
   * - ECO of release 1.1, first route
     - ``bfb01ff``
     - top
     - ECO to GDS, sign-off (clocks, electrical)
     - +60.9 (router)
     - 0
     - +4.9 (router)
     - 0
     - 0
     - 35 clock pins over 60 ps of slew at TT, one data pin at 0.45 ns
   * - ECO with own leaf buffers, four XOR levels
     - ``ff94bb2``
     - top
     - sign-off (clocks, slack, electrical, frozen, equiv)
     - +72.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 340 cells added, 102 removed, none moved
   * - Release 1.1, clean checkout
     - ``4533019``
     - tile
     - sign-off, release
     - +83.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0
     - 30,563 placed cells, release 1.0's layout
   * - Release 1.1, clean checkout
     - ``4533019``
     - top
     - ECO, sign-off, release
     - +72.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 24,827 placed cells
   * - Release 1.1 at 1 GHz, measured
     - ``c0fee44``
     - tile
     - sign-off (slack, sdc, clocks), flat timing
     - -24.6 (sign-off, 1.000 ns)
     - -133.3
     - +12.9 (sign-off)
     - 0
     - 0
     - 17 endpoints fail, all register to register
   * - Release 1.1 at 1 GHz, measured
     - ``c0fee44``
     - top
     - sign-off (slack, sdc, clocks), flat timing
     - -35.4 (sign-off, 1.000 ns)
     - -99.4
     - +4.8 (sign-off)
     - 0
     - 0
     - 4 endpoints fail, and the tile view's minimum period by 48.3 ps
   * - Timing ECO, attempt 1 (sizes, twins, buffers)
     - not committed
     - tile
     - ECO to GDS, sign-off (slack, electrical)
     - +1.4 (sign-off, 1.000 ns)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0
     - 65 resized, 2 added, 6 moved; view's minimum period 1.00004 ns
   * - Timing ECO, attempt 1 (sizes, twins, buffers)
     - not committed
     - top
     - ECO to GDS, sign-off (slack, electrical)
     - +9.9 (sign-off, 1.000 ns)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0
     - 772 resized, 675 added, 112 moved; tile pins' minimum period -3.4 ps
   * - Timing ECO, attempt 2 (with useful skew), released
     - ``5ec58b2``
     - tile
     - ECO, sign-off at both grades
     - +13.5 (sign-off, 1.000 ns), +121.1 (1.111 ns)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 61 resized, 6 added, 5 moved; 30,569 placed cells
   * - Timing ECO, attempt 2 (with useful skew), released
     - ``5ec58b2``
     - top
     - ECO, sign-off at both grades
     - +11.2 (sign-off, 1.000 ns), +118.8 (1.111 ns)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 37 resized, 7 added, 5 moved; 24,834 placed cells
   * - Release 1.2.1, bench fix, whole and release runs
     - ``6932b81``
     - tile
     - sign-off at both grades, all ``SIGNOFF PASS``
     - +13.5 (sign-off, 1.000 ns), +121.1 (1.111 ns)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - release 1.2's layout, 30,569 placed cells
   * - Release 1.2.1, bench fix, whole and release runs
     - ``6932b81``
     - top
     - sign-off at both grades, all ``SIGNOFF PASS``
     - +11.2 (sign-off, 1.000 ns), +118.8 (1.111 ns)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - release 1.2's layout, 24,834 placed cells
   * - Fold, first route at 1 GHz
     - ``628d6ea``
     - tile
     - route; sign-off slack at 1 GHz
     - +57.7 (+65.4 sign-off)
     - 0
     - +8.2 (+8.7 sign-off)
     - 214 first-route tracks
     - 0
     - 31,520 placed cells
   * - Fold, first route at 1 GHz
     - ``628d6ea``
     - top
     - route; sign-off fails slew
     - +64.5 (+74.0 sign-off)
     - 0
     - +15.2 (+16.0 sign-off)
     - 0
     - 0
     - 30 pins over the slew limit, up to 1.008 ns
   * - Slew repair after the tree and on global routes
     - ``41250b4``
     - top
     - route
     - +49.4
     - 0
     - +13.3
     - 0
     - 0
     - 33,969 placed cells (7,773 repeaters)
   * - Route-stage repair of failing paths alone
     - ``e337a3e``
     - top
     - route; sign-off slack and electrical pass
     - +56.9 (+57.0 sign-off)
     - 0
     - +13.0 (+12.9 sign-off)
     - 0
     - 0
     - 26,516 placed cells
   * - Global placement keeps no buffers, hold aim 10 ps
     - ``4a8d044`` + change
     - top
     - route
     - +54.2
     - 0
     - +17.2
     - 0
     - 0
     - 24,882 placed cells
   * - FLL and paths in the RTL
     - ``8d58552`` + change
     - top
     - route; sign-off electrical fails on one clock-gate enable
     - +45.3 (+45.2 sign-off)
     - 0
     - +11.3
     - 0
     - 0
     - 24,237 placed cells
   * - Spare cells, enable nets
     - ``4e42a87``
     - top
     - route
     - +53.0
     - 0
     - +5.9
     - 0
     - 0
     - rst_ring_n without a port buffer
   * - Release 2.0 layouts
     - ``1b6447b``
     - tile
     - route; whole sign-off runs
     - +49.1
     - 0
     - +10.2
     - 0
     - 0
     - 30,561 placed cells, 320 spares
   * - Release 2.0 layouts
     - ``1b6447b``
     - top
     - route; sign-off slack and electrical pass
     - +53.2 (+53.3 sign-off)
     - 0
     - +8.7 (+8.9 sign-off)
     - 0
     - 0
     - 24,598 placed cells, 280 spares
   * - Release 2.0 release run
     - ``1b6447b``
     - tile
     - whole and release sign-off runs, both grades
     - +156.8 (900 MHz), +49.2 (1 GHz), sign-off
     - 0
     - +6.4, sign-off
     - 0
     - 0
     - 30,561 placed cells, ``SIGNOFF PASS``
   * - Release 2.0 release run
     - ``1b6447b``
     - top
     - whole and release sign-off runs, both grades
     - +160.9 (900 MHz), +53.3 (1 GHz), sign-off
     - 0
     - +8.9, sign-off
     - 0
     - 0
     - 24,598 placed cells, ``SIGNOFF PASS``
   * - SRAM clock feed trial
     - ``b0d6e8b`` with a changed ``cts.tcl``
     - both
     - route (not released, not read for setup)
     - 
     - 
     - +8.9 (top)
     - 
     - 
     - top 2,031 hold buffers against 2,045
   * - Release 2.0.1 top layout
     - ``eb1e25c``
     - top
     - route
     - +52.4 (1 GHz, flow); +160.2 / +52.6 sign-off
     - 0
     - +4.4, sign-off
     - 
     - 0
     - sign-off ``electrical`` failed: 65 ports driven through the port multiplexer
   * - Release 2.0.1 top layout
     - ``258e6f0``
     - top
     - route (stopped)
     - 
     - 
     - 
     - 
     - 
     - route stage stopped on a port-driven ``scan_en`` net
   * - Release 2.0.1 top layout
     - ``47794a5``
     - top
     - route
     - +63.3 (1 GHz, flow); +172.9 / +65.3 sign-off
     - 0
     - +6.8, sign-off
     - 
     - 0
     - passed ``slack`` and ``electrical``
   * - Release 2.0.1 top layout
     - ``c3ff290``
     - top
     - route
     - +41.7 (1 GHz, flow); +146.7 / +39.1 sign-off
     - 0
     - +11.7, sign-off
     - 
     - 0
     - sign-off ``crossings`` failed on the acknowledge flops
   * - Release 2.0.1 top layout
     - ``ea8d4d5``
     - top
     - route
     - +62.2 (1 GHz, flow)
     - 0
     - +9.4, flow
     - 
     - 0
     - sign-off ``crossings`` failed on the reset bridge's output
   * - Release 2.0.1 release run, first clone
     - ``9f9dea4``
     - both
     - whole sign-off runs, both grades; release runs of the tile and of the top at 900 MHz
     - tile +156.8 / +49.2, top +155.1 / +47.5, sign-off
     - 0
     - tile +6.4, top +11.1, sign-off
     - 0
     - 0
     - tile 30,561, top 25,261 placed cells; ``SIGNOFF PASS`` but the two 1 GHz whole runs (memory, and the failed tile report); cut off by the machine's shutdown
   * - Release 2.0.1 release run, second clone
     - ``886321b``
     - both
     - layouts rebuilt, all four release runs
     - the same figures, sign-off
     - 0
     - the same, sign-off
     - 0
     - 0
     - four ``SIGNOFF PASS`` (29, 29, 31, 31 checks)
   * - Release 2.0.2 top layout, first mend
     - ``df37044``
     - top
     - route
     - +42.0 (1 GHz, flow); +149.6 / +42.0 sign-off
     - 0
     - +7.2, sign-off
     - 
     - 0
     - sign-off ``crossings`` failed on the request stage's feedback
   * - Release 2.0.2 top layout
     - ``ee92be2``
     - top
     - route, whole sign-off runs of the top at both grades
     - +46.3 (1 GHz, flow); +154.0 / +46.4 sign-off
     - 0
     - +11.0, sign-off
     - 0
     - 0
     - 25,865 placed cells (17,814 after synthesis); ``SIGNOFF PASS`` (30 checks each)
   * - Release 2.0.2 release run
     - ``d789005``
     - both
     - layouts rebuilt in a fresh clone, all four release runs
     - tile +156.8 / +49.2, top +154.0 / +46.4, sign-off
     - 0
     - tile +6.4, top +11.0, sign-off
     - 0
     - 0
     - four ``SIGNOFF PASS`` (29, 29, 31, 31 checks); figures equal to the whole runs'
   * - Release 2.0.3 top layout, whole runs before the tile's
     - ``30a1cfc``
     - top
     - route, whole sign-off runs of the top at both grades
     - +40.2 (1 GHz, flow); +152.1 / +44.5 sign-off
     - 0
     - +8.2, flow; +6.0, sign-off
     - 0
     - 0
     - 24,681 placed cells (17,936 after synthesis); ``SIGNOFF FAIL`` on ``levels`` only (the tile's reports predated the RTL change)
   * - Release 2.0.3 whole runs
     - ``30a1cfc``
     - both
     - whole sign-off runs, the tile's first, both grades
     - tile +156.8 / +49.2, top +152.1 / +44.5, sign-off
     - 0
     - tile +6.4, top +6.0, sign-off
     - 0
     - 0
     - four ``SIGNOFF PASS`` (28, 28, 30, 30 checks); hand-off read-back fails on the top's setup at SS (-3.1 ps)
   * - Release 2.0.3 release run
     - ``14b45fc``
     - both
     - layouts rebuilt in a fresh clone, all four release runs
     - tile +156.8 / +49.2, top +152.1 / +44.5, sign-off
     - 0
     - tile +6.4, top +6.0, sign-off
     - 0
     - 0
     - four ``SIGNOFF PASS`` (29, 29, 31, 31 checks); figures equal to the whole runs'; hand-off read-back fails on the top's setup at SS (-3.1 ps)
