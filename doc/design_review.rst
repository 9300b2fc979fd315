Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second set of cases (S1 to
S4) was taken from a later reading of the plan. The parts changed during the
work (paired request crossbar, earlier descriptor read, sequencer issue rate,
SDRAM clock scheme, bank parking, trace drops, host-call timeouts) were
reviewed again in the same way, given only the requirements and the
documents, which gave rows C1 to C5. The front end was changed again to
carry one copy of each call (no port input registers, one holding register per
crossbar pair, wide selects on the slice multiplexers) and reviewed in the
same way, given the requirements, the changed documents and the change, which
gave rows D1 to D4. The parts changed by the later area work (one host-call
port, the bank's entry compare in the accept cycle and its table copies, the
narrower hash pipeline) were read in the same way, given the requirements and
the documents, which gave rows E1 to E6. The later changes were read in the
same way, each in its own section below, and so was the bench kit of the third
release. Its rows R9 to R13 restate the cases of the plan's own review of
that release as the design now has them, and rows K1 to K8 are new. Each row
gives the failing case, its severity, the fix and the test or run that covers
it. The status column says whether that test has run on the design as it
stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An LPM lookup made four dependent node reads through the crossbar,
       each at least six cycles, so an uncontended lookup took 32 cycles or
       more against the 24-cycle bound.
     - serious
     - Each trie lives in one bank. A walker beside banks 0 and 4 chains
       node reads at two cycles a level, 21 cycles in the plan and 20 as
       built.
     - Engine testbench latency tests of a four-way hash miss and a
       four-level LPM lookup, each at most 24 cycles.
     - passes, ``make engine-test`` (17 and 20 cycles from the first offer
       since the bank stage)
   * - R2
     - A one-sided reset cleared a Gray write pointer while the reader ran,
       so the reader sampled a mixed pointer and read stale descriptors,
       counting frames twice.
     - serious
     - Bridge pointers stay out of the clock-loss reset. Every other FIFO
       carries a one-sided reset to its far side (see row S1).
     - Top-level testbench, each domain reset alone in mid-traffic with an
       access in the first cycle after it ends.
     - passes, ``make unit-test`` and ``make top-test``
   * - R3
     - The host unlinked a prefix and reused its node for another prefix.
       A walk that had read the old link then read the reused node and
       returned a route that no trie state held.
     - serious
     - A fence on a trie completes when every earlier walk of its walker
       has finished. The host reuses an unlinked node only after a fence.
     - Murphi counterexample without the fence, and an engine testbench
       case that deletes and reuses a node under lookup traffic.
     - passes, ``make model`` and ``make engine-test``. The test without the fence does not fail on the RTL, see the known issues
   * - R4
     - An SDRAM-only reset in the middle of a full-page write left the
       device writing the released bus until precharge, destroying stored
       records.
     - serious
     - Fixed bursts of eight with auto-precharge. The reset drives DQM high
       and the first command after release precharges all banks.
     - SDRAM-domain reset in mid-burst under trace traffic, with the SDRAM
       model flagging any write after the reset.
     - passes, ``make host-test`` and ``make top-test``
   * - R5
     - The window takes four 96-bit records a cycle, which needs 11 block
       RAMs, while the trace unit was given 8 in all.
     - serious
     - The trace unit takes the block RAMs the window needs, above the
       requirements' 8. The synthesis report keeps the requirements' 8 for
       the trace unit and 142 in all as its estimate column, and the README
       lists the block RAMs over the estimate with their reasons.
     - Full-size resource report, and a window test at four records a cycle
       that loses none.
     - passes, ``make host-test``. ``make synth`` gives 16 block RAMs for the trace store, 174 in the image
   * - R6
     - With the hot key in way 2 each atomic read both ports for two cycles,
       so the hot entry took about 0.4 atomics a cycle rather than one.
     - minor
     - A call behind a same-key call takes the word from the write-back
       register and skips its reads, so atomics on one entry run one a
       cycle.
     - Engine testbench, back-to-back fetch-adds on one entry committing in
       consecutive cycles, and the hot-key rate run.
     - passes, ``make engine-test`` (127 forwarded commits in 128 cycles)
   * - R7
     - A port wrote a root entry and then looked up below it. The walk,
       entering the bank separately, could win over the waiting write and
       return the old route.
     - minor
     - A walk waits until no older call of its own port holds a slot in
       the bank.
     - Engine testbench, write then lookup from one port with the bank held
       busy.
     - passes, ``make engine-test``
   * - R8
     - Sixteen bridge descriptors last 537 cycles at minimum frames, while
       clearing a bank on one port takes 1,024 cycles.
     - minor
     - 32 descriptors (1,075 cycles) and a clear on both ports (512 cycles).
     - Engine reset in mid-traffic at minimum frames, drops counted against
       the specification.
     - passes, ``make top-test``
   * - S1
     - The trace FIFO holds read pointer 10 and write pointer 14 when the
       engine alone is reset. Reloading the write pointer from the
       synchronized read pointer (10) while the reader has reached 12 makes
       the reader see 510 entries and write old records again. The jump
       also changes two Gray bits at once.
     - serious
     - A one-sided reset is carried to the far side by a four-phase
       handshake. Both ports halt, both pointers clear while halted, then
       both reopen. A write pointer never moves back under a running reader.
     - Async FIFO unit test with each side reset alone in mid-traffic, and
       the top-level reset tests.
     - fixed, ``make unit-test`` catches both pointer faults
   * - S2
     - Port 5 issues two fetch-adds to one key. A hazard-queue fault executes
       them in reverse. Replaying the bank's own commit order into the model
       predicts the same wrong results, so the check passes.
     - serious
     - The testbench records each bank's acceptance order at its input,
       checks that it keeps each port's issue order and that commits to each
       bucket follow it, then replays. A planted bug swaps two parked calls.
     - Engine testbench acceptance-order checks, and the planted-bug table.
     - fixed, ``make engine-test``. The swap was planted once in a copy and caught
   * - S3
     - The host writes two child words in one bucket and links them from a
       parent in another bucket without waiting. The link passes the parked
       child write, and a walk reads the new link and the old child. A fence
       can likewise pass a parked unlink.
     - serious
     - The interface requires the host to link only after the child's write
       results have returned, and to fence only after the unlink's result.
       A walk and a fence also wait for every older call of their own port
       in the bank.
     - Murphi message model with each host rule switched off, and the
       interface document.
     - fixed in the interface rules, ``make model`` fails with each rule off
   * - S4
     - Read data captured on the shifted SDRAM clock and used on the
       controller clock is a crossing that was neither listed nor timed. A
       routed path that meets each clock alone can miss the reduced window
       between the two phases.
     - serious
     - The SDRAM timing budget fixes the capture scheme. Any transfer
       between the two PLL phases is listed as a synchronous crossing and
       its routed maximum and minimum delays are checked against the phase
       difference.
     - Routed-delay check of the SDRAM read path in the full-size flow.
     - fixed by design. Read data is captured on the controller clock and the SDRAM clock pin is driven from the shifted clock, so no internal crossing remains. The routed I/O check waits for a routed image
   * - C1
     - A stream of same-key fetch-adds at one a cycle keeps a parked
       successor behind every executing call, and the reader starts no call
       while one exists. A lookup to another bucket of the bank waits until
       six or seven such calls are held, about 450 cycles at packet-port
       rates, and its port stalls at 16 outstanding.
     - serious
     - Bound the reader's wait: a call that has waited for the reader too
       long stops acceptance until it starts.
     - Engine test of a same-key stream with one lookup to another bucket
       of the bank, answered within a bound.
     - fixed, ``make engine-test`` (``reader_wait``: 227 cycles before, 36 after, bound 41)
   * - C2
     - Twelve sequencers issuing LPM lookups on walker 0 give each pipeline
       a pair-0 grant about every 16 cycles. Every sequencer call then
       blocks the pipeline's route register, and a packet port gets about
       0.059 calls a cycle against 0.089 at minimum frames, so its bridge
       fills in about 3,100 cycles and frames are dropped.
     - serious
     - A pipeline parks a sequencer call whose pair is closed and keeps
       moving, so packet calls overtake it.
     - Engine test ``packet_priority``, sequencers flooding walker 0 with
       packet ports at minimum-frame rate.
     - fixed, ``make engine-test`` (``packet_priority``: worst backlog 186 calls before, 2 after)
   * - C3
     - The sequencer's rate credit is capped at 256, so the period is
       ceil(256 / RATE) cycles. RATE 51 gives 42.7 calls per 256 cycles.
     - minor
     - The credit keeps its fraction when it reaches a whole call and goes
       on growing while a built call waits, up to 511, so the cycle in which
       the engine takes a call costs no rate. Up to RATE 51 that hold-off is
       free and call ``n`` is offered ``ceil(256n / RATE)`` cycles after the
       first, as with no hold-off. 256 cycles carry at most ``RATE`` calls,
       or ``RATE + 1`` after a hold-off. Above RATE 51 the generator's
       four-cycle round and the hold-off allow 51.2. The sequencer
       specification gives the rules and their derivation.
     - ``make seq-test`` (every offer at the model's offset for every RATE
       with random and one-cycle hold-offs, and planted credits that drop
       the fraction, stop while a call is held off or wrap) and ``make
       top-test`` (``sequencer_rate``: RATE 37, 51 and 64 give 37, 51 and
       51.2 calls per 256 cycles at the engine port)
     - fixed, ``make seq-test`` and ``make top-test``
   * - C4
     - A host call that times out leaves its result outstanding, and the
       next call to that port takes it, so later results of that port are
       off by one until an engine reset.
     - minor
     - The bridge counts the results owed for timed-out calls and drops
       that many results before it answers a later call. The engine reset
       clears the count. Since only port 4 takes host calls, there is one
       count, and the response of a call after a timeout waits until the
       late result has been dropped.
     - ``make host-test`` (a result held past the timeout, then a new call
       to the same port), ``make top-test`` (``host_late_result``, and
       ``host_engine_reset`` with calls sent back to back after a late
       result and an owed result cleared by an engine reset)
     - fixed, both top-level tests pass at ``8882fbb``
   * - C5
     - The bank note gave 21 cycles for an LPM lookup and the rate table
       gave figures from before the paired crossbar.
     - minor
     - Figures brought up to date from the runs on the design as built.
     - ``make engine-rates``
     - fixed
   * - D1
     - A speed bridge drops ``req_valid`` for a cycle after each acceptance,
       so with the selection a cycle ahead it offers a call every third
       cycle, while the engine testbench's packet driver offered one every
       second cycle. The minimum-frame test under sequencer load therefore
       ran with a faster caller than the real one.
     - medium
     - The driver of ``packet_priority`` now idles one cycle after each
       acceptance, as the bridge does. A port needs 3 calls per 33.6 cycles,
       so one every third cycle leaves a factor of 3.7.
     - ``make engine-test`` (``packet_priority``)
     - fixed, worst backlog 4 calls against 96
   * - D2
     - Four hash pipelines take about 6,380 logic cells against 3,600 LUTs in
       the requirements' table, 1,080 more than with the merged registers.
     - medium
     - The key mask moved into the key select, the descriptor read narrowed
       to its 20 used bits and the byte enables became a registered key
       length. Each pipeline went from 1,596 to 1,330 logic cells (synthesis
       alone, ``runs/hash_area.md``). About 840 cells of each pipeline are
       the port select and the route and park select, which the caller
       contract and the park register need.
     - ``make synth``, ``runs/hash_area.md``
     - open, 5,320 cells against 3,600, listed in the known issues
   * - D3
     - The interface said the engine selects a call exactly one cycle before
       it accepts it and made no exception for a reset. Under a stall the
       gap is longer, and both callers drop ``req_valid`` in an engine reset.
     - minor
     - The interface says at least one cycle and that an engine reset
       releases the caller, because it also clears the selection.
     - ``make engine-test`` (``reset``), ``make top-test`` (``r8_engine_reset``)
     - fixed
   * - D4
     - Latencies, rates and two widths in the documents predated the change
       (17 and 20 cycles, 2.48 and 1.87 calls a cycle, a 107-bit lane result).
     - minor
     - Latencies are now given from acceptance (15 and 18) and from the
       first offer (16 and 19). Rates and widths were brought up to date.
     - ``make engine-test``, ``make engine-rates``
     - fixed
   * - E1
     - A host call whose result times out (reason 7) has been taken by port
       4 and may run, but the protocol said that a command answered with an
       error never takes effect. A host that repeats a fetch-add after such
       a timeout adds twice, and a register access after it could land while
       the call is still in the engine.
     - minor
     - The protocol now says that the effect of a call whose result timed
       out is unknown, and that the host reads the entry back before it
       repeats a call that changes it or writes a descriptor behind it.
     - ``make host-test`` (a result held past the timeout)
     - fixed in the documents
   * - E2
     - After an engine reset sequencer 0 is back in generate mode, and every
       host call the host repeats waits 4,096 cycles for reason 7. The reset
       row of the protocol did not say so.
     - minor
     - The reset row says to write ``CONTROL`` bit 8 again and wait for
       ``STATUS`` bit 2 before the next host call.
     - ``make top-test`` (``host_engine_reset``: a call after the reset is
       answered with reason 7 and never reaches port 4, and calls after the
       host sets host mode again get their own results)
     - fixed in the documents, ``host_engine_reset`` passes at ``8882fbb``
   * - E3
     - A descriptor written in the cycle before a port accepts a call is
       not seen by that call, because the pipeline reads the descriptor when
       it selects the call, a cycle or more before acceptance. The interface
       allowed the write up to issue.
     - minor
     - The interface now keeps the write away from the first cycle in which
       a call of the map is offered.
     - engine test ``descriptor_window``, which writes the descriptor while
       a call is offered and still fails, because it tests the earlier rule
     - documents fixed, test listed as a miss
   * - E4
     - The bank's slot-state table said that a call parked as new always
       becomes park same or park other. A call behind a predecessor that
       executes in that cycle becomes a follower at once, and one behind a
       predecessor in write-back becomes read wait, as the chain text says.
     - minor
     - The table gives all three exits.
     - ``make engine-test`` (``r6_forward``, ``hotkey``)
     - fixed in the documents
   * - E5
     - The specification forbade overlapping map regions, while the host
       writes trie words through an array map that covers the LPM region.
     - minor
     - The specification names this one exception and what orders walks
       against these writes.
     - ``make engine-test`` (``lpm``, ``r3_reuse``)
     - fixed in the documents
   * - E6
     - Row R1 and the README gave the latencies from before the front-end
       change (17 and 20 cycles), and the README gave old unit sizes.
     - minor
     - Figures brought up to date.
     - ``make engine-test`` (R1 at 17 and 20 cycles from the first offer
       since the bank stage)
     - fixed

