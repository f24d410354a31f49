Releases
========

Release 2.0.3
-------------

Release 2.0.3 keeps release 2.0's tile and lays the top out again from its
mended RTL (``runs/fix_2_0_3.rst``). The whole runs of both levels were made
in the working checkout at ``30a1cfc`` with ``--record``, the tile's before
the top's (``runs/signoff/NAME.txt``). The release run was made in a fresh
clone with an empty ``build/`` (a link to an empty cache folder) and an
empty HOME. Its layouts were built at ``30a1cfc``; the clone then moved to
``14b45fc``, which adds only records and documents, and stayed there from
its first sign-off run to its last. At most two sign-off runs went at a
time, each with ``-j 6``, the tile's before the top's. The steps, with their
wall times:

.. code-block:: text

   make final-corr_tile, make final-l2c_corr                                    90 s, 164 s
   make vt-mix fourstate reset-domains scan-sim-corr_tile scan-sim-l2c_corr    47 s
   make resets-periods resets-powerup resets-trace                             245 s
   signoff run signoff/corr_tile.toml --release -j 6 --out build/signoff/corr_tile             905 s
   signoff run signoff/corr_tile_1ghz.toml --release -j 6 --out build/signoff/corr_tile_1ghz   895 s (beside the last)
   signoff run signoff/l2c_corr.toml --release -j 6 --out build/signoff/l2c_corr               2,137 s
   signoff run signoff/l2c_corr_1ghz.toml --release -j 6 --out build/signoff/l2c_corr_1ghz     2,136 s (beside the last)
   make targets targets-1ghz flat-timing flat-timing-1ghz                      161 s (side by side)
   make handoff                                                                118 s (exit 2: read-back FAIL)
   make pins-compare, make handoff-sums                                        a few seconds

.. code-block:: text

   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS l2c_corr_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure that the four release runs print equals the one of the whole
run of the same configuration (``record``: 19 of 19 items at the tile, 21
of 21 at the top), and ``signoff/pending`` is empty. The excerpts in
``runs/signoff/NAME_release.txt`` are the release runs'. The layouts in the
clone equal those of the working checkout (the same sums of both DEFs, the
top's netlist and the tile's LEF). The project's own checks in the clone:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured                  (900 MHz; IR 0.24 + 0.97 = 1.21 %)
   targets: 11 passed, 0 failed, 0 not measured                  (1 GHz; IR 0.27 + 1.07 = 1.34 %)
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 40 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 111.44 ps hold 30.35 ps                              (flat, 900 MHz)
   FF setup 314.23 ps hold 10.18 ps
   SS setup 3.84 ps hold 30.35 ps                                (flat, 1 GHz)
   FF setup 206.63 ps hold 10.18 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed
   resets at 0.5, 0.75, 0.95, 1.0, 1.001, 1.05, 1.111, 1.25, 1.5 and 2.0 ns: BENCH PASS in both simulators, no monitor error
   power-up from random flop values, eight seeds and release orders: BENCH PASS
   resets trace: four windows with trace lines, BENCH PASS

The flat worst setup path at both grades is ``meas_ready`` to the
measurement output register, read against a tile register as the port
reference (``runs/fix_2_0_3.rst``, Whole runs).

The read-back of the hand-off failed 2 of its 64 items; 60 passed and the
tile's two ended with the notes of the earlier releases. Both failures are
the top's setup at SS with the handed-off SDCs, whose port budgets count
from a reference register chosen with every corner loaded:

.. code-block:: text

   FAIL build/handoff/l2c_corr/l2c_corr_func.sdc [router timer] func setup SS 149.0 ps, sign-off 152.1 ps, -3.1 ps is more than 3.0 ps
   FAIL build/handoff/l2c_corr/l2c_corr_func_1ghz.sdc [router timer] func_1ghz setup SS 41.4 ps, sign-off 44.5 ps, -3.1 ps is more than 3.0 ps

The project's constraints give 151.1 and 43.5 ps in that timer, and hold at
FF reads 6.6 ps with the handed-off SDCs, as in sign-off. ``make
pins-compare`` printed:

