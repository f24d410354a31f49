Releases
========

Release 1.1
-----------

Release 1.1 was built from commit ``4533019`` in a fresh clone, with an
empty ``build/`` (a link to an empty cache folder) and an empty HOME. Four
steps ran in this order, the last two side by side:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                                          2,494 s
   signoff run signoff/corr_tile.toml --release                                   585 s
   make handoff                                                                    128 s
   signoff run signoff/l2c_corr.toml --release --out build/signoff/l2c_corr_release  1,153 s

``make signoff`` built release 1.0's layout from the frozen sources, checked
it against release 1.0's checksums, synthesized the patched RTL, ran the ECO
stage (``runs/eco_1_1.rst``), the two whole sign-off runs, which wrote their
figures to ``runs/signoff.csv``, and the project's own checks.

.. code-block:: text

   SIGNOFF PASS corr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 32 passed; not applicable: antenna, rebuilt

The first two lines are the whole runs of ``make signoff`` and the last two
the ``--release`` runs. ``signoff/pending`` was empty. The project's own
checks in the same run:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 40 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 72.15 ps hold 41.32 ps
   FF setup 381.36 ps hold 12.89 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed

The read-back of the hand-off passed 47 checks with two notes, the tile's
timer differences of release 1.0. Of the handed-off files, the top's LEF,
every tile view and ``tech_setup.py`` are byte for byte those of release
1.0 (the GDS by its digest with the dates left out); the top's GDS,
netlists, SPEF, Liberty and SDCs are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``
     - ``l2c_corr``
   * - Setup slack at SS, sign-off
     - +83.0 ps
     - +72.2 ps
   * - Hold slack at FF, sign-off
     - +12.9 ps
     - +4.8 ps
   * - Cells after synthesis
     - 27,282
     - 17,208
   * - Placed cells, fill and taps apart
     - 30,563
     - 24,827
   * - Functional cells in LVT
     - 12.4%
     - 7.2% (11.5% in the whole block)
   * - Power on the workload, TT
     - 25.4 mW
     - 137.6 mW, tiles and SRAMs included
   * - Static IR drop
     - 0.34%
     - 1.38% VDD, 1.52% VSS
   * - Coverage, lines and branches
     - 98.6%, 98.5%
     - 99.0%, 98.6%
   * - Mutants, all and control
     - 87%, 85%
     - 90%, 85%
   * - Bench simulation, twelve runs
     - 20.9 s
     - 17.7 s

The CI script ran in its own fresh clone of the same commit with an empty
HOME (``ci: 18 passed, 0 failed``). It started nine minutes before the
release run and ended eleven minutes into it, so the tile's bench in the
whole run had CI's top synthesis and early sign-off running beside it.

Release 1.0
-----------

The release was built from commit ``ad7500c`` in a fresh clone, with an
empty ``build/`` (a link to an empty cache folder) and an empty HOME. Four
steps ran in this order, the last two side by side:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                                          2,407 s
   signoff run signoff/corr_tile.toml --release                                   682 s
   make handoff                                                                     83 s
   signoff run signoff/l2c_corr.toml --release --out build/signoff/l2c_corr_release  1,128 s

``make signoff`` rebuilt the technology set-up, both syntheses and both
layouts to GDS in about six minutes, then ran the two whole sign-off runs,
which wrote their figures to ``runs/signoff.csv``, and the project's own
checks. The release runs held those figures to the record. The top's release
run wrote to a folder of its own so that the hand-off read-back could use
the whole run of ``make signoff`` at the same time.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS corr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the whole runs of ``make signoff`` and the last two
the ``--release`` runs, whose ``record`` check passed. ``signoff/pending``
was empty. The excerpts in ``runs/signoff/`` are from the whole runs.

Own checks
~~~~~~~~~~

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 38 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 72.15 ps hold 41.32 ps
   FF setup 382.19 ps hold 12.89 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed

Figures against the README
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``
     - ``l2c_corr``
   * - Setup slack at SS, sign-off
     - +83.0 ps
     - +72.2 ps
   * - Hold slack at FF, sign-off
     - +12.9 ps
     - +6.2 ps
   * - Flat timing, setup SS and hold FF
     - 
     - +72.2 ps and +12.9 ps
   * - Cells after synthesis
     - 27,282
     - 17,123
   * - Placed cells, fill and taps apart
     - 30,563
     - 24,589
   * - Power on the workload, TT
     - 25.4 mW
     - 137.6 mW, tiles and SRAMs included
   * - Static IR drop
     - 0.34%
     - 1.38% VDD, 1.52% VSS
   * - Coverage, lines and branches
     - 98.5% and 98.4%
     - 99.0% and 98.5%
   * - Mutants caught, all and control
     - 86.7% and 85%
     - 86.7% and 85%
   * - Bench simulation (``rtl_simulation_s``)
     - 26.6 s, 28.8 s in the release run
     - 35.1 s
   * - DRC windows, judged markers
     - 36 of 126, 0
     - 177 of 882, 0
   * - LVT share of functional cells
     - 12.4%
     - 7.5% (11.5% for the whole block)

The figures agreed with the README's table of release 1.0. The whole block
placed 146,841 cells (4 x 30,563 + 24,589), 21% over the specification's
estimate of about 121,000; after synthesis it held 126,251.

Hand-off
~~~~~~~~

``make handoff`` wrote 21 files to ``build/handoff/`` and read each back
(``runs/handoff.rst``): for both levels the GDS, LEF, Liberty at SS and FF,
the netlist with and without fill and taps, the SPEF and one SDC for each
mode, besides ``tech_setup.py``, ``vt_mix.rpt`` and ``readback.rpt``.

Not run
~~~~~~~

- The CI script ran in its own fresh clone of the same commit during the
  tile's whole run and the start of the top's (``ci: 17 passed, 0
  failed``), so the bench times of those runs were taken under that load.
- The DRC deck ran on the windows that each run drew (36 of 126 and 177 of
  882), not on the whole die.
