Engine testbench
----------------

The engine testbench drives all sixteen request ports of ``map_engine`` in
Verilator and checks every result against the C++ reference model. The model
is fed the calls in the order in which the banks executed them, so the check
is exact even though the order between ports is free. The testbench is C++
(``tb/engine/bench.cpp`` and ``tests.cpp``), links ``libmapmodel.a`` and
takes a test name, a seed and a length on its command line. Every run prints
one line, ``PASS <name>`` or ``FAIL <name>: <reason>``, and a failing run
exits non-zero.

Driving the engine
~~~~~~~~~~~~~~~~~~

Each port holds a call on ``req_valid`` until it is accepted and takes a new
one only after a random gap. ``rsp_ready`` is drawn per port and cycle. Inputs
change after the rising edge of ``clk`` and outputs are sampled before the
next one. The maps are set up through the register bus, and each descriptor
is read back. Most tests use this layout.

.. list-table::
   :header-rows: 1

   * - Map
     - Type
     - Key bytes
     - Size
     - Words
   * - 0
     - hash
     - 16
     - 64 buckets a bank
     - 0 to 255
   * - 1
     - array
     -
     - 512 elements
     - 256 to 287
   * - 2
     - LPM, walker of bank 0
     -
     - 8 nodes
     - 512 to 767
   * - 3
     - array over both tries
     -
     - 8,192 elements
     - 512 to 1023
   * - 4
     - hash
     - 4
     - 4 buckets a bank
     - 288 to 303
   * - 5
     - LPM, walker of bank 4
     -
     - 8 nodes
     - 768 to 1023
   * - 6
     - hash
     - 8
     - 16 buckets a bank
     - 320 to 383
   * - 7
     - none
     -
     -
     -

Key bytes past a map's key length carry random noise, which must not change
any result. Tries are built with the model's ``TrieBuilder`` and written as
array updates through map 3. Leaf words are streamed, and a word that holds a
child link is issued only after every earlier write of the port has returned.

Scoreboard
~~~~~~~~~~

A call is known by its port and reorder slot. We take the slot of the n-th
call accepted at a port since the last engine reset to be n modulo 16. The
specification reserves a slot at issue and releases results in issue order,
so a ring is the only allocation that fits, but it does not say so outright.

Every cycle the testbench handles, in this order:

- Port handshakes. A new call is recorded with its model route. A port that
  accepts with 16 calls outstanding fails.
- Accept events. The call must be the one in that slot, at the bank and bucket
  that the model routes it to, with its op. Each bank must accept the calls of
  one port in issue order. Hash and array calls that are not bad join a queue
  of their bank and bucket.
- Commit events. The call must have been accepted at that bank. A hash or
  array call must be the oldest accepted call of its bucket. A commit with
  ``forwarded`` set must follow a commit of the same entry (same map and key,
  or the same array word) in the cycle before. Then the call is executed on the
  model, which gives its expected result.
- Lane results. Each must be for a committed call, on lane ``port % 4``, once,
  with the call's op, map and digest and the expected status and value.
- Port results. Results must arrive in issue order, for committed calls, and
  equal the expected result and the lane result bit for bit. A result offered
  and not taken must stay unchanged until it is taken.

Bad calls, LPM lookups and fences are left out of the bucket queues. A call
still outstanding 6,000 cycles after issue fails the test, as does a test that
does not drain within its limit. In engine reset, ``req_ready``, ``rsp_valid``,
``ready`` and every event must be low, and ``req_ready`` must stay low until
``ready`` rises.

The acceptance checks make commit-order replay sound. If a bank
executed two parked calls of one bucket in the wrong order, replaying its
commits would predict the same wrong results, so the order is checked against
the acceptance order before the model sees it.

Walks that overlap trie writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where trie words are rewritten under lookup traffic, a walk may see each write
or not, so its result cannot be taken from one point in the replay. For these
tests an LPM lookup is checked against a set. The set holds the model's walk
at acceptance and again after every commit to that bank until the walk itself
commits. The result must be one of them, so it must be the route that some
trie state held while the walk ran.

Unknown values
~~~~~~~~~~~~~~

