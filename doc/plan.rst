L2C correlator: specification
=============================

The L2C correlator searches for and tracks the GPS L2C signal on 48 channels.
The top, ``l2c_corr``, writes samples from the RF front end into a 16 ms
circular buffer. Four identical hardened tiles, ``corr_tile``, replay
buffered milliseconds far faster than real time through an array of
``COLUMNS`` code-phase columns each. A loop engine at the top closes the
carrier and code loops of every tracked channel. The block is built on ASAP7
with RVT and LVT cells only, at 900 MHz at the slow corner (0.63 V, 100 C).

Ports, records, registers and the channel context are in ``interface.rst``.
References in brackets are to sections of *Design & Realization of a Low
Power DSP Architecture for GPS Receivers* (E. Firouzi). The L2C code facts
come from IS-GPS-200, Table 3-IIa.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Own cells (estimate)
     - Macros
   * - ``l2c_corr``
     - 1
     - 17,000
     - 4 x ``fakeram7_256x256`` (sample buffer), 1 x ``fakeram7_128x64`` (loop state)
   * - ``corr_tile``
     - ``u_tile0`` to ``u_tile3``
     - 26,000 each
     - 2 x ``fakeram_256x64`` (power bins), 1 x ``fakeram7_128x64`` (contexts)

``COLUMNS`` is set in ``rtl/common/l2c_pkg.sv``. It is a multiple of 4 from
24 to 40, chosen after the first synthesis as the value that brings a tile
nearest 26,000 cells. The first synthesis gave 26,585 cells at 24 columns,
31,151 at 32 and 35,371 at 40 (``runs/synth_columns.rst``), so ``COLUMNS``
is 24. A tile then searches 24 hypotheses a pass, with 21 Doppler bins a
window, a pre-roll ``P`` of 6 cycles and a replica window of 56 samples. Channel ``c`` lives in tile ``c / 12``
as local channel ``c % 12``.

Sample buffer and replay
------------------------

Samples are 4 bits (``interface.rst``). ``smp_front`` packs eight of them
into a 32-bit entry, sample ``i`` of the entry at bits ``[4i+3:4i]``, and
passes it through a 4-entry asynchronous FIFO with Gray-coded pointers into
``clk_core``. An entry completed while the FIFO is full is lost and steps a
16-bit Gray count on ``clk_smp``, which ``buf_writer`` takes through a
two-flop synchronizer as ``SMP_OVERFLOW``. The count keeps its value through
a sample reset and returns to 0 in every core reset, whatever the order and
overlap of the resets, power-up included, and ``buf_writer`` takes it over
only while it runs and does not see the sample half's reset request.

``buf_writer`` places eight entries into a 256-bit word (entry
``e`` at bits ``[32e+31:32e]``) and writes it into the buffer in the next odd
slot. The buffer holds 1,024 words in four ``fakeram7_256x256``: word ``w``
is at row ``w[9:2]`` of bank ``w[1:0]``.

``replay_ctrl`` runs an 8-cycle slot frame. The buffer is read in slot
``2k`` for tile ``k`` and written only in odd slots, so one SRAM access is made
in each cycle. A tile requests one word in each of its slots while it runs a
pass. The read pipeline has five registers from the tile's request register
to its staging register:

1. top request register (one per tile),
2. SRAM address register (inside the macro),
3. bank output register, after the 4:1 bank mux,
4. replay bus register, in the routing column west of the tiles,
5. tile staging register.

The latency is therefore 5 cycles, one below the specification's 6. The
sixth cycle is kept for a repeater stage on the replay bus. The tile's
requests follow ``rpl_frame`` alone, and it starts on a word when
``rpl_valid`` brings it, so any fixed latency up to 8 cycles keeps one word
per 8 cycles with a single staged word. The stale test of ``interface.rst``
is made in the slot of the read, against the word count of that cycle.

Passes
------

A pass correlates one buffered millisecond: 64 consecutive words, 4,096
samples, starting at a word boundary. The tile consumes 8 samples a cycle, so
a pass lasts 512 cycles and passes follow each other with no idle cycle. In
cycle ``t`` of a pass (0 to 511) the tile uses samples ``8t`` to ``8t+7``.

A pass has a channel, a kind (search or tracking), a start word ``W``, a
carrier phase and frequency, and a code state. The sample at index ``n`` of
the pass (0 to 4,095) is sample ``n % 64`` of word ``W + n / 64``.

Carrier wipe-off
~~~~~~~~~~~~~~~~

The carrier NCO is a 32-bit phase accumulator [4.6.3]. Sample ``n`` of the
pass uses phase ``p(n) = (p0 + n * f) mod 2^32``, where ``p0`` is the pass's
carrier phase and ``f`` its frequency. The table index is ``p(n)[31:29]``,
and the table holds a multi-level cosine and sine at the centre of each of
the eight sectors, in place of the reference's 1-bit carrier [4.6.2]:

.. list-table::
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos ``c``
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin ``s``
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

A rotator lane multiplies the sample by ``exp(-j p)``:
``I' = I c + Q s`` and ``Q' = Q c - I s``. Both lie in -9 to 9 (5 bits).
A positive carrier frequency wipes off a signal whose ``I + jQ`` turns
counterclockwise, that is a positive Doppler with no spectral inversion in
the front end.

Replica
~~~~~~~

The L2C code generator is the 27-stage register of IS-GPS-200 with taps 3,
4, 5, 6, 9, 11, 13, 16, 19, 21, 24 and 27. As a number ``x``, one step is
``x' = (x >> 1) ^ ((x & 1) * 0o445112474)``, and the chip is ``x & 1``, with
chip 0 read as +1 and chip 1 as -1. The CM code is short-cycled at 10,230
chips and the CL code at 767,250: the step from count 10,229 (CM) or 767,249
(CL) loads the initial state and count 0. The states reached from the
initial states of IS-GPS-200 after 10,229 and 767,249 steps are its end
states, which the tests check for PRN 1 to 3:

