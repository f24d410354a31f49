Release 2.0.3 fix
=================

Release 2.0.3 mends one fault of release 2.0.2's register ring node. The
tile's RTL, layout and views are release 2.0's; the top is laid out again
from its new RTL.

The new test was run on release 2.0.2's RTL (``rtl/`` of ``f99a408``, built
with the new testbench in a scratch folder) and on the mended RTL.

The fault
---------

The node's input valid and its packet position were both cleared by its
reset, and the position counted from that valid. After a ring reset that
ended while a packet was passing, the first byte that the node let through,
on the third ``clk_ring`` edge after the release, therefore had position 0
and was decoded as byte 0 of a packet, with no idle cycle before it. A byte
0x21 was answered as a node 1 read (0xB1) and the bytes at positions 3 to 6
after it were replaced by the previous result; a byte 0x11 was answered as a
node 1 write (0x91) and handed to the core. A read fragment has at most six
bytes, so its position 6 never came, ``read_busy`` stayed set and every
later read was answered 12 until the next ring or core reset.

A flop ``in_seen`` now follows ``ring_in_valid`` in reset too, and the
position counts from it: 0 after an idle cycle, 7 for a byte that follows a
valid byte while the node is in reset, and one up otherwise. ``in_valid``
and ``ring_out_valid`` keep their reset, so the node drops the same bytes as
before (those that enter up to the second edge after the release), the rest
of the packet leaves unchanged, and a packet whose byte 0 enters on the
first edge after the synchronizer's release is still taken. The position
forced to 7 in reset, rather than counted, also keeps a packet passing at
power-up from being taken before the node has seen an idle cycle.

No other port has the fault: the aid and measurement ports have
valid/ready, and after a core reset their producer and consumer start a new
record as *Interface* states, and the sample port has no packets.

Test
----

The ``resets`` run ends with 44 steps at the nominal clocks: packets 0x13 (a
write for node 3) with address and data bytes 0x21 or 0x11, a node 1 read
0x21 with bytes 0x21 and a node 1 write 0x11 with bytes 0x11, each with a
ring reset asserted between the sixth and fifth ``clk_ring`` edges before
byte 0 and released in the cycle before edge ``Ek``, ``k`` from -3 to 7
(byte 0 enters on ``E0``). The bench's ring monitor judges every byte that
leaves (dropped up to the second edge after the release, unchanged after
it, apart from the code of a node 1 packet whose byte 0 passes), the step
counts the bytes, a read of ``ID`` after each step must be answered 11 with
the previous result 0 (or the result of the step's own node 1 read, where
that was taken), and after each packet's eleven steps the next read must
return the ID. The monitor now clears a read's answer code with every byte
0, also one dropped in a reset, so that a stale code cannot excuse the data
bytes of a later packet.

.. code-block:: text

   release 2.0.2  resets at 1.111 ns: BENCH FAIL resets: 48 errors; the same at 1.000 ns, and at 40 columns
   release 2.0.2  with bytes 0x21, released before E-1 to E4: byte k+2 left as 0xb1, the bytes three to
                  six after it as 0x00, and the read of ID after the step answered 12 (16 tries), for
                  packets 0x13 and 0x21; with bytes 0x11: byte k+2 left as 0x91, packets 0x13 and 0x11
   release 2.0.2  first lines: ring byte 1 of a packet with header 0x13 left as 0xb1, entered as 0x21
                               ring byte 2 of a packet with header 0x13 left as 0xb1, entered as 0x21
                               packet 0x13 with bytes 0x21, ring reset released before edge E0
                               (byte 0 on E0): read of ID answered 12
   2.0.3          resets BENCH PASS at 1.111 and 1.000 ns, and at 40 columns
   release 2.0.2  signoff run signoff/l2c_corr.toml --only design,bench: FAIL bench, 16 of 17 items passed,
                  fail run/test=resets: BENCH FAIL resets: ring byte 1 of a packet with header 0x13 left
                  as 0xb1, entered as 0x21

The ``resets`` run takes 8.0 s at 1.111 ns against 6.7 s with release
2.0.2's bench, and the twelve runs of the bench, timed one after another on
this machine, 35.2 s together. The project's own resets runs with the new
RTL: ``make resets-periods`` 20 of 20 (ten core periods, both simulators, no
monitor error), ``make resets-powerup`` 8 of 8, ``make resets-trace`` with
trace lines in every window, ``make fourstate`` (3318 checks) and ``make
reset-domains`` (40 registers) pass.

Layout of the top
-----------------