The engine is built with ``--x-assign unique --x-initial unique``. The CI set
runs ``mixed`` three times, starting from all zeros, all ones
(``+verilator+rand+reset+1``) and random values (``+verilator+rand+reset+2``),
writes every valid output of every cycle to a file and compares the files. A
flop that reaches an output before it is written shows up as a difference.
Data fields are compared only where their valid is high. Power-up drives a
falling edge on both resets while the clock is low, because an asynchronous
reset acts only on its edge.

Tests
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Test
     - What it shows
     - CI length
   * - ``regs``
     - ID, STATUS, descriptor read-back, CYCLE against elapsed cycles, CALLS
       against results delivered, descriptors kept by an engine reset and
       cleared by a device reset
     - 300 calls
   * - ``hash_vectors``
     - Bank, bucket and digest of every key in ``tests/cases/hash_vectors.txt``
       as the engine routes it. A missing or empty table fails
     - all vectors
   * - ``uniform``
     - Hash calls on 1,024 keys, 30 % fetch-add and compare-exchange
     - 200,000
   * - ``hotkey``
     - As ``uniform`` with a quarter of the calls on one key
     - 200,000
   * - ``array``
     - Array calls, some past the end of the array, one in eight on the
       two lanes of the first word of each bank
     - 50,000
   * - ``lpm``
     - Lookups and fences on two random tries, also checked against the
       builder's own longest-prefix search
     - 50,000
   * - ``badcall``
     - One call in three is bad: codes 9 to 15, LPM calls on hash maps, hash
       calls on LPM maps, map type none, array delete, index out of range
     - 50,000
   * - ``mixed``
     - Three hash maps, the array, both tries, trie-word reads, fences and bad
       calls together
     - 100,000, two seeds
   * - ``r1_latency``
     - Cycles from the accepting cycle to the first ``rsp_valid`` for a
       four-way hash miss (a full bucket) and a four-level walk on each
       walker, at most 24
     -
   * - ``r6_forward``
     - Sixteen ports add to one entry. The commits form runs one a cycle with
       ``forwarded`` set, at least eight long, and the final value is the sum
     - 8 rounds
   * - ``r7_write_lookup``
     - One port writes a trie word and looks up through it in the next call
       while the other ports keep bank 0 busy. Every lookup sees its write
     - 100 rounds
   * - ``r3_reuse``
     - Prefixes are unlinked, fenced and their nodes reused for other
       prefixes under lookups from fifteen ports. Every walk returns a route
       that some trie state held. The test fails if no node was reused
     - 20 rounds
   * - ``bucket_full``
     - Five keys in one bucket of four ways, a freed way taken again, and six
       ports racing for four ways (exactly two find the bucket full)
     -
   * - ``descriptor_copies``
     - Calls from one port of each hash pipeline after the descriptors are
       programmed, after a hash map's base and key length, its type (none and
       back) and an array's length are rewritten while the engine is idle,
       after an engine reset and after a device reset and reprogramming.
       Every result must equal the model and the status and value that the
       specification gives. A call offered through each reset must follow the
       kept or cleared descriptor (bad call after the device reset)
     -
   * - ``reset``
     - Engine resets in mixed traffic. A call offered during the reset is
       accepted when ``req_ready`` first rises and misses a key written before
       it, and the descriptors survive
     - 30,000
   * - ``rate_uniform``, ``rate_hotkey``
     - Rate runs, see below. In CI they check results and print the figure
     - 100,000
   * - ``packet_priority``
     - Packet ports at minimum frames against twelve sequencer ports that
       saturate walker 0, see below
     - 588 frames

``r3_nofence`` is the R3 case with the fence left out. It is not part of the
CI set. In this RTL it passes as well, because a walk reads its next level as
soon as the last one decodes, while a reused node is written at least one
round trip after the unlink's result. The fence guards a walk that is delayed
between levels, which the RTL never does. The Murphi message model covers
that order.

Where one bank is saturated (R3 and R7), the packet ports offer at 0.09 calls
a cycle, about their share at minimum frames. A packet port wins its hash
pipeline outright, so a packet port that offers in every cycle into a full
bank starves the three sequencer ports of its group. We saw no acceptance
for 6,000 cycles in a first R3 run that loaded every port alike.

Packet priority
~~~~~~~~~~~~~~~