.. list-table::
   :header-rows: 1

   * - PRN
     - CM initial
     - CM end
     - CL initial
     - CL end
   * - 1
     - 742417664
     - 552566002
     - 624145772
     - 267724236
   * - 2
     - 756014035
     - 034445034
     - 506610362
     - 167516066
   * - 3
     - 002747144
     - 723443711
     - 220360016
     - 771756405

The transmitted chip stream alternates CM and CL chips at 1.023 Mchip/s. The
generator state is the code NCO phase ``q`` (32 bits), the parity ``p`` (0:
the current chip is CM), the CM register and count, and the CL register and
count. The code NCO is a plain 32-bit accumulator [4.6.4]. While ``p`` is 0 the CM register holds the current chip and the CL
register the next CL chip; while ``p`` is 1 the other way round. The replica
sample is the current chip, with a flag that says whether it is CM or CL.
After each sample ``q`` grows by the code frequency ``g``; on a carry out of
bit 31 the chip advances: with ``p`` 0 the CM register steps and ``p``
becomes 1, with ``p`` 1 the CL register steps and ``p`` becomes 0. The nominal
``g`` is ``2^30``. ``g`` must stay below ``3 * 2^29``, so that a cycle of 8
samples never crosses more than three chips.

Column ``j`` multiplies sample ``n`` of the pass by the replica sample
``r(n - 2j)``: columns lie half a chip (2 samples) apart, and column 0 is the
earliest. The generator of a pass starts ``8P`` samples before the pass,
where ``P = (2 * COLUMNS + 5) / 8`` (integer division; 8 for 32 columns), so
its first sample is ``r(-8P)``. The last column needs ``r(-2 (COLUMNS - 1))``,
so ``8P`` must be at least ``2 (COLUMNS - 1)``. It is for every allowed
``COLUMNS`` (48 against 46 at 24 columns, 80 against 78 at 40), and
``replica_gen`` stops elaboration where it is not. The code state in the channel context is the
state at that first sample. The generator makes 8 replica samples a cycle,
so the replica window, ``8P + 8`` samples long, holds ``r(8t - 8P)`` to
``r(8t + 7)`` in cycle ``t``.

Two generators work on alternate passes. While one runs the current pass,
the other makes the next pass's first ``8P`` samples during the current
pass's last ``P`` cycles into a shadow window, and the windows swap at the
pass boundary. The state left in a generator after the pass is the state at
``r(4096 - 8P)``, which is the start state of a pass on the next 64 words.
A search pass that directly follows its window's pass ``(m, D-1)`` continues
on the same generator and window, with no pre-roll. Otherwise the other
generator pre-rolls as soon as the next pass's context is loaded.

Each column masks the replica to CM only (0 on CL chips) or CL only (0 on
CM chips). A column never adds both codes coherently, because CM carries the
navigation data and CL does not. While a data symbol is -1 the CM sum would
cancel the CL sum, and a search whose passes all fall in one such 20 ms
symbol would miss a strong satellite. In a search pass every column is CM
only when the channel's replica mode is 1 and CL only otherwise. In a
tracking pass columns 0, 1 and 2 are CL only, and give early, prompt and
late. Group 1 (columns 4 to 7) then takes group 0's replica window, so
column 5 sees prompt's delay, and it is CM only. The other columns of a
tracking pass are CL only, and their sums are not sent.

Correlation sums
~~~~~~~~~~~~~~~~

For column ``j`` the pass gives the accumulate-and-dump sums [4.6.6]

``SI(j) = sum over n of m(j, n) * r(n - 2j) * I'(n)`` and the same
``SQ(j)`` with ``Q'``, where ``m`` is 0 or 1 by the column's mask. Each sum
fits in 17 bits (at most 4,096 x 9). At the end of a pass the sums move to the
dump registers and the accumulators restart with the next pass's first sum.

Search
~~~~~~

A search window covers ``COLUMNS`` code phases, ``D = 512 / COLUMNS``
Doppler bins (integer division; 16 for 32 columns) and ``N`` milliseconds.
Its passes run millisecond by millisecond, bin by bin: pass ``(m, d)``
starts at word ``W0 + 64m`` with carrier phase 0 and frequency
``fc + (d - D/2) * step``, where ``fc`` is the window centre and ``D/2``
rounds down. Every bin of a millisecond starts from the same code state; the
pass ``(m, D-1)`` writes back the state it ends in, for millisecond ``m+1``.

The power of column ``j`` is ``a^2 + b^2`` with ``a = SI(j) >>> 5`` and
``b = SQ(j) >>> 5`` (arithmetic shifts). Bin ``d * COLUMNS + j`` is kept in
the bin SRAMs (bin ``b`` at row ``b[7:0]`` of SRAM ``b[8]``) as a 32-bit sum
of the powers of its ``N`` passes; the first millisecond writes, later ones
add. After the window's last pass the tile sends a ``SEARCH`` event with the
largest bin (the lowest index wins a tie), its column and bin, and the sum of
all bins of the window shifted right by 9. It also carries the tile's
``CYCLE_COUNT`` in the last cycle of the window's last pass (the cycle stamp)
and ``PASS_COUNT`` counting that pass, from which the bench measures the time
between passes. A pass that met a stale word marks the whole window stale.
The window's channel then has word 6 marked done, and the next window may
start.

Tracking
~~~~~~~~