Shell changes after E6
----------------------

The shell changes that followed rows E1 to E6 were read in the same way,
given the requirements, the documents and the change. They are the per-port
trace FIFOs with their drop rule, the readout flush, the ``clk_sdram`` path
fixes, the merge select copies and the window tap register, the receive
reset taken at a receive clock edge with ``DELAYG`` on the receive inputs,
the transmit byte select, the sequencer's rate credit and signature fold, and
the FT232H pins and PHY resets in their I/O cells. This gave rows F1 to F7,
each worked from the RTL at ``f73ac1f`` or run as its row states. The trace
burst and FIFO sizing, the SDRAM efficiency, the RGMII and FT232H budgets, the
replay depth against the ``TXE#`` timing, the rate rules at one hold-off a
call and the signature fold were recomputed and hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The crossing check cannot run on the image. ``flow/cdc_check.py``
       has no timing class for ``DELAYG``, which now sits on the 20 receive
       inputs and the 10 FT232H inputs. On the netlist of ``make synth`` it
       stops with ``packet[0].port.mac_rx.gen_pin_delay[0].pin_delay: cell
       type DELAYG has no timing class here``. ``flow/timing_report.py``
       runs the same code, so every place and route fails its crossings
       section. CI does not see this, because the block of the flow test's
       crossing cases (``cdc_top``) has no delay line.
     - major
     - ``DELAYG`` is passed through from ``A`` to ``Z`` in ``cdc_check.py``.
       The flow test's ``cdc_top`` still has no delay line.
     - ``python3 flow/cdc_check.py --netlist build/synth/top.json
       --crossings doc/spec/crossings.rst`` after ``make synth`` (passes on
       the netlist of ``f73ac1f``), and the crossings section of ``make pnr``
     - fixed
   * - F2
     - With ``DELAYG`` passed through, the same check gives 46 failures.
       The crossings table still lists ``trace.cdc_write_fifo`` and its five
       synchronizers, which the port FIFOs replaced, and
       ``packet[p].port.cdc_rx_running``, which became ``cdc_rx_reset``. It
       does not list the four ``trace.port_fifo[p].cdc_record_fifo``
       (``clk_eng`` to ``clk_sdram``, storage and five synchronizers each) or
       the four ``packet[p].port.cdc_rx_loss_reset`` (device reset and
       clock-loss flag into the receive clock). No routed delay of these
       crossings is bounded.
     - major
     - Rows for the four port FIFOs at the 10 ns bound of the old trace
       FIFO, ``cdc_rx_loss_reset`` as a ``reset_sync`` from ``clk_osc`` and
       ``clk_eng``, and ``cdc_rx_reset`` in place of ``cdc_rx_running``. The
       rows of ``trace.cdc_write_fifo`` go.
     - as F1
     - fixed
   * - F3
     - The trace registers say that once ``STATUS`` shows wrapped, the newest
       ``RECORD_COUNT`` modulo 5,592,405 records are valid. Record ``i`` sits
       at word ``3i`` modulo 2^24, so after a wrap the store holds exactly
       the newest 5,592,405 whole records. A ring run of 5,600,000 records
       keeps records 7,595 to 5,599,999, while the rule names the newest
       7,595 only. A short testbench run of the trace store with a 512-word
       store (170 whole records) and 200 records in ring mode read back the
       newest 170 intact and in place, where the rule gives 30.
     - minor
     - The trace registers page now gives the newest 5,592,405 records and
       the word of the oldest after a wrap.
     - The ring-mode case of ``trace_store_tb``, which wraps its 32K-word
       store with 12,422 records and reads back the newest 10,922 from word
       ``3 (RECORD_COUNT - 10,922)`` modulo 2^15
     - fixed. ``make host-test`` passes: all 10,922 records whole and in
       order with each port's last record the newest, and the record
       before the oldest overwritten. A copy of ``trace_store`` whose ring
       pointer skips the last burst of the store fails it
   * - F4
     - The trace reset table says that an engine reset clears the counters.
       Only the engine side's copies are cleared. ``RECORD_COUNT``,
       ``WRITE_POINTER``, the flags and the SDRAM part of ``DROP_COUNT``
       return through ``cdc_status`` a few cycles later, and the drops
       counted on the engine side are lost. A stop-mode run that stored 170
       records read ``RECORD_COUNT`` 0 in the first access after the engine
       reset and 170 one microsecond later (short testbench run). A test of
       the first access after the reset has no stated value to check.
     - minor
     - The trace reset table states that the SDRAM side's counts and flags
       read 0 until the status copy returns and then show the ended run,
       and that ``DROP_COUNT`` then holds the SDRAM side's drops only.
     - The engine reset cases of ``trace_store_tb``, after the wrapped ring
       run and after the full store in stop mode, reading each count in the
       first access after its own reset and all of them 1 us later
     - fixed. ``make host-test`` passes: ``RECORD_COUNT``,
       ``WRITE_POINTER`` and ``STATUS`` read 0 first and the ended run 1 us
       later, and ``DROP_COUNT`` falls from 69,078 to the SDRAM side's 8,717.
       Copies of ``trace_store`` that keep the record count or the engine
       side's drops through the reset fail it
   * - F5
     - The window tap register moves every arm and disarm boundary one lane
       cycle earlier, while the trace specification says the rows are as
       they would be without the stage. An arm write in cycle ``t`` sets
       ``armed`` for cycle ``t + 1``, whose row comes from ``lane_record_q``,
       loaded at the end of ``t`` from ``tap_result``, which holds the lane
       results of cycle ``t - 1``. Without the stage that row held cycle
       ``t``. The trigger, the order and the stamps are unchanged.
     - note
     - The trace specification says which lane cycle the first and the
       last row come from.
     - Top-level tests ``window_arm`` and ``window_disarm``, which arm and
       disarm the window with every lane busy in the cycles ``t - 2`` to
       ``t`` and compare the first and the last rows with the lanes
     - fixed. ``window_arm`` passes in ``make top-test`` (first row from
       lane cycle ``t - 1``), and fails on a copy of ``top`` without the tap
       register. ``window_disarm`` first failed, because the last row holds
       lane cycle ``t - 3``, not the ``t - 1`` that the trace specification
       gave. The disarm write takes priority over the row counter in its own
       cycle, and the row written in cycle ``t - 1`` holds the lanes of
       ``t - 3``. The specification was wrong and now gives ``t - 3``, and
       ``window_disarm`` checks that figure in ``make top-test`` (2 cases)
       and ``make top-full`` (8 cases)
   * - F6
     - The packet path calls the asynchronous clock-loss reset of the MAC
       safe because the clock has had no edge for 2 us when the flag rises.
       A receive clock that restarts just as the flag rises breaks this. With
       the MAC in ``FRAME``, ``line_valid`` and ``state`` clear on the same
       event and ``frame_closing`` can pulse high while ``rx_hold`` is still
       low. An edge in that window registers ``frame_end`` in the
       device-reset flops with the CRC preset, so the cut frame is counted
       as a runt or a bad FCS, and the tracker, which then sees
       ``frame_end``, does not count it as partial.
     - note
     - None in the RTL, because the assertion has to be asynchronous while
       the clock is stopped. The packet path now states the case instead of
       calling the reset safe.
     - None, it needs gate timing at the reset edge
     - documented, not fixed
   * - F7
     - The sequencer specification says that twelve sequencers at one call
       every four cycles offer three calls a cycle. At the top level the
       engine takes each call a cycle after its offer, so a sequencer issues
       one call every five cycles (51.2 per 256 at ``RATE`` 64, as
       ``sequencer_rate`` measures) and the twelve offer 2.4 calls a cycle.
     - note
     - The sequencer specification states 2.4 calls a cycle at the top
       level and three on bare ports. Since the request slice, a sequencer
       at the top level issues one call every four cycles again, and the
       specification says so.
     - ``make top-test`` (``sequencer_rate``)
     - fixed in the documents

