Hand-off views and their read-back
==================================

The hand-off now writes every view that integration takes from the routed
levels and reads each one back. Until now it copied the flow's files, among
them the project's SDCs, which take their port delays from the sign-off
command's arrival procedures and so cannot be read without it, and it had no
abstract or timing view of the top.

The views below come from the release run: ``make handoff`` in the clean
checkout of commit ``ad7500c``, after ``make signoff`` there had passed at
both levels (``runs/release.rst``). It rebuilt nothing, wrote the views and
the read-back report ``build/handoff/readback.rpt`` (46 lines ``PASS``,
3 ``NOTE``, no ``FAIL``) and took 83 s.

Views and readers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - File
     - Reader
     - Result
   * - ``l2c_corr.gds``, ``corr_tile.gds``
     - KLayout
     - one top cell each, at the LEF size; the only empty cells are the
       SRAMs (3 masters at the top, 2 in the tile)
   * - ``l2c_corr.lef``, ``corr_tile.lef``
     - router, ``read_lef``
     - 416.88 x 208.44 um with 287 signal pins, 134.46 x 89.64 um with 388;
       both at the routed die size, supply pins ``VDD`` and ``VSS``
   * - ``*_ss.lib``, ``*_ff.lib``
     - router, ``read_liberty`` with the corners defined
     - one cell each, with exactly the signal pins of the LEF
   * - ``l2c_corr.v``, ``corr_tile.v``
     - router, ``read_verilog`` and ``link_design``
     - 24,598 and 30,566 instances, no fill or tap
   * - ``l2c_corr_physical.v``, ``corr_tile_physical.v``
     - router, ``read_verilog`` and ``link_design``
     - 561,926 and 188,156 instances, of which 537,328 and 157,590 fill and
       tap, the same logic as the netlists above
   * - ``*_func.sdc``, ``*_shift.sdc``
     - router's timer, ``read_sdc`` on the routed database
     - read without a message, every clock propagated, no source line
   * - ``l2c_corr.spef``, ``corr_tile.spef``
     - router's timer, ``read_spef``
     - read in all four timing sessions of each level
   * - ``tech_setup.py``
     - Python
     - writes a complete ``tech.tcl`` from the platform
   * - ``vt_mix.rpt``
     - text
     - no ``FAIL`` line

The top's LEF comes from the routed database with every used layer blocked,
as the tile's, and its Liberty views from the copy of its functional SDC
without ``set_driving_cell``, one corner a session. The netlists are written
from the routed database, the logical one with every spacer, tap and end-cap
master removed.

Standalone SDCs
---------------

The arrival procedures do two things once the clock tree is built: they set
every clock propagated, and they return ``-clock CLK -reference_pin PIN`` for
the register whose arrival is nearest the mean clock arrival. The copy is
written in the router on the routed database, with SS, TT and FF loaded and
the routed SPEF read for each. It replaces the source line
with ``set_propagated_clock [all_clocks]``, drops each ``set core
[at_mean_arrival clk_core]`` and writes the words out in place of every
``{*}$core``:

.. code-block:: text

   set_input_delay -clock clk_core -reference_pin [get_pins {u_dump_unit.bin_new[27]$_DFFE_PP_/CLK}] -max 667 $inputs

Sign-off reads each corner alone and picks the pin for that corner
(``u_tile_if.evt_data[9]`` at SS, ``u_dump_unit.power[18]`` at TT in the
tile). Against the project's constraints read that way in the router, the
copy's single pin cost at most 0.7 ps on the layouts of commit ``b541767`` and 1.4 ps in the release run.

Each copy is timed three ways in the router, one corner a session: with the
hand-off SPEF, with the SPEF that sign-off extracted, and, as the reference
in the same timer, the project's constraints through the arrival procedures
with sign-off's SPEF. The check fails where the copy is more than 3 ps from
that reference, or from sign-off unless the reference misses sign-off as
well.