A tracked channel has one pass for every 64 new words, on words ``W`` to
``W+63`` with ``W`` from context word 5, which the pass then advances by 64.
The pass starts from the carrier phase and code state in the context, and
writes back the state it ends in. Its ``TRACK`` event carries the early,
prompt and late CL sums (columns 0 to 2) and the CM prompt (column 5).

Scheduling
~~~~~~~~~~

At each pass boundary ``chan_seq`` chooses the next pass:

1. a tracking pass, if none of the last three passes was one, for the first
   channel after the last tracked one (in channel order, wrapping) whose
   mode is track and whose next 64 words are written;
2. else the next pass of the running search window, if its words are written;
   when no window runs, the lowest channel whose mode is search and whose
   window is not done starts one;
3. else no pass; the choice is made again at the next slot.

The choice is made between cycles 384 and 469 of the running pass, or at each
slot while no pass runs. A stretch of 512 cycles in which no pass runs counts
as a pass that is not a tracking pass, so a lone tracked channel is not held
back. A core reset makes every channel idle, whatever its word 5 holds, so
the host writes word 5 of each channel it uses again after a core reset.

Passes run only while ``TILE_CTRL[0]`` is 1.

Loop engine
-----------

The engine takes one ``TRACK`` record at a time, from a queue of two records
per tile. A pointer steps through the queues in tile order, one a cycle, and
stops at a queue with a record until the engine takes it. The engine reads the channel's two loop state words,
computes the update below, writes the state back, sends a ``LOOP`` command to
the tile and offers a tracking measurement. An update takes at most 300
cycles. An update uses ``LOOP_GAINS`` as it was when its record was taken,
and the next record is taken once the ``LOOP`` command and the measurement of
the last one have been accepted. A stale record whose assignment number
matches changes nothing but clears the
previous-prompt valid bit (word 1 keeps its word and assignment numbers). It
sends no ``LOOP`` command, and its measurement carries the stale flag, with
words 1 and 4 set to 0.

A record whose assignment number differs from that of loop state word 1 was
made for an earlier use of the channel, and is discarded. So is an update
during which the host writes the channel's loop state. A discarded update
writes no state and sends no ``LOOP`` command and no measurement. Together
with the tile's own test of the number on each ``LOOP`` command, this keeps
an update that was queued behind other records off a channel that has been
reassigned meanwhile.

All values are two's complement; ``>>>`` is an arithmetic shift, and sums
wrap at 32 bits. ``E``, ``P``, ``L`` and ``C`` are the record's 16-bit early,
prompt and late CL and prompt CM values.

Discriminators. ``cordic(x, y)`` gives an angle ``a`` (16 bits, ``2^16`` a
turn) and a magnitude ``r`` for integers ``|x|, |y| < 2^17``:

.. code-block:: text

   if x < 0:  x, y, a = -x, -y, 32768   else a = 0
   for i in 0 .. 13:
       if y >= 0:  x, y, a = x + (y >>> i), y - (x >>> i), a + T[i]
       else:       x, y, a = x - (y >>> i), y + (x >>> i), a - T[i]
   angle = a mod 2^16, read as signed;  magnitude r = x
   T = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

The PLL error is the four-quadrant arctangent of the CL prompt,
``tp = cordic(PI, PQ).angle``, because the pilot carries no data and the
Costas discriminators of [2.10.1] do not apply. The FLL error [2.10.2] uses the
previous CL prompt ``(I0, Q0)`` when the previous-prompt bit is set and the
previous pass was on word ``W - 64``, and is 0 otherwise. Both sums are
scaled by one common left shift ``n`` before the arctangent. A common scale
leaves the angle as it is, and the shift keeps its bits at low signal
levels:

.. code-block:: text

   dot   = I0*PI + Q0*PQ
   cross = I0*PQ - Q0*PI
   m     = max(|dot|, |cross|)
   n     = 0              if m = 0 or m >= 2^30
           30 - msb(m)    otherwise
   tf    = cordic((dot << n) >>> 15, (cross << n) >>> 15).angle

``msb(m)`` is the bit position of the leading one of ``m`` (``msb(1)`` is
0), so ``n`` is at most 30. Release 1.2.1 used ``n = 0`` for every pair.

The products and their sums are exact; the 32-bit wrap below applies to
``f_int``, ``carr`` and ``code`` only. The shift count follows from these
bounds and rules:

- ``dot`` and ``cross`` lie within -2^31 to 2^31 (``dot`` is 2^31 only when
  all four values are -32768), so each is held in 33 bits, two's complement.
  A shifted sum stays within the same bounds, and the CORDIC takes its bits
  32 to 15.
- ``m`` is formed from true magnitudes. A negative power of two ``-2^k`` is
  shifted exactly like ``2^k``, to -2^30, which is one place less than a
  count of redundant sign bits gives.
- A pair with ``m >= 2^30`` is not shifted and gives release 1.2.1's result.
  Any other nonzero pair reaches the CORDIC with its larger input between
  2^15 and 2^16 in magnitude.
- ``dot`` and ``cross`` are both 0 only when one of the two prompts is
  (0, 0). Then ``n`` is 0 and ``tf`` is the angle of ``cordic(0, 0)``, which
  is 18181.
- Every CORDIC input lies within -2^16 to 2^16, as in release 1.2.1. The
  CORDIC's ``x`` and ``y`` then stay below 1.647 x 2^16.5 (152,625 at most),
  inside 18 bits plus sign.

An update without the shift takes about 105 cycles, so the count can be
found and applied one place a cycle within the limit of 300.

The DLL error [2.11.1] is the normalised early-minus-late envelope,
``e = ((rE - rL) * 2^15) / (rE + rL)``, computed without overflow, truncated
toward zero, limited to -32767 to 32767, and 0 when the denominator is 0,
with ``rE`` and ``rL`` the cordic magnitudes of ``E`` and ``L``. The FLL products are made on one pipelined multiplier, and ``e`` by a
serial divider.