Engine pipeline and floorplan changes after F7
----------------------------------------------

The engine changes that followed rows F1 to F7 were read in the same way,
given the requirements, the documents and the change from ``8e5644f``. They
are the return crossbar with its bank stage registers, four-entry return
queues beside the lanes, credit pacing, the stage standing in for an empty
queue, the one-hot head state and the two round-robin copies per lane, the
``onehot_mux`` wrapper with its LUT4 form, the slice copies of the request
crossbar's pair state and its round-robin index, the hash pipeline's copies
of the stage enables and of the port select, and the bank block RAM sites
and optional regions of ``flow/floorplan.py``. This gave rows G1 and G2.

We ran the cases on the RTL at ``95949ce``. A testbench of the return
crossbar alone, kept in the build folder, checked every lane result against
a queue of each bank's results for 20,000 cycles per case: random traffic on
all lanes, all eight banks offering to one lane, one bank sending to one lane
every cycle while the others are idle, and an engine reset with 30 results
held in the stages and queues, followed by a result in the first cycle after
it. No result was lost, duplicated or reordered within a bank, and the
simulation checks of the credit count and the copies stayed silent. The
credit arithmetic holds: a result holds its credit for three cycles, so one
bank sustains a result a cycle (shown by that case), and the four credits
bound the stage and queue together at four. An uncontended result takes two
cycles from the bank handshake to the lane register, as before the change,
and with eight banks on one lane the longest wait was 31 cycles. Every copy
(head state, round-robin pointer, pair state, winner register, stage enable)
is loaded under the same condition as its original. ``make engine-test``
passes (R1 at 15 and 18 cycles against 24), and ``make engine-equiv`` finds
the ASIC and FPGA forms identical. The LUT4 values ``F888``, ``FFF8`` and
``FFFE`` give the stated functions. The floorplan's column table was
recomputed from the device's four block RAM rows (22, 46, 70 and 82, 52
sites each) and matches, and the bank bands lie within logic rows 2 to 93.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The synthesized return crossbar does not arbitrate as the RTL does.
       Its round robin reads ``request[3'(b - k)]`` with the loop constants
       ``b`` and ``k``, the construct that ``read_slang`` reads as out of
       range where ``b - k`` is negative (28 of the 56 terms of each pick).
       The output of ``read_slang`` and ``proc`` for the image, as
       ``make synth`` reads it, holds 224 terms ``&& 1'hx`` (4 lanes, 2
       copies, 28 terms), and the request crossbar and hash pipeline alone
       hold none. On the return crossbar synthesized alone, bank 5 sends one
       result to lane 0, and five cycles later banks 7 and 0 each send one
       result to lane 0 in the same cycle. The RTL passes bank 7 and then
       bank 0. The netlist picks both in one cycle, pops both queues and
       loads the OR of the two heads, and bank 0's result is lost. With that
       netlist in place of ``return_crossbar.sv``, the engine testbench fails
       ``regs`` (lane event at bank 0 for port 8 slot 4, which holds no
       call), ``uniform`` (wrong digest), ``mixed`` and ``reset``, while
       ``r1_latency`` passes. The out-of-context runs of the return queues
       beside the lanes and the floorplan runs were made on such netlists,
       and the netlist smoke test's search for such selects predates the
       change.
     - major
     - The index is written ``(b + 8 - k) % 8``, as in the request crossbar.
       A copy so written gives no ``x`` term, and its netlist passes the
       cases above. The out-of-context runs are repeated. A check that the output of
       ``read_slang`` and ``proc`` for the image has no constant ``x`` term
       would catch the construct in CI in under a minute.
     - ``make elab-xcheck`` in CI, which fails on the old return crossbar
       with 224 ``&& 1'hx`` terms and passes now, and ``make netlist-smoke``
       (outside CI)
     - fixed
   * - G2
     - The floorplan's capacity check counts block RAM sites that the bank
       RAMs already hold. The script fixes the 120 bank block RAMs to their
       sites but counts every ``DP16KD`` site in a region's box as free. On
       the netlist of ``make synth`` with ``FLOORPLAN_SHELL_REGIONS=1`` it
       prints ``lanes (24, 40, 104, 80): DP16KD 8/70`` and ``all regions:
       DP16KD 63/139``, where 20 and 81 sites are free. The committed boxes
       still fit. With the lanes box planted as (44, 40, 78, 80), whose 30
       sites all hold bank RAMs, the script prints ``DP16KD 8/30`` and
       passes, although the lane RAMs have no legal site.
     - minor
     - Sites that hold a fixed cell are left out of the count of each
       region and of the union.
     - The planted box above, run to the script's output on the netlist of
       ``make synth`` (not repeated after the fix). With the fix the script
       prints ``lanes (24, 40, 104, 80): DP16KD 8/20`` and ``all regions:
       DP16KD 63/87``
     - fixed

Registered grant, request slice, bank stage and transmit CRC after G2
---------------------------------------------------------------------

The changes from ``87383e4`` to ``2fb6f04`` were read in the same way, given
the requirements, the documents and the change. They are the registered
``req_ready`` (the ``taken`` flop, which masks the port in its grant cycle),
the ``request_slice`` between each sequencer and its engine port, the bank
stage in front of each bank controller, and the transmitter's registered
frame start flags with the CRC taking each data byte from the line register.
This gave rows H1 to H4.

We worked the handshake and reset cases from the RTL at ``2fb6f04`` and ran
``make engine-test``, ``make engine-equiv``, ``make top-test`` and
``make tx-equiv`` there. Place and route was not run, so the timing that
the changes aim at is not checked here. Note that the bank controller's
``in_ready`` still reaches the crossbar's move and load enables in the same
cycle, through the stage's ready. The cases that held are:

- A port is not eligible while its call waits in the select stage or while
  ``taken`` is high, so no call is taken twice, and a caller that changes its
  call in the ``req_ready`` cycle is ignored.
- An engine reset clears ``taken``, the select stage, the slices and the
  bank stages together. A call that was taken but whose ``req_ready`` was
  cut off by the reset is offered again afterwards as a new call.
- The bank stage is a one-entry queue on the only path of calls into its
  bank, so the acceptance order of each port at a bank is kept, and with it
  R3, R6 and R7. It is reset with its bank and stays empty through the
  clear, because no port takes a call before ``ready``. The order checks,
  the Murphi replays, ``r3_reuse``, ``r6_forward`` and ``r7_write_lookup``
  pass, and ``make engine-equiv`` finds the ASIC and FPGA forms identical.