Both tries hold host routes under 10.1.2.0/24, so every lookup there walks
four levels. The twelve sequencer ports offer such lookups on walker 0 in
every cycle, which holds bank 0 at about 0.25 calls a cycle. Each packet
port receives a frame every 33.6 cycles and queues its three calls (a lookup
on the 16-byte hash map, a fetch-add on the array and a lookup on walker 4)
in a queue of its own in the testbench. The queue stands in for the speed
bridge and records its worst backlog, counting the call on offer. After
2,000 cycles of sequencer load alone we run a whole number of frames and end
the window where the next frame would arrive.

The test fails when a packet port's backlog ever exceeds 96 calls (32 frames,
the depth of the bridge) or when it accepts fewer than 0.089 calls a cycle
over the window. It prints one line per port and one for the sequencers.

::

   PRIORITY port=0 worst_backlog=2 limit=96 rate=0.0893 floor=0.089
   PRIORITY frames=588 cycles=19756 sequencer_rate=0.247

Rate runs
~~~~~~~~~

All sixteen ports offer a call in every cycle and ``rsp_ready`` stays high.
Map 0 is a hash map of 256 buckets a bank with 16-byte keys, and keys are
drawn from 4,096. After a warm-up of a tenth of the run (at least 2,000
results) we count results over a window of the given length and divide by its
cycles. The scoreboard stays on, so the run also checks every result. The
full-length runs use 1,000,000 calls and fail below the targets of 0.9 calls
a cycle for uniform keys with 30 % atomics and 0.5 with a quarter of the
calls on one key. They print one line in this form.

::

   RATE uniform calls=1000000 cycles=N rate=R target=0.90

Wrapper equivalence
~~~~~~~~~~~~~~~~~~~

``make engine-equiv`` builds the engine twice, with the ASIC wrapper models
and with ``-DFPGA_MACROS``, runs ``mixed`` and ``reset`` with the same seed
on both, and compares every valid output cycle for cycle. The Yosys
installation gives ``DP16KD`` only as a blackbox and has no ``PDPW16KD``
model, so the FPGA build uses our own behavioural models of both primitives
(``tb/engine/ecp5_ebr_sim.sv``). They cover the shapes the wrappers use,
1024 x 18 and 512 x 36, with the write modes, chip selects, byte enables and
output register of the primitive, and stop the run on any other shape.

Lockstep against a reference commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing change in the engine, such as a compare moved a cycle earlier
behind a bypass, must leave every cycle at the ports as it was. ``make
engine-lockstep`` checks this against a reference commit. It extracts
``rtl/engine`` and ``rtl/lib`` of ``REF`` (de4fbfb unless given) with ``git
archive``, verilates ``map_engine`` from that tree and from the working tree
with ``--prefix Vref`` and ``--prefix Vwork``, both in the ASIC form with
the flags of the engine testbench, and links the two models into one C++
harness (``tb/lockstep/``). ``LOCKSTEP_RTL`` points the working side at
another tree.

Both models get the same inputs. Every output port is compared in every
cycle, after the inputs have settled and before the rising edge. The data
fields (``rsp_status``, ``rsp_value``, ``bus_rdata``, ``lane_result`` and
the accept and commit events) are compared while their valid is high, and
differences under a low valid are counted and printed. The first difference
ends the seed with the cycle, the port and both values. The stimulus reacts
to the reference model's outputs, which equal the working model's up to that
point. Both models start from all-zero state.

Each seed runs bursts of 1,000 to 6,000 cycles until 150,000 cycles have
passed. Every burst draws a mix and, for each port, an offer and a
``rsp_ready`` probability, from all sixteen ports offering in every cycle to
sparse offers, and from results always taken to ports that take one result
in fifty cycles. The maps are small, so calls meet in a bucket all the time.
The table gives their layout at power-up.