Update [2.10.3, 2.12]. With the shifts of ``LOOP_GAINS``:

.. code-block:: text

   f_int = f_int + ((tp << 4) >>> ki) + ((tf << 4) >>> kf)
   carr  = f_int + ((tp << 4) >>> kp)
   code  = 2^30 + ((carr * 3579139) >>> 32) + ((e << 4) >>> kd)

The reset value of ``LOOP_GAINS`` (``kp`` 2, ``ki`` 4, ``kf`` 4, ``kd`` 3) pulls in
a 50 Hz and a quarter-chip error within about 20 ms at 45 dB-Hz in the
reference model (``model/loop_study.py``). With the shift ``n`` of the FLL
error, the model locks in 32 of 32 trials at 45 dB-Hz and 24 of 32 at
40 dB-Hz over 300 passes, against 31 and 24 with the exact difference of
the prompt angles and 31 and 11 with release 1.2.1's FLL error. A set of 32
trials at 40 dB-Hz varies by a few locks, and over 512 trials the shift,
the exact angles and release 1.2.1 give 262, 270 and 194 locks. In lock at 40 dB-Hz the frequency integrator's mean
error is 0.05 Hz, against -6.1 Hz with release 1.2.1's FLL error. No trial
locks at 35 dB-Hz with these gains, whichever FLL error is used. The runs
are in the run record *Release 2.0 respin*, section FLL discriminator.

``tp << 4`` turns a phase error over one pass into NCO frequency units
(``2^32 / 4096`` per turn), and ``3579139 = round(2^32 / 1200)`` scales the
carrier Doppler to code Doppler, since the L2 carrier is 1,200 times the
interleaved chip rate. ``carr`` and ``code`` go to context word 1. The state
written back is ``f_int``, the prompt ``(PI, PQ)``, ``W`` and the valid bit.

Events at the top
-----------------

``evt_router`` sorts each tile's events. ``TRACK`` records go to that tile's
tracking queue of two records; the tile's event port stops only while that
queue is full. ``SEARCH`` records become search results in the measurement
FIFO, or are dropped and counted when it is full. ``READ`` records answer the
register bus. A tracking record never waits behind a search result.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk_core``
     - ``clk_core``
     - 1.111 ns
     - 10 ns
   * - ``clk_smp``
     - ``clk_smp``
     - 61.095 ns
     - 10 ns
   * - ``clk_ring``
     - ``clk_ring``
     - 20 ns
     - 10 ns

The three clocks are asynchronous to each other. Each reset port asserts its
own domain at once and is released through a two-flop synchronizer
(``rst_sync``) in that domain. The port also acts at once on the flops of
the reset handshake below and clears the crossing synchronizers of its
domain, except those that take the other half's reset request, which have
no reset. Every other control flop has a synchronous reset, and datapath
registers that are always loaded before use have none. A reset port clears
flops of its own domain only, which ``make reset-domains`` checks on the
flattened RTL.

The crossings are the sample FIFO (``clk_smp`` to ``clk_core``) and the ring
handshake (``clk_ring`` to ``clk_core`` and back). Each crossing has a half in
either domain: ``smp_front`` and ``buf_writer`` for the FIFO, ``ring_if`` and
``reg_bus`` for the ring. The halves tell each other of a reset through a
four-phase handshake, with an ``rst_handshake`` at each end:

1. The reset port sets the request flop of its half at once, so the request
   crosses even while that half's clock is stopped. While it is asserted it
   holds the half's acknowledge at 0.
2. The other half takes the request through two flops that no reset clears,
   so it sees the request also while in its own reset, as long as its clock
   runs. While it sees the request it holds its half cleared and ignores
   what the resetting half publishes.
3. On the edge on which it sees the request, the third edge of its clock
   after the request rises, the other half clears its published pointer or
   level, and it raises its acknowledge on the next edge, through a stage
   as for the request. The sample half also clears its count
   of lost entries then. The acknowledge is a level. While the half's own
   reset port is released it follows the request as the synchronizer shows
   it, one edge later, and while that port is asserted it is held at 0. A
   half whose own reset comes before or during its acknowledge therefore
   raises it on the second edge after the release, if it still sees the
   request then.
4. The resetting half takes the acknowledge through its own synchronizer. It
   leaves reset once its ``rst_sync`` has released and the acknowledge is
   seen, and drops the request two cycles later. From then on only its
   reset port raises the request again, so the request rises once and falls
   once for each reset of its domain. The acknowledge may fall first, when
   the other domain's reset port is asserted, and a half that has left
   reset no longer reads it. A half on ``clk_core`` reads the other half's
   pointer or request as soon as it runs, so it waits one more cycle for
   that synchronizer to catch up.
5. The other half sees the request fall, drops its acknowledge and resumes
   from its reset state.

A half whose reset port is asserted, or whose clock is stopped, thus holds
the other half in reset until that port is released and that clock runs.
This is harmless, because there are no samples while ``clk_smp`` is stopped
or ``rst_smp_n`` is asserted, no register accesses while ``clk_ring`` is
stopped or ``rst_ring_n`` is asserted, and the core is itself in reset while
``rst_core_n`` is asserted.

All three reset ports must be asserted at power-up. A half whose clock has
not yet run then holds the other half in reset until that clock runs,
because its port has cleared its acknowledge and the acknowledge cannot rise
without the clock.

A published Gray pointer, or the request or acknowledge of a ring access,
keeps its value through its own domain's reset until the other half has
acknowledged, and only then returns to its reset value. A clear at once
could reach the other half before the request does, and a pointer that jumps
to 0 under a synchronizer is not a Gray step, so the read half could take
entries that were never written.