- An uncontended hash miss and a four-level LPM lookup take 17 and 20 cycles
  from the first offer against 24 (H3 covers how the test counts them).
- At the top level a copy of the harness, kept in the build folder, watches
  each sequencer at the input of its slice. There ``sequencer_rate`` (seed
  55, 300 calls at each ``RATE``) passes with no hold-off at any ``RATE`` and
  64 calls in 256 cycles from ``RATE`` 64 on, as the sequencer specification
  states. Worked from the RTL, a mode change or STOP with a call in the
  slice waits for that call's result, because the sequencer counts it as
  outstanding, and ``host_sequencer``, ``host_pipeline`` and
  ``host_engine_reset`` pass with host calls through the slice of
  sequencer 0.
- We found no fault in the transmitter. ``make tx-equiv`` passes as
  committed and at 4,000 rounds. A copy of its testbench that launches only
  frames of 0 to 3 data bytes ran 1,500 rounds in lockstep with the earlier
  revision without a mismatch, and it fails at once on a copy of the
  transmitter that loads ``remaining_zero`` as 0 at the preamble exit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The slice lets a sequencer hold 17 calls outstanding, 16 in the engine
       and one in the slice, while its table of issued ops (``issued_ops``)
       has 16 entries. The 17th issue overwrites the op of the oldest
       outstanding call, so that call's result is checked against the wrong
       op. It is counted in ``ERRORS`` when the two ops allow different
       statuses, and a wrong status can pass. This needs a generated call
       whose result comes more than about 64 cycles after the engine takes
       it. A testbench of ``port_sequencer`` and ``request_slice``, with a
       port stand-in that keeps the 16-call limit and answers 100 cycles
       after each take (400 calls, table slots alternating lookup and
       insert), counts 201 order errors with 17 calls outstanding, in the
       ASIC and the FPGA clock gate form. With the sequencer on the port
       directly, or with answers after 60 cycles, it counts none.
     - major
     - The sequencer holds its call while 16 are outstanding, which its own
       pointers decide, so no engine path comes back. Otherwise
       ``issued_ops`` grows to 32 entries, which the five-bit pointers
       already address.
     - A ``seq-test`` case with a slice in front of the port stand-in and
       results later than 64 cycles, which fails on the earlier ``req_valid``
       (planted fault ``issue_limit``), and a host-mode case with results
       held back, which fails on a port not held in host mode
       (``host_limit``). No top-level run reaches the case (in
       ``contention`` a sequencer holds at most 5)
     - fixed, the port holds its call at 16 outstanding
   * - H2
     - ``sequencer_rate`` still watches the engine side of the slice, where
       every call shows two hold-offs. The model then expects an offer every
       six cycles from ``RATE`` 64 on, and ``make top-test`` fails with 298
       or 299 of 300 calls off their offer time at ``RATE`` 51, 63, 64, 100,
       255 and 256. Because two hold-offs exceed ``F`` from ``RATE`` 51 on,
       the check of ``r - 1`` to ``r + 1`` calls in 256 cycles is skipped
       there as well. The README's known issues do not list the failure and
       still give one call every five cycles (51.2 in 256) at the top level.
     - minor
     - The probe takes ports 4 to 15 from the slice inputs
       (``sequencer[i].slice_valid``, ``slice_ready`` and ``slice_call``),
       as in the copy above, and the README's rate item is brought up to
       date.
     - ``make top-test`` (``sequencer_rate``)
     - fixed, the probe watches the slice inputs
   * - H3
     - ``r1_latency`` counts from the cycle in which ``req_valid`` and
       ``req_ready`` are both high. With the registered ``req_ready`` that is
       one cycle after acceptance and two after the first offer. The test
       prints 15 and 18 where the datapath specification gives 16 and 19
       from acceptance and 17 and 20 from the first offer, and it would pass
       a lookup answered 26 cycles after its first offer. Row R1 still gives
       15 and 18 from acceptance.
     - minor
     - The test counts from the first cycle in which the call is offered and
       compares that with 24. Row R1 gives the new figures.
     - ``make engine-test`` (``r1_latency``)
     - fixed, 17 and 20 cycles from the first offer
   * - H4
     - The interface and the datapath specification say that a port takes
       at most one call every second cycle and that this keeps the pipeline
       busy when two or more ports of its group offer. A call taken in cycle
       ``t`` raises ``req_ready`` in ``t + 1``, the next call is offered in
       ``t + 2`` and taken in ``t + 3``, so a port takes one call every third
       cycle. In a 20,000-call ``rate_uniform`` run the shortest gap between
       ``req_ready`` pulses on ports 0 to 3 is three cycles (3,169 times on
       port 0), never two. With one sequencer call of a group between select
       and crossbar at a time, one every four cycles, a pipeline takes at
       most 1/3 + 1/4 = 7/12 of a call a cycle.
     - note
     - None in the RTL, because the rates stay far above the targets (2.07
       and 1.79 calls a cycle against 0.9 and 0.5). The two documents give
       one call every third cycle and the pipeline's limit.
     - ``make engine-test`` (``rate_uniform``, ``rate_hotkey``)
     - fixed in the documents

Descriptor copies and reorder block RAM sites after H4
------------------------------------------------------

The per-pipeline descriptor copies (the change from ``fd041f4`` to
``258a66e``, with the ``descriptor_copies`` test of ``b55b5aa`` and
``runs/descriptor_copy.md``) and the reorder lane block RAM sites of
``flow/floorplan.py`` (``14af190`` to ``d002551``) were read in the same
way, given the requirements, the documents and the change, together with
the clock gate and divider wrappers, the register bus master and the whole
of ``flow/floorplan.py``. This gave rows I1 to I8.

We worked the cases from the RTL and scripts at ``d002551`` and ran
``make lint``, ``make elab-xcheck``, ``make engine-test``, ``make
engine-equiv`` and ``make top-xcheck`` there, all passing. Two scratch
builds of the engine testbench were made in the build folder and never
committed: one of ``fd041f4`` and one of ``d002551`` whose copy reads an
entry without its written mask. The block RAM site coordinates were read
from nextpnr-ecp5's device database by a pre-pack script on a one-gate
design, and ``flow/floorplan.py`` was run against a stand-in for nextpnr's
context holding the block RAM names of the whole image. The block RAM
placements of seeds 3 and 4 of the 8c7772b run (``runs/fourth_pnr.md``)
were read from their placement dumps. Place and route was not run, so the
timing of the new write port and the effect of the lane sites on placement
and routing are not checked here. The cases that held are:

- Every copy loads at the edge where ``engine_regs`` loads its register, in
  both forms. The ASIC gate's latch is open while ``clk_eng`` is low, so
  ``div_clk`` rises at the end of exactly the cycles in which the toggle
  (``bus_phase``) is high. The FPGA form loads on ``clk_eng`` with
  ``div_enable`` equal to the toggle. The register loads under
  ``div_enable && descriptor_access`` and the copies under ``bus_phase &&
  descriptor_access``, the same term. The copy check stayed silent in
  ``make engine-test`` (ASIC form) and in ``make engine-equiv``, whose
  ``mixed`` (15,041 cycles) and ``reset`` (10,790 cycles) runs are identical
  between the two forms.
- No write lands during an engine reset. The register bus master in
  ``host_command`` is held in the engine reset too, and ``engine_regs``
  holds ``running``, ``bus_ack`` and the toggle in reset, so neither the
  register nor a copy is written. The copies and their masks take only the
  device reset and keep their contents, which ``descriptor_copies`` checks
  with a call offered through the reset.
- The device reset clears the register and all four written masks
  asynchronously. The engine reset comes from the same source through its
  own synchronizer and one more register stage, so it is released no
  earlier, and no write reaches a copy while its mask is held. The entries
  keep their old values behind a zero mask, and every map reads as zero
  until it is written, as the register does.
- A write that lands while a call is in the select stage is seen alike in
  every pipeline. The select registers hold the fields read in the
  arbitration cycle, so a write at the edge that ends that cycle is not seen
  by the call, as with the broadcast register. The interface's rule (no
  write while a call of the map is in flight, row E3) is unchanged. The
  listed miss ``descriptor_window`` prints the same eight lines at
  ``fd041f4`` and ``d002551`` and fails on the same case (start 7, bucket 75
  where 79 is expected).
- In two-state simulation the entries start at random values behind the
  mask. The three runs of ``make engine-test`` from all-zero, all-one and
  random initial state compare identical over 14,918 cycles.
- The lane sites are free. Sites 33 to 36 of rows 46, 70 and 82 sit at
  columns 80, 82, 84 and 87, and the bank runs take sites 0 to 14 (columns 4
  to 35), 18 to 32 (44 to 78) and 37 to 51 (89 to 120). The stand-in run
  fixes the lane RAMs at X84/Y46, X87/Y46, X84/Y70, X87/Y70, X80/Y82,
  X82/Y82, X84/Y82 and X87/Y82, with the ``engine.`` prefix of the whole
  image and without it (the engine placed alone). The script's own check
  stops on a site that a bank holds.
- A netlist whose lane RAMs are named otherwise stops the script with
  ``lane 0 has 0 block RAMs, the plan gives it 2``. A renamed bank still
  stops it with a bare ``KeyError``, as before the change.
- The lane sites do not clash with the bank regions. With
  ``FLOORPLAN_BANK_REGIONS=1``, the lane RAMs at columns 80, 82 and 87 lie
  inside the boxes of banks 6, 3, 1 and 0, but they are not constrained to
  those regions, and fixed sites are left out of every capacity count. Only
  ``flow/pnr.sh`` and the engine's out-of-context command in
  ``runs/engine_ooc.md`` use the script.