.. list-table::
   :header-rows: 1

   * - Map
     - Type
     - Size
     - Words
   * - 0
     - hash, 4-byte keys
     - 1 bucket a bank
     - 0 to 3
   * - 1
     - hash, 16-byte keys
     - 2 buckets a bank
     - 4 to 11
   * - 2
     - hash, 8-byte keys
     - 4 buckets a bank
     - 16 to 31
   * - 3, 4
     - array
     - 1 and 4 words a bank
     - 48, 52 to 55
   * - 5, 6
     - LPM, walkers of banks 0 and 4
     - 8 nodes each
     - 512 to 767, 768 to 1023
   * - 7
     - array over both tries
     - 512 words a bank
     - 512 to 1023
   * - 8
     - hash, 16-byte keys
     - 64 buckets a bank
     - 64 to 319
   * - 10
     - hash, 2-byte keys
     - 8 buckets a bank
     - 320 to 351
   * - 11
     - array
     - 32 words a bank
     - 448 to 479
   * - 9, 12 to 15
     - none
     -
     -

- Hash keys come from pools of 1 to 40 keys a map, drawn again for every
  burst. In half the bursts the keys of a pool differ from its first key in
  one byte only. In half the bursts, half the calls carry noise in the
  bytes past the key length. A port repeats its last map and key with a probability of up to 0.8.
  Fetch-add and compare-exchange are 30 to 90 % of hash calls, and the
  compare is often the port's last result.
- Three in four array calls go to seven indices near a random one, which
  are the other lane of its word, the next words of its bank and the next
  bank.
- Trie words are written through map 7 under walks on both walkers. Child
  entries name nodes 0 to 7 only, and the address octets of each level come
  from a small set, so walks read the written words. Fences go to both
  tries.
- Bad calls are codes 9 to 15, LPM calls on hash maps, hash calls on tries,
  calls on maps of type none, array deletes and array indices past the end.
- A map picked for a new descriptor takes no new call. Its descriptor is
  written once its last call has been answered, while the other maps keep
  their traffic, and it reopens when the write is acknowledged. Between
  bursts the engine is also drained and descriptors are written into it
  idle. Each map stays in its own words, and its type may become none.
- Half the bursts assert the engine reset in mid-traffic for 1 to 8 cycles,
  and a quarter of those assert it again within about 500 cycles of the
  release, mostly during the bank clear. One in ten is a device
  reset, after which every map is written again. While the reset is
  asserted a port may withdraw or change its offer. The other offers are
  held and taken when ``req_ready`` first rises.
- Reads of every engine register and of unlisted offsets, and writes to a
  read-only and an unlisted offset, run in the background.

The harness counts the accepted calls of each kind, the hash and array calls
accepted while a call of their bucket is still in the bank (behind the same
entry or another one), the forwarded commits and the result statuses. A
seed that reaches no same-entry chain, other-entry chain, forwarded commit,
walk on each walker, walk that finds a route, fence, bad call, bucket
full result, reset with calls in flight, descriptor write with calls in
flight or port with 16 calls outstanding fails. The target also fails when
``REF`` is not in the local history (a shallow clone, or a tree without
``.git``), when the extraction or a build fails, when either RTL reports an
error, when nothing is issued or answered for 20,000 cycles, and when a
seed runs past 600 s.

These figures come from ``make -j3 engine-lockstep`` at 6f373a8, with six
seeds. ``REF=HEAD`` at the same commit gives the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lowest seed
     - Highest seed
   * - Cycles compared
     - 150,802
     - 153,955
   * - Calls issued
     - 188,242
     - 209,839
   * - Accepted behind the same entry
     - 25,721
     - 41,328
   * - Accepted behind another entry of the bucket
     - 4,192
     - 6,665
   * - Forwarded commits
     - 25,702
     - 41,312
   * - Longest run of forwarded commits in a bank
     - 21
     - 79
   * - Walks on bank 0, on bank 4
     - 8,939, 7,166
     - 21,806, 17,492
   * - Walks that found a route
     - 2,371
     - 7,014
   * - Fences, bad calls
     - 3,890, 20,924
     - 4,810, 41,963
   * - Bucket full results
     - 189
     - 2,299
   * - Engine resets, of them during the clear, device resets
     - 21, 4, 0
     - 33, 6, 2
   * - Calls in flight dropped by a reset
     - 664
     - 1,394
   * - Descriptor writes with calls in flight
     - 47
     - 80
   * - Cycles with all sixteen ports offering
     - 42,007
     - 71,886
   * - Port-cycles with 16 calls outstanding
     - 75,291
     - 162,451
   * - Data differences under a low valid
     - 0
     - 0