The top was laid out once from the mended RTL (``0b38240``) on the same
floorplan, with the tile's layout and views kept. Flow figures are at 1 GHz
SS (setup) and FF (hold); sign-off figures are from the whole runs.

.. list-table::
   :header-rows: 1

   * - Commit
     - Flow setup / hold (ps)
     - Sign-off setup 900 MHz / 1 GHz, hold (ps)
     - Cells after synthesis / placed
   * - ``0b38240``
     - +40.2 / +8.2, no router violation
     - +152.1 / +44.5, +6.0
     - 17,936 / 24,681 (2.0.2: 17,814 / 25,865)

The worst setup path at SS is again the input ``meas_ready`` to the
measurement output register (three hold buffers on the port), and the worst
hold path at FF is ``scan_in[0]`` to the scan input of ``u_tile0``. The top
holds 1,401 hold buffers (2,796 in release 2.0.2), 586 of them on chains
ending at SRAM inputs (``make hold-trace-l2c_corr``). The scan chain of
``clk_ring`` has the new flop: 195 flops (194).

Whole runs
----------

The top's first whole runs at both grades (at ``30a1cfc``) were started
before the tile's: they failed only ``levels``, which found the tile's
reports older than the change of ``rtl/top/ring_if.sv``, and their figures
are not used. The tile's whole runs and then the top's again at the same
commit, each with ``--record`` and ``-j 6``, two at a time:

.. code-block:: text

   SIGNOFF PASS corr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS corr_tile_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l2c_corr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS l2c_corr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

The tile's 17 figures each equal release 2.0.2's in ``runs/signoff.csv``. The
top's changed: setup at SS +154.0 to +152.1 ps at 900 MHz and +46.4 to
+44.5 ps at 1 GHz, hold at FF +11.0 to +6.0 ps, whole-block power 102.35 to
102.53 mW and 112.92 to 113.12 mW, coverage of branches 98.6 to 98.7%;
mutants 93% and 90% with the same verdicts. The own checks on these layouts:

.. code-block:: text

   targets: 11 passed, 0 failed, 0 not measured                  (900 MHz and 1 GHz)
   PASS no SLVT or SRAM-Vt cell                                  (LVT 12.9% tile, 9.0% top, 12.3% whole)
   SS setup 111.44 ps hold 30.35 ps, FF setup 314.23 ps hold 10.18 ps     (flat, 900 MHz)
   SS setup 3.84 ps hold 30.35 ps, FF setup 206.63 ps hold 10.18 ps       (flat, 1 GHz)
   scan: 12 passed, 0 failed; scan: 62 passed, 0 failed

Flat timing's worst path is the same port path. Its port budgets count from
the register nearest the mean clock arrival of the whole block, a tile
register (``u_tile3``, clock at 530.6 ps at SS), where the top's sign-off
takes a top register near the top's mean of 459.0 ps, so the path reads
40.7 ps tighter flat than in the top's sign-off.

Hand-off read-back
------------------

``make handoff`` wrote every view and failed its read-back on two items of
64 (60 passed, the tile's two ended with a note): with the handed-off SDCs
the router's timer gives 3.1 ps less setup at SS than sign-off, over the
3.0 ps allowed.

.. code-block:: text

   FAIL build/handoff/l2c_corr/l2c_corr_func.sdc [router timer] func setup SS 149.0 ps, sign-off 152.1 ps, -3.1 ps is more than 3.0 ps
   FAIL build/handoff/l2c_corr/l2c_corr_func_1ghz.sdc [router timer] func_1ghz setup SS 41.4 ps, sign-off 44.5 ps, -3.1 ps is more than 3.0 ps

The project's constraints give 151.1 and 43.5 ps in the same timer, so 1.0
ps of the gap is the timers' and 2.1 ps is the reference register of the
port budgets, which the SDC writer chooses with every corner loaded, while
sign-off chooses one in each corner's session. Hold at FF reads 6.6 ps with
the handed-off SDCs, as in sign-off. A trial of the writer with SS alone
loaded (not kept) read setup 151.1 and 43.5 ps, within the tolerance, but
hold at FF 9.0 ps against sign-off's 6.6, which would hide 2.4 ps of hold
at integration; one reference register cannot match sign-off at both
corners. The writer is unchanged, and the failing read-back stays open: the
handed-off SDCs read port paths up to about 2 ps pessimistic at SS.

Every other read-back item passed; the tile's two notes are those of the
earlier releases. ``make pins-compare`` passed for both LEFs. Every tile view
has release 2.0.2's checksum except its SPEF, whose sum includes the date
line, and so has the top's LEF.