- At 8c7772b the placer put all eight lane block RAMs on row 22 on seeds 3
  and 4, as the floorplan document says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - I1
     - The copy check in ``map_engine`` rebuilds each entry from the copy's
       ``entries`` and ``written`` rather than watching ``read_fields``, so
       a fault on the read side (read index, mask select, field order) is
       never reported by it. In a scratch build whose copy reads
       ``entries[read_index]`` without the mask, the check stays silent,
       ``regs`` and ``reset`` pass, and only ``descriptor_copies`` fails
       (port 14 call 0 accepted at bank 1, routed to 0, cycle 4014).
     - minor
     - The check compares each pipeline's ``read_fields`` with the
       register's entry at its read index in every cycle, beside the entry
       comparison.
     - The scratch build above, which the check must then stop
     - fixed. At f1bd551 the check stops that build in ``regs`` at cycle
       1,961 and in ``descriptor_copies`` at cycle 3,492, and ``make
       engine-test`` passes
   * - I2
     - The four-state run cannot show an unknown descriptor copy. It writes
       no descriptor, so the copies are read only through a zero mask. The
       check compares with ``!=``, which is unknown rather than true when
       either side holds an ``x``, so it never fires on one. Icarus does
       not stop at ``$error``, and ``make top-xcheck`` passes on its PASS
       line without searching its log (as ``runs/descriptor_copy.md`` notes).
     - minor
     - The check compares with ``!==``, ``make top-xcheck`` fails on any
       error message in its log, and the four-state run programs one
       descriptor and makes one call to that map.
     - ``make top-xcheck``, and a planted ``$error`` that it must fail on
     - fixed. The run writes the descriptor of map 5 and makes one fetch-add
       on it, answered ok at 29.96 us, and passes at 8f054f2. It failed on
       a planted ``$error`` (four error lines, while the bench printed its
       PASS line), and on copies that write bit 0 as x (37,093 error lines,
       none with ``!=``)
   * - I3
     - The write port is a new single-cycle path of ``clk_eng`` that
       crosses the die. It runs from the bus registers of ``host_command``
       (host bridge, right edge) through the decode in ``engine_regs``
       (``running``, ``bus_ack``, ``bus_phase``, page) to the write enables
       of five ``TRELLIS_DPR16X4`` and sixteen mask flops in each of the
       four pipelines. A write can land at the first edge after
       ``bus_req`` rises, so no multicycle relation applies. Before the
       change the register split this path in two. At 8c7772b the worst
       routed ``clk_eng`` path, which also crosses the die, took 19.57 ns
       (3.11 ns logic, 16.46 ns routing) against 20 ns. The new path has
       not been routed.
     - minor
     - None until measured. If the next full run shows it short, the
       strobe, index and fields are registered once, and the register in
       ``engine_regs`` loads from the same registered strobe, so that the
       copies and the register still change at one edge.
     - ``make pnr-all``, the routed slack of the write port
     - closed without a change. ``make pnr-all`` at d002551 met clk_eng on
       seeds 4, 5 and 2 (the last routed beyond the limit), so every
       clk_eng path, the write port included, fits 20 ns there. The worst
       path of every seed runs inside bank 2's accept cycle instead
   * - I4
     - The ASIC cost is larger than the FPGA figures suggest. The register
       keeps its 320 bits for the read-back, and each of the four copies
       adds 16 x 20 bits, so the design holds 1,280 more storage bits and
       64 mask flops (1,344 flops, since the ASIC has no LUT RAM). Each copy
       still needs a sixteen-way select of 20 bits, the logic that
       ``mux16`` was, and a write decoder, so the ASIC saves wires (25 nets
       in place of 320) and no logic. All 1,344 flops are clocked by the
       ungated ``clk_eng``, while the rest of each hash pipeline is behind
       its clock gate.
     - note
     - A ``clock_gate`` for each copy, enabled by ``descriptor_write``,
       which is a clock enable on the FPGA and changes nothing there. The
       datapath specification states the ASIC cost beside the FPGA figures.
     - ``make engine-equiv``
     - fixed at 8f054f2. ``make engine-equiv`` is identical between the two
       forms (``mixed`` 15,041 and ``reset`` 10,790 cycles), Yosys proves
       the FPGA side of the copy equal to the form without the gate, and a
       gate that opens one cycle late stops ``regs`` at cycle 536
   * - I5
     - With ``FLOORPLAN_SHELL_REGIONS=1`` every ``DP16KD`` named
       ``engine.lane[l]`` is constrained to region ``lanes`` (rows 40 to
       80), while lanes 2 and 3 are fixed on RAM row 82, outside it. The
       capacity check leaves fixed cells out, so the script reports
       nothing. What nextpnr does with a fixed cell outside its region was
       not run.
     - minor
     - The lanes region reaches row 82, or fixed cells are left out of
       every region.
     - A pre-place run of ``flow/floorplan.py`` with the shell regions on
     - fixed, fixed cells are left out of every region. The script of
       cbfe3a9 and that of de4fbfb were run on the packed image of d002551
       (``nextpnr-ecp5 --run``, no placement) through a context that
       records the constraints. With the shell regions the earlier script
       constrained the eight lane block RAMs, four of them outside
       ``lanes``, and the new one constrains none of the 128 fixed cells.
       Both fix the same 128 cells on the same sites with the regions off,
       shell, bank or both on
   * - I6
     - ``doc/floorplan.rst`` said that the reorder buffers sit between rows
       46 and 70 and that the script fixes only the bank block RAMs, and it
       kept sites 33 and 34 of rows 46 and 70 free because packet port 3's
       bridge uses them. At 8c7772b port 3's bridge took row 70 sites 33
       and 34 on seeds 3 and 4, with site 33 of row 46 on seed 4 and site
       35 of row 70 (now lane 1's) on seed 3, and sequencers 11 and 7 held
       row 46 sites 33 and 34 on seed 3.
     - minor
     - The document places lanes 2 and 3 on row 82, names the lane sites
       among what the script fixes, and gives the placements above. The
       comment in ``flow/pnr.sh`` still names only the bank block RAMs.
     - ``make docs``
     - fixed in the documents, ``flow/pnr.sh`` comment open
   * - I7
     - The place-and-route rule does not depend on ``flow/floorplan.py``
       (nor on ``flow/dump_placement.py``). A build folder that holds the
       reports of a run from before ``d002551`` is not placed again by
       ``make pnr`` or ``make pnr-all``, and those reports pass as the
       current floorplan's.
     - minor
     - Both scripts are prerequisites of ``build/pnr/seed%/timing.txt``.
     - ``make -n pnr`` after a change to ``flow/floorplan.py``
     - open
   * - I8
     - The floorplan change has no run record. The placed wirelengths that
       its commit gives (574,000 and 582,000 on seeds 4 and 3, against
       611,000 and 605,000) are in no file under ``runs/``, and the change
       was not routed, so its effect on the routing time and on
       ``clk_eng`` is unknown. The recorded routed runs of 8c7772b used the
       earlier floorplan, and the engine's out-of-context command in
       ``runs/engine_ooc.md`` now fixes the lane block RAMs as well, so a
       new figure from it is not comparable with that table.
     - minor
     - A run record with the placement figures of both floorplans on the
       same netlist and seeds, and a routed run with the lane sites.
     - ``make pnr-all``
     - open

Atomic codes 9 to 15 after I8
-----------------------------

The second release's atomic codes (the change from ``5b1d3ee`` to
``cb8e246``) were read in the same way, given the requirements, the
documents and the change. They are ``bank_alu`` and its place in the bank
controller, ``op_ok`` of the hash pipeline, the statuses that the port
sequencer and its model accept, the model's execute step, the operation,
status and atomic code tables of the specification, the bank specification
and ``runs/bank_alu.md``. This gave rows J1 to J5.

We worked the cases from the RTL at ``cb8e246`` and ran ``make lint``,
``make model-test`` (33 of 33), ``make alu-proof`` (under a second),
``make engine-test`` (35 of 35, 22 s of runs), ``make seq-test`` and
``make engine-lockstep`` (six seeds identical to de4fbfb, 87 s with
``-j2``) there, all passing, and ``make synth`` there and at ``98d8370``.
Three scratch tests were added to a copy of the engine bench in the build
folder and never committed. The first sets one hash key present, absent,
absent in a full bucket, or present in way 2 behind two free ways (or sets
both lanes of one array word), then offers three to eight random calls on
that key or word from ports 0 to 7 in one cycle, so that most of them
follow from the write-back register. The second runs the specification's
worked case. The third makes every code at array indices 0, 8, 503 and 511,
past the end at 512 and 600, on both tries and on map 7 (type none). All
three check every result against the model replay as the bench does. Place
and route was not run. The cases that held are:

- Every code on a hash map with the key present, absent with a free way and
  absent in a full bucket, on both lanes of an array word, at the last
  index of map 1 (511), past the end, and on LPM maps and maps of type
  none. ``alu-proof`` holds ``bank_alu`` to the tables for every input, and
  ``badcall``, ``array`` and the random tests agree with the model on the
  route and the result of the rest.
- A follower of each of the fourteen hash codes behind every kind of
  predecessor: a write to a present entry, a lookup or insert that finds
  it, a failed compare-exchange, a delete, an insert into a free way, a
  miss and a full bucket. Three seeds of 8,000 rounds gave 108,306
  forwarded commits, every one of the 176 pairs at least 14 times in each
  seed, and every result and every later read matched the model.
- A follower on an array lane behind a write, a read and a failed
  compare-exchange on the same lane and on the other lane of the word, for
  each of the thirteen array codes, in the same runs. The write-back
  register keeps the other lane as its predecessor left it, and the write
  enables only the follower's macro. A copy of the bank that loads lane 1
  from the select register behind every follower fails this test at cycle
  684 (a replace on map 1 returns ``ece194db6cdc2e33`` where the model has
  ``ece194db6cdc2e35``), while the worked case still passes on it.