The whole target took 2 min 11 s from an empty ``build/lockstep`` with
``-j3``, beside four place-and-route runs, and the six seeds about 24 s of
it, so it runs in CI. Each one-line change below was made in a copy of the
RTL under ``build/`` and run against de4fbfb at caae1c0.

.. list-table::
   :header-rows: 1

   * - Change in ``bank_controller.sv``
     - Seeds failing
     - First difference
   * - The entry compare of a chained hash call ignores key bits 127:112
       (``entry_part[6:0] == 7'h7F``)
     - 3 of 6
     - seed 5, cycle 11,176, ``commit_valid[7]`` 0x0 in the reference and
       0x1 in the copy
   * - ``READER_WAIT_LIMIT`` is 9 instead of 8
     - 6 of 6
     - seed 4, cycle 3,345, ``accept_valid[2]`` 0x0 in the reference and
       0x1 in the copy

A ``REF`` that does not resolve fails at the first step, as does a tree
unpacked without ``.git``, and ``LOCKSTEP_TIMEOUT=1`` fails every seed with
exit status 124.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``engine-test``
     - the CI set above and the random-initialization comparison
   * - ``engine-rates``
     - both rate runs at 1,000,000 calls with the targets enforced
   * - ``engine-equiv``
     - the ASIC and FPGA builds side by side
   * - ``engine-lockstep``
     - the working tree against ``REF`` cycle for cycle, six seeds, in CI

Results
~~~~~~~

These figures come from ``make engine-test``, ``make engine-rates`` and
``make engine-equiv`` at commit 52079cc.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - CI set (19 runs, three initialization runs)
     - all pass in under a minute
   * - R1 four-way hash miss
     - 16 cycles from acceptance (bound 24)
   * - R1 four-level walk, both walkers
     - 19 cycles from acceptance (bound 24)
   * - R6 fetch-adds on one entry
     - 128 commits, 127 forwarded, one run of 128 cycles
   * - R7 write then lookup
     - 100 of 100 lookups saw their write, 7.0 calls in bank 0 on average
   * - R3 node reuse
     - 20 rounds, a node reused in each, 11,789 walks, 59 with more than one
       allowed route
   * - Engine reset
     - ready 513 cycles after release, the waiting call accepted in the
       first cycle after
   * - Uniform keys, 30 % atomics, 1,000,000 calls
     - 2.472 calls a cycle (target 0.9)
   * - A quarter of calls on one key, 1,000,000 calls
     - 1.845 calls a cycle (target 0.5)
   * - Reader wait behind a same-key stream
     - 27 cycles from the port (bound 41), 23 from the bank (bound 28)
   * - Packet ports against saturated walker 0, 19,756 cycles
     - worst backlog 4 calls (limit 96), 0.0893 calls a cycle on every
       packet port (floor 0.089), sequencers 0.246 calls a cycle
   * - ASIC and FPGA builds
     - ``mixed`` 14,090 cycles and ``reset`` 10,577 cycles identical

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once against a copy of the RTL with one fault planted
(under ``build/`` only, never committed).

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - fetch-add writes one more than the sum
     - replay, in ``uniform``, ``hotkey`` and ``r6_forward``
   * - a same-key call parked behind a parked call is linked to that call's
       predecessor, so the two can swap
     - acceptance-order check, in ``hotkey`` and ``uniform``
   * - a call on a busy bucket with another key goes straight to the reader
     - replay and the bank's own simulation checks
   * - walks that end at level 2 flip bit 0 of the route
     - R3 set check
   * - the FPGA SRAM wrapper writes only the low byte on port B
     - ``engine-equiv`` comparison
   * - ``ready`` loses its reset
     - zero against all-one initialization, and the reset rule
   * - the hash pipelines and request crossbar before the park register
     - ``packet_priority`` (backlog up to 186 calls and 0.0884 calls a cycle
       in 200,000-cycle runs, 0.0882 in the CI length)
   * - sequencer ports arbitrated while a sequencer call is in flight
     - the pipeline's park check, in ``packet_priority`` and ``mixed``
   * - a pair's bank flag stuck at the lower bank
     - the crossbar's flag check, in ``packet_priority`` and ``mixed``
   * - every descriptor copy reads its entry without the written mask
     - the copy check's comparison of the read fields, in ``regs`` (cycle
       1,961) and ``descriptor_copies`` (cycle 3,492)
   * - the clock gate of every descriptor copy opens one cycle after the
       write
     - the copy check, in ``regs`` (cycle 536)

