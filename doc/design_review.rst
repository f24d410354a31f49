Design review
=============

The plan was reviewed before design work by readers who had no part in it
and got only the requirements and the plan. Each row is a fault shown with a
failing case. The plan carries every fix. The last column names the bench run
(``+test=NAME`` of ``tb/l2c_tb.sv``) or flow run that covers the row. R12 to
R15 came up while the specification was written, R16 to R18 in a second
review of the plan after the first layout, R19 after release 1.0, as the
functional fix of release 1.1 (``runs/eco_1_1.rst``), R20 and R21 with
the 1 GHz grade of release 1.2 (``runs/speed_1ghz.rst``, ``runs/eco_1_2.rst``),
and R22 and R23 with the resets run at 1.000 ns (``runs/resets_trace.rst``).
S1 to S5 came from one reading of the release 2.0 plan against the project
as released at 1.2.1, and R24 is the FLL change of that release
(``runs/respin_2_0.rst``). R25 to R27 are faults of release 2.0 at the top's
ports, and T1 to T13 came from one reading of the plan as changed for them
(``runs/fix_2_0_1.rst``). R28 and R29 are faults of releases 2.0.1 and 2.0.2
(``runs/fix_2_0_2.rst``, ``runs/fix_2_0_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 48 tracked channels on one 64-word grid sent 48 tracking dumps in
       6,144 cycles to a serial loop engine that took up to 18,000 cycles
       each. The event ports blocked and the last tile ran about 107 of
       1,760 search passes per millisecond.
     - serious
     - At most one tracking pass in any four. One update takes at most 300
       cycles. A two-record tracking queue per tile, and a tracking record
       never waits behind a search result.
     - ``many_tracks``: 44 tracked channels (11 a tile, since a tile's twelfth
       channel searches) with one search channel a tile; every update applied
       before the channel's next millisecond, and the tiles' pass cadence
       within 1% of a search-only stretch; ``track``'s ``loop_update_cycles``
       figure, which fails above 300.
   * - R2
     - At a pass boundary column 31 needs the next channel's replica 62
       samples before the pass starts, while a single generator still makes
       the old pass. Either the first samples of the late columns use the
       wrong code, or a pass takes at least 520 cycles.
     - serious
     - Two generators on alternate passes; the idle one pre-rolls the next
       window into a shadow register, swapped at the boundary.
     - ``back_to_back`` (two PRNs and code phases, results equal to the
       bench model) and the ``pass_cycles`` figure of ``workload``.
   * - R3
     - A tile that requested word n+1 three cycles after word n arrived
       worked only at latency 5. One more repeater stage moved its requests
       out of its slot.
     - serious
     - Requests follow ``rpl_frame`` alone, in every slot of a running pass;
       a word is used when ``rpl_valid`` brings it.
     - Latency assertion in ``replay_ctrl`` in every run; ``pass_cycles``.
   * - R4
     - No tile port carried the write pointer, so a tracking pass could
       start on words not yet written and replay samples 16 ms old. A 10-bit
       address also hid overwritten words.
     - serious
     - ``rpl_wptr`` carries the word count, ``rpl_addr`` is 16 bits and the
       top answers unwritten or overwritten words stale.
     - ``stale``: sample stream paused while channels track, and a window
       forced 16 ms behind.
   * - R5
     - A 20 ns ``rst_smp_n`` pulse cleared the sample half of the FIFO only
       at the next 61 ns edge while the core half had been released, so
       stale entries were popped and the sample count jumped by 64 unflagged.
       A stopped clock never reset its half.
     - serious
     - Crossing flops clear asynchronously from both domains' reset ports;
       each half leaves reset through its own synchronizer. A reset epoch in
       status and in every measurement.
     - ``resets``: each reset alone, short and long, in mid-traffic, and an
       access in the first cycle after it ends.
   * - R6
     - With ``meas_ready`` low the measurement FIFO filled, a search result
       blocked a tile's event port and every loop coasted.
     - serious
     - Search results and measurements are dropped and counted when the FIFO
       is full; tracking records have their own path.
     - ``meas_stall``: loops keep updating, drop counts match.
   * - R7
     - At 40 columns the bins needed 640 words against 512; with groups of
       8, 28 or 36 columns left code phases unsearched.
     - serious
     - ``512 / COLUMNS`` Doppler bins a window; columns in groups of 4.
     - Bench at the chosen ``COLUMNS``; synthesis and a short bench run at
       24 and 40 recorded in ``runs/``.
   * - R8
     - Over the east buffer SRAMs only M6 runs horizontally, and 308 replay
       wires could not enter the 10 um tile channel.
     - serious
     - The east SRAMs leave a gap in line with the tile channel, a 10 um
       routing column holds the replay register, and the tiles' replay pins
       sit near their west ends.
     - Top global route with no overflow, congestion map in ``runs/``.
   * - R9
     - Margins of 6 um had 288 usable tracks for 264 ``cmd_``/``evt_``
       wires, with 270 um runs needing repeaters.
     - serious
     - Margins of 8 um with rows, and 32-bit ``cmd_``/``evt_``.
     - Top global route with no overflow; slew clean at the slow corner.
   * - R10
     - In ``shift`` the 10 ns clock met the sample port's 24 ns input delay:
       about -14 ns.
     - minor
     - The 24 ns budget binds in ``func`` only; ``shift`` uses the 3 ns test
       budget.
     - Sign-off timing in ``shift`` at both levels.
   * - R11
     - In ``shift`` the SRAM enables toggled and wrote garbage into all 17
       macros.
     - minor
     - Every SRAM wrapper holds ``ce_in`` low in test mode; nothing relies on
       SRAM contents after reset.
     - Scan shift simulation, then a reset and a functional run.
   * - R12
     - The SRAM macros give read data only in the cycle after an enabled
       access. A unit that kept reading ``rd_out`` later would see the macro
       model's undefined value.
     - serious
     - Read data is captured in the cycle after the access; the simulation
       models drive X at other times.
     - Every bench run (X propagates into the checked records).
   * - R13
     - The CM prompt needs the prompt's delay, but each column has its own
       fixed delay, so no column could give it beside early, prompt and late.
     - serious
     - In a tracking pass group 1 takes group 0's replica window, and
       column 5 is CM only at the prompt's delay.
     - ``model_trk`` (bit-exact tracking records) and ``track``.
   * - R14
     - A ring read must answer within the packet, but a tile register read
       can take many core cycles, and the ring has no back pressure.
     - serious
     - A read packet returns the result of the previous read, or a busy
       code.
     - Ring accesses in ``resets`` and ``aid_burst``.
   * - R15
     - A host write to a context word and a pass write-back of the same word
       had no defined order.
     - minor
     - The write-back wins for words a pass writes; the host sets the
       channel idle and waits one pass before rewriting them.
     - ``aid_burst`` (busy channel) and ``stale``.
   * - R16
     - A search with the combined CM and CL replica adds the CM sum, which
       carries the data sign, to the CL sum. While a 20 ms symbol is -1 they
       cancel, and every pass of a window can fall in one symbol, so a strong
       satellite at the right phase and Doppler is reported absent.
     - serious
     - No column adds CM and CL chips coherently. A search column is CM only
       in replica mode 1 and CL only otherwise.
     - ``test_search_with_cm_data`` in ``model/test_model.py`` (the old
       combined mask misses with data -1); ``acquire`` and ``model_acq``
       (a mode 0 window with CM data -1, bit-exact and at the sent column and
       bin, failing on the earlier RTL).
   * - R17
     - A reset of one domain cleared the other domain's crossing flops
       asynchronously. With ``rst_smp_n`` falling just before a
       ``clk_core`` edge, the FIFO's not-empty changed inside the buffer
       writer's setup window, and a sample count of 65,528 could step to
       131,064. Neither simulation nor static timing shows it. The ring
       handshake had the same hazard.
     - serious
     - A reset clears only its own domain's flops. The other half of each
       crossing learns of it through a synchronizer, clears synchronously and
       acknowledges, and the resetting half waits for that acknowledge.
     - ``make reset-domains`` (22 registers of the earlier RTL fail, none
       now); ``resets`` for the new reset timing at the ports; crossings in
       sign-off.
   * - R18
     - A tracking record waited behind others for up to 1,200 cycles while
       the host reassigned its channel to another satellite. The late update
       then wrote the old carrier frequency into the new assignment and mixed
       the old prompt into its first FLL step.
     - serious
     - A 4-bit assignment number in context word 5, loop state word 1, every
       record and every ``LOOP`` command. The loop engine discards a record
       for another number or an update during a host write to that loop
       state, and the tile drops a ``LOOP`` for another number.
     - ``track`` (a channel reassigned while its record waits, and a loop
       state write during an update, both failing on the earlier RTL);
       headers checked in every run.
   * - R19
     - ``SMP_OVERFLOW`` added a 2-bit loss count carried in the next FIFO
       entry that fitted, so a run of more than three lost entries counted
       as three, and losses still in the FIFO at a sample reset were not
       counted at all. After a front-end burst with ``clk_core`` stopped,
       the register read 3 where hundreds of entries were lost, and a
       search or tracking pass over the gap gave a code phase with no
       warning.
     - serious
     - Release 1.1, made as an ECO on release 1.0's layout. A 16-bit Gray
       count of lost entries, saturating at ``0xFFFF``, is kept on
       ``clk_smp`` (``u_smp_front.drop_gray``, 16 registers added). Like the
       write pointer it keeps its value through a sample reset and returns
       to 0 in a core reset. A two-flop synchronizer takes it into
       ``clk_core`` (``u_buf_writer.u_drop_sync``, 32 registers added), and
       ``SMP_OVERFLOW`` (``u_buf_writer.overflow``, 16 registers on
       ``clk_core``) loads its binary value while the core half runs. The
       ``drops`` field goes (``u_smp_front.drops`` and bits 32 and 33 of
       the four FIFO entries, 10 registers on ``clk_smp``), so entries are
       32 bits. The new crossing has its own synchronizer entry in the
       sign-off configuration. In the same release the RTL's concurrent
       checks start from a count of clock edges since reset in place of a
       ``##8`` delay, which started a thread every cycle and took half the
       bench's simulation time. The checks are not synthesized, and both
       levels' netlists are unchanged by it.
     - ``resets``: runs of 1, 3, 4, 300 and 65,540 lost entries with
       ``clk_core`` stopped, a sample reset held by the stopped clock and
       one with it running, and core resets with the clock running and
       stopped, each followed by exact reads of ``SMP_OVERFLOW`` and
       ``SAMPLE_COUNT``; it fails nine times on the 1.0 RTL. The model's
       ``SampleFifo`` tests; crossings in sign-off.
   * - R20
     - The 1 GHz grade on release 1.1's layouts: with ``clk_core`` at 1.000 ns
       and 30 ps of setup uncertainty, 17 tile endpoints missed setup by up
       to 24.6 ps and 4 top endpoints by up to 35.4 ps, all register to
       register in six units (channel sequencer, replica generator,
       correlator array, dump unit, CORDIC, replay schedule) and in release
       1.1's ``SMP_OVERFLOW`` load, which was sized in RVT for 900 MHz.
     - serious
     - Release 1.2, a timing ECO on release 1.1's routed tile and top that
       holds the placement: larger cells, LVT twins and buffers on the
       failing paths, with hold at FF repaired in the same stage. Two paths
       that no size closed, the dump unit's ripple carry and the CORDIC
       step, get useful skew on their capturing registers, whose own paths
       have the slack for it. Those registers' scan inputs come straight
       from another flop of the chain, so the tile's hold repair pads them
       to 10 ps.
     - Sign-off ``slack`` of ``corr_tile_1ghz`` and ``l2c_corr_1ghz``, with
       ``frozen`` against release 1.1's routes; ``make flat-timing-1ghz``.
   * - R21
     - The tile's timing view gives its clock pin a minimum period, the
       tile's worst internal path with the setup uncertainty of the SDC it
       was written from. Written from the 900 MHz SDC, it was 1.048 ns on
       release 1.1, so the top failed at 1 GHz on all four tile clock pins
       while the tile's paths were not in the top's own timing. After a
       first repair that met 1 GHz by 1.4 ps in sign-off, the view still
       read 1.0000 ns in the router's timer.
     - serious
     - The views of both levels are written from the 1 GHz SDC, and the
       tile is repaired to 10 ps in the router's timer, which reads its
       paths 2 to 24 ps slower than sign-off.
     - ``min_period`` items of the ``slack`` check in both top sign-off
       runs.

   * - R22
     - The specification did not say on which side of an event a clock edge
       in the same instant counts. At a core period of 1.000 ns the
       ``clk_core`` edge that raises the core's acknowledge after a sample
       reset falls together with a ``clk_smp`` edge, and so does the one
       that drops the core's request after a core reset. The third
       ``clk_smp`` edge after the event, from which samples are taken, is
       then one edge apart between the two readings. The same holds for a
       reset asserted at a ``clk_core`` edge and the first edge after it.
     - minor
     - ``doc/interface.rst`` counts such an edge as before the event, as
       the design's flops read every value from before their edge, and says
       that a host must not rely on the order in silicon.
     - ``+test=resets`` at 1.000 ns in the 1 GHz sign-off runs;
       ``make resets-trace``.
   * - R23
     - The resets run failed four checks at a core period of exactly
       1.000 ns (and six at 0.5 ns), on RTL and netlists: ``SAMPLE_COUNT``
       one entry short after a sample reset and after a core reset, both
       with ``clk_core`` stopped, and ``aid_ready`` judged high in reset.
       The bench's count of the handshake's ``clk_core`` edges was written
       with blocking assignments and read by its ``clk_smp`` process in the
       same time step, and the test wrote ``rst_core_n`` with a blocking
       assignment in the step of a ``clk_core`` edge, so the bench counted
       a shared edge on either side of the event by the order of its
       processes. At 1.5 and 2.0 ns the fills at a ``clk_smp`` of 0.25 ns
       were also faster than the sample FIFO can take with so slow a core.
     - serious
     - ``eco/bench_order.patch``, folded into ``tb/`` in release 2.0: the
       handshake counts and the sample count
       change by nonblocking assignments, every reset port changes 1 ps or
       more away from any clock edge, and the fills run ``clk_smp`` at
       0.225 core periods, the ratio of 900 MHz, which also catches at
       1 GHz a mutant of the FIFO's read half that fills at exactly two core
       cycles an entry let through. No check or expected value changed, and
       ``clk_core`` and ``clk_smp`` edges still meet at 1.000 ns
       (``runs/resets_trace.rst``).
     - ``+test=resets`` at 1.000 ns in the 1 GHz sign-off runs and at 1.111 ns
       in the 900 MHz runs; the run at ten periods from 0.5 to 2.0 ns in
       both simulators.
   * - S1
     - The bench and ``eco/bench.patch`` were locked for release 1.2, so
       folding the bench patches into ``tb/`` failed the lock check, and the
       new FLL arithmetic disagreed with the bench's reference on the loop's
       carrier word in every run with two passes of one channel in a row.
     - serious
     - The bench is no longer locked and changes with the design, while the
       limits stay locked. The bench's reference took the new FLL rule from
       the specification before the RTL did, each written by another hand.
     - ``signoff run --only lock,design,bench`` at both levels and grades at
       the fold commit ``290bd66`` and again with the FLL in bench and RTL
       (``build/signoff/fold_*``, ``fll_*``; ``runs/respin_2_0.rst``).
   * - S2
     - The top's fault for release 1.0's ``SMP_OVERFLOW`` deleted
       ``eco/smp_overflow.patch`` and rebuilt with ``make eco-src``. With the
       fix folded into ``rtl/top/``, the patch would plant nothing or fail
       to apply, and ``faults`` would fail at both top grades.
     - serious
     - The fault is the reverse of the fix against ``rtl/top/``, with no
       build step, and ``make eco-src`` is gone.
     - ``faults`` at ``l2c_corr`` and ``l2c_corr_1ghz``; a dry run of the
       patch, after which the three files equal release 1.0's.
   * - S3
     - The spare mix named MUX2, which ASAP7 does not have, and a spare
       flop with its clock tied low resolves to a tie cell as its clock, on
       which the scan stitcher stops.
     - serious
     - AO22 stands for the mux. The spares come from the layout flow, so no
       RTL module and no coverage exclusion is needed. The stitcher and the
       floorplan check skip ``spare_*`` by name, and spare flops are listed
       as non-scan with the reason.
     - ``structure``, ``equiv``, ``lvs`` and ``coverage`` at both levels;
       ``make scan-sim-*`` and ``make test-check-floorplan``; the generated
       ``runs/spares_corr_tile.rst`` and ``runs/spares_l2c_corr.rst``.
   * - S4
     - A survivor "shown equivalent by a proof" changes no verdict of the
       sign-off mutants check, which already replaces what its own proof
       settles. The tile's main draw sat at the bar (26 of 30), so one new
       survivor would fail both tile grades.
     - serious
     - Every survivor of release 1.2.1 got a test where a port shows it, and
       the others are listed with the reason. The tile's main-draw margin is
       tracked.
     - ``mutants`` at both levels and both grades, with each former
       survivor's verdict in ``runs/respin_2_0.rst`` (Surviving mutants).
   * - S5
     - A new layout without post-tree skew loses what closed 1 GHz in
       release 1.2: the tile met by +1.4 ps on the 24-stage ripple of the
       power-bin adder, and the top needed 772 resized and 675 added cells
       on the CORDIC step. Removing the flow timer's pessimism removes the
       margin that ECO rested on.
     - serious
     - The bin add is split at bit 16 with a register cut, and the CORDIC's
       shifted operands come from registers. The flow times as sign-off
       does and repairs to +10 ps at 1 GHz. No useful skew is used.
     - ``make path-slack-NAME`` at placement and route, before and after;
       ``slack`` at both grades; ``make correlation``.
   * - R24
     - At 40 dB-Hz the loop locked in 11 to 14 of 32 model trials and the
       frequency integrator carried a bias of about 6 Hz, because ``dot``
       and ``cross`` kept only a few bits after the fixed shift by 15.
     - minor
     - ``dot`` and ``cross`` are normalised by one common left shift from the
       leading one of the larger magnitude before the CORDIC, one place a
       cycle, within the 300 cycles of an update.
     - The model study (``model/loop_study.py``); ``model_trk`` against the
       model's case file and ``track`` against the bench's reference; the
       ``loop_update_cycles`` figure; the fault
       ``tests/cases/faults/release_1_2_1_fll.patch`` at both top grades.
   * - R25
     - A consumer whose ``meas_ready`` was the ``meas_valid`` of the cycle
       before never took a word: each word was shown for one cycle, with
       ``meas_valid`` 0 in the next and the word shown again two cycles
       later, so ready and valid stayed in opposite phases. In 12,000
       cycles the header was shown about 2,450 times and later records were
       dropped.
     - serious
     - Ordinary valid/ready: an output register with a skid entry behind
       it holds a word until it is taken, and ``meas_ready`` reaches only
       their flops and the flop that marks a transfer.
     - ``meas_stall``: consumers ready one cycle after valid and on even and
       on odd cycles, each taking its records whole; every word not taken
       is checked held; a drain of 12 to 16 words in consecutive cycles.
   * - R26
     - ``SMP_OVERFLOW`` kept a count that a core reset should clear: after
       power-up with ``rst_smp_n`` released after ``rst_core_n`` it read the
       sample half's random count, it read 5 after a core reset inside a
       sample reset, and with ``clk_smp`` stopped it showed the power-up
       value. A half in reset could not see the other half's request and
       acknowledged anyway, and the acknowledge flop had no reset.
     - minor
     - The request synchronizer has no clear, the acknowledge is a level
       that the half's own port holds at 0, and the core takes the count
       only while active.
     - ``resets``: a power-up step in a release order set by
       ``+release_seed``, six orders of release after lost entries, a core
       reset inside a sample reset, a core reset with ``clk_smp`` stopped;
       ``make resets-powerup`` from random flop values at eight seeds.
   * - R27
     - A core reset that fell one to three ``clk_ring`` cycles after byte 0
       of a read answered 11 tore its data: the previous result
       0x4C320018 came back as 0x00000018 or 0x00320018.
     - serious
     - The answer's value is taken once, with its code, on byte 0.
     - ``resets``: reads whose answers meet a core reset in each ring cycle
       from three before byte 0 to two after byte 6, after a read of
       ``ID`` and after ``LOOP_GAINS`` 0x1403.
   * - R28
     - A core reset asserted up to about two ``clk_smp`` periods after the
       release of a sample reset, while the sample half had begun to run
       and still raised its request, cleared the core's acknowledge. The
       sample half, having lost it, raised its request again, and its two
       request flops then swapped on every ``clk_smp`` edge until the core
       acknowledged after its own release. ``STATUS`` read 1 or 2 where only
       0 was right.
     - serious
     - Only a half's own reset port raises its request; a half that has
       left reset no longer reads the acknowledge, so the request rises
       once and falls once for each reset, at all four ends.
     - ``resets``: core resets asserted at 25 steps from 0 to 2 ``clk_smp``
       periods after the release of a sample reset, with ``STATUS`` 0 after
       each; a monitor bound into every ``rst_handshake`` for ``make
       resets-periods`` and ``make resets-powerup`` fails a run in which a
       request rises with its port released.
   * - R29
     - A ring reset that ended while a packet passed made the node take the
       rest of that packet for a packet: a byte 0x21 left as 0xB1 (a node 1
       read answered with data) and the following data bytes as the
       previous result, a byte 0x11 as 0x91, and a read fragment, which has
       no byte 6, left every later read answered 12 until the next reset.
     - serious
     - The node counts packet positions from the ring's valid also in
       reset, so only a byte after an idle cycle starts a packet.
     - ``resets``: ring resets released in each cycle from three edges
       before byte 0 to after byte 6 of packets for node 1 and node 3 with
       bytes 0x21 or 0x11, every byte that leaves judged by the ring
       monitor, and a read of ``ID`` after each step.
   * - T1
     - A read for node 1 that met a write still waiting to be handed to the
       core was answered 11 and not taken, so the next read returned the
       older result and the host took it for this read's value.
     - serious
     - A read is answered 11 exactly when it is taken, else 12.
     - ``resets``: with ``clk_core`` stopped while the core still holds the
       acknowledge of a read, a write to ``LOOP_GAINS`` is answered 9 and
       waits, a read behind it must be answered 12, and every read answered
       11 after the restart must carry the value of the read before it.
   * - T2
     - A read taken while the ring side sees the core in reset is answered
       11 with data 0, and the next read returns 0 for it.
     - minor
     - No change. The specification answers such reads with data 0 and
       makes 0 the previous result after any reset (Clocks and resets).
     - ``resets``: ``write_lost_to_core_reset`` and the reads around core
       resets.
   * - T3
     - Read as an edge, step 3 deadlocked a sample reset that came after
       the sample half had acknowledged a core reset: the acknowledge was
       cleared and never raised again.
     - serious (text)
     - The acknowledge is a level: while its own port is released it
       follows the request as the synchronizer shows it.
     - ``resets``: a sample reset and a ring reset of 0.4 and 3 periods of
       their clocks inside a long core reset; both halves must leave reset.
   * - T4
     - A clock that stopped just after a handshake kept that half's
       acknowledge, so a later reset of the other half restarted on it
       without this half seeing the new request.
     - minor
     - A rule for the chip: after a reset is released, both clocks of its
       crossings run for eight periods of the slower one before either
       stops or the port is asserted again.
     - Not covered by a test: the bench keeps the rule.
   * - T5
     - With ``rst_smp_n`` not asserted at power-up and ``clk_smp`` not yet
       running, the sample half's random acknowledge let the core leave
       reset on a random count.
     - minor
     - A rule for the chip: all three reset ports are asserted at power-up.
     - ``resets`` power-up step; ``make resets-powerup``.
   * - T6
     - A ring reset less than two ``clk_core`` periods after the
       hand-over edge could still lose the access, which the interface
       said would finish at the core.
     - minor
     - The interface states the window.
     - Not covered by a test.
   * - T7
     - Two sentences gave two different first samples after a sample
       reset.
     - minor
     - One rule: samples are taken once the sample half has left reset.
     - ``resets``: the bench's model of both halves of the handshake against
       ``SAMPLE_COUNT``.
   * - T8
     - "Still in force" in the epoch rule could be read as the port or as
       the request, with epochs 1 and 0 for the same case.
     - minor
     - The rule is stated by what the core's half sees when its reset
       synchronizer releases.
     - ``resets``: ``STATUS`` after each reset case.
   * - T9
     - A core reset cut a record in flight at the aid and measurement ports
       with no rule for the framing after it.
     - minor
     - The producer and the receiver restart their framing at every core
       reset, and the word at the asserting edge may be lost.
     - ``resets``: the bench restarts its record count at each core reset.
   * - T10
     - An access whose byte 0 passed just after ``rst_core_n`` fell had no
       stated outcome.
     - minor
     - The interface states both outcomes and what decides them.
     - Not covered by a test.
   * - T11
     - Records offered to the measurement FIFO in the same cycle had no
       stated order.
     - minor
     - Tracking first, then search results from the lowest tile.
     - ``many_tracks`` and ``meas_stall`` check every record; the order is
       not checked.
   * - T12
     - The header's drop count was "since the last record that went out" in
       one place and "the next record written" in another.
     - minor
     - Since the previous record written into the FIFO.
     - ``meas_stall``: the headers' drop counts against the records
       missing.
   * - T13
     - The free count after a transfer, the epoch's wrap and a loss just
       before a sample reset were not stated.
     - note
     - The interface states each.
     - Not covered by a test.
