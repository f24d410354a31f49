Scan chains stitched by clock leaf
==================================

The routed layouts of commit ``b541767`` held 3,057 hold buffers in the tile
and 5,887 at the top. We traced each buffer to the pin it delays. 1,811 of
the tile's and 4,665 of the top's sat between one flop's QN and the next
flop's SI, or between ``scan_in`` and the first SI. Most of the rest delay
functional data pins.

Cause
-----

The chains are stitched by location after the first global placement,
before the clock tree exists. The tree builder then groups the same flops
into leaves of its own, and 2,659 of the tile's 6,705 flop-to-flop links
(4,566 of 6,476 at the top) joined two different leaves. We took the hold
buffers out of the tree stage's database (``4_cts.odb``), read the shift
SDC, estimated the wires from placement and timed every SI pin at FF:

.. list-table::
   :header-rows: 1

   * - Level
     - Links
     - Count
     - Median slack (ps)
     - Worst (ps)
     - Under the 20 ps margin
   * - ``corr_tile``
     - one leaf
     - 4,046
     - +28.4
     - +13.6
     - 39
   * - ``corr_tile``
     - two leaves
     - 2,659
     - +18.2
     - -9.8
     - 1,564
   * - ``l2c_corr``
     - one leaf
     - 1,910
     - +26.1
     - +12.0
     - 24
   * - ``l2c_corr``
     - two leaves
     - 4,566
     - +14.0
     - -12.8
     - 3,903

The functional SDC gives the same figures, because the SI pins keep their
hold checks with ``scan_en`` held low and the clock gates pass the clock in
both modes. Two effects take the slack of a link between leaves:

- Skew between branches. A flop behind a clock gate is clocked through the
  gate and a leaf buffer below it, up to 30 ps after a flop on an ungated
  leaf. At the top most failing links joined the leaves of two different
  clock gates (275 of the 298 that still failed after a first reordering by
  leaf alone).
- Derates on the clock paths past their common part. A link within one leaf
  gets the whole early and late difference back as reconvergence credit,
  where a link between leaves gets a few picoseconds.

The worst link of the tile shows both (times in ps at FF, shift mode):

.. list-table::
   :header-rows: 1

   * - Link
     - Launch clock
     - QN
     - Capture clock
     - Credit
     - SI hold
     - Slack
   * - ``u_tile_if.evt_shown`` to ``u_dump_unit.held_code_phase[31]``, ungated
       leaf to the leaf under ``u_held_gate``
     - 112.5
     - 31.6 (LVT)
     - 142.7
     - 3.6
     - 6.8
     - -9.8
   * - ``u_chan_seq.next_m[1]`` to ``next_m[0]``, one leaf
     - 113.5
     - 42.5
     - 131.1
     - 17.3
     - 6.0
     - +28.4

The SI hold time (6 to 9 ps), the 8 ps uncertainty and the QN delay (about
32 ps for an LVT flop, 40 to 43 ps for RVT) leave a link within a leaf above
the 20 ps hold margin of the repair. The margin is not larger than needed.
The route stage repairs to it on the global routes' parasitics, and
extraction then took up to 15.5 ps of it at the top (+20.0 ps after the
repair, +4.5 ps routed) and 8.5 ps in the tile (+19.9 ps, +11.4 ps). The
margin stays as it is.

Fix
---

The clock tree stage stitches the chains again once the tree stands, before
the port buffers and the timing repair. Each chain keeps its first and last
flop, with their buffered wires to the ports, its length and its clock
domain. The flops between are dealt into strips by the x of their clock
gate, or of their leaf where no gate is. A chain runs out over one half of
its strip and back over the other, group by group, and through each group
leaf by leaf. Within a leaf the order is the nearest neighbour next, then
shortened by reversing sections. The placement stage still stitches by
location, so that placement repair and the shift simulation of the placed
netlist see whole chains. Buffers that placement repair had put on an SI net
that the new order leaves without loads are removed.

After the fix, timed the same way, 6,445 of the tile's links lie within one
leaf and 260 join two (78 of them under the margin). At the top 5,951 lie
within one leaf and 542 join two (149 under the margin).

Results
-------