- The worked case returns ok ``0x110``, ok 0 and ok
  ``0xF000_0000_0000_0101`` and leaves 7, one call at a time and as a chain
  with two forwarded calls. Its three calls on a missing key return not
  found with 0.
- Codes 9 to 15 on a map whose descriptor changes, by reading. The
  descriptor is read at selection and travels with the call as ``map_type`` and ``bad``, so
  ``op_ok`` and the bank's call kind decide alike. The interface still
  forbids a descriptor write while a call of the map is in flight (row E3).
- The sequencer's status check accepts ok, not found and bad call for codes
  9 to 15, which covers their hash, array, LPM and none outcomes, and the
  RTL, the model and ``doc/spec/sequencer.rst`` agree on all sixteen codes.
- The interface's rule for two ports on one bucket covers the two lanes of
  an array word. An atomic write to a trie word through a covering array
  map is a word write like any other for a walk.
- The area figures of ``runs/bank_alu.md`` reproduce with its own command
  at ``cb8e246``, whose bank is that of ``fa7bb3d`` (2,420 and 1,944 LUT4
  on banks 0 and 1), and its growth arithmetic against the share holds. In
  those netlists the loop from the write-back register back into it is 9
  and 8 LUT levels, the compare is two levels from the write-back enables
  and ``in_call`` is 10 and 9 levels from any flop or block RAM input, as
  the record and the bank specification say. From the record's timing
  table, every ``fa7bb3d`` run meets 66.7 MHz (73.16 MHz and up), every
  accept, write-back and loop range lies below that of de4fbfb, and against
  d2829fd only the write-back path of bank 1 is longer in the worst seed.
  The per-seed claims (the adder path 0.18 and 0.04 ns longer, 0.7 ns or
  more below the loop, seven of 32 figures longer) cannot be recomputed,
  because the table gives ranges only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - J1
     - The table *Routing by map type* of ``doc/spec/datapath.rst`` still
       gives the operations taken as 0 to 6 on hash maps and 0 to 3, 5 and
       6 on array maps, and the text under it makes every other code a bad
       call at bank 0, word 0. By that section a fetch-xor (code 14) on
       hash map 0 is a bad call with bucket 0 in its accept event, while
       the operation table, ``op_ok`` and ``bank_alu`` route it to bank
       ``h[2:0]`` and execute it, as ``badcall`` and ``mixed`` check. A
       testbench or model written from the data path section fails at the
       first such call.
     - minor
     - The table gives 0 to 6 and 9 to 15 for hash maps and 0 to 3, 5, 6
       and 9 to 15 for array maps.
     - ``make docs`` and a reading of the table against ``op_ok``
     - fixed in the documents, ``make docs`` passes
   * - J2
     - The engine test notes of ``doc/spec/verification.rst`` (*Not
       covered*) say that the stimulus of ``make engine-lockstep`` still
       sends codes 9 to 15 to hash and array maps and fails against
       de4fbfb. At ``cb8e246`` it keeps them off those maps and passes on
       all six seeds (151,670 cycles identical on seed 6). The README still
       says that the engine runs cycle for cycle as at de4fbfb, which now
       holds only for traffic without those calls: ``make engine-lockstep
       NEW_CODES=1`` fails on all six seeds between cycles 527 and 1,155,
       as it must against a reference without the codes, so no lockstep
       run covers them.
     - minor
     - The bullet is dropped, and both places say that the lockstep check
       leaves codes 9 to 15 on hash and array maps to the model replay of
       the engine tests and to ``alu-proof``.
     - ``make engine-lockstep``
     - fixed. The verification notes and the README say so, and the README
       says that ``NEW_CODES=1`` has not been run against a reference with
       the codes
   * - J3
     - The requirements say that the second release grows the bank ALUs
       by under a tenth. ``runs/bank_alu.md`` measures the whole bank
       against its share of 2,200 LUTs (7.9 and 8.6 % from de4fbfb, 6.4
       and 4.8 % from d2829fd) and does not say why. Against the measured
       LUT4 of de4fbfb, bank 1 grows by 190 of 1,754 (10.8 %) and the
       eight banks by 1,488 of 15,016 (9.9 %), although that includes the
       registered chain match. From d2829fd, which adds only the ALU
       change, the banks grow by 6.2 and 5.7 % (912 of 15,592 over eight
       banks). The ALU alone, synthesized with ``synth_ecp5 -nowidelut``
       beside a copy of the d2829fd execute logic with the same ports,
       goes from 154 to 278 LUT4 (81 % more), with 32 ``CCU2C`` in both.
       In the whole image ``make synth`` gives the banks 850 LUTs more at
       ``cb8e246`` than at ``98d8370`` (3.9 %), but the sequencers and the
       engine data path move by 455 and 466 LUTs there with little RTL
       change, so the unit split carries that much noise.
     - note
     - The record and the README name the unit of the requirements' table
       (bank controller with atomic ALU) as what grows, with the d2829fd
       baseline and the measured size, and give the ALU-alone figure
       beside it. If the ALU alone is meant, the target is missed and is
       listed among the known issues.
     - The area table of ``runs/bank_alu.md``
     - fixed in the documents. The record gives each reading, and the README
       lists the growth of the ALU's own logic among the known issues
   * - J4
     - The *Atomic ALU* section of ``doc/spec/bank.rst`` says that every
       atomic code but a failed compare-exchange writes. A fetch-add or any
       code 9 to 15 on an absent hash key writes nothing and takes no
       write-back slot (``write`` follows ``found``), as the atomic code
       section of the specification and ``alu-proof`` require. A port-slot
       count taken from the bank section is one slot too high for each
       such call.
     - note
     - The sentence reads "every atomic code that finds its entry, except
       a failed compare-exchange, writes".
     - ``make alu-proof`` (``write_matches``)
     - fixed in the documents, ``make alu-proof`` passes
   * - J5
     - The second release must close the image again on the same pins and
       prove it against the extended model. At ``cb8e246`` ``make synth``
       gives 60,107 LUTs and 183 block RAMs, 853 LUTs more than
       ``98d8370``, whose RTL differs only by the change under review, one
       receive delay setting and simulation code. Nothing with
       ``bank_alu`` has been placed and routed (``runs/bank_alu.md`` times
       one bank out of context, without its input ports), and no
       top-level test issues a code from 9 to 15, through a sequencer table
       or a host call. The README names neither target.
     - minor
     - A full place-and-route run of the head with its record, top-level
       tests that put codes 9 to 15 into sequencer tables and host calls,
       and README rows for both targets of the second release.
     - ``make pnr-all`` and ``make top-test``
     - closed. The top-level tests with codes 9 to 15 in sequencer
       tables and host calls pass in ``make top-test`` at c122c50, and the
       README gives both releases' figures. ``make full`` at 90198ba routed
       all four seeds within the flow's limit, each passing every section
       of its report with clk_eng at 61.14 to 63.48 MHz, and packed the
       bitstream from seed 4 (``runs/release_2.0.md``). ``make pnr-all`` at
       70b201d had routed seed 5 only (``runs/sixth_pnr.md``)

Bench kit after J5
------------------

The bench kit of the third release was read in the same way, given the
requirements, the documents and the change. It covers the marker records of
the packet ports and the trace store, the frame number source and the
transmitted identification, the PHY management master in the shell status
block, the build identification, and the event counters with their strobes.
Rows R9 to R13 are the five cases of the plan's own review of this release,
restated as the design now has them with their figures worked again. Rows K1
to K8 are new.

We worked the cases from the RTL of ``cb4b45f``, which holds the whole bench
kit, and ran there:

- ``make unit-test`` (with ``make mdio-test``), ``make build-id-test`` and
  ``make host-test``, all passing (``trace_store_tb`` 144 checks,
  ``host_bridge_tb`` 197 checks, seven build identification cases and three
  planted faults caught).
- ``make top-test``, whose 48 runs and two small-store runs pass after the
  20 cases of ``mdio-model-check``.
- The full-length runs of ``sdram_reset_marker``, ``clock_loss_marker``,
  ``frame_source``, ``event_counters``, ``store_full`` and
  ``store_full_reset``, which pass. ``mdio_engine_pulse`` fails in its round
  11 (row K7), and ``rx_control_release`` fails as its page states. At
  ``4b8e98c``, whose test moves the pulse, ``mdio_engine_pulse``,
  ``mdio_refusal``, ``mdio_reset_edge`` and ``event_counters`` pass at full
  length.
- The engine testbench's counter monitor, where ``counter_snapshots``,
  ``counter_reset`` and ``counter_device_reset`` pass.
- ``make lint``, ``make elab-xcheck``, ``make synth`` and ``make pack`` on a
  copy with the same RTL, constraints and flow files, which pass (row K4
  gives the figures).
- ``make host-e2e`` at ``59b2a72``, whose RTL is that of ``cb4b45f``.
  ``calls``, ``usb_pulse``, ``outage``, ``selftest`` and ``errors`` pass.
  ``sdram_reset`` and ``small_store`` fail in ``check`` (row K1), and
  ``traffic``, ``sdram_reset`` and ``small_store`` fail the simulation
  server's count of reads of words that the SDRAM model does not hold
  (row K8).

Place and route of the image and the long end-to-end run were not made. The
cases that held are:

- Store sizing. The 2^24 words hold 5,592,405 whole records. Stop mode takes
  5,592,401 from the ports and keeps 12 words for four store-full markers.
  The registered room flag is current at every take, because takes of kept
  records are three cycles apart and a refused take does not move the
  accepted word count.
