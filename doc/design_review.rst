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
the documents, which gave rows E1 to E6. Each row gives the failing case, its
severity, the fix and the test or run that covers it. The status column says
whether that test has run on the design as it stands.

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
     - passes, ``make engine-test`` (15 and 18 cycles from acceptance)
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
     - The trace unit is budgeted at 16 block RAMs, 150 in the design as
       planned. The image now holds 174, with the banks' output queues.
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
     - ``make engine-test`` (R1 at 15 and 18 cycles)
     - fixed
