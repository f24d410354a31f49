Interface of the L2C correlator
===============================

This note gives everything that can be seen at the ports of ``l2c_corr`` and
of ``corr_tile``: the signals and their timing, the records on the streams,
the registers and the channel context. The testbench is written from it and
from ``plan.rst``. Bit fields are written ``[msb:lsb]``. Fields that are not
named are reserved, are written as 0 and read as 0.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 
     - core clock, 900 MHz
   * - ``clk_smp``
     - in
     - 
     - sample clock from the front end, 16.368 MHz
   * - ``clk_ring``
     - in
     - 
     - register ring clock, 50 MHz
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_ring_n``
     - in
     - async
     - active-low resets, asserted asynchronously, released through a
       synchronizer in their own domain
   * - ``smp_data[3:0]``, ``smp_strobe``
     - in
     - ``clk_smp``
     - one complex sample when ``smp_strobe`` is 1
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``clk_ring``
     - register ring input, one byte a cycle while valid
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``clk_ring``
     - register ring output
   * - ``aid_data[63:0]``, ``aid_valid``, ``aid_ready``
     - in, in, out
     - ``clk_core``
     - L1 aid words, valid/ready
   * - ``meas_data[63:0]``, ``meas_valid``, ``meas_ready``
     - out, out, in
     - ``clk_core``
     - measurement words, valid/ready
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in[61:0]``, ``scan_out[61:0]``
     - in, out
     - by chain
     - scan chains (table below)

Every top input goes to a flop on its own clock, and every top output comes
from one. The one exception is ``meas_ready``, which passes a few gates
before it reaches flops of the measurement port (*Measurements* below).

A reset may be asserted for any time, even between two edges of its clock,
and still resets its whole domain, because the port clears its reset
synchronizer and the handshake acknowledges of its domain's halves and
raises their handshake requests at once. While a domain's reset is asserted its
outputs are 0 from the first clock edge after the assertion, and no transfer
is accepted afterwards until the reset has been released through the
synchronizer. A word offered to the block at that first edge is lost, even
where a ready output is still 1 there and the sender counts it as
transferred. A reset port clears its own domain only. The other side of the
sample FIFO and of the register ring learns of the reset through a
synchronizer on its own clock, and each side of these crossings leaves reset
only after the other side has acknowledged. A side therefore stays in reset
while the other side's reset port is asserted or its clock is stopped. After
a reset port is released, both clocks of each of its crossings must run for
at least eight periods of the slower one before either clock stops or the
port is asserted again, so ``rst_core_n`` stays released for at least eight
periods of ``clk_smp``. A valid/ready pair transfers a word in each cycle in
which both are 1 at the clock edge.

A core reset cuts the record that is passing on ``aid_`` or ``meas_``. After
the reset the block takes the next aid word as word 0 of a record, and the
next measurement word is a header, so the aid producer and the measurement
receiver restart their framing at every core reset. A record is whole only
if the core was not reset while it passed.

