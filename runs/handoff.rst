Hand-off views and their read-back
==================================

The hand-off now writes every view that integration takes from the routed
levels and reads each one back. Until now it copied the flow's files, among
them the project's SDCs, which take their port delays from the sign-off
command's arrival procedures and so cannot be read without it, and it had no
abstract or timing view of the top.

The views were made from the routed layouts in ``build/`` (tile DEF sha256
``1a8c1448fca8...``, top ``9b96cfcce5b9...``), whose sign-off slacks equal
those of the recorded sign-off runs. The layouts were not rebuilt: the
routed databases, GDS and tile views were marked old (``make -o``), and the
read-back ran in a work folder of its own:

.. code-block:: text

   make check-handoff HANDOFF_WORK=build/h_handoff HANDOFF_SIGNOFF=build/h_handoff/signoff \
        HANDOFF_VT_MIX=build/h_handoff/vt_mix.rpt -o build/corr_tile/pnr/5_route.odb ...
   make test-handoff HANDOFF_TESTS=build/h_handoff/tests -o build/corr_tile/pnr/5_route.odb

The sign-off figures come from ``signoff run signoff/<block>.toml --only
slack -j 2 --out build/h_handoff/signoff/<block>`` on the same layouts, and
the Vt-mix report from ``make vt-mix VT_REPORT=build/h_handoff/vt_mix.rpt``.
The whole ``check-handoff`` took 80 s.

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
     - 29,130 and 32,047 instances, no fill or tap
   * - ``l2c_corr_physical.v``, ``corr_tile_physical.v``
     - router, ``read_verilog`` and ``link_design``
     - 554,443 and 185,743 instances, of which 525,313 and 153,696 fill and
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
copy's single pin costs at most 0.7 ps.

Each copy is timed three ways in the router, one corner a session: with the
hand-off SPEF, with the SPEF that sign-off extracted, and, as the reference
in the same timer, the project's constraints through the arrival procedures
with sign-off's SPEF. The check fails where the copy is more than 3 ps from
that reference, or from sign-off unless the reference misses sign-off as
well.

.. list-table:: Worst slack (ps), setup at SS and hold at FF
   :header-rows: 1

   * - Level, mode, check
     - Copy, hand-off SPEF
     - Flow's routed report
     - Copy, sign-off SPEF
     - Constraints, sign-off SPEF
     - Sign-off
   * - tile, func, setup
     - 64.9
     - 64.9
     - 69.6
     - 69.6
     - 70.9
   * - tile, func, hold
     - 12.2
     - 11.4
     - 13.1
     - 13.5
     - 13.5
   * - tile, shift, setup
     - 6,435.6
     - 
     - 6,437.1
     - 6,437.8
     - 6,465.3
   * - tile, shift, hold
     - 12.2
     - 
     - 13.1
     - 13.5
     - 13.5
   * - top, func, setup
     - 55.8
     - 55.8
     - 61.8
     - 61.8
     - 62.6
   * - top, func, hold
     - 11.6
     - 4.5
     - 14.6
     - 14.6
     - 14.7
   * - top, shift, setup
     - 153.0
     - 
     - 151.8
     - 151.8
     - 152.0
   * - top, shift, hold
     - 11.6
     - 
     - 14.6
     - 14.6
     - 14.7

The flow's report (``5_route_timing.rpt``) covers ``func`` only. Three gaps
need explaining:

- Hand-off SPEF against sign-off, 6 to 7 ps of setup. Sign-off extracts the
  same database again, with its own via resistances, and its slack is the
  better. With sign-off's SPEF the copy comes within 1.3 ps.
- The flow's top hold at FF, 4.5 ps against 11.6 ps. The flow reports all
  corners from one session, while sign-off and the read-back time each
  corner alone.
- The tile's setup in ``shift``, 28.2 ps below sign-off, at ``scan_out[2]``.
  The project's constraints give the same in the router, so the copy is not
  the cause. The router takes the early clock arrival at the reference pin
  for an output's setup check, less the common path, where sign-off takes
  the late one:

  .. code-block:: text

     router:    0.5 10197.3 ^ u_dump_unit.bin_new[27]$_DFFE_PP_/CLK
                6.9  9904.2   clock reconvergence pessimism
                     6437.1   slack (MET)
     sign-off:      10.2325 ^ u_tile_if.evt_data[9]$_SDFFE_PP0P_/CLK
                     6.4653   slack (MET)

  The read-back records this as a note. OpenROAD's timer, which sign-off
  uses, could not stand in for the router here. On the routed DEF with the
  kit's Liberty it found no path to ``scan_out[2]`` at all in ``shift``,
  because its flop sits behind a clock gate whose test enable is held at 1.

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

- ``make handoff`` as a whole was not run, since its ``final-l2c_corr`` and
  ``vt-mix`` prerequisites would have rebuilt the layouts and report in use. Only the
  views and the read-back were built.
- The SDCs were not read in a timer other than the router's, and no third
  timer was compared.
- The top's Liberty views were not compared with flat timing. The router
  warns that they leave out the path exceptions with ``-to``, the crossing
  bounds, so they may be slightly tight.
- The GDS was not checked with the memory's own SRAM layouts in place, and
  the LEF pins were not compared with the GDS pin shapes.