.. code-block:: text

   PASS build/handoff/corr_tile/corr_tile.lef: outline, 390 pins, their order, directions, layers and shapes as in tests/cases/pins_1_2_1_corr_tile.txt
   PASS build/handoff/l2c_corr/l2c_corr.lef: outline, 289 pins, their order, directions, layers and shapes as in flow/l2c_corr/ports.txt

The checksums of every handed-off view are in ``runs/handoff_2_0_3.sha256``.
Every tile view has release 2.0.2's sum except the SPEF, whose sum includes
its date line, and so has the top's LEF; the top's other views are new.

``bash .ci/run`` in another fresh clone at ``14b45fc``, with an empty
``build/`` and an empty HOME, beside the last steps of the release run:
``ci: 21 passed, 0 failed`` in 924 s. Later commits change ``README.rst``
and ``runs/`` only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``, 900 MHz
     - ``corr_tile``, 1 GHz
     - ``l2c_corr``, 900 MHz
     - ``l2c_corr``, 1 GHz
   * - Setup at SS, hold at FF
     - +156.8, +6.4 ps
     - +49.2, +6.4 ps
     - +152.1, +6.0 ps
     - +44.5, +6.0 ps
   * - Power on the workload at TT
     - 19.6 mW
     - 21.8 mW
     - 102.5 mW, whole block
     - 113.1 mW, whole block
   * - Static IR drop
     - 0.24%
     - 0.27%
     - 0.97%
     - 1.07%
   * - Cells placed (synthesis)
     - 30,561 (27,957)
     - the same
     - 24,681 (17,936)
     - the same

Release 2.0.2
-------------