A clock edge in the same instant as a change of a reset port, or as an edge
of another clock that changes a signal crossing into this clock's domain,
counts as before that change. A reset asserted or released at an edge is
taken at the next edge of that clock, and the edges that the reset
handshakes count (the plan's Clocks and resets) start with the next edge.
The design's flops do this with every signal that another flop drives,
since each reads the values from before its edge. A port driven from outside
can change on either side of an edge in the same instant, in a simulator as
in silicon, where the outcome can move by one edge. The testbench therefore
changes the reset ports 1 ps or more away from every clock edge, and a host
must not rely on the order where a reset or two clocks meet.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - ``[11:0]``, ``[23:12]``, ``[35:24]``, ``[47:36]``
     - ``u_tile0`` to ``u_tile3``, chains 0 to 11 of each tile
   * - ``[59:48]``
     - top registers on ``clk_core``, 12 chains
   * - ``[60]``
     - top registers on ``clk_smp``
   * - ``[61]``
     - top registers on ``clk_ring``

Chains are stitched after placement. In the RTL the top's own scan outputs
are tied to 0 and the tiles' scan pins are wired straight to the top's.

Samples
-------

A sample is taken on each rising edge of ``clk_smp`` at which ``smp_strobe``
is 1. ``smp_data[3:2]`` is I and ``smp_data[1:0]`` is Q. In each pair the upper
bit is the sign (1 is negative) and the lower bit the magnitude (0 is 1, 1
is 3), so a component is one of -3, -1, +1, +3. The strobe may be 1 on every
cycle.

Samples are counted from 0 after the core reset. Sample ``k`` is held in
buffer word ``w = k / 64`` at bits ``[4(k%64)+3 : 4(k%64)]``. The sample
count is the number of samples that have entered the buffer writer. The word
count (``rpl_wptr`` at the tiles) is the number of words written to the
buffer. A word is written once its 64 samples are in.

While ``rst_smp_n`` or ``rst_core_n`` is asserted, and until the sample
half of the FIFO has left reset, strobed samples are dropped. After a
sample reset, samples are taken again from the third ``clk_smp`` edge after
both the release and the core's acknowledge. While a core reset's handshake
is still in progress, they are taken no earlier than the third ``clk_smp``
edge after the core's half of the FIFO drops its request.

Samples are also dropped, eight at a time, when an entry is complete while
the crossing FIFO is full. ``SMP_OVERFLOW`` counts every such lost entry. At
the clock periods of the specification the FIFO never fills; it fills only
while ``clk_core`` is stopped or much slower than ``clk_smp``. Outside a
sample reset's handshake, a lost entry reaches ``SMP_OVERFLOW`` within four
``clk_core`` edges, or once ``clk_core`` runs again. ``SMP_OVERFLOW``
follows the count only while the core's half of the FIFO runs and does not
see the sample half's reset request, so an entry lost just before a sample
reset reaches it once that reset's handshake has ended. Entries lost before
a sample reset are still counted after it, and a core reset clears
the count, whatever the order and overlap of the resets, power-up included.
Samples dropped during a reset are not counted.

L1 aid
------

An aid record is four 64-bit words on ``aid_``. It opens a search window for
one channel. ``aid_ready`` is 0 while the core is in reset and for at least
the first cycle after it.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[5:0]``
     - channel, 0 to 47 (channel ``c`` is local channel ``c % 12`` of tile ``c / 12``); 48 to 63 drop the record
   * - 0
     - ``[7:6]``
     - replica mode of the search: 1 CM only, 0, 2 or 3 CL only
   * - 0
     - ``[15:8]``
     - ``N - 1``, where ``N`` is the number of milliseconds summed without coherence
   * - 0
     - ``[31:16]``
     - ``W0``, the word number of the first millisecond
   * - 0
     - ``[63:32]``
     - code NCO phase at the window's first replica sample
   * - 1
     - ``[26:0]``, ``[40:27]``, ``[41]``
     - CM register state, CM chip count (0 to 10,229), chip parity (0: the current chip is CM)
   * - 1
     - ``[63:42]``
     - Doppler bin step, unsigned, in carrier NCO units
   * - 2
     - ``[26:0]``, ``[46:27]``
     - CL register state, CL chip count (0 to 767,249)
   * - 3
     - ``[31:0]``, ``[63:32]``
     - carrier NCO frequency of the window centre, code NCO frequency

``aid_in`` sends the record to the owning tile as one ``SEARCH`` command. A
record for a channel above 47 is dropped and counted in ``AID_DROPS``. What
the tile does with a window for a busy channel is in *Search commands* below.
The CM and CL initial states (for the short cycle) are not in the aid record:
they are context word 4, written through the register ring. The aid port is
not ordered with the ring, and a ring write is answered as taken before it
reaches the tile. The host therefore reads word 4 back, which shows that its
write has finished, before it sends an aid record that needs it.

The record gives the code state at the window's first replica sample, so the
window can start at any point of the 1.5 s CL period without the block
stepping a register there. The producer of the aid computes the states from
the L1 timing. A register ``k`` steps past its initial state is the initial
state multiplied by the ``k``-th power of the register's 27 x 27 step matrix
over GF(2), which takes at most 20 squarings for the CL code
(the reference model in ``model/`` does the same).

Measurements
------------

Records on ``meas_`` are sequences of 64-bit words. Word 0 of every record is
the header. The words of one record are contiguous in the stream, but the
stream may pause (``meas_valid`` 0) inside a record.

The port is ordinary valid/ready. Once ``meas_valid`` is 1 it stays 1, with
``meas_data`` constant, until a cycle in which ``meas_ready`` is 1, and the
word is transferred in that cycle. The receiver may raise ``meas_ready`` in
answer to ``meas_valid``. The port has two entries: the output register
that drives ``meas_valid`` and ``meas_data``, and a skid entry that takes the
next word while the output register is held. ``meas_ready`` reaches only
flops of these two entries and a flop that marks each transfer, within the
port budget of 555 ps. With ``meas_ready`` held at 1 the port gives one word
per ``clk_core`` cycle. ``meas_valid`` is 0 while the core is in reset and
for at least the first four cycles after it.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - type: 1 tracking measurement (5 words), 2 search result (4 words)
   * - ``[59:54]``
     - global channel, 0 to 47
   * - ``[53:46]``
     - reset epoch (``STATUS[7:0]``) in force when the record enters the
       measurement FIFO
   * - ``[45:30]``
     - records dropped since the previous record was written into the
       measurement FIFO, saturating at 65,535
   * - ``[29]``
     - stale: a word of the pass or window was answered stale
   * - ``[19:16]``
     - assignment number of the pass (tracking) or of the window's last pass (search)
   * - ``[15:0]``
     - word number of the pass (tracking) or ``W0`` (search)

.. list-table:: Tracking measurement
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - ``[31:0]``, ``[63:32]``
     - new carrier NCO frequency, new code NCO frequency (as sent to the tile)
   * - 2
     - ``[31:0]``, ``[63:32]``
     - carrier NCO phase and code NCO phase at the pass's first replica sample
   * - 3
     - ``[31:16]``, ``[15:0]``, ``[63:48]``, ``[47:32]``
     - CL prompt I and Q, CM prompt I and Q (16-bit, as in the tracking record)
   * - 4
     - ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[61:48]``, ``[62]``
     - PLL error, FLL error, DLL error, CM chip count and chip parity at the pass's first replica sample

.. list-table:: Search result
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - ``[31:0]``, ``[63:32]``
     - peak bin power, the low 32 bits of the sum of all bins (taken without
       overflow) shifted right by 9
   * - 2
     - ``[7:0]``, ``[15:8]``, ``[63:32]``
     - column of the peak, Doppler bin of the peak, tile cycle stamp of the window's last pass
   * - 3
     - ``[31:0]``, ``[35:32]``
     - tile pass count at the window's last pass, tile number

A tracking measurement goes out after each loop update that is not
discarded (*Channel assignment* below), and a search result after each search
window. The measurement FIFO holds 16 words in all, the port's two entries
included. A record that does not fit in the free space when it is offered is
dropped whole and counted; tracking updates are applied to the tile all the
same. A transferred word frees its place one cycle late, so a record offered
in the cycle after the transfer is still judged without that place.

The FIFO judges one record at a time, and the others wait while it is
written. When the loop engine and the tiles offer records in the same cycle,
the tracking measurement goes first and the search results follow from the
lowest tile up. After a drop the next record is judged in the following
cycle. The header of each record written into the FIFO counts the records
dropped since the previous record was written into it. ``MEAS_DROPS`` keeps
the total.

Register ring
-------------

The ring carries packets of 7 bytes on consecutive cycles with
``ring_in_valid`` 1. Packets are separated by at least one idle cycle, and a
node may see at most one packet every 8 cycles.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - ``[7:4]`` operation, ``[3:0]`` node
   * - 1, 2
     - address ``[7:0]``, ``[15:8]``
   * - 3 to 6
     - data ``[7:0]`` to ``[31:24]``

This block is node 1. Every byte that enters is sent on with a latency of two
``clk_ring`` cycles, in order and with its valid. A packet for another node
passes unchanged. A packet for node 1 passes with its operation replaced:

.. list-table::
   :header-rows: 1

   * - In
     - Out
     - Meaning
   * - 1 write
     - 9 taken, or 10 refused
     - a write is refused while the previous access has not finished, or while the core is in reset
   * - 2 read
     - 11 data, or 12 busy
     - the data bytes are replaced by the result of the previous read
       (11), or are passed unchanged while that read has not finished or a
       write taken before it still waits to be handed to the core (12).
       A read answered 11 is taken, and one answered 12 is not
   * - other
     - unchanged
     - 

So a read is answered by the next read that is taken. The answer carries a
single value, taken with its code as byte 0 passes. It is the previous
read's result, or 0 if the ring side sees the core in reset then, and a core
reset while the data bytes pass does not change it. A read that is taken
while a write is running at the core waits behind it. The core side serves
one access at a time, in the order taken.

While the core is in reset, from the second ``clk_ring`` edge after
``rst_core_n`` falls until the reset handshake with the core has ended,
writes are refused, and a read that is taken finishes at once with data 0, as
does a read lost to a core reset. After any reset the previous result is 0.
An access whose byte 0 passes within two ``clk_ring`` edges after
``rst_core_n`` falls is taken or refused as the ring side sees the core at
that edge. A taken access is applied after the reset if the ring side sees
the core leave reset before the packet's last byte has passed, and is lost
with the reset otherwise, so the outcome depends on the length of the reset.

An access is handed to the core on the fourth ``clk_ring`` edge after the
edge on which its last byte entered. It is pending from the first edge,
requested at the second, staged at the third and published to the core at
the fourth. The request waits while the ring side still sees the acknowledge
of the previous access, so a read that waits behind a write goes once that
write has finished. While ``rst_ring_n`` is asserted, and for the bytes that
enter up to the second ``clk_ring`` edge after its release,
``ring_out_valid`` is 0 and input bytes are dropped. The rest of a packet
that is passing when the reset ends leaves unchanged and is not taken, since
a packet starts only with a byte that follows an idle cycle. A ring reset
alone drops the packet in flight, an access not yet handed to the core, even a write
answered 9, and a pending read result. An access already handed to the core
finishes there, unless the ring reset is asserted less than two
``clk_core`` periods after the hand-over edge. The core can then see the
access and the reset request on the same edge, and it ignores the access.
After a ring reset, packets for node 1 are answered as in a core reset until
the ring side has seen the core's acknowledge. It comes on the fourth
``clk_core`` edge after the assertion, or on the second edge after the
release of ``rst_core_n`` if that is later, and takes two ``clk_ring`` edges
to cross.

Top registers
-------------

The register bus has 16-bit addresses and 32-bit data.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x4C320000 | COLUMNS``
   * - ``0x0002``
     - ``LOOP_GAINS``
     - RW
     - shifts ``kp [3:0]``, ``ki [7:4]``, ``kf [11:8]``, ``kd [15:12]``; reset ``0x00003442``
   * - ``0x0003``
     - ``STATUS``
     - R
     - ``[7:0]`` reset epoch, which wraps from 255 to 0
   * - ``0x0004``
     - ``SAMPLE_COUNT``
     - R
     - samples that have entered the buffer writer
   * - ``0x0005``
     - ``MEAS_DROPS``
     - R
     - records dropped at the measurement FIFO, saturating at ``0xFFFF``
   * - ``0x0006``
     - ``SMP_OVERFLOW``
     - R
     - FIFO entries lost while the FIFO was full (*Samples* above),
       saturating at ``0xFFFF``
   * - ``0x0007``
     - ``AID_DROPS``
     - R
     - aid records dropped for a channel above 47, saturating at ``0xFFFF``
   * - ``0x1000 + 4c + 2k + h``
     - loop state
     - RW
     - half ``h`` (0 low, 1 high) of loop state word ``k`` of channel ``c``
   * - ``0x2000 + 0x400t + r``
     - tile register
     - RW
     - tile ``t`` register ``r`` (``r`` below ``0x100``)
   * - ``0x2100 + 0x400t + 16c + 2k + h``
     - tile context
     - RW
     - half ``h`` of context word ``k`` of local channel ``c`` of tile ``t``

A 64-bit word (loop state or context) is written low half first: a write of
the low half is held at the top, and a write of the high half writes both
halves. One holding register serves every word, so a high half is written
with the low half that was last written to any word. A read of either half
reads the word afresh. Reads of unmapped
addresses return 0 and writes to them are ignored.

Loop state words, per channel:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[31:0]``
     - carrier frequency integrator ``f_int``
   * - 0
     - ``[47:32]``, ``[63:48]``
     - previous CL prompt I and Q
   * - 1
     - ``[15:0]``
     - word number of the previous tracking pass
   * - 1
     - ``[16]``
     - previous prompt valid
   * - 1
     - ``[23:20]``
     - assignment number of the channel

Channel assignment
~~~~~~~~~~~~~~~~~~

Every channel has a 4-bit assignment number, which the host keeps in loop
state word 1 and in context word 5. The tile stamps it on each tracking
record and ``LOOP`` command, so that an update computed for an earlier use
of a channel cannot act on a later one. The host gives a channel a new
number whenever it sets it up for another signal. A host that never
reassigns a channel can leave every number at 0.

The loop engine uses a tracking record only if its number equals loop state
word 1 ``[23:20]``. A record with another number is discarded, so the loop
state is not written and neither a ``LOOP`` command nor a measurement is sent. A host
write that reaches a channel's loop state (a write of the high half) while
the engine is updating that channel, from the cycle in which the engine takes
the channel's record until it has sent the record's ``LOOP`` command and
measurement, discards the update in the same way. The tile applies a
``LOOP`` command only while the channel's mode is track and its number
equals the command's.

A core reset sets every channel's number to 0, as it sets the mode to idle.
A ``SEARCH`` command keeps the number, so a search result carries the number
the channel had at the window's last pass.

To set up or reassign a channel, the host:

1. writes context word 5 with mode 0 (idle), which stops the channel's passes
   and cancels the write-back of a pass that is running,
2. writes loop state word 0 with ``f_int`` set to the starting carrier
   frequency, and word 1 with bit 16 clear and the new number in ``[23:20]``,
3. writes the other context words it needs,
4. writes context word 5 last, with mode 2 (track) and the new number in
   ``[7:4]``.

No wait is needed between these writes or after them. A record or ``LOOP``
command of the earlier assignment that is still on its way is discarded.

Tile ports
----------

Every tile output comes from a flop and every tile input goes straight to a
flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - core clock; reset, active low, synchronous to ``clk_core``; the tile
       enters and leaves reset two cycles after its pin
   * - ``rpl_frame``
     - in
     - 1 for one cycle in eight: the tile's request timing
   * - ``rpl_req``, ``rpl_addr[15:0]``
     - out
     - request for word ``rpl_addr``
   * - ``rpl_valid``, ``rpl_stale``, ``rpl_data[255:0]``
     - in
     - a word for this tile, and whether it was stale
   * - ``rpl_wptr[15:0]``
     - in
     - number of words written, modulo 65,536
   * - ``cmd_valid``, ``cmd_data[31:0]``, ``cmd_ready``
     - in, in, out
     - command words
   * - ``evt_valid``, ``evt_data[31:0]``, ``evt_ready``
     - out, out, in
     - event words
   * - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, in, out
     - scan

Replay timing
~~~~~~~~~~~~~

Cycles are counted at the tile's pins. If ``rpl_frame`` is 1 in cycle ``t``,
a tile that wants a word has ``rpl_req`` 1 and ``rpl_addr`` set in cycle
``t+2`` only. The word comes back with ``rpl_valid`` 1 in cycle ``t+6``, and
the staging register holds it from ``t+7``. A tile must work with any fixed
latency up to 8 cycles, since a repeater stage may be added. The top drives ``rpl_frame`` so that tile ``k``'s request reaches the buffer in
slot ``2k`` of the 8-cycle frame. A request outside that cycle is ignored.

``rpl_stale`` is 1 with ``rpl_valid`` when the word was not yet written, or
had been overwritten: with ``d = (wptr - addr) mod 65536`` at the cycle of the
buffer read, the word is good only for ``1 <= d <= min(1024, n)``, where
``n`` is the number of words written since the core reset. The data of a
stale word is undefined.

A tile starts a pass on words ``W`` to ``W+63`` only when
``(rpl_wptr - W) mod 65536`` is between 64 and 32,767.

Commands
~~~~~~~~

A command is a header word followed by its data words, all on ``cmd_``. The
tile applies a command after its last word, in the order received.

.. list-table::
   :header-rows: 1

   * - Opcode ``[31:28]``
     - Name
     - Header fields
     - Data words
   * - 1
     - ``CTX_WRITE``
     - channel ``[27:24]``, word ``[22:20]``
     - low half, high half
   * - 2
     - ``CTX_READ``
     - channel ``[27:24]``, word ``[22:20]``, half ``[19]``
     - none; answered by a ``READ`` event
   * - 3
     - ``REG_WRITE``
     - register ``[7:0]``
     - value
   * - 4
     - ``REG_READ``
     - register ``[7:0]``
     - none; answered by a ``READ`` event
   * - 5
     - ``LOOP``
     - channel ``[27:24]``, assignment number ``[19:16]``
     - carrier NCO frequency, code NCO frequency (context word 1)
   * - 6
     - ``SEARCH``
     - channel ``[27:24]``, replica mode ``[17:16]``, ``N-1`` ``[15:8]``
     - aid words 0 to 3 as eight 32-bit halves, low half first

Other opcodes are consumed without effect. A channel above 11 makes a
context command have no effect (a read returns 0). A ``LOOP`` command writes
context word 1 only while the channel's mode is track and its assignment
number equals the command's. Otherwise it is consumed without effect.

Events
~~~~~~

An event record is a header word and its data words on ``evt_``. No word of
another record comes between them, but ``evt_valid`` may be 0 between them. A
tile takes a command word and gives an event word at most every other cycle.

The tile shows an event word with ``evt_valid`` 1 for one cycle. It registers
``evt_ready``, so it learns in the next cycle whether the word was taken, and
``evt_valid`` is 0 in that cycle. A word that was not taken is shown again in
the cycle after. ``evt_valid`` is therefore 1 at most every other cycle, no word is
taken twice and none is lost. A word is transferred in a cycle in which
``evt_valid`` and ``evt_ready`` are both 1, so a waiting word is taken in any
two consecutive cycles with ``evt_ready`` 1. A receiver whose ``evt_ready`` is
1 only in cycles in which ``evt_valid`` is 0 never takes it. The top's event
router lowers ``evt_ready`` only while its tracking queue for the tile is
full.
A tile holds one ``READ`` answer; a read that arrives while it waits is not
answered.

.. list-table::
   :header-rows: 1

   * - Type ``[31:28]``
     - Name
     - Header fields
     - Data words
   * - 1
     - ``TRACK``
     - channel ``[27:24]``, stale ``[23]``, assignment number ``[19:16]``, word number ``[15:0]``
     - early CL, prompt CL, late CL, prompt CM as ``{I[15:0], Q[15:0]}``;
       carrier NCO phase; code NCO phase; ``{parity[14], CM count[13:0]}``
   * - 2
     - ``SEARCH``
     - channel ``[27:24]``, stale ``[23]``, assignment number ``[19:16]``, ``W0`` ``[15:0]``
     - peak power; ``{bin[15:8], column[7:0]}``; sum of bins shifted right by 9; cycle stamp; pass count
   * - 3
     - ``READ``
     - the request's header bits ``[27:0]``
     - the value (32 bits)

The phases and counts of a ``TRACK`` record are those the pass started from
(context words 0 and 2), and so is its assignment number (context word 5). A
``SEARCH`` record carries the number of the window's last pass. Correlation
sums are shifted right by 1 and kept to 16 bits.

``cmd_ready`` does not depend on ``evt_ready``, and ``evt_ready`` is not held
back for ``cmd_ready``, so neither stream can stop the other.

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Content
   * - ``0x00``
     - ``TILE_ID``
     - R
     - ``{channels 12 [15:8], COLUMNS [7:0]}``
   * - ``0x01``
     - ``TILE_CTRL``
     - RW
     - ``[0]`` run: passes start only while 1; reset 0
   * - ``0x02``
     - ``PASS_COUNT``
     - R
     - passes completed since reset
   * - ``0x03``
     - ``CYCLE_COUNT``
     - R
     - core cycles since reset
   * - ``0x04``
     - ``SEARCH_DROPS``
     - R
     - ``SEARCH`` commands dropped because their channel's window was running
   * - ``0x05``
     - ``STALE_PASSES``
     - R
     - passes that met a stale word

Counters wrap at 2^32, except ``SEARCH_DROPS``, which saturates at
``0xFFFFFFFF``.

Channel context
~~~~~~~~~~~~~~~

Each local channel has eight 64-bit words at addresses ``8c`` to ``8c+7`` of
the context SRAM.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Written by
   * - 0
     - ``[31:0]``, ``[63:32]``
     - carrier NCO phase, code NCO phase
     - host, ``SEARCH``, pass write-back
   * - 1
     - ``[31:0]``, ``[63:32]``
     - carrier NCO frequency, code NCO frequency
     - host, ``LOOP``, ``SEARCH``
   * - 2
     - ``[26:0]``, ``[40:27]``, ``[41]``
     - CM state, CM count, parity
     - host, ``SEARCH``, pass write-back
   * - 3
     - ``[26:0]``, ``[46:27]``
     - CL state, CL count
     - host, ``SEARCH``, pass write-back
   * - 4
     - ``[26:0]``, ``[53:27]``
     - CM initial state, CL initial state
     - host
   * - 5
     - ``[1:0]``, ``[3:2]``, ``[7:4]``, ``[15:8]``, ``[31:16]``
     - mode (0 idle, 1 search, 2 track, 3 idle), replica mode, assignment number, ``N-1``, ``W0`` of the window or next tracking word
     - host, ``SEARCH`` (all but the number), pass write-back (tracking word)
   * - 6
     - ``[7:0]``, ``[15:8]``, ``[16]``, ``[17]``
     - millisecond and bin of the window's next pass, window done, window
       stale; a window starts from millisecond 0 and bin 0, and after its
       last pass word 6 holds millisecond ``N`` (0 when ``N`` is 256) and
       bin 0, with done set
     - ``SEARCH``, pass write-back
   * - 7
     - ``[31:0]``, ``[53:32]``
     - carrier frequency of the window centre, Doppler bin step
     - host, ``SEARCH``

Contexts are not cleared by reset. The host writes word 5 last when it sets
up a channel, because the mode in it starts the passes. The tile keeps each
channel's mode and assignment number in registers as well. After a core reset
it takes every channel as idle with number 0, whatever word 5 holds, until
word 5 is written.

Search commands
~~~~~~~~~~~~~~~

A ``SEARCH`` command writes words 0, 1, 2, 3, 5, 6 and 7 of its channel
(word 6 to 0, carrier phase 0, mode 1, the assignment number kept) unless
that channel's window is the one running, in which case it is dropped whole and counted in
``SEARCH_DROPS``. Word 1 takes aid word 3, the carrier frequency of the
window centre and the code frequency. A channel that was tracking stops
tracking. Windows of several channels wait in channel order behind the
running one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A tile requests a word in the slot in which it is being written
     - Cannot happen: writes use odd slots, reads even ones. A word not yet
       written is answered stale.
   * - A word is overwritten during a pass that replays it
     - Each word's age is judged at its own read; the pass is marked stale
       if any of its words was.
   * - ``LOOP`` and a host context write to word 1 of one channel
     - Applied in the order they reach ``cmd_``. When both are offered to a
       tile in the same cycle, the ``LOOP`` command goes first, so the host's
       value stays.
   * - Host write and pass write-back of one context word
     - The write-back is made when the pass ends, and only while the
       channel still has the mode and assignment number the pass started
       with. A write that changes either cancels the write-back; another
       write accepted before it is overwritten for words 0, 2, 3, 5 and 6.
       The host sets the mode to idle before it rewrites them.
   * - Context read during a pass of that channel
     - Returns the value before or after the write-back; the order is free.
   * - Aid record for a channel whose window is running
     - Dropped at the tile and counted in ``SEARCH_DROPS``.
   * - Aid record for a tracking channel, or one waiting to search
     - Applied: the channel searches with the new window.
   * - Host sets a searching channel idle during the window's last pass
     - The pass's write-back is cancelled, and the window's result is still
       sent.
   * - ``LOOP`` for a channel that has switched to search or idle, or has
       another assignment number
     - Consumed without effect.
   * - Tracking record of an earlier assignment of the channel
     - Discarded by the loop engine, which finds another number in loop
       state word 1. Nothing is written and nothing is sent.
   * - Measurement FIFO full
     - The record is dropped and counted. Tracking records are never held
       back by it.
   * - Register access from the ring during a pass
     - Served; a context access waits for the context SRAM, which passes
       use first, at most 40 cycles.
   * - Two tracking records of one tile queued at the top
     - Handled in arrival order; a third waits in the tile.
   * - Host write to a channel's loop state during its update
     - The update is discarded, with no write-back, ``LOOP`` command or
       measurement. A host read during an update returns the value before
       or after its write-back.
   * - ``LOOP``, register-bus and ``SEARCH`` commands for one tile in the same
       cycle
     - Sent whole, in that order.
