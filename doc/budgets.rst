Tile port budgets
-----------------

Every tile input goes straight to a flop and every tile output comes from a
flop, so each path across a tile pin is one register-to-register path at
``clk_core`` that the top and the tile share. We split the 1,111 ps period at
the pin: the top takes 60% (667 ps) and the tile 40% (444 ps). The tile SDC
gives every port except ``clk_core``, ``scan_en`` and ``test_mode`` a delay
of 667 ps against the mean clock arrival at the tile's registers, with a
minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside the tile
     - Inside the tile
   * - ``rst_core_n``, ``rpl_frame``, ``rpl_valid``, ``rpl_stale``, ``rpl_data``, ``rpl_wptr``, ``cmd_valid``, ``cmd_data``, ``evt_ready``, ``scan_in``
     - in
     - 667 ps
     - 444 ps
   * - ``rpl_req``, ``rpl_addr``, ``cmd_ready``, ``evt_valid``, ``evt_data``, ``scan_out``
     - out
     - 667 ps
     - 444 ps

The split follows from the top floorplan. The figures below are for the slow
corner (RVT, from the kit's Liberty and wire values), before the 5% derate:

- A DFFHQNx1 launches in about 65 ps, a BUFx4 stage with a short wire takes
  40 to 45 ps, and a flop needs about 30 ps of setup. The setup uncertainty
  is 33.4 ps.
- A 100 um run on M4 or M5 has about 2 kOhm and 19 fF, so a repeated wire
  costs roughly 80 ps per 100 um.
- The longest routes at the top are ``cmd_`` and ``evt_``, which run from the
  loop engine and event router on the east side through the north or south
  margin to pins near the east end of the far tiles, about 250 um. The replay
  bus runs about 150 um from its register in the routing column to the west
  pins of ``u_tile1`` and ``u_tile3``, with four tiles as loads.
- Inside a tile of about 130 x 87 um, the pins sit next to the logic that
  uses them (replay at the south-west, commands and events at the north-east),
  so a pin reaches its flop in under 100 um.

On the top side a 250 um route costs 65 + 3 x 80 = 305 ps, or 320 ps with the
derate, which leaves about 310 ps of the 667 ps for clock skew between the
top and the tile and for detours around the tiles. On the tile side 444 ps
less 33 ps of uncertainty and 30 ps of setup leave 380 ps for at most two
repeated stages. We give the larger share to the top because its routes are
longer, cross channels that also carry the clock trunk and the supply, and
are laid out after the tile outline is frozen. If the replay bus still
misses, the spare sixth cycle of the replay latency can hold a repeater
register, and the budget of ``rpl_*`` does not change.

Hold is left to each side. A minimum delay of 0 gives the tile no credit for
the top's clock-to-output time, and an output minimum of 0 asks nothing of
the tile that a flop does not already give.

The scan ports of the tile take the same 667 ps in the functional mode,
although the chains carry no data while ``scan_en`` is 0, so that every port
is timed and no exception is needed. At the top each scan port is timed on
the clock of its chain with 400 ps, which leaves 267 ps of the tile's 667 ps
for the route between the top's scan pin and the tile pin. In the shift mode
every port of both levels has 3 ns against the 10 ns shift clock.