A handshake has ended only when both halves have seen every step. After a
reset port is released, both clocks of each of its crossings must therefore
run for at least eight periods of the slower one before either clock stops
or the port is asserted again, so ``rst_core_n`` stays released for at least
eight periods of ``clk_smp``. If a half's clock stops before its
synchronizer has passed the fall of the other half's request, that half
keeps its acknowledge, and a later reset of the other half can restart on it
without this half seeing the new request.

A reset of one domain alone does this at the ports:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - The top and all tiles restart: sample count, word count and epoch
       are 0, the FIFOs and queues are empty, the loop gains take their reset
       value. ``aid_ready`` and ``meas_valid`` are 0 until the reset has
       been released through the synchronizer. Samples are dropped from the
       assertion until the third ``clk_smp`` edge after the FIFO's read half
       drops its request, which is five ``clk_core`` edges after both the
       release and the sample half's acknowledge. Ring writes for this node
       are refused, and reads are answered with data 0, from the second
       ``clk_ring`` edge after the assertion until the second after the
       register bus drops its request. The buffer, contexts and loop state
       keep their contents but are not relied on.
   * - ``rst_smp_n``
     - The sample FIFO empties and the packed samples in flight are lost.
       The buffer writer drops its partial word, so the sample count returns
       to ``64 x`` the word count, and adds one to the reset epoch. Samples
       are taken again from the third ``clk_smp`` edge after both the release
       and the core's acknowledge, and, while a core reset's handshake is
       still in progress, not before the third ``clk_smp`` edge after the
       core's read half drops its request. Written words and every other
       port are unaffected.
   * - ``rst_ring_n``
     - ``ring_out_valid`` is 0 and bytes in flight are lost. The core side
       finishes an access it has taken, and its result is not returned.
       Until the ring side has seen the core's acknowledge, packets for this
       node are answered as in a core reset.

At the nominal clocks a sample or ring reset longer than five ``clk_core``
cycles ends at its port as it would without the handshake, because the core's
acknowledge is there before the release. After a core reset shorter than four
periods of the other clock, sampling and the ring node wait for that clock's
acknowledge, and otherwise they may start one edge late.

The reset epoch (``STATUS[7:0]``) counts the sample-domain resets seen since
the core reset, so a host can tell that the sample count has lost real time.
A sample reset whose request the core's half of the FIFO still sees when
the core's reset synchronizer releases belongs to the core reset and is not
counted. The epoch is in every measurement header.