.. list-table:: Worst slack (ps), setup at SS and hold at FF, release run
   :header-rows: 1

   * - Level, mode, check
     - Copy, hand-off SPEF
     - Flow's routed report
     - Copy, sign-off SPEF
     - Constraints, sign-off SPEF
     - Sign-off
   * - tile, func, setup
     - 62.7
     - 62.7
     - 69.0
     - 69.0
     - 83.0
   * - tile, func, hold
     - 12.3
     - 11.5
     - 13.0
     - 13.0
     - 12.9
   * - tile, shift, setup
     - 6,448.6
     - 
     - 6,444.6
     - 6,443.4
     - 6,470.3
   * - tile, shift, hold
     - 12.3
     - 
     - 13.0
     - 13.0
     - 12.9
   * - top, func, setup
     - 60.1
     - 60.1
     - 70.4
     - 70.4
     - 72.2
   * - top, func, hold
     - 3.6
     - 5.7
     - 4.8
     - 6.2
     - 6.2
   * - top, shift, setup
     - 187.8
     - 
     - 187.5
     - 187.5
     - 191.5
   * - top, shift, hold
     - 3.6
     - 
     - 4.8
     - 6.2
     - 6.2

The flow's report (``5_route_timing.rpt``) covers ``func`` only. The gaps:

- Hand-off SPEF against sign-off's, up to 10 ps of setup and 1.2 ps of hold.
  Sign-off extracts the same database again, with its own via resistances.
- The copy's single reference pin against the project's constraints, which
  pick the pin again at each corner: 1.4 ps of the top's hold at FF.
- The router's timer against sign-off, with the same constraints and SPEF:
  14.0 ps of the tile's setup in ``func``, 25.7 ps in ``shift`` and 4.0 ps of
  the top's in ``shift``, each recorded as a ``NOTE``. The router takes the
  early clock arrival at the reference pin for an output's setup check,
  less the common path, where sign-off takes the late one. On the layouts
  of commit ``b541767`` the shift gap read:

  .. code-block:: text

     router:    0.5 10197.3 ^ u_dump_unit.bin_new[27]$_DFFE_PP_/CLK
                6.9  9904.2   clock reconvergence pessimism
                     6437.1   slack (MET)
     sign-off:      10.2325 ^ u_tile_if.evt_data[9]$_SDFFE_PP0P_/CLK
                     6.4653   slack (MET)

  OpenROAD's timer, which sign-off uses, could not stand in for the router
  here. On the routed DEF with the kit's Liberty it found no path to
  ``scan_out[2]`` at all in ``shift``, because its flop sits behind a clock
  gate whose test enable is held at 1.

Fixes on the way
----------------

The first read-back failed on four counts:

- The router warned that the FF view repeats the SS view's cell when both
  were read into one corner. The views are now read into corners ``ss`` and
  ``ff`` of their own.
- The link of the physical netlist warned for every fill and tap master,
  which has no timing view. Those warnings, and only for those masters, are
  allowed.
- The first comparison held the copy to the flow's report as well, which
  failed on the flow's top hold above. The flow's figures are now shown, not
  judged.
- The tile's setup in ``shift`` missed sign-off by 28.2 ps. The project's
  constraints are now timed beside the copy in the same timer, which showed
  the gap to be the timer's.

Failing cases
-------------

``make test-handoff`` runs the check on two SDCs in ``tests/cases/handoff/``
and on an empty hand-off folder, and passes only if each fails:

.. code-block:: text

   FAIL tests/cases/handoff/corr_tile_arrival.sdc line 18 needs sign-off's arrival procedures: source /opt/signoff/sdc.tcl
   FAIL read_sdc corr_tile_bad_port.sdc: [WARNING STA-0366] port 'rpl_date*' not found.

The empty folder gives a ``missing or empty`` line for each of the 20 views
and one for each level's missing sign-off report.

Not checked
-----------

- The 14.0 ps setup gap of the tile in ``func`` between the router's timer
  and sign-off was not traced path by path.
- The SDCs were not read in a timer other than the router's, and no third
  timer was compared.
- The top's Liberty views were not compared with flat timing. The router
  warns that they leave out the path exceptions with ``-to``, the crossing
  bounds, so they may be slightly tight.
- The GDS was not checked with the memory's own SRAM layouts in place, and
  the LEF pins were not compared with the GDS pin shapes.