- FIFO depth across an SDRAM pulse. A port at minimum frames gives a record
  every 11.2 engine cycles, so its 512-record FIFO fills 115 us into the
  200 us power-up wait, and a pulse of 1.3 us drops about 384 records a port
  in the wait. ``sdram_reset_marker`` at full length gives 383 or 384.
- Marker order. A FIFO marker is due only after a drop, and every drop
  empties the skid register, so no record that arrived after the counted
  ones can be written ahead of the marker. The 33-bit count stops at
  2^32 - 1, which one port reaches after 962 s of drops at minimum frames.
- Clock-loss marker order. The flag rises after 2 us without an edge and
  clears after 20 us of steady clock, so it clears at least 22 us after the
  last edge. Even a full bridge served only at line rate drains its 32
  frames in 1,075 cycles (21.5 us), and their results follow within about
  20 cycles, so the records of every frame received before the loss come
  ahead of the marker with about 0.1 us to spare. This assumes that the
  engine serves the port at least at line rate, as the no-drop target
  requires. An engine reset in the outage does not matter to the trace,
  because it ends the run.
- Frame numbers. The count of good IPv4 frames runs on the device reset, so a
  clock loss no longer restarts it, and frames dropped at a full bridge step
  it. The source is read when the flow lookup is accepted and travels with
  the frame's tag, so the three records of a frame agree.
- Management timing. MDC is ``clk_eng`` divided by 32 (1.5625 MHz) and a frame
  is 64 periods (40.96 us). A read releases MDIO from bit 46, the first
  turnaround bit, and shifts bits 48 to 63 from the synchronizer in phase 0
  of the next period. The write margins (303 ns) and the read margins of
  the host bridge document were recomputed from its assumed figures and
  hold. The constraints are unchanged since ``v2.0``, and the image packs
  134 I/O, as before.