Release 2.0.2 keeps release 2.0's tile and lays the top out again from its
mended RTL (``runs/fix_2_0_2.rst``). The whole runs of both levels were made
in the working checkout with ``--record`` (the tile's at ``11d6034``, the
top's at ``ee92be2``; ``runs/signoff/NAME.txt``). The release run was made in
a fresh clone at commit ``d789005`` with an empty ``build/`` (a link to an
empty cache folder) and an empty HOME, the clone staying at that commit from
its first sign-off run to its last; its layouts had been built at
``11d6034`` and the top's again at ``ee92be2``, the commit of the last RTL
change. At most two sign-off runs went at a time, each with ``-j 6``, each
tile run writing its report where the top's ``levels`` check reads it. The
steps, with their wall times:

.. code-block:: text

   make final-corr_tile, make final-l2c_corr                                    360 s (the top again: 227 s)
   make vt-mix fourstate reset-domains scan-sim-corr_tile scan-sim-l2c_corr    41 s (at ee92be2)
   signoff run signoff/corr_tile.toml --release -j 6 --out build/signoff/corr_tile             955 s
   signoff run signoff/corr_tile_1ghz.toml --release -j 6 --out build/signoff/corr_tile_1ghz   978 s (beside the last)
   signoff run signoff/l2c_corr.toml --release -j 6 --out build/signoff/l2c_corr               1,964 s
   signoff run signoff/l2c_corr_1ghz.toml --release -j 6 --out build/signoff/l2c_corr_1ghz     1,978 s (beside the last)
   make resets-periods resets-powerup resets-trace flat-timing flat-timing-1ghz                 539 s (beside the top's runs)
   make targets targets-1ghz                                                   a few seconds
   make handoff                                                                104 s (exit 0)
   make pins-compare, make handoff-sums                                        a few seconds

.. code-block:: text

   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS l2c_corr_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure that the four release runs print equals the one of the whole
run of the same configuration, their ``record`` checks passed, and
``signoff/pending`` is empty. The excerpts in
``runs/signoff/NAME_release.txt`` are the release runs'. The layouts in the
clone equal those of the working checkout (the same sums of both DEFs, the
top's netlist and the tile's LEF). The project's own checks in the clone:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured                  (900 MHz; IR 0.24 + 0.97 = 1.21 %)
   targets: 11 passed, 0 failed, 0 not measured                  (1 GHz; IR 0.27 + 1.07 = 1.34 %)
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 40 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 154.03 ps hold 30.35 ps                              (flat, 900 MHz)
   FF setup 363.35 ps hold 10.18 ps
   SS setup 46.43 ps hold 30.35 ps                               (flat, 1 GHz)
   FF setup 255.75 ps hold 10.18 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed
   resets at 0.5, 0.75, 0.95, 1.0, 1.001, 1.05, 1.111, 1.25, 1.5 and 2.0 ns: BENCH PASS in both simulators, no monitor error
   power-up from random flop values, eight seeds and release orders: BENCH PASS
   resets trace: four windows with trace lines, BENCH PASS

The flat worst setup path now equals the top's own sign-off slack at both
grades; the port path from ``meas_ready`` that set release 2.0.1's flat
figure is no longer the worst.

The read-back of the hand-off passed 62 checks with 4 notes and failed
none. The notes are the tile's two, as in releases 2.0 and 2.0.1, and two of
the top, where the router's timer reads 7.4 ps below sign-off on setup at SS
at both grades with the project's constraints as with the handed-off SDCs:

.. code-block:: text

   NOTE build/handoff/l2c_corr/l2c_corr_func.sdc [router timer] func setup SS 146.6 ps, sign-off 154.0 ps (-7.4); the project's constraints give 146.6 ps in this timer, so the gap is the timers'
   NOTE build/handoff/l2c_corr/l2c_corr_func_1ghz.sdc [router timer] func_1ghz setup SS 39.0 ps, sign-off 46.4 ps (-7.4); the project's constraints give 39.0 ps in this timer, so the gap is the timers'

The writer of the handed-off SDCs is unchanged, so their port budgets still
count from a reference register chosen with every corner loaded; the
read-back compares worst paths only, and no port path is the worst now.
``make pins-compare`` printed:

.. code-block:: text

   PASS build/handoff/corr_tile/corr_tile.lef: outline, 390 pins, their order, directions, layers and shapes as in tests/cases/pins_1_2_1_corr_tile.txt
   PASS build/handoff/l2c_corr/l2c_corr.lef: outline, 289 pins, their order, directions, layers and shapes as in flow/l2c_corr/ports.txt

The checksums of every handed-off view are in ``runs/handoff_2_0_2.sha256``.
Every tile view has release 2.0.1's sum except the SPEF, whose sum includes
its date line, and so has the top's LEF; the top's other views are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``, 900 MHz
     - ``corr_tile``, 1 GHz
     - ``l2c_corr``, 900 MHz
     - ``l2c_corr``, 1 GHz
   * - Setup at SS, hold at FF
     - +156.8, +6.4 ps
     - +49.2, +6.4 ps
     - +154.0, +11.0 ps
     - +46.4, +11.0 ps
   * - Power on the workload at TT
     - 19.6 mW
     - 21.8 mW
     - 102.4 mW, whole block
     - 112.9 mW, whole block
   * - Static IR drop
     - 0.24%
     - 0.27%
     - 0.97%
     - 1.07%
   * - Cells placed (synthesis)
     - 30,561 (27,957)
     - the same
     - 25,865 (17,814)
     - the same

Release 2.0.1
-------------

Release 2.0.1 keeps release 2.0's tile and lays the top out again from its
mended RTL (``runs/fix_2_0_1.rst``). Its release run was made twice, each
time in a fresh clone with an empty ``build/`` (a link to an empty cache
folder) and an empty HOME, the clone staying at one commit from its first
step to its last.

The first, at commit ``9f9dea4``, ran ``make signoff SIGNOFF_FLAGS=--record``
(10,188 s, exit 1), the tile's 900 MHz release run (2,374 s), the tile's
1 GHz whole run again with ``--record`` (1,830 s), ``make handoff``
(252 s, exit 2), ``make pins-compare``, ``make handoff-sums`` and the
release runs of the top at 900 MHz (4,367 s) and of the tile at 1 GHz
(1,851 s). The machine was shut down while the top's 1 GHz release run was
going, and the clone's build folder and logs were lost with it. Its whole
runs' figures are the ones recorded in ``runs/signoff.csv``, and their
excerpts are ``runs/signoff/NAME.txt``. To save time, the tile's two release
runs had been started beside ``make signoff``'s 1 GHz runs. Three sign-off
runs at once then ran out of memory, and the kernel killed two router
processes of the routing check in the tile's 1 GHz whole run and in its
first 1 GHz release run:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 581 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 29 STEP 3042 ;; see .../corr_tile_1ghz/routing/tile21.log
   SIGNOFF FAIL corr_tile_1ghz (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

That release run was stopped, and the whole run was repeated alone, which
passed. The top's 1 GHz whole run had read the failed tile report for its
``levels`` check before that and failed on it alone
(``build/signoff/corr_tile_1ghz/report.json says FAIL``); it was not
repeated. The verdicts of the first clone:

.. code-block:: text

   SIGNOFF PASS corr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF FAIL corr_tile_1ghz (not signed off): 27 passed; failed: routing; ...          (out of memory)
   SIGNOFF FAIL l2c_corr_1ghz (not signed off): 29 passed; failed: levels; ...            (the failed tile report)
   SIGNOFF PASS corr_tile_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (repeated)
   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS corr_tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second, on a new machine, at commit ``886321b``, whose changes since
``9f9dea4`` are documents and run records only, built both layouts and made
all four release runs, at most two sign-off runs at a time, each tile run
writing its report where the top's ``levels`` check reads it. The steps,
with their wall times:

.. code-block:: text

   make final-corr_tile final-l2c_corr                                          234 s
   signoff run signoff/corr_tile.toml --release --out build/signoff/corr_tile            796 s
   signoff run signoff/corr_tile_1ghz.toml --release --out build/signoff/corr_tile_1ghz  826 s (beside the last)
   signoff run signoff/l2c_corr.toml --release --out build/signoff/l2c_corr              1,751 s
   signoff run signoff/l2c_corr_1ghz.toml --release --out build/signoff/l2c_corr_1ghz    1,765 s (beside the last)
   make targets ... make resets-powerup (the list of make signoff)         about 8 min
   make handoff                                                            118 s (exit 2, beside the last)
   make pins-compare                                                         1 s
   make handoff-sums                                                        10 s

.. code-block:: text

   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS l2c_corr_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure that the four release runs print equals the first clone's
recorded one to the digits printed, their ``record`` checks passed, and ``signoff/pending`` is empty. The
release excerpts in ``runs/signoff/NAME_release.txt`` are the second clone's.
The project's own checks, run in the second clone after the release runs:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured                  (900 MHz; IR 0.24 + 0.97 = 1.21 %)
   targets: 11 passed, 0 failed, 0 not measured                  (1 GHz; IR 0.27 + 1.07 = 1.34 %)
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 40 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 137.86 ps hold 30.35 ps                              (flat, 900 MHz)
   FF setup 326.77 ps hold 10.18 ps
   SS setup 30.26 ps hold 30.35 ps                               (flat, 1 GHz)
   FF setup 219.17 ps hold 10.18 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed
   resets at 0.5, 0.75, 0.95, 1.0, 1.001, 1.05, 1.111, 1.25, 1.5 and 2.0 ns: BENCH PASS in both simulators
   power-up from random flop values, eight seeds and release orders: BENCH PASS

The flat worst path at both grades is new: ``meas_ready`` to the enable of
the measurement port's output register, through three hold buffers and a
43-load buffer. Flat timing counts the port budget from the mean clock
arrival of the whole block, tiles included, which is later than the top's
own (458 ps against 413 ps at SS), so it reads 17 ps below the top's
sign-off at 1 GHz.

In both clones the read-back of the hand-off passed 61 checks with 2 notes and failed 2.
The notes are the tile's, as in release 2.0 (the router's timer reads 5.7 ps
and 21.7 ps below sign-off on setup at SS with the project's constraints
too). The failures are the top's setup at SS with the handed-off SDCs:

.. code-block:: text

   FAIL build/handoff/l2c_corr/l2c_corr_func.sdc [router timer] func setup SS 151.8 ps, sign-off 155.1 ps, -3.3 ps is more than 3.0 ps
   FAIL build/handoff/l2c_corr/l2c_corr_func_1ghz.sdc [router timer] func_1ghz setup SS 44.2 ps, sign-off 47.5 ps, -3.3 ps is more than 3.0 ps

The project's own constraints give 154.7 ps and 47.1 ps in the same timer.
The worst path of the top now starts at a port (``meas_ready``), so it
shows the port budgets' reference pin. The handed-off SDC names one fixed
register, chosen with every corner loaded, whose arrival at SS is 2.9 ps
later than that of the register that a session of SS alone chooses. The
handed-off budgets are therefore 3.3 ps pessimistic at SS on port paths,
which the failing check reports and which stays open. ``make pins-compare``
printed:

.. code-block:: text

   PASS build/handoff/corr_tile/corr_tile.lef: outline, 390 pins, their order, directions, layers and shapes as in tests/cases/pins_1_2_1_corr_tile.txt
   PASS build/handoff/l2c_corr/l2c_corr.lef: outline, 289 pins, their order, directions, layers and shapes as in flow/l2c_corr/ports.txt

The checksums of every handed-off view are in ``runs/handoff_2_0_1.sha256``
(first clone); the second clone's views have the same sums but for the two
dated SPEFs.
Every tile view has release 2.0's sum except the SPEF, whose sum includes
its date line (the rest of the file equals the tile SPEF of the layout that
was rebuilt in the working build folder). Both LEFs and the top's other
views are new files; the LEFs' pins are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``, 900 MHz
     - ``corr_tile``, 1 GHz
     - ``l2c_corr``, 900 MHz
     - ``l2c_corr``, 1 GHz
   * - Setup at SS, hold at FF
     - +156.8, +6.4 ps
     - +49.2, +6.4 ps
     - +155.1, +11.1 ps
     - +47.5, +11.1 ps
   * - Power on the workload at TT
     - 19.6 mW
     - 21.8 mW
     - 102.4 mW, whole block
     - 113.0 mW, whole block
   * - Static IR drop
     - 0.24%
     - 0.27%
     - 0.97%
     - 1.07%
   * - Cells placed (synthesis)
     - 30,561 (27,957)
     - the same
     - 25,261 (17,909)
     - the same

Release 2.0
-----------

Release 2.0 lays out both levels anew from the folded RTL
(``runs/respin_2_0.rst``). It was built in one fresh clone at commit
``1b6447b``, with an empty ``build/`` (a link to an empty cache folder)
and an empty HOME, and the clone stayed at that commit from the first step
to the last. The steps, in order:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                                   4,785 s
   make handoff                                                            126 s
   make pins-compare                                                         1 s
   make handoff-sums                                                        12 s
   signoff run signoff/corr_tile.toml --release --out ...                1,078 s
   signoff run signoff/corr_tile_1ghz.toml --release --out ...           1,066 s
   signoff run signoff/l2c_corr.toml --release --out ...                 1,260 s
   signoff run signoff/l2c_corr_1ghz.toml --release --out ...            1,328 s

``make signoff`` synthesized and laid out both levels from RTL, ran the four
whole sign-off runs, which wrote their figures to ``runs/signoff.csv``, and
the project's own checks at both grades. The tile's two release runs went
side by side, then the top's two one after the other. ``make
correlation`` ran in the same clone beside the tile's release runs. It reads
the routed databases and the whole runs' reports and builds nothing, and its
two tables equal ``runs/correlation_*_2_0.csv``. Two earlier attempts
at the same commit did not finish. The first filled the disk during the
top's whole run, whose bench then failed to compile, and was stopped. The
second was cut off by a restart of the machine while it ran the project's
own checks, after its four whole runs had passed. Neither left a result
that this record uses.

.. code-block:: text

   SIGNOFF PASS corr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS corr_tile_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS corr_tile_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS l2c_corr_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

The first four lines are the whole runs of ``make signoff``, the last four
the ``--release`` runs, and ``signoff/pending`` is empty. The excerpts of
all eight are in ``runs/signoff/``. The project's own checks in the same
run:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured                  (900 MHz)
   targets: 11 passed, 0 failed, 0 not measured                  (1 GHz)
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 40 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 156.79 ps hold 29.98 ps                              (flat, 900 MHz)
   FF setup 386.55 ps hold 10.18 ps
   SS setup 49.19 ps hold 29.98 ps                               (flat, 1 GHz)
   FF setup 278.95 ps hold 10.18 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed
   resets at 0.5, 0.75, 0.95, 1.0, 1.001, 1.05, 1.111, 1.25, 1.5 and 2.0 ns: BENCH PASS in both simulators

In both clones the read-back of the hand-off passed 61 checks with 4 notes, all on setup
at SS, where the router's timer without the project's timer setting reads
5.2 to 5.7 ps below sign-off on the functional constraints (21.7 ps on the
tile's ``shift`` constraints), with the project's constraints giving the same
figure. Hold at FF agreed within 0.8 ps. ``make pins-compare`` printed:

.. code-block:: text

   PASS build/handoff/corr_tile/corr_tile.lef: outline, 390 pins, their order, directions, layers and shapes as in tests/cases/pins_1_2_1_corr_tile.txt
   PASS build/handoff/l2c_corr/l2c_corr.lef: outline, 289 pins, their order, directions, layers and shapes as in flow/l2c_corr/ports.txt

The checksums of every handed-off view are in ``runs/handoff_2_0.sha256``
(``make handoff-sums``). Every view is new, since both layouts are.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``, 900 MHz
     - ``corr_tile``, 1 GHz
     - ``l2c_corr``, 900 MHz
     - ``l2c_corr``, 1 GHz
   * - Setup at SS, hold at FF
     - +156.8, +6.4 ps
     - +49.2, +6.4 ps
     - +160.9, +8.9 ps
     - +53.3, +8.9 ps
   * - Coverage, lines and branches
     - 98.6%, 98.5%
     - 98.9%, 98.7%
     - 99.1%, 98.6%
     - 99.2%, 98.7%
   * - Mutants caught, main draw and controls
     - 90% (27 of 30), 95% (19 of 20)
     - 90% (27 of 30), 95% (19 of 20)
     - 93% (28 of 30), 90% (18 of 20)
     - 93% (28 of 30), 90% (18 of 20)
   * - ``faults``
     - 
     - 
     - release 1.0's ``SMP_OVERFLOW`` and 1.2.1's FLL arithmetic caught
     - the same
   * - Bench ``workload``: cycles, steady state from
     - 35,527, 2,992 ns
     - 35,549, 2,712 ns
     - 35,527, 2,992 ns
     - 35,549, 2,712 ns
   * - Worst loop update (bench ``track``)
     - 176 cycles
     - 176 cycles
     - 176 cycles
     - 176 cycles
   * - Power on the workload at TT
     - 25.1 mW
     - 27.3 mW
     - 136.2 mW
     - 146.7 mW
   * - Static IR drop
     - 0.34%
     - 0.37%
     - 1.52%
     - 1.63%

``.ci/run``, in another fresh clone at ``1b6447b`` with an empty HOME and
beside the release run, printed ``ci: 20 passed, 0 failed`` after 1,281 s.
The commits after ``1b6447b`` add the hold-buffer trace
(``scripts/hold_trace.py``, ``make hold-trace-NAME``), which builds
nothing, and change ``README.rst``, ``doc/`` and ``runs/``
(``git diff --stat 1b6447b``).

Release 1.2.1
-------------

Release 1.2.1 is release 1.2's layouts with the testbench fix of
``eco/bench_order.patch`` (``runs/resets_trace.rst``). It was built in one
fresh clone at commit ``6932b81``, with an empty ``build/`` (a link to an
empty cache folder) and an empty HOME, and the clone stayed at that commit
from the first step to the last. The steps, in order:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                                   4,913 s
   make handoff                                                            170 s
   make handoff-compare HANDOFF_RELEASE_SUMS=<a copy, one sum changed>    fails, as it must
   make handoff-compare                                                   all 22 views as in release 1.2
   signoff run signoff/corr_tile.toml --release --out ...                1,409 s
   signoff run signoff/corr_tile_1ghz.toml --release --out ...           1,409 s
   signoff run signoff/l2c_corr.toml --release --out ...                 1,340 s
   signoff run signoff/l2c_corr_1ghz.toml --release --out ...            killed
   signoff run signoff/l2c_corr_1ghz.toml --release --out ...            1,365 s

The tile's two release runs went side by side, then the top's two. The
machine ran out of memory with both top runs in their first checks and
killed the 1 GHz one, which had printed no verdict; it was run again alone
in the same clone, at the same commit and into the same folder. A first
clone at ``742c397`` was stopped in its second sign-off run, when the
working tree's sign-off runs of the 1 GHz grade showed a mutant that the
bench caught at 900 MHz and not at 1 GHz (``runs/resets_trace.rst``,
Mutants at 1 GHz); ``6932b81`` changes the fill clock of the bench for it.

.. code-block:: text

   SIGNOFF PASS corr_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS corr_tile_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr_1ghz: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS corr_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS corr_tile_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr_1ghz: 32 passed; not applicable: antenna, rebuilt

The first four lines are the whole runs of ``make signoff``, the last four
the ``--release`` runs, and ``signoff/pending`` is empty. The excerpts of
all eight are in ``runs/signoff/``. The project's own checks in the same
run:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured                  (900 MHz)
   targets: 11 passed, 0 failed, 0 not measured                  (1 GHz)
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 40 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 118.84 ps hold 35.27 ps                              (flat, 900 MHz)
   FF setup 381.45 ps hold 8.51 ps
   SS setup 11.24 ps hold 35.27 ps                               (flat, 1 GHz)
   FF setup 273.85 ps hold 8.51 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed
   resets at 0.5, 0.75, 0.95, 1.0, 1.001, 1.05, 1.111, 1.25, 1.5 and 2.0 ns: BENCH PASS in both simulators

The read-back of the hand-off passed 64 checks with one note, the tile's
``shift`` setup, where the two timers differ by 25 ps on the same
constraints, as in release 1.2. ``make handoff-compare`` found every view
equal to release 1.2's (``eco/release_1_2_handoff.sha256``), the GDS of
both levels by their digests with the dates left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``, 900 MHz
     - ``corr_tile``, 1 GHz
     - ``l2c_corr``, 900 MHz
     - ``l2c_corr``, 1 GHz
   * - Coverage, lines and branches
     - 98.6%, 98.5%
     - 98.6%, 98.5%
     - 99.0%, 98.6%
     - 99.0%, 98.6%
   * - Mutants caught, main draw and controls
     - 87% (26 of 30), 85% (17 of 20)
     - 87% (26 of 30), 85% (17 of 20)
     - 90% (27 of 30), 85% (17 of 20)
     - 90% (27 of 30), 85% (17 of 20)
   * - ``faults``: release 1.0's ``SMP_OVERFLOW``
     - 
     - 
     - caught by the ``resets`` run
     - caught by the ``resets`` run
   * - Bench ``workload``: cycles, steady state from
     - 35,527, 2,992 ns
     - 35,549, 2,712 ns
     - 35,527, 2,992 ns
     - 35,549, 2,712 ns
   * - Power on the workload at TT
     - 25.4 mW
     - 27.6 mW
     - 137.7 mW
     - 148.4 mW

Every mutant has the same verdict at both grades and as in release 1.2 at
900 MHz. The figures recorded in ``runs/signoff.csv`` are release 1.2's,
but three at 1 GHz. The bench's workload run, whose fills now run at
0.226 ns there, takes 35,549 cycles against 35,783 and reaches its steady
state at 2,712 ns against 2,963 ns. The power on the nominal workload moved
from 27.614 to 27.612 mW in the tile and from 148.408 to 148.398 mW in the
whole block; we did not trace which change of the bench's stimulus moved it.

``.ci/run``, in another fresh clone at ``6932b81`` with an empty HOME and
beside the release run, printed ``ci: 21 passed, 0 failed`` after 1,140 s.
It now runs the 1 GHz bench at the top and ``make resets-periods``. The
commits after ``6932b81`` change only ``README.rst``, ``doc/`` and ``runs/``
(``git diff --stat 6932b81``).

Release 1.2
-----------

Release 1.2 was built in a fresh clone with an empty ``build/`` (a link to
an empty cache folder) and an empty HOME. ``make signoff`` started at commit
``5ec58b2``. While it ran, the clone was fast-forwarded to ``319873a``
and later to ``20d4d6a``, whose commits change only ``signoff/pending``,
the tile report that ``signoff/l2c_corr.toml`` names, the hand-off scripts
and documents, so the layouts are those of ``5ec58b2``. The steps, in
order:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record                                   6,348 s
   signoff run signoff/l2c_corr_1ghz.toml --record                        1,918 s
   signoff run signoff/corr_tile.toml --release --out ...                 1,383 s
   signoff run signoff/corr_tile_1ghz.toml --release --out ...            1,452 s
   make handoff                                                              279 s
   signoff run signoff/l2c_corr.toml --release --out ...                  1,964 s
   signoff run signoff/l2c_corr_1ghz.toml --release --out ...             1,724 s

``make signoff`` built release 1.0's layout from the frozen sources, checked
it against release 1.0's checksums, built release 1.1's top ECO and release
1.2's timing ECO of both levels (``runs/eco_1_2.rst``), ran the four whole
sign-off runs, which wrote their figures to ``runs/signoff.csv``, and the
project's own checks at both grades. The whole run of ``l2c_corr_1ghz``
failed on its ``faults`` check, whose case is the ``resets`` run that fails
at 1.000 ns without the fault too; that row was added to
``signoff/pending`` and the run was made again; its first repeat was
stopped by the machine running out of memory beside the tile's two release
runs, and the second ran beside one other run only. The first release run
of ``l2c_corr`` failed ``levels`` and ``record``: with no report named for
the tile it took the newest tile run, the tile's 1 GHz release run, and
with it the tile's 1 GHz power. Its configuration now names the tile's
900 MHz whole run, as the 1 GHz one names the tile's 1 GHz run (commit
``20d4d6a``), and the run was made again. The other runs and the
tile's release runs went side by side, and the hand-off and the top's
release runs after them. The run times are longer than alone, since up to
three sign-off runs and, during ``make signoff``, other work shared the
machine.

.. code-block:: text

   SIGNOFF PASS corr_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF OPEN corr_tile_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN l2c_corr_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, faults; not applicable: antenna, rebuilt, record
   SIGNOFF PASS corr_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL corr_tile_1ghz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS l2c_corr: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF FAIL l2c_corr_1ghz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels, faults; not applicable: antenna, rebuilt

The first four lines are the whole runs, the last four the ``--release``
runs. At 1 GHz every check of timing, layout, logic, power and IR drop
passes, and the open ones are the rows of ``signoff/pending``: the locked
bench's ``resets`` run at exactly 1.000 ns and the checks that need it
(``runs/eco_1_2.rst``). A release run admits no open row, so the 1 GHz
release runs fail on those checks; the 1 GHz grade is not signed off. Their
excerpts, and those of the whole runs, are in ``runs/signoff/``. The
project's own checks in the same run:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured                  (900 MHz)
   targets: 11 passed, 0 failed, 0 not measured                  (1 GHz)
   PASS no SLVT or SRAM-Vt cell
   fourstate: PASS 3318 checks, no unknown output
   reset_domains: PASS 40 registers with an asynchronous control, 0 cleared from another domain, 0 not traced
   SS setup 118.84 ps hold 35.27 ps                              (flat, 900 MHz)
   FF setup 381.45 ps hold 8.51 ps
   SS setup 11.24 ps hold 35.27 ps                               (flat, 1 GHz)
   FF setup 273.85 ps hold 8.51 ps
   scan: 12 passed, 0 failed
   scan: 62 passed, 0 failed

The read-back of the hand-off passed 64 checks with one note, the tile's
``shift`` setup, where the two timers differ by 25 ps on the same
constraints. Of the handed-off files, both LEFs, the tile's two SDCs of
900 MHz and ``tech_setup.py`` are byte for byte those of release 1.1; the
1 GHz SDCs are new, and the other views are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_tile``
     - ``l2c_corr``
   * - Setup slack at SS, 1.111 ns and 1.000 ns, sign-off
     - +121.1 and +13.5 ps
     - +118.8 and +11.2 ps
   * - Hold slack at FF, sign-off
     - +10.6 ps
     - +5.3 ps
   * - Cells after synthesis
     - 27,282
     - 17,208
   * - Placed cells, fill and taps apart
     - 30,569
     - 24,834
   * - Cells resized, added, removed, moved by the ECO
     - 61, 6, 0, 5
     - 37, 7, 0, 5
   * - Functional cells in LVT
     - 12.5%
     - 7.2% (11.6% in the whole block)
   * - Power on the workload, TT, 900 MHz and 1 GHz
     - 25.4 and 27.6 mW
     - 137.7 and 148.4 mW, tiles and SRAMs included
   * - Static IR drop, 900 MHz and 1 GHz
     - 0.34% and 0.37%
     - 1.52% and 1.63%
   * - Coverage, lines and branches (900 MHz)
     - 98.6%, 98.5%
     - 99.0%, 98.6%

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