Contract notes
~~~~~~~~~~~~~~

- The reorder slot of a call is taken to be its issue count modulo 16 since
  the last engine reset. Every run agrees with this.
- A bad call is accepted and committed at bank 0, as the model routes it. The
  specification does not name the bank.
- ``interface.rst`` gives ``lane_result`` as 4 x 107 bits, but ``result_t``
  in ``engine_pkg`` is 99 bits. The testbench follows the package and checks
  the port widths of the Verilated model at compile time.
- A call counts as outstanding from its handshake until its result is taken,
  and a port must not accept a seventeenth.
- ``forwarded`` is checked for hash and array calls only. On a walk or a bad
  call the flag is ignored.
- The specification states no bound on how long a sequencer port can wait
  behind its packet port. The tests keep packet ports at their line-rate
  share where a bank is saturated.

Coverage
--------

Line coverage is measured with Verilator's ``--coverage-line`` over the CI
runs of every testbench that runs in Verilator. Each testbench is built a
second time with coverage on, under ``build/coverage/``, so the CI builds
and their run times do not change. The counts of every run are merged with
``verilator_coverage`` into a per-file table and an annotated copy of the
sources.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Runs merged
   * - ``tb/engine``
     - the 19 runs of ``engine-test`` and its three initialization runs
   * - ``tb/top``
     - the 13 runs of ``top-test``
   * - ``tb/host``
     - ``host_bridge_tb`` and ``trace_store_tb``, built as in
       ``host-test-verilator``
   * - ``tb/seq``
     - seeds 1 to 3 on the ASIC and the FPGA build, as in ``seq-sim``

A line counts as coverable when Verilator places a line point on it. These
are the statements of procedural blocks, branch arms and functions declared
in a module. Continuous assignments, instances and functions in a package
carry no points, so ``engine_pkg``, ``host_pkg``, ``mux4``, ``mux4_masked``,
``mux8``, ``mux16`` and ``host_bridge`` (apart from its simulation checks)
show no coverable lines.
A line reached in any instance of any build counts as covered.

What is left out, and why:

- Lines on the simulation side of ```ifndef SYNTHESIS``. These are the
  ``$error`` checks, which never fire in a passing run. The summary drops
  them and lists how many per file (34 in all).
- The ``FPGA_MACROS`` sides of the SRAM and mux wrappers, the RGMII I/O
  cells, ``pll_main`` and ``top``. No simulation of the set compiles them
  (``engine-equiv`` runs the engine's), and a line that no coverage build
  compiles is not counted. The
  FPGA side of ``clock_gate`` is counted, because the sequencer's FPGA build
  runs it.
- ``tb/unit`` (``async_fifo_tb`` and ``packet_port_tb``) and the four-state
  run of ``top-xcheck``. They run only in Icarus.
- ``engine-rates``, ``engine-equiv`` and ``top-full``, which are not CI runs.

The engine, top-level and sequencer testbenches never write the counts
themselves, and they delete the model right after ``final()``. The coverage
builds therefore bind ``verif/coverage/coverage_dump.sv`` into the top module,
whose final block writes the counts through a DPI call. The sequencer
testbench never calls ``final()``, so its coverage build renames the model and
``verif/coverage/Vseq_harness.h`` calls it from the destructor. The host
testbenches run on Verilator's own ``main``, which writes the counts.

Command and checks
~~~~~~~~~~~~~~~~~~

``make coverage`` builds, runs and writes ``build/coverage/summary.txt``,
the merged counts (``merged.dat``, and ``merged.info`` in lcov form) and the
annotated sources in ``build/coverage/annotated/``, where ``%000000`` marks a
line that never ran. It takes three minutes with ``-j4`` from a clean build
folder, most of it in the two large Verilator builds. It is not part of CI.

The target fails when any run fails, when a run leaves no count file or an
unknown file is found among them, and when the total is below 90 %, which is
the release rule. ``make coverage COVERAGE_MIN=0`` only reports. Files
named in ``COVERAGE_EVERY_LINE`` (``bank_alu``) must have every coverable
line run, and a file with no counts fails too (``make
coverage-every-line``, which ``make coverage`` runs last).
``make coverage-report`` merges and checks the counts already in
``build/coverage/data/`` without running anything.

Results
~~~~~~~

These figures come from ``make coverage`` at commit 2da8496. Every file not listed is at 100 %.

.. list-table::
   :header-rows: 1

   * - File
     - Covered
     - Coverable
     - Percent
   * - ``pll_main``
     - 28
     - 36
     - 77.8
   * - ``packet_port``
     - 152
     - 165
     - 92.1
   * - ``shell_status``
     - 43
     - 46
     - 93.5
   * - ``host_command``
     - 241
     - 253
     - 95.3
   * - ``trace_window``
     - 45
     - 47
     - 95.7
   * - ``host_usb_framer``
     - 145
     - 151
     - 96.0
   * - ``rgmii_tx``
     - 108
     - 112
     - 96.4
   * - ``async_fifo``
     - 58
     - 59
     - 98.3
   * - ``host_ft245``
     - 75
     - 76
     - 98.7
   * - ``trace_store``
     - 227
     - 229
     - 99.1
   * - total, 41 files
     - 2,582
     - 2,634
     - 98.0

At commits a19be9a and b3d6e54, with the bank ALU of codes 9 to 15,
``make coverage`` gives 98.7 % (2,850 of 2,887 lines) and all 83 lines of
``bank_alu``, which the top-level runs and the engine runs each cover alone.

At commit 9da070a the top-level testbench alone covered 93.5 % (2,491 lines). The engine
testbench alone covers 802 of the 803 lines it compiles. The one it misses is
the read of an unused index among the engine's own registers, which the
top-level runs make.

The lines that never ran:

- ``pll_main``. The eight lines open the three ``initial`` blocks of the
  behavioural PLL, and they do run. Verilator counts a block where it ends,
  and these blocks end in a ``forever`` loop. This file is the ASIC-side
  model of ``EHXPLLL`` and is not synthesized.
- ``packet_port`` and ``rgmii_tx``. No test writes ``PHY_CONTROL``,
  ``TX_GAP``, ``TX_FIELD`` or the transmit template, clears the counters or
  sends a counted burst, so the field insertion and the frame count of the
  generator are untested.
- ``shell_status`` and ``trace_store``. A few registers are never read
  (``ID``, ``RESET_STATE`` and ``PINS`` of the shell, ``WRITE_ROW`` and
  ``FILL`` of the trace store).
- ``host_command``. The error paths for a command cut short by a new start
  symbol (``ERR_TRUNCATED``, in the header and in the arguments) and for a
  trace read of zero or too many words (``ERR_BAD_ARGUMENT``).
- ``host_usb_framer``. An engine reset while a response payload is being
  sent, which cuts the response.
- ``trace_window``. A trigger with the pretrigger at 511 rows, which ends the
  capture at once.
- ``async_fifo``. A second flush round, asked for when a read-side reset
  cuts the flush handshake short.
- The ``default`` arms of the state machines in ``host_command``,
  ``host_usb_framer`` and ``host_ft245``. Every state is named, so these are
  unreachable.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each was run once on a good build folder and then put back.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``runs_5.dat`` of the top-level runs removed
     - ``make coverage-report`` names the file and fails
   * - a stray ``.dat`` file among the counts
     - ``make coverage-report`` fails
   * - an unknown engine test in the run list
       (``ENGINE_CI_RUNS="regs/1/300 nosuch/1/1"``)
     - ``FAIL coverage-engine``, and the report then fails on the missing files
   * - ``COVERAGE_MIN=99``
     - ``FAIL coverage: 98.0 % of the RTL lines covered, below 99 %``
   * - a copy of ``merged.info`` with the count of ``bank_alu`` line 106
       set to 0 (``COVERAGE_INFO`` pointed at it)
     - ``make coverage-every-line`` names line 106 and fails with 1 of 83
       lines never run
   * - a file without counts in ``COVERAGE_EVERY_LINE``
     - ``FAIL coverage: no counts for`` the file