- Counters. The 76 strobes are 32 of the request ports, 24 of the banks, 16
  of the result ports and 4 of the walkers. The block first held 79
  counters with their snapshots in 5,056 flip-flops, and now holds the 76
  event counts in two block RAMs beside 7-bit accumulators (1,501
  flip-flops in all). Every counter rises at most once a
  cycle, so a difference is exact below 2^32 cycles (85.9 s). R13's case
  now reads a ``CYCLE`` difference of 500,000,000 (10 s) and an
  ``ENGINE_RESETS`` step of one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R9
     - Four ports at minimum frames give 17,857,143 records a second
       (214 MB/s), so the 5,592,405-record store fills in 0.313 s, and a
       readout at 60 MB/s takes 1.1 s. A one-second stop-mode run drops
       12,264,742 records. Each counter chain in the trace then ends at its
       0.31 s value while the entry read back holds a full second of adds,
       so ``check`` fails a correct engine. A 10 us SDRAM-domain pulse
       leaves a gap of about 45 records (15 frames) a port while the FIFOs
       are closed, and about 381 more (127 frames) once they are full in the
       power-up wait, with no drop in any packet port counter.
     - serious
     - Call kind 3 is a marker record. The trace store writes a FIFO marker
       into a port's FIFO as soon as it is open with room after a drop,
       with the count of dropped call records, and in stop mode it keeps
       the last four places of the store for one store-full marker a port,
       written when the run ends with the count and the stamp of the first
       refused record. ``check`` compares only the traced records, restarts
       a counter chain after a marker and compares a chain with the value
       read back only when nothing was dropped.
     - Top-level ``store_full`` and ``store_full_reset`` on the 2^12-word
       build and ``sdram_reset_marker``, the trace store testbench (stop
       mode at four records a cycle, SDRAM reset under load), and the bench
       program's ``small_store`` (``make host-e2e``) and long run with an
       SDRAM-domain pulse (``make host-e2e-long``)
     - passes. The three top-level tests pass at ``cb4b45f``, also at full
       length, and so does ``make host-test``. ``small_store`` and
       ``sdram_reset`` pass in ``make host-e2e`` at ``2ffda4a``, after the fix
       of row K1, and ``make host-e2e-long`` passes at ``2ffda4a`` (100,000
       frames, SDRAM-domain reset at frame 300, 97,507 paired, 0
       mismatches)
   * - R10
     - Port 2 at line rate loses its receive clock for 1 ms in frame ``k``.
       The bridge drops frame ``k``, and the 1,488 frames sent in the outage
       and about 30 sent in the 20 us before the flag clears are never
       received. A frame count that restarted with the receive side would
       number the next frame 0 where the pcap has about frame
       ``k + 1,519``, and every later record would be paired with the wrong
       frame.
     - serious
     - The count runs on the device reset and ``RX_CONTROL`` can choose bits
       8:0 of the IPv4 identification instead, which the image's
       transmitters (``TX_IDENT``, on by default) and most generators step.
       The port writes a clock-loss marker (cause bit 66) after each counted
       loss. ``check`` pairs by identification and names any span it cannot
       pair, which needs more than 512 frames lost in one outage, as in
       this case.
     - Top-level ``clock_loss_marker`` (600 frames lost, numbered by
       identification and by count) and ``frame_source``, the packet port
       testbench, and the bench program's long run with a loss of 700 frame
       times and one unpaired span (``make host-e2e-long``)
     - passes. ``clock_loss_marker`` and ``frame_source`` pass at
       ``cb4b45f``, also at full length, and so does the packet port
       testbench in ``make unit-test``. ``outage`` passes in ``make
       host-e2e`` at ``2ffda4a``, and ``make host-e2e-long`` passes there
       with a loss of 701 frames on port 1 paired across (0 unpaired)
   * - R11
     - A USB-domain pulse comes after 2,000 words of a 16,383-word trace
       read. Without more, the SDRAM side goes on filling the readout FIFO
       with the old readout, and a program that reads on from word
       ``A + 2,000`` receives up to 1,024 stale words (4,096 bytes) under a
       good CRC, so every later read is out of step.
     - serious
     - The SDRAM side sees the USB reset through a synchronizer and ends
       the readout, and every readout starts from an empty readout FIFO. After
       any resynchronization the program sets up a new readout from the
       next word it has not received.
     - Bench program ``usb_pulse`` (``make host-e2e``, the read across the
       pulse equal to the store word for word), top-level ``readout_flush``
       and ``reset_usb``
     - passes. ``readout_flush`` and ``reset_usb`` pass at ``cb4b45f``,
       and ``usb_pulse`` at ``59b2a72`` and ``2ffda4a``
   * - R12
     - An engine pulse cuts a write of 0x1140 to register 0 of PHY 1 after
       four data bits. The ones of the next preamble complete it as
       0x1FFF, which sets power-down and isolate, and the port stays dead. A
       read cut in its data leaves the PHY driving MDIO into the next
       preamble.
     - serious
     - The management master sits in the shell status block on the device
       reset only, so no other reset cuts a frame. A command that arrives
       while a frame runs or while the chosen PHY is held in reset is
       dropped and reported in ``MDIO_STATUS`` bits 1 and 2. The device
       reset puts the PHYs in reset at once, so the PHY's own reset discards
       a frame that it cuts.
     - Top-level ``mdio_engine_pulse`` (the pulse lands one to ten bits
       into the data of 0x0140 and 0x1140 writes and of a read, with the PHY
       register model checking every frame), ``mdio_refusal`` and
       ``mdio_reset_edge``, and ``make mdio-test``
     - passes. The three top-level tests pass at ``4b8e98c`` at full
       length, ``mdio_engine_pulse`` with its pulses at frame bits 48 to 59
       in 12 rounds, and ``make mdio-test`` passes at ``cb4b45f``
   * - R13
     - A snapshot at cycle 1,000,000,000, an engine pulse and a snapshot
       10 s later at cycle 500,000,000 give a difference modulo 2^32 of
       3,794,967,296 cycles, read as 75.9 s. Snapshots more than 85.9 s
       apart fail the same way.
     - minor
     - The counter block is on the device reset only, with a 64-bit cycle
       count and a count of engine resets. ``perf`` flags an interval of
       2^32 cycles or more and an interval with an engine reset. The block
       with its counts in block RAM costs 1,730 LUTs, 1,501 flip-flops and
       two block RAMs synthesized alone, against about 4,200 LUTs and 5,000
       flip-flops planned (4,005 and 5,059 in the first, flip-flop form).
     - Top-level ``event_counters`` (a snapshot across an engine pulse at
       minimum frames), and the engine testbench's counter monitor
       (``counter_snapshots``, ``counter_reset``, ``counter_device_reset``)
     - passes. ``event_counters`` passes at ``cb4b45f`` and ``4b8e98c``
       with 60 and 400 frames a port, and so do the three monitor runs at
       ``cb4b45f``. With the counts in block RAM, ``make top-test`` (with
       ``event_counters`` at 60 frames a port) and the three monitor runs
       pass at ``d2a8bc2``
   * - K1
     - ``check`` reports a mismatch for every frame that a marker of its port
       cuts, and markers cut frames in the very cases of R9. The store and
       the FIFOs take or refuse single records, so a stop-mode store fills,
       and a FIFO fills or reopens, at any record of a frame. With the
       harness and program of ``cb4b45f``, ``small_store`` fills the
       2^12-word store (1,365 places) from four ports at minimum frames. The
       last stored frame of each port kept
       only its flow lookup (records 1,356 to 1,359) and its other two
       records were refused. ``check`` reports "three records a frame, cut by
       a marker" on each, four mismatches and exit status 1, on a correct
       image. Records of a frame that follow a marker fail its frame order
       rule in the same way. The bench program's ``sdram_reset`` scenario
       fails the same way with six mismatches, on frames cut by the FIFO
       markers of ports 0 to 3 around the power-up wait.
     - serious
     - ``check`` takes the records of a frame that end at a marker of the
       port, or begin after one, as a frame cut by that marker. It compares
       the records that are there and counts the frame as partly traced. The
       trace store is left as it is, because it could keep frames whole only
       by reserving room for three records at every flow lookup.
     - Bench program ``small_store`` and ``sdram_reset`` (``make
       host-e2e``) and the long run with an SDRAM-domain pulse (``make
       host-e2e-long``)
     - fixed. ``check`` compares the records of a frame cut by a marker
       and names the missing ones (``a55fa2d``). ``small_store`` and
       ``sdram_reset`` pass at ``2ffda4a``, the reset now after frame 600
   * - K2
     - The trace registers page says that markers follow each other, and
       take places that records could have had, while a FIFO keeps filling
       faster than the SDRAM side empties it. It happens while a FIFO drains
       as well. A FIFO marker takes the first place that opens after a
       drop. When that is the only free place, a record that arrives in the
       marker's cycle waits in the skid register and finds the FIFO full in
       the next cycle, and so does one that arrives before the next place
       opens. Both are dropped where without the marker the first would
       have been stored. In ``sdram_reset_marker`` at full length, as each
       FIFO drains from full after the power-up wait, the marker counting
       383 or 384 is followed by two more markers counting one or two
       records with no record between them, 11 records over the four ports.
     - note
     - No RTL change, because a marker that waited for two free places
       could be passed by records while the FIFO stays nearly full, and it
       must come before them. The register page and the trace specification
       state that any marker written into a FIFO with one free place can
       cost the next record, which is then counted in the next marker. The
       counts stay exact.
     - ``sdram_reset_marker`` in ``make top-full`` and ``make docs``
     - fixed in the trace register page, which now says that markers can
       come back to back while a FIFO is full and while it drains.
       ``sdram_reset_marker`` at full length passes at ``cb4b45f``
   * - K3
     - A device reset between two snapshots is not seen. The host saves a
       snapshot at cycle 1,000,000,000 with ``ENGINE_RESETS`` 1, the button
       is pressed, and 30 s later ``perf --since`` reads cycle 1,500,000,000
       and ``ENGINE_RESETS`` 1. It reports an interval of 500,000,000 cycles
       with no flag, and every difference is the count of the last 30 s less
       the count of the first 20 s. A loss of PLL lock gives the same.
     - minor
     - The engine register page states that a device reset clears the
       counters and shows only as a ``CYCLE`` that is lower, or lower than
       the time elapsed. The program keeps its own time with each saved
       snapshot and flags an interval whose ``CYCLE`` difference falls short
       of that time by more than the oscillator tolerance.
     - None yet. It needs a ``perf`` pair across a button reset in the
       bench program's end-to-end runs
     - open. ``perf`` flags a cycle count that went back as a device reset,
       and the guide says when such a reset cannot be seen. The time kept
       by the program was not built
   * - K4
     - The plan puts the image at about 78 % of the logic cells with the
       counters, and the counters alone give 65,749 (78.6 %). The merged
       image of the bench kit packs 68,344 ``TRELLIS_COMB`` of 83,640
       (81.7 %), 52,845 flip-flops and 183 block RAMs. The difference is the
       trace store's markers (1,583 LUT4 and 866 flip-flops out of context),
       the packet ports' frame number source, identification and clock-loss
       marker (177 LUT4 and 8 ``CCU2C`` a port) and the management master
       (252 LUT4), none of them in the plan's budget. The trace store
       synthesizes to 4,188 LUTs against its share of 3,000. Release 2.0 was
       placed and routed at 73.3 %, and nothing at this size has been.
     - minor
     - Place and route the merged image on the four seeds before the
       release. Keep the event counts in block RAM (``d2a8bc2``), which
       takes the image to 66,057 packed cells (79.0 %), and bring the
       placed wire down further before the release.
     - ``make synth``, ``make pack`` and ``make pnr-all`` on the merged
       image
     - open. ``make synth`` and ``make pack`` pass on the RTL of
       ``cb4b45f``. ``make pnr-all`` at ``55413e8`` (the same RTL) placed
       every seed at 694,783 to 736,548 and routed none within the limit,
       and without the counter block seed 4 places at 619,053. With the
       counts in block RAM the seeds place at 651,739 to 692,225, and
       ``make pnr-all`` at ``9bfeb8a``, stopped about 5,500 s into routing,
       had 38,000 to 59,000 arcs left (``runs/bench_kit_pnr.md``)
   * - K5
     - The trace pages say that the dropped counts of the markers of a run
       add up to ``DROP_COUNT``, and that an SDRAM reset does not clear
       ``DROP_COUNT``. ``DROP_COUNT`` wraps at 2^32 while each port's
       marker count saturates at 2^32 - 1, so a stop-mode run at minimum
       frames on four ports breaks the sum 240.5 s after the store fills.
       The SDRAM reset clears the SDRAM side's share, so after a pulse that
       follows a full store ``DROP_COUNT`` falls to the engine side's drops.
     - note
     - The pages give the sum modulo 2^32 and state that an SDRAM reset
       clears the store-full part of ``DROP_COUNT`` with the store-full
       counts.
     - ``make docs``
     - fixed in the trace register page
   * - K6
     - ``make bitstream SEED=3`` builds an image from seed 3 whose
       ``BUILD_ID`` is that of the committed seed 4, because the digest
       takes ``flow/seed.txt`` and the Makefile takes ``SEED`` from the
       command line. Two different routed images then report the same
       identification, and the program reports a match for both.
     - note
     - The ``bitstream`` target refuses a ``SEED`` that differs from
       ``flow/seed.txt``. Place and route of other seeds is unchanged.
     - ``make bitstream SEED=3``
     - fixed. ``make bitstream SEED=3`` stops with "SEED=3 is not the
       committed seed 4" before any place and route (``2ffda4a``)
   * - K7
     - ``mdio_engine_pulse`` means to land its engine pulse one to ten bits
       into the data of each frame (frame bits 49 to 58). At ``cb4b45f`` the
       CI length lands it at bits 51 to 54, but at full length it lands
       later from round to round, at bits 59 to 63 in rounds 9 and 10 and
       at bit 64 of the write in round 11, after the frame. That run then
       fails its own check that the pulse fell inside the frame, and the
       rounds before it no longer cut the data where R12's case lies.
     - minor
     - The test now sends the pulse one bit later each round from the
       first data bit, up to ten bits in, so that it lands one or two bits
       after it is sent and inside the data.
     - ``mdio_engine_pulse`` in ``make top-full``
     - fixed. Passes at ``4b8e98c`` in 12 rounds, the pulses landing at
       frame bits 48 to 59
   * - K8
     - The simulation server fails a run on any read of a word that the
       SDRAM model does not hold, and the model counts a word that was never
       written as such. A readout reads whole bursts of eight words, so the
       unwritten words after the last record are read and counted. The
       ``traffic`` trace of 1,030 records ends two words into a burst and
       gives six such reads, and the ``small_store`` trace of 1,365 records
       ends seven words in and gives one. Both fail on a correct image.
     - minor
     - The model counts apart a read of a word never written, and the
       server fails only on a word whose place holds another address's
       data.
     - ``make host-e2e``
     - fixed. The model counts reads of words a later write aliased apart
       from words never written, and the server fails only on the first.
       All eight scenarios pass at ``2ffda4a``
   * - K9
     - The engine register page said that a counter read is carried out no
       earlier than the second divided edge after its address is raised.
       When the address is raised in a cycle with ``bus_phase`` low, the
       block RAM has registered it before the next divided edge and the
       read is carried out there. In ``counter_corners 31 20000``, 16 of 32
       reads take the 6 cycles of an ID read and 16 take 8. The data is
       right in both.
     - note
     - The page says "at the first or the second divided edge", as the
       counter specification does.
     - ``counter_corners`` prints the split
     - fixed in the register page
   * - K10
     - The simulation check on the strobes between two turns of an event
       cleared its count at the turn edge, but the strobe of that edge
       enters the accumulator after the value taken for the flush, so it
       belongs to the next step. A turn of 128 edges with a strobe at every
       edge would lose 128 counts with no error. The turn is at most 77
       edges, so only a broken turn can reach this.
     - note
     - The check starts the next step from the strobe of the turn edge.
     - ``engine-counter-plants`` (``+plant_stall`` stops the run)
     - fixed. Found by reading, not by a run
   * - K11
     - The counter specification kept a placeholder for the whole-image
       table and the figure of 2,528 snapshot flops behind
       ``snapshot_write``, and R13 and K4 still gave the figures of the
       flip-flop form of the block.
     - minor
     - Bring them to the block RAM form (1,730 LUTs, 1,501 flip-flops and
       two block RAMs alone).
     - ``make docs``
     - fixed
   * - K12
     - No counter run reached an access inside the 78-cycle clear round,
       an engine or device reset inside a snapshot copy, a count past 2^32
       in the block RAM, an accumulator that wraps between the snapshot
       edge and its flush, a read whose address changes at its edge, or the
       FPGA build's ``PDPW16KD`` model.
     - note
     - A directed engine test, ``counter_corners``, in the CI set on the
       ASIC build and run on the FPGA build as well.
     - ``counter_corners 31 20000`` (ASIC and FPGA builds)
     - passes at ``582c3f8``. A read in the clear round waits 83 cycles and
       reads 0, a SNAPSHOT held over the clear is carried out 78 cycles
       after the release, 6 engine and 2 device resets 0 to 72 cycles into
       a copy match, 55 of 75 counts moved near the 2^32 wrap match, 126 of
       1,655 copied words wrapped after their edge, and 32 reads with a
       changed address return the new index. The test fails on a dropped
       upper carry and on a read select without the index compare