Hold buffers are counted in the routed database (``hold*`` instances), with
the count of the tree stage and of the route stage after the plus. Cells are
the placed standard cells without fill, and area is that of all cells but
fill. Scan hold buffers are those whose delayed pin is an SI pin. Setup is
at SS and hold at FF. The first setup and functional hold figures are the
route stage's report, the shift hold figure is the router's on the routed
database with the shift SDC and the same extracted parasitics, and the
sign-off figures are from ``signoff run ... --only slack,electrical``, which
found the same hold slack in both modes. Power is at TT, from the router's
``report_power`` on the routed database with its extracted parasitics, with
``scan_en`` and ``test_mode`` held at their mode's value. Other nets take the
router's default activity in functional mode and 0.5 toggles a clock in
shift. The tile's power was also taken on the sign-off workload
(``--only power``).

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Hold buffers
     - Scan hold buffers
     - Cells
     - Cell area (um2)
     - Hold buffer area (um2)
     - Power func / shift (mW)
     - Workload power (mW)
     - Setup (ps)
     - Hold func / shift (ps)
   * - ``corr_tile``
     - before
     - 3,057 (2,910 + 147)
     - 1,811
     - 33,302
     - 6,931 (60%)
     - 249.2
     - 15.86 / 4.53
     - 24.63
     - +64.9, +70.9 (sign-off)
     - +11.4 / +12.2, +13.5 (sign-off)
   * - ``corr_tile``
     - after
     - 1,573 (1,506 + 67)
     - 191
     - 31,821
     - 6,818 (59%)
     - 134.1
     - 15.89 / 4.50
     - 24.60
     - +62.7, +83.0 (sign-off)
     - +11.5 / +12.3, +12.9 (sign-off)
   * - ``l2c_corr``
     - before
     - 5,887 (5,100 + 787)
     - 4,665
     - 34,343
     - 64,561 (75%)
     - 475.0
     - 16.64 / 6.21
     - not run
     - +55.8, +62.6 (sign-off)
     - +4.5 / +11.6, +14.7 (sign-off)
   * - ``l2c_corr``
     - after
     - 1,289 (750 + 539)
     - 209
     - 29,836
     - 64,202 (75%)
     - 105.7
     - 16.80 / 6.05
     - not run
     - +53.5, +59.0 (sign-off)
     - +19.0 / +19.0, +18.0 (sign-off)

The tile keeps its outline of 134.46 x 89.64 um, so the 113 um2 it freed
are margin. Both levels routed with no overflow and no violation, and both
passed the floorplan check. The route stage's timing report of the tile
reads::

    ss  setup worst     62.7 ps  total        0.0 ps
    ff  hold  worst     11.5 ps  total        0.0 ps

The tree stage logs the restitch, at the top::

    scan: clk_core, 6209 flops in 12 chains by leaf
    scan: clk_smp, 184 flops in 1 chains by leaf
    scan: clk_ring, 160 flops in 1 chains by leaf
    scan: 6 buffers left without loads removed

The chains kept their lengths: 12 of 559 or 560 flops in the tile, and at
the top 12 of 517 or 518 on ``clk_core``, 184 on ``clk_smp`` and 160 on
``clk_ring``. ``make scan-sim-corr_tile`` passed 12 chains and
``make scan-sim-l2c_corr`` 62. The same bench, built from
``scripts/scan_shift.py bench`` with the routed netlists (``6_final.v`` of
both levels) in place of the placed ones, also passed 12 and 62 chains, and
it failed chain 3 of the routed tile netlist after ``scan_shift.py break``.
``make test-scan-sim`` still fails its broken chain.

The chains got longer, from 11.2 to 12.6 mm of wire in the tile and from
20.3 to 34.0 mm at the top, where the leaves are sparse and the leaves of
the clock gates overlap. The routed wire grew 2.5% in the tile (170.5 to
174.8 mm) and 0.4% at the top (505.5 to 507.7 mm).

Runs
----

The before figures are from the layouts of commit ``b541767``, and the
after figures from a copy of that build folder, run again with
``make final-corr_tile`` and ``make final-l2c_corr``.
The top was synthesized again against the new tile views (17,123 cells
against 17,035), so its figures also hold a new netlist. Sign-off ran with
``signoff run signoff/corr_tile.toml --only slack,electrical -j 2 --out
build/signoff/scan_tile`` and the same for the top. The before runs
pointed ``-D build=`` at a copy of the earlier layouts, and the power runs
used ``--only power``.

Open and unchecked
------------------

- ``make scan-sim-*`` simulated the placed netlist, whose interior chain
  order the tree stage changes. It now takes the routed netlist
  (``flow/scan.mk``), and the stitching stamp joins the tree stage's inputs.
- 191 scan hold buffers remain in the tile and 209 at the top, on links
  between leaves and on a few links within a leaf from an LVT flop. The
  order between leaves does not yet look at their clock arrival.
- Most remaining hold buffers delay functional pins. In the tile 878 sit on
  paths from input ports, whose minimum input delay is 0 at the mean clock
  arrival, and 149 before SRAM pins. At the top 458 sit before SRAM pins,
  against 344 before, with the new netlist. These are untouched.
- The hold buffers drew little power: in the tile 0.09 mW of the
  functional figure before and 0.08 mW after, and 0.13 and 0.07 mW in
  shift; at the top 0.05 and 0.03 mW, and 0.24 and 0.06 mW in shift. The
  totals therefore moved little, and the workload power of the tile fell by
  only 0.02 mW. The tree stage's setup repair also took back fewer LVT cells
  in the tile this time (3,832 LVT cells other than fill, against 3,083).
- Left at the default activity, ``scan_en`` carries the chains' toggles into
  the functional power figure (57.4 against 60.1 mW on the same cells right
  after the tree, before and after the restitch), so the figures above hold
  it at its value.
- Not run: the whole sign-off of either level, flat timing across the
  hierarchy, the top's workload power, DRC and LVS of the new GDS, and
  equivalence.
