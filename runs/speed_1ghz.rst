The 1 GHz grade: release 1.1 at 1.000 ns
========================================

Release 1.2 adds a 1 GHz speed grade to the 900 MHz part: the same layout
of each level, signed off a second time with ``clk_core`` at 1.000 ns and
30 ps of setup uncertainty (``doc/plan.rst``, Speed grades). Before changing
anything we timed release 1.1's routed layouts (records to ``c0fee44``)
against the grade's constraints, to decide between a timing ECO and a new
layout.

What was run
------------

- ``signoff run signoff/corr_tile_1ghz.toml --only sdc,constrained,exceptions,clocks,slack``
  and the same for ``l2c_corr_1ghz``, each with its own ``--out`` and with
  ``[files]`` on release 1.1's tile route and top ECO. The grade's SDCs
  (``constraints/*_func_1ghz.sdc``) passed ``sdc``, ``constrained``,
  ``exceptions`` and ``clocks`` at both levels on the first run.
- ``make flat-timing-1ghz`` on the layouts and parasitics of those two runs.
- The timing ECO stage's own report of the start (``7_eco_start_setup_ss.rpt``,
  20 worst paths in the router's timer), read for the logic depth and the
  threshold voltage of each path. That timer reads the failing paths 2 to
  24 ps slower than sign-off, so the path lists below take their slack from
  sign-off.

Failing endpoints
-----------------

Hold at FF and every check of the shift mode pass at both levels; the shift
clock is unchanged at 10 ns.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - WNS (ps)
     - Failing endpoints
     - TNS (ps)
   * - ``corr_tile`` func SS setup
     - -24.6
     - 17 of 13,606
     - -133.3
   * - ``corr_tile`` func FF hold
     - +12.9
     - 0
     - 0
   * - ``l2c_corr`` func SS setup
     - -35.4
     - 4 of 15,749
     - -99.4
   * - ``l2c_corr`` func SS, tile clock pins (``min_period``)
     - -48.3
     - 4 of 4
     - -193.4
   * - ``l2c_corr`` func FF hold
     - +4.8
     - 0
     - 0
   * - flat SS setup
     - -35.45
     - 72
     - -632.68
   * - flat FF hold
     - +12.89
     - 0
     - 0

By class, every failing endpoint is register to register inside one unit.
None runs through an SRAM, from or to a port, or across the tiles' pins:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Endpoints
     - TNS (ps)
   * - ``corr_tile``
     - ``chan_seq``
     - 9
     - -43.0
   * - ``corr_tile``
     - ``replica_gen``
     - 3
     - -67.0
   * - ``corr_tile``
     - ``corr_array``
     - 2
     - -10.1
   * - ``corr_tile``
     - ``dump_unit``
     - 3
     - -13.2
   * - ``l2c_corr``
     - ``loop_engine`` (CORDIC)
     - 1
     - -35.4
   * - ``l2c_corr``
     - ``buf_writer`` (``SMP_OVERFLOW``)
     - 2
     - -36.1
   * - ``l2c_corr``
     - ``replay_ctrl``
     - 1
     - -27.8

The flat run's 72 endpoints are the tile's 17 in each of the four tiles and
the top's 4, with the same total. The ``min_period`` misses come from the
tile's timing view, which gives its clock pin the tile's own minimum period
at the 900 MHz uncertainty (1.048 ns); they go with the tile's repair.

Worst paths
-----------

Stages count the cells between the launching register and the endpoint; LVT
is how many of them are LVT already.

.. list-table:: ``corr_tile``
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Stages, LVT
     - Cause
   * - -24.6
     - ``u_chan_seq.chan_mode[4][0]``
     - ``u_chan_seq.continue_ok``
     - 30, 29
     - channel-mode decode, two stages at fanout 8 and 9 in x2 cells, RVT capture flop
   * - -24.5
     - ``u_replica_gen...u_code_gen.freq7[0]``
     - ``u_replica_gen.window[110]``
     - 25, 16
     - code NCO step into the replica window, a third of it RVT
   * - -23.9
     - ``...g_generator[1].u_code_gen.freq3[1]``
     - ``u_replica_gen.window[102]``
     - 25, 16
     - as above
   * - -18.6
     - ``...g_generator[1].u_code_gen.freq3[1]``
     - ``u_replica_gen.shadow[86]``
     - 25, 15
     - as above
   * - -7.7
     - ``...g_column[2].u_column.sum_i[0]``
     - ``...g_column[2].u_column.acc_i[16]``
     - 22, 12
     - coherent accumulator carry, half of it RVT
   * - -6.0
     - ``u_dump_unit.held_first_ms``
     - ``u_dump_unit.bin_new[25]``
     - 29, 27
     - power-bin adder, a ripple carry of LVT majority gates
   * - -5.3 to -0.1
     - ``u_chan_seq.chan_mode[4][0]``
     - ``recent_track[0..2]``, ``scan_step[0..1]``, ``window_m[3,5,6]``
     - 28, 26 to 27
     - as the worst path
   * - -5.0, -2.2
     - ``u_dump_unit.held_first_ms``
     - ``bin_new[24]``, ``bin_new[26]``
     - 29, 28
     - as above
   * - -2.4
     - ``...g_column[2].u_column.sum_q[0]``
     - ``...g_column[2].u_column.acc_q[16]``
     - 24, 12
     - as ``acc_i[16]``
   * - +0.2 to +1.0
     - ``chan_mode[4][0]``, ``u_code_gen.phase[0]``, ``cl_count[1]``
     - ``window_m[7]``, ``shadow[94]``, ``cl_count[19]``
     - 22 to 28
     - the same three units

.. list-table:: ``l2c_corr``
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Stages, LVT
     - Cause
   * - -35.4
     - ``u_loop.u_cordic.x[12]``
     - ``u_loop.u_cordic.y[19]``
     - 33, 33
     - CORDIC add-shift step, a chain of full adders, all LVT; the capture clock arrives 55 ps before the launch
   * - -34.1, -2.1
     - ``u_buf_writer.u_drop_sync.q[15]``
     - ``u_buf_writer.overflow[0..1]``
     - 16, 1
     - release 1.1's Gray-to-binary load, sized for 900 MHz in RVT
   * - -27.8
     - ``u_replay.slot[1]``
     - ``u_replay.bank_stale``
     - 27, 23
     - stale-word compare of the replay schedule
   * - +0.7 to +6.2
     - ``u_loop.u_divider.divisor[0]``
     - ``u_loop.u_divider.remainder[5..15]``
     - 27 to 28, 26 to 27
     - restoring divider step, LVT
   * - +1.1 to +7.5
     - ``u_loop.u_multiplier.b_reg[1]``, ``low_reg[9]``
     - ``low_reg[24..25]``, ``product[30]``
     - 26 to 31, 19 to 28
     - loop multiplier
   * - +2.7
     - ``u_loop.u_cordic.x[12]``
     - ``u_loop.u_cordic.y[18]``
     - 33, 32
     - as ``y[19]``
   * - +5.5
     - ``u_buf_writer.u_drop_sync.q[15]``
     - ``u_buf_writer.overflow[2]``
     - 15, 1
     - as ``overflow[0]``

Decision
--------

We repair release 1.1's routed databases by a timing ECO and keep the
placement. The misses are 25 ps (tile) and 35 ps (top), 2.5% and 3.5% of the
period, on 17 and 4 endpoints in six units, all register to register. Three
of the six are a third or more RVT, where the LVT twin of a cell has the same
footprint and pins and needs no new wire. The others are LVT already, but
their worst stages drive fanouts of 8 to 10 in x1 and x2 cells, which
upsizing shortens in place. No path crosses a tile pin, an SRAM or a port,
so neither the floorplan nor the tile's port budgets bind, and flat timing
shows the same endpoints as the two levels alone. A new layout would retime
all 147,000 cells to recover 2.5 to 3.5%, and give integration a new tile
abstract. The two paths that sizing may not close are the dump unit's ripple
carry and the CORDIC step, both all LVT; for those the ECO may use useful
skew where the paths that the moved register launches or captures have the
slack for it.