Modes
-----

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` has both
at 1, and every clock port carries the 100 MHz shift clock. Scan is full scan;
a chain never mixes clock domains and holds at most 600 flops. Clock gates
are ICG cells behind the ``clk_gate`` wrapper, with the test enable on
``test_mode``. In ``shift`` every SRAM wrapper holds ``ce_in`` low, and
nothing relies on SRAM contents after reset.

Floorplan
---------

The correlator is laid out in two levels. ``corr_tile`` is hardened once, on
M1 to M6, and placed four times as a macro in ``l2c_corr``, which routes
signals on M1 to M7 and carries its supply mesh on M8 and M9. This section
derives the outlines, channels and margins of both levels, the pin sides and
the power grids, and gives the rules that ``scripts/check_floorplan.py``
holds a placed layout to. Figures marked as current come from the netlists
of the present RTL and move with it until the RTL is frozen.

Sites are 0.054 x 0.27 um. Every outline is snapped to that grid, and every
core sits 1.08 um (four rows) inside its die, so that no rail or pin shape
reaches the die edge.

Tile
~~~~

Outline
^^^^^^^

The tile die is sized for an aspect ratio of 1.5:1 and 56% utilization of
the core:

``core area = (standard-cell area + macro area) / 0.56``

The cell area is that of the full-scan tile, so every flop counts at the size
of the scan flop that replaces it after the floorplan. The macros are two
``fakeram_256x64`` (16.72 x 42.0 um) and one ``fakeram7_128x64`` (16.72 x
21.6 um), 1,765.6 um2 together. With the 1.08 um margin on every side, the
core area gives the die height, which the floorplan step rounds down to whole
rows of the core. The north SRAMs are flush with the core top and their M4
pins must lie on tracks, so the core then grows by whole rows until they do.
The die width is 1.5 times the die height. The floorplan step takes the cell
area from the synthesized netlist and prints the outline in
``1_floorplan_outline.rpt``. At RTL freeze we write the die into the tile
settings (``die_size`` in ``flow/corr_tile/setup.tcl``). From then on it no
longer follows the netlist, and the floorplan step stops if the north SRAMs'
pins are off the tracks.

.. list-table:: Tile outline, current build (``1_floorplan_outline.rpt`` of ``corr_tile``)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, flops at their scan size
     - 4,629.7 um2
   * - Macros
     - 1,765.6 um2
   * - Core
     - 132.300 x 87.480 um
   * - Die
     - 134.460 x 89.640 um
   * - Utilization at the floorplan
     - 55.3%

The core first came to 321 rows, and three more rows put the pins of the
north SRAMs on tracks (``1_floorplan.log`` of ``corr_tile``). These rows bring
the utilization to 55.3%.

Macros
^^^^^^

Every SRAM has all its signal pins on the left edge, on M4. Each macro is
flush with the core edge and turned so that its pin edge faces the logic that
uses it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Place
     - Orientation
   * - ``fakeram_256x64``, first by name
     - power bins (``dump_unit``)
     - north-east corner
     - R0, pins facing west
   * - ``fakeram_256x64``, second by name
     - power bins (``dump_unit``)
     - south-east corner
     - R0, pins facing west
   * - ``fakeram7_128x64``
     - contexts (``chan_seq``)
     - north-west corner
     - MY, pins facing east

The two bin SRAMs stand in one column on the east edge. They need 84 um of
the core height, so the core must be at least 84 um high, and the floorplan
step stops if it is not. The contexts SRAM sits away from the replay pins, which
crowd the south-west corner.

Rows are cut 2 um around each macro, which is the keep-out. A further 3 um
strip beside each pin edge is a soft blockage during global placement, so
that the hold buffers of the SRAM inputs (about five per input) later find
room next to the pins. The sliver between the bin SRAMs keeps a few full
rows, which run on into the core.

Pins
^^^^

Signal pins on the north and south edges are on M5, those on the east and
west edges on M4, at a pitch of four tracks (0.192 um). Each interface keeps
its bit order along the edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``rpl_addr``, ``rpl_req``, ``rpl_frame``, ``rpl_valid``, ``rpl_stale``,
       ``rpl_wptr``, ``rpl_data`` (293 pins)
     - south
     - from 2 um off the west end to the clock, in this order
   * - ``clk_core``
     - south
     - middle of the edge
   * - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - east of the clock, up to the bin SRAM column
   * - ``cmd_*``, ``evt_*``
     - north
     - just west of the bin SRAM column

The 293 replay pins need 56 um at this pitch, which the west half of the
south edge holds. At the top the south edge of every tile faces the
horizontal tile channel, so all replay, clock, reset and scan pins are
reached from there.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch (each net)
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - upright straps, also over the SRAMs
     - 0.12 um
     - 5.4 um
   * - M6
     - level straps, the supply pins of the tile
     - 0.288 um
     - 5.4 um

The M2 rails join the M5 straps through stacked vias, and the M5 straps join
the level M4 supply bars of the SRAMs. Tap cells (``TAPCELL_ASAP7_75t_R``)
stand every 25 um along the rows, against the 30 um rule, and the same cell
closes both ends of every row. A short row piece beside a macro therefore
has a tap at each end.

IR drop
^^^^^^^

The drop limit is 1.0% in the tile and 2.0% at the top, at the typical
supply of 0.7 V, that is 7 mV and 14 mV. The tile is fed on its M6 pins, so its share
covers M6 down to the cells. We take the wire resistance from the kit's RC
values. M1 and M2 in parallel give 28 ohm/um of rail, a 0.12 um M5 strap 3.9
ohm/um.

.. list-table:: Tile drop per W/mm2 of cell power
   :header-rows: 1

   * - Path
     - Drop
   * - Rail, halfway between two M5 straps 5.4 um apart
     - 0.04 mV
   * - Via stack M2 to M5 at one crossing
     - 0.10 mV
   * - M5 strap between two M6 straps, and the M5 to M6 via
     - 0.35 mV
   * - Total
     - about 0.5 mV

The 1% share would thus allow some 14 W/mm2, far beyond what the tile draws.
The SRAMs are budgeted at 2 mW per ``fakeram_256x64`` (2.9 mA) and 1.5 mW per
``fakeram7_128x64`` (2.1 mA). A bin SRAM spreads its current over about 27
supply bars per net, each crossed by three M5 straps, so about 80 vias of
11.8 ohm share 2.9 mA, for 0.4 mV, and its straps add another 0.3 mV.

Top
~~~

Arrangement
^^^^^^^^^^^

The top is laid out from its macros outward:

- West: the four ``fakeram7_256x256`` of the sample buffer in two columns.
  The west column is mirrored (MY) and the east column upright (R0), so the
  pin edges face each other across the SRAM channel, which holds the write
  register, the bank mux and the bank output register.
- Between the east SRAM column and the tiles, the routing column holds the
  replay bus register.
- Centre: the 2 x 2 tile array. ``u_tile0`` (north-west) and ``u_tile1``
  (north-east) are upright, ``u_tile2`` (south-west) and ``u_tile3``
  (south-east) are mirrored (MX), so that every tile's replay and clock pins
  face the horizontal channel.
- The sample front lies north and the ring interface south of the SRAM
  columns, next to their pins on the west edge.
- East: the loop engine with its ``fakeram7_128x64`` in the north-east
  corner (R0, pins facing west), the event router, the measurement FIFO and
  the aid input.
- Margins north and south of the tiles carry ``cmd_`` and ``evt_`` between
  the tiles and the east region.

The two SRAMs of each column leave a gap in line with the horizontal tile
channel, so the replay bus leaves the SRAM channel through the east column
on M2, M4 and M6 and never runs over a macro.

Outline
^^^^^^^

The die is 2:1. Its height follows from the tiles, the horizontal tile
channel, the north and south margins and the core margins, each rounded to
whole rows. As in the tile, the core then grows by whole rows until the M4
pins of the loop SRAM, flush with the core top, lie on tracks. The width is
twice the height, and the east region takes the width that the SRAM columns,
the routing column and the tiles leave. The floorplan step stops if that is
less than 45 um. Each tile then moves by less than half a track so that its
pins lie on tracks. The current outline, from ``1_floorplan_outline.rpt`` of
``l2c_corr``, is a die of 416.880 x 208.440 um and a core of 414.720 x
206.280 um. The core grew by three rows for the loop SRAM's pins.

.. list-table:: West to east
   :header-rows: 1

   * - Part
     - Width (um)
   * - Core margin
     - 1.080
   * - West SRAM column
     - 33.250
   * - SRAM channel
     - 15.000
   * - East SRAM column
     - 33.250
   * - Routing column
     - 10.012
   * - Tile
     - 134.460
   * - Vertical tile channel
     - 6.084
   * - Tile
     - 134.460
   * - East region
     - 48.204
   * - Core margin
     - 1.080

.. list-table:: South to north
   :header-rows: 1

   * - Part
     - Height (um)
   * - Core margin
     - 1.08
   * - South margin
     - 8.10
   * - Tile
     - 89.64
   * - Horizontal tile channel
     - 9.99
   * - Tile
     - 89.64
   * - North margin
     - 8.91
   * - Core margin
     - 1.08

The SRAM columns then leave 13.8 um of rows south of them for the ring
interface and 14.5 um north of them for the sample front.

Channels and margins
^^^^^^^^^^^^^^^^^^^^

Track counts below are for the layers that run along each channel, at pitches
of 48 nm (M4, M5) and 64 nm (M6, M7).

- SRAM channel, 15 um. Each of the two SRAMs that face it brings 523 signal
  pins on an 84 um edge, a third of the M4 tracks there. The channel holds
  512 flops of the write and bank output registers and about 770 gates of
  the bank mux, roughly 300 um2, and the hold buffers of 4 x 266 SRAM
  inputs, about 400 um2. Its rows, 11 um wide between the 2 um keep-outs,
  give about 1,950 um2, so the channel is about a third full.
- Routing column, 10 um. The 256 flops of the replay bus register and their
  drivers take about 130 um2 of the 1,000 um2 of rows in the column. Each
  flop drives one bit to four tiles.
- Horizontal tile channel, at most 10 um. At the west tiles it carries 256
  data bits, 16 bits of ``rpl_wptr``, the frame, valid and stale lines and
  the requests of all four tiles, about 350 nets, and past their pins about
  310. The channel has 208 M4 and 156 M6 tracks, less about 23 M6 tracks
  under the supply straps, and M2 between the rails of its rows. The replay
  pins of a north tile and the mirrored south tile below it share their x
  positions, so each bit drops to both on one M5 track.
- Vertical tile channel, 6.1 um. It carries only the clock trunk and holds
  no cells. Its row pieces would be about 2 um wide, so they are removed
  with their end caps.
- South margin, 8.1 um, and north margin, 8.9 um. Each carries the ``cmd_``
  and ``evt_`` wires of the two tiles beside it, 66 per tile, and the wires
  of the west tile run about 200 um. The south margin, the narrower, has 168
  M4 and 126 M6 tracks, less about 13 under the supply straps, so 132 wires
  use under half. The rows of the margins, 30 south and 33 north, take the
  repeaters.

Clock trunk
^^^^^^^^^^^

In the tile, ``clk_core`` enters in the middle of the south edge and drives
a buffer tree of ``BUFx4``, ``BUFx8`` and ``BUFx12``. The clock wires are
estimated with the values of M5, since the platform's clock values (51
ohm/um) are far above them, and are routed on M4 to M6. The SRAM clock pins
leave the net while the tree is built, because the tree builder would give
them a tree of their own that clocks them well before the registers. Each
then gets a ``BUFx12`` of its own next to its pin, fed from the net that
feeds the leaf buffer of the nearest register, so it sits at leaf level.

At the top the tile and SRAM clock pins leave ``clk_core`` in the same way.
The top's own registers get a tree of their own from the ``clk_core`` pin,
with the same buffers and wire values, routed on M4 to M7, and the four
buffer SRAMs and the loop SRAM join it at leaf level as in the tile.
``clk_smp`` and ``clk_ring`` have trees of their own. The tiles hang on a
trunk of ``BUFx16f`` buffers:

- a buffer in the south margin above the ``clk_core`` pin,
- the trunk north through the vertical tile channel to a branch buffer where
  it crosses the horizontal channel,
- a branch west and a branch east along the channel, each to a buffer
  between the clock pins of a north tile and the mirrored south tile below
  it, which drives both.

Every tile has its clock pin in the middle of its channel edge, so the four
paths from the branch buffer are equal in length. Delay cells (``BUFx2``)
then go ahead of the trunk or ahead of the register tree, one at a time,
until the tiles' registers come within 5 ps of the mean clock arrival at the
top's registers at the slow corner, or one cell past it. The arrival at a
tile's registers is that at its clock pin plus the insertion delay of the
tile's slow Liberty view at the clock slew on the pin, midway between its
early and late values. In the current build two delay cells went ahead of
the trunk, which brought the tiles' registers to 412.0 ps against 408.6 ps
for the top's registers, with parasitics from the placement (``4_cts.log``
of ``l2c_corr``).

The routed clocks, extracted at the typical corner (``5_route_clock.rpt`` of
each block), give these rising-edge figures:

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Latency (ps)
     - Skew (ps)
   * - ``corr_tile``
     - ``clk_core``
     - 132.6 to 173.7
     - 41.0
   * - ``l2c_corr``
     - ``clk_core``, with the tiles' registers
     - 229.6 to 315.0
     - 85.4
   * - ``l2c_corr``
     - ``clk_smp``
     - 196.1 to 236.7
     - 40.6
   * - ``l2c_corr``
     - ``clk_ring``
     - 273.1 to 312.9
     - 39.7

The latencies carry the early and late derates, so each skew includes their
difference. At the top the tiles' registers are counted through the tile's
typical Liberty view, and the latest of them, those of ``u_tile2``, set the
top's largest ``clk_core`` latency. The slowest clock edge at a register is
31.5 ps in the tile and 27.2 ps at the top. With these trees the routed tile
has worst slacks of 73.0 ps for setup at the slow corner and 16.3 ps for
hold at the fast corner, and the top 49.1 ps and 10.7 ps
(``5_route_timing.rpt``).

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``clk_smp``, ``rst_smp_n``, ``smp_*``
     - west
     - north of the SRAM columns
   * - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - west
     - south of the SRAM columns
   * - ``aid_*``, ``meas_*``
     - east
     - below the loop SRAM
   * - ``clk_core``
     - south
     - under the vertical tile channel
   * - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - south
     - under the west tiles
   * - ``scan_out``
     - south
     - under the east tiles

Layers and pitch are those of the tile.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch (each net)
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5, M6
     - straps between and over the SRAMs, not over the tiles
     - 0.12 um, 0.288 um
     - 5.4 um
   * - M7
     - upright straps over everything
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh, M9 straps are the supply pins
     - 1.6 um
     - 21.6 um

The M7 straps cross the M6 supply pins of each tile and join them there. The
via arrays follow the kit's deck: M6 to M7 with a cut pitch of 0.078 um,
since the generated 34 nm spacing breaks its V6 rule, and M8 to M9 with
0.114 um. The kit gives M8 and M9 no resistance, which the grid analysis
refuses, so the power grid step sets 8.4 and 8.9 ohm/um at minimum width,
from the extraction rules. Long M8 and M9 straps need 1 um of spacing.

The buffer SRAMs are budgeted at 4 mW each (5.7 mA) and the loop SRAM at 1.5
mW (2.1 mA). Fed on all M9 straps, a tile sees its current through about 55
M7 segments of 21.6 um between M8 crossings, at 0.74 ohm/um. That gives
0.036 mV per mA of tile current, so the top's 14 mV would allow some 380 mA
per tile. Fed at bumps 50 um apart instead, the mesh spreading resistance
dominates, and the grid has to be checked with the real bump sites.

Scan
~~~~

After the floorplan every ``DFFHQNx1`` to ``DFFHQNx3`` becomes the
``SDFHx1`` to ``SDFHx3`` of the same drive and threshold. ``SE`` joins
``scan_en``, and ``SI`` is tied low until the chains are stitched. The
placement step frees ``scan_en`` and ``test_mode`` from their case analysis
while it repairs, so that both get a buffer tree.

Flops with an asynchronous clear have no scan twin and stay as they are,
as do all flops of ``rst_sync`` and ``cdc_sync``. The scan step lists each of
them with its reason in ``2_scan.rpt``. In the current tile all 6,662 flops
are scan flops (``2_scan.rpt`` of ``corr_tile``).

Chains are stitched by location after the first global placement. A chain
holds at most 600 flops of one clock domain.

Checks
~~~~~~

``scripts/check_floorplan.py`` reads a placed DEF and the block's flow
settings, and fails on any of these:

- a die aspect ratio more than 5% off the target, or placed utilization
  (cells, taps and macros over the core) above 72% in the tile or 80% at the
  top,
- a macro off the manufacturing grid, not fixed, outside the core,
  overlapping another, in a wrong orientation, or not flush with its edge,
- a cell inside a macro keep-out or a hard placement blockage,
- a signal pin on the wrong edge, on the wrong layer for its edge, or a bus
  out of bit order, and a supply pin off its layer,
- signal wires outside the block's routing layers, or supply wires above
  its top supply layer,
- a plain flop left without scan, or a flop kept without scan that has no
  asynchronous clear,
- once chains exist, a chain of more than 600 flops or of two clock domains.

``make test-check-floorplan`` runs it on a DEF with one fault of each kind
and compares the faults found with the expected list.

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
- Inside a tile of about 134 x 90 um, the pins sit next to the logic that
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

Speed grades
------------

Release 1.2 adds a 1 GHz grade, sold from the parts that pass a faster test
on the same masks. Each level has one layout, signed off twice: at the
900 MHz above with the locked limits, and at 1 GHz with limits of its own
(``signoff/*_1ghz.limits.toml``) that differ only in the core clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
   * - ``clk_core`` period at SS (0.63 V, 100 C)
     - 1.111 ns
     - 1.000 ns
   * - Setup uncertainty, 3% of the period
     - 33.4 ps
     - 30 ps
   * - Hold uncertainty, met at FF
     - 8 ps
     - 8 ps
   * - Derates: cells and nets, SRAMs (typical views only)
     - 5%, 10%
     - 5%, 10%
   * - L1 aid in, measurement out, sample in, ring in and out
     - 500 ps, 555 ps, 24 ns, 8 ns and 9 ns
     - the same
   * - ``clk_smp``, ``clk_ring``, scan shift
     - 61.095 ns, 20 ns, 10 ns
     - the same
   * - Crossing bound (``set_max_delay``), at most one core period
     - 1.000 ns
     - 1.000 ns
   * - Tile port budget outside and inside the tile
     - 667 ps and 444 ps
     - 600 ps and 400 ps
   * - IR drop share, tile and top
     - 1.0% and 2.0%
     - 1.0% and 2.0%, on the workload at 1.000 ns

Outlines, utilization, the 24 columns, cell counts and the Vt rule (RVT and
LVT only, no SLVT in any view) are those of 900 MHz. The grade's SDCs
(``constraints/*_func_1ghz.sdc``) source the functional SDC of 900 MHz and
redefine ``clk_core`` under its own name, which keeps every port delay,
derate and exception that names the clock. The tile's SDC also sets its
port budgets anew.

The tile keeps 60% of the period outside its pins. On the top side a 250 um
route still costs about 320 ps with the derate, which leaves 280 ps of the
600 ps for clock skew between the levels and for detours. Inside the tile,
400 ps less 30 ps of uncertainty and 30 ps of setup leave 340 ps, which is
still more than two repeated stages need. Flat timing of the whole block at
1 GHz (``make flat-timing-1ghz``) shows that the split holds.

Both levels' timing views are written from the 1 GHz SDC. The minimum
period that a view gives its clock pin is the level's own worst path with
the grade's uncertainty, so the top at either grade checks the tile against
1 GHz. The bench takes the core period from the design file of each grade,
so the power of the 1 GHz runs is that of the workload at 1.000 ns.
