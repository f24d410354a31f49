Second review cases and the relayout
====================================

A second review of the plan brought six cases. Three were faults of the
design (R16 to R18 in ``doc/design_review.rst``): the combined replica in
search, resets that cleared the other domain's crossing flops, and late loop
updates on a reassigned channel. The RTL was changed for them after the
freeze, with the tile outline kept at 134.46 x 89.64 um, and both levels were
laid out and signed off again from a clean checkout (``make signoff`` at
commit ``c9c2754``).

Cost in cells
-------------

The assignment number adds 79 flops to a tile (12 numbers and a track bit a
channel, and the number through the pass), and the CL-or-CM mask saves a
little in each column.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis, before
     - After
   * - ``corr_tile``
     - 26,998
     - 27,282
   * - ``l2c_corr`` (own cells)
     - 16,872
     - 17,044

Top layout
----------

Global routing of the first top layout overflowed by 6 tracks at the west
mouth of the horizontal tile channel:

.. code-block:: text

   [INFO GRT-9011] Tightest area (91.2, 101.5) (93.5, 103.7) um: 129% of what
   detailed routing can fill; 2.2% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

The replay bus turns there from the routing column into the channel, and
placement had put cells in the corner. A hard blockage broke the legality of
the rows' end caps, so the floorplan now puts a soft blockage 4 um either
side of the corner. Global routing then converged with no overflow.

The first whole top run had failed slew on nine clock gates' test-enable
pins (0.470 ns against 0.32 ns at SS). The test_mode tree was built at
placement, and by routing one of its buffers drove a 125 um wire to gates
beside the buffer SRAMs. A run that freed the case analysis and repaired the
whole design after global routing added 9,436 buffers for edge rates that
no limit asks for, so the route stage now repairs only the test-enable nets
whose slew nears the limit, with a buffer at the centre of the loads and
repeaters clear of the tiles. The global routes read about half the
extracted slew on these nets (164 ps against 343 ps on one), so the bar is
100 ps. The shift-mode bound of the reset ports also moved from 1 ns to the
shift clock's 7 ns: with ``test_mode`` 1 they are synchronous inputs, and the
new reset handshake put one path 183 ps over the old bound.

.. list-table::
   :header-rows: 1

   * - Run (``--only slack,electrical``)
     - Setup, SS
     - Hold, FF
     - Slew over the limit
   * - Test nets left to placement
     - -183 ps (shift, reset port)
     - +5.3 ps
     - 1 pin, 0.344 ns
   * - Centre buffers, no repeaters
     - +63.0 ps
     - +14.8 ps
     - 1 pin, 0.407 ns
   * - Centre buffers and repeaters
     - +62.6 ps
     - +14.7 ps
     - none

Sign-off
--------

``make signoff`` in a clean checkout of ``c9c2754`` rebuilt both levels, gave
``SIGNOFF PASS corr_tile``, and failed the top on three checks besides the
open items:

- ``sdc``: the shift-mode bound of 7 ns on the reset ports broke the locked
  limit of 1 ns on any ``set_max_delay``. Shift mode now holds the reset
  ports released by case analysis, as the tester does while it shifts; no
  reset path is live then, since the flops take their scan inputs and
  ``test_mode`` blocks the asynchronous clears.
- ``mutants``: 25 of 30 caught (83.3% against 85%). Mutant 28 sent every
  ``LOOP`` command to tile 3 as well, and tile 3 dropped them because the
  bench gave each channel its own assignment number. The bench now gives
  channels of one local index the same number on every tile, and
  ``many_tracks`` fails on that mutant (a copy of the RTL with the change,
  built by hand).
- ``record``: the figures had moved from those recorded, and the next runs
  were made with ``--record``.

The whole runs were then repeated on the same layouts at ``7719eba``, one
at a time:

.. code-block:: text

   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   SIGNOFF OPEN l2c_corr (not signed off): 26 passed; open: power, ir, drc;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, before
     - Tile, now
     - Top, before
     - Top, now
   * - Setup slack, SS
     - +78.1 ps
     - +70.9 ps
     - +72.5 ps
     - +62.6 ps
   * - Hold slack, FF
     - +16.2 ps
     - +13.5 ps
     - +14.0 ps
     - +14.7 ps
   * - Lines and branches covered
     - 98.5%, 98.4%
     - 98.5%, 98.4%
     - 99.0%, 98.5%
     - 99.0%, 98.5%
   * - Mutants caught, all and control
     - 93%, 85%
     - 90%, 85%
     - 90%, 85%
     - 87%, 85%
   * - Power, IR drop
     - 24.8 mW, 0.34%
     - 24.6 mW, 0.34%
     - not measured
     - not measured
   * - Failing or open checks
     - none
     - none
     - crossings, electrical, power, ir, drc
     - power, ir, drc (open)

The flat timing of the clean run gave +62.6 ps of setup at SS and +14.0 ps
of hold at FF. The crossings check passes on the reset handshake's
synchronizers. The 876 DRC markers were read against the GDS with KLayout:
each has both edges on shapes that the GDS takes from the fakeram7 LEFs,
where a signal pin ends 24 nm before the macro's own supply pin on the same
M4 track. None lies between the block's own wires, which the routing check
holds to the LEF's rules. What was not run: a power figure for the top that
sign-off accepts, and the DRC deck on the windows that its draw left out.

Top IR drop, own estimate
-------------------------

``make top-ir`` on the clean checkout's layout (``7524092``) stands in for
the top's power and IR items:

.. code-block:: text

   top_ir: top cells 19.64 mW, 29120 instances at input activity 0.1
   top_ir: SRAMs 17.50 mW, 4 x fakeram7_256x256 at 4.0 mW, 1 x fakeram7_128x64 at 1.5 mW
   top_ir: tiles 98.51 mW, 4 x 24.63 mW from build/signoff/corr_tile/report.json
   top_ir: VDD worst drop 14.02 mV, 2.00% of 0.70 V, at u_tile1 (300.3660, 153.4740 um)
   top_ir: VSS worst drop 14.09 mV, 2.01% of 0.70 V, at u_tile3 (300.3960, 54.5400 um)
   top_ir: FAIL

The worst nodes are where the analysis feeds a tile's whole current into the
middle of its M6 pin strap, 4 to 7 um from the nearest M7 landing, so part of
that drop lies along the tile's own pins. The top's own cells see 9.3 mV
(1.33%). OpenROAD's grid analysis adds each instance's Liberty power to the
power set for it, so the script zeroes the activities and takes the
remaining 1.3 mW off the set figures. The check fails at four times the
power (8.1%) and on a tile report without a power figure
(``make test-top-ir``). Not done: a denser M7 to M6 landing over the tiles,
and a comparison of the 0.1 activity with the workload.
