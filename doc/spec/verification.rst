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

Bad calls, LPM lookups and fences are left out of the bucket queues.
The testbench counts the commits by map type, code and expected status.
``uniform``, ``hotkey``, ``array``, ``badcall``, ``mixed`` and both rate
runs fail when one of the nine atomic codes never returned ok on the map
types they drive, so a change of the traffic cannot drop a code unseen. A call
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
     - Hash calls on 1,024 keys, 30 % of them atomic, spread evenly over
       the nine atomic codes
     - 200,000
   * - ``hotkey``
     - As ``uniform`` with a quarter of the calls on one key, so the codes
       meet on that key
     - 200,000
   * - ``array``
     - Array calls, a third of them atomic over the nine codes, some past
       the end of the array, one in eight on the two lanes of the first
       word of each bank
     - 50,000
   * - ``lpm``
     - Lookups and fences on two random tries, also checked against the
       builder's own longest-prefix search
     - 50,000
   * - ``badcall``
     - One call in three is bad: LPM calls on hash and array maps, codes 0
       to 6 and 9 to 15 on tries, any code on map type none, array delete,
       index out of range with any array code. The others are hash and
       array calls. Each of codes 9 to 15 must have gone as a bad call to
       a trie and to a map of type none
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
   * - ``contention_codes``
     - Sixteen ports offer in every cycle on one hash key and one array lane,
       a quarter lookups and the rest the nine atomic codes. Every result
       and both final values must also match the test's own replay of the
       commits from the operation table, the other lane of the array word
       keeps its value, and each entry needs a run of eight forwarded
       commits and an ok result of every atomic code
     - 50,000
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
a cycle, about their share at minimum frames. Before the hash pipelines had
their packet run limit, a packet port that offered in every cycle into a
full bank starved the three sequencer ports of its group, and a first R3 run
that loaded every port alike saw no acceptance for 6,000 cycles.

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
calls on one key. The atomics are spread evenly over the nine atomic codes,
and the hot-key run fails unless every one of them returned ok on the hot
key. They print one line in this form.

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
``rtl/engine`` and ``rtl/lib`` of ``REF`` with ``git archive``, verilates ``map_engine`` from that tree and from the working tree
with ``--prefix Vref`` and ``--prefix Vwork``, both in the ASIC form with
the flags of the engine testbench, and links the two models into one C++
harness (``tb/lockstep/``). ``LOCKSTEP_RTL`` points the working side at
another tree.

``REF`` is 653b284 unless given, the first commit with the bounded port
wait, which changes the cycles at the request ports on purpose. The bank
ALU with codes 9 to 15 before it was checked against de4fbfb (release 1.0)
with the default stimulus and passed on all six seeds. The reference moves
on only with a change that alters a cycle on purpose, and the commit that
moves it names the run that shows the change.

Both models get the same inputs. Every field of every output port is
compared in every cycle, after the inputs have settled and before the rising
edge, whatever the state of its valid. The first difference ends the seed
with the cycle, the port, whether its valid was high and both values. The
stimulus reacts to the reference model's outputs, which equal the working
model's up to that point.

Both models start from all-zero state unless ``LOCKSTEP_START=random`` is
given, so every field is defined in both from the first cycle. A random
start gives each model its own random initial state, and the fields that
come from flops without reset then differ under a low valid until a call
has overwritten them. We ran seeds 1 and 2 from a random start with no such
rule and found two such fields, ``accept_event`` and ``commit_event``, which
differed up to cycle 1,508. The response, lane and bus fields come from flops with reset. The
harness compares each event field from the cycle in which it can show the
field to be defined:

- ``accept_event[b]`` is the bank stage register, from the first cycle in
  which ``accept_valid[b]`` is high.
- ``commit_event[b]`` under a low ``commit_valid[b]`` reads the call tag and
  code of the select register's slot. That register is reset to slot 0 and
  loaded only with slots in use, and the bank's first acceptance writes slot
  0, so the field is compared from the cycle after that acceptance.
- In banks 0 and 4 it reads the slot at the walker queue's head instead. The
  queue entries sit in LUT-RAM without reset, and the head names an
  unwritten entry only while the queue is empty and its pointer has never
  before passed that entry. The harness cannot see the pointer, so it leaves
  these banks out in every cycle in which the walks and fences pushed since
  the last engine reset equal the most ever pushed, below eight.

A seed from a random start fails when an event field of any bank is never
shown to be defined. The random start is not part of CI.

Each seed runs bursts of 1,000 to 6,000 cycles until 150,000 cycles have
passed. Every burst draws a mix and, for each port, an offer and a
``rsp_ready`` probability, from all sixteen ports offering in every cycle to
sparse offers, and from results always taken to ports that take one result
in fifty cycles. The maps are small, so calls meet in a bucket all the time.
All sixteen descriptors are written after power-up, and the table gives
their layout.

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
     - array over tries 5 and 6
     - 512 words a bank
     - 512 to 1023
   * - 8
     - hash, 16-byte keys
     - 32 buckets a bank
     - 64 to 191
   * - 9
     - none, with 8-byte keys, 8 buckets and base 192 in its fields
     -
     -
   * - 10
     - hash, 2-byte keys
     - 8 buckets a bank
     - 320 to 351
   * - 11
     - array
     - 32 words a bank
     - 448 to 479
   * - 12
     - hash, 12-byte keys
     - 4 buckets a bank
     - 192 to 207
   * - 13
     - array over trie 15
     - 32 words a bank
     - 288 to 319
   * - 14
     - array
     - 8 words a bank
     - 256 to 263
   * - 15
     - LPM, walker of bank 4
     - 1 node
     - 288 to 319

- Hash keys come from pools of 1 to 40 keys a map, drawn again for every
  burst. In half the bursts the keys of a pool differ from its first key in
  one byte only. In half the bursts, half the calls carry noise in the
  bytes past the key length. A port repeats its last map and key with a probability of up to 0.8.
  Fetch-add and compare-exchange are 30 to 90 % of hash calls, and the
  compare is often the port's last result.
- Three in four array calls go to seven indices near a random one, which
  are the other lane of its word, the next words of its bank and the next
  bank.
- Trie words are written under walks, through map 7 for tries 5 and 6 and
  through map 13 for trie 15, as array updates placed by the covering map's
  current descriptor. A word outside that map's array is not written. Child
  entries name only the trie's own nodes, and the address octets of each
  level come from a small set, so walks read the written words. Trie 15 gets
  a fifth of the trie words and of the walks. Fences go to all three tries.
- Bad calls are codes 9 to 15 on LPM maps and on maps of type none, LPM
  calls on hash maps, hash calls on tries, any code on maps of type none,
  array deletes and array indices past the end. The stimulus holds no code
  from 9 to 15 on a hash or array map, and a seed that issues one fails.
  ``NEW_CODES=1`` mixes codes 9 to 15 into half the atomic hash calls and a
  third of the array calls, for a reference that has them. Release 1.0
  answers them with a bad call.
- A map picked for a new descriptor takes no new call. Its descriptor is
  written once its last call has been answered, while the other maps keep
  their traffic, and it reopens when the write is acknowledged. Between
  bursts the engine is also drained and descriptors are written into it
  idle. Every map, map 7 included, may be picked. Each map stays in its own
  words, and its type may become none. Maps 7 and 13 cover a whole trie or
  their whole region in seven of eight rewrites. Map 9 gets a random key
  length, size and base with type none.
- Half the bursts assert the engine reset in mid-traffic for 1 to 8 cycles,
  and a quarter of those assert it again within about 500 cycles of the
  release, mostly during the bank clear. One in ten is a device
  reset, after which every map is written again. While the reset is
  asserted a port may withdraw or change its offer. The other offers are
  held and taken when ``req_ready`` first rises.
- Reads of every engine register and of unlisted offsets, and writes to a
  read-only and an unlisted offset, run in the background.

The harness counts the accepted calls of each kind and of each map, the hash
and array calls accepted while a call of their bucket is still in the bank
(behind the same entry or another one), the forwarded commits and the result
statuses. A seed fails when it reaches none of any of these: a same-entry
chain, an other-entry chain, a forwarded commit, a walk on each walker, a
walk that finds a route, one on map 15 that does, a fence, a bad call, a
bucket full result, a reset with calls in flight, a descriptor write with
calls in flight, such a write to map 7, a port with 16 calls outstanding and
an accepted call on each of the sixteen maps. The target also fails when
``REF`` is not in the local history (a shallow clone, or a tree without
``.git``), when the extraction or a build fails, when either RTL reports an
error, when nothing is issued or answered for 20,000 cycles, and when a
seed runs past 600 s.

These figures come from ``make -j2 engine-lockstep`` at 99c6b4a, with six
seeds. The fewest calls accepted on a map other than map 9 were 4,183, on
map 13. Each figure is the lowest and the highest over the seeds, which need
not be the same seed for the parts of one row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lowest seed
     - Highest seed
   * - Cycles compared
     - 150,061
     - 154,632
   * - Calls issued
     - 192,631
     - 202,475
   * - Accepted calls on one map (map 9, all bad calls)
     - 1,269
     - 3,168
   * - Accepted behind the same entry
     - 27,687
     - 39,380
   * - Accepted behind another entry of the bucket
     - 2,546
     - 5,808
   * - Forwarded commits
     - 27,673
     - 39,352
   * - Longest run of forwarded commits in a bank
     - 48
     - 159
   * - Walks on bank 0, on bank 4
     - 5,810, 4,767
     - 22,941, 24,143
   * - Walks that found a route, on tries 5 and 6, on trie 15
     - 519, 1,370
     - 2,980, 2,076
   * - Fences, bad calls
     - 3,911, 20,476
     - 4,995, 45,720
   * - Bucket full results
     - 89
     - 1,265
   * - Engine resets, of them during the clear, device resets
     - 24, 5, 1
     - 34, 7, 3
   * - Calls in flight dropped by a reset
     - 763
     - 1,393
   * - Descriptor writes with calls in flight, of them to map 7
     - 76, 3
     - 125, 7
   * - Cycles with all sixteen ports offering
     - 40,827
     - 69,139
   * - Port-cycles with 16 calls outstanding
     - 74,651
     - 188,179

From a random start the event fields were first compared between cycles 528
and 1,509, and no cycle of banks 0 and 4 was left out after that.
``NEW_CODES=1`` also passes against de4fbfb, because the working RTL of
99c6b4a still answers codes 9 to 15 with a bad call. That run has not been
made against a reference that has the codes.

The whole target took 96 s from an empty ``build/lockstep`` with ``-j2``,
beside a place-and-route run, and the six seeds 23 s of it, so it runs in
CI. The random start and ``NEW_CODES=1`` take as long. Each one-line change
below was made in a copy of the RTL under ``build/`` and run against de4fbfb.
The first two were run at caae1c0. The last two were run at 99c6b4a, and the
harness of d2829fd, which compared data fields only under a high valid and
had no trie at a base with bit 5 set, passed both on all six seeds.

.. list-table::
   :header-rows: 1

   * - Change
     - Seeds failing
     - First difference
   * - ``bank_controller.sv``: the entry compare of a chained hash call
       ignores key bits 127:112 (``entry_part[6:0] == 7'h7F``)
     - 3 of 6
     - seed 5, cycle 11,176, ``commit_valid[7]`` 0x0 in the reference and
       0x1 in the copy
   * - ``bank_controller.sv``: ``READER_WAIT_LIMIT`` is 9 instead of 8
     - 6 of 6
     - seed 4, cycle 3,345, ``accept_valid[2]`` 0x0 in the reference and
       0x1 in the copy
   * - ``engine_regs.sv``: ``bus_rdata`` is loaded without ``access``, so
       read data shows while ``bus_ack`` is low
     - 6 of 6
     - seed 2, cycle 17, ``bus_rdata`` under a low valid, 0x00000000 in the
       reference and 0x4d415045 in the copy
   * - ``bank_controller.sv``: the walk root is kept without word bit 5
       (``in_call.word[9:6], 1'b0``), which moves only trie 15
     - 6 of 6
     - seed 5, cycle 1,090, ``lane_result[1]`` under a high valid, a route
       of map 15 in the reference and not found in the copy

The stimulus check was seen to fail on all six seeds, each at its first
code from 9 to 15 on a hash or array map, with the type test of those bad
calls removed from ``traffic.cpp``.

The comparison still has these gaps:

- From the all-zero start a flop whose reset the working RTL drops, or a
  value that depends on the initial state, stays unseen. The random start
  shows these, but it is not run in CI.
- From a random start the event fields are not compared before they are
  shown to be defined, and the rule for banks 0 and 4 counts pushes from the
  harness's own classification of each call, not from the walker.
- Each map keeps its own words, so a bucket never holds entries of two maps,
  and a fault in the map id compare of a hash entry stays unseen.
- Trie 15 has one node, and walks on tries 5 and 6 found 519 to 2,980
  routes a seed against 2,371 to 7,014 when they were the only tries.
- The device reset is asserted only together with the engine reset.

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

With codes 9 to 15 in the traffic and in ``bank_alu``, we ran the same
targets at commit 7a803fa. Rows not listed did not change from the table
above, apart from the cycle counts of the runs whose traffic changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - CI set (21 tests, nine Murphi replays, three initialization runs and
       their two comparisons)
     - 35 of 35 pass, 13 s of runs after a 45 s build with ``-j 2``
   * - ``contention_codes``, 50,000 calls
     - 25,020 hash and 24,980 array commits, 97 % of them forwarded, longest
       runs 198 and 176, 3,942 failed compares
   * - Uniform keys, 30 % atomics over nine codes, 1,000,000 calls
     - 2.065 calls a cycle (target 0.9)
   * - A quarter of calls on one key, same mix, 1,000,000 calls
     - 1.796 calls a cycle (target 0.5). The earlier traffic, with
       fetch-add and compare-exchange only, gives 1.800 on the same RTL
   * - Long runs, one seed each
     - ``uniform`` and ``hotkey`` 2,000,000 calls, ``array``, ``badcall``,
       ``mixed`` and ``contention_codes`` 1,000,000 calls, all pass
   * - ASIC and FPGA builds
     - ``mixed`` 14,960 cycles and ``reset`` 10,763 cycles identical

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
   * - codes 9 to 15 answered as bad calls on hash and array maps (the RTL
       before ``bank_alu``, d2829fd, unchanged)
     - the bank check of the accept event, in ``regs``, ``uniform``,
       ``hotkey``, ``array``, ``badcall``, ``mixed``, ``contention_codes``,
       ``r7_write_lookup``, ``reset`` and both rate runs
   * - and, or and xor on an array lane leave the lane unwritten
       (``bank_alu``)
     - replay, in ``array``, ``badcall``, ``mixed``, ``contention_codes``
       and ``reset``
   * - xor returns the old value, planted in ``bank_alu`` and in the model
       alike
     - the operation-table replay of ``contention_codes``, alone among the
       engine tests, and ``make model-test``

Not covered
~~~~~~~~~~~

- The specification has every atomic code except a failed compare-exchange
  write its entry even where the value stays the same (an and with all
  ones, an exchange with the same value). Such a write cannot be seen at
  the ports, so no engine test checks it.
- ``contention_codes`` takes every result at once, so atomic codes behind
  result back-pressure run only in the random tests, where ports take a
  result in 60 to 75 % of cycles.
- ``make engine-lockstep`` against de4fbfb passes on the RTL with
  ``bank_alu`` (six seeds, 150,061 to 154,632 cycles, at 99ad672), because
  its default stimulus sends none of codes 9 to 15 to hash or array maps.
  Every existing code therefore keeps its cycle timing, and the new codes
  are checked against the model only.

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

Bank ALU proof
--------------

``make alu-proof`` proves with SymbiYosys that ``bank_alu`` gives the results
of the operation table, the status table and the atomic code table for every
call kind, every code from 0 to 15 and every value of ``found``,
``hit_way``, ``valid_ways`` and the three 64-bit words. The reference is
``verif/formal/alu_spec.sv``, written from those tables alone. It takes its
codes from the tables rather than from ``engine_pkg``, so a wrong constant in
the package fails the proof as well. The harness ``alu_check.sv`` drives both
blocks from the same free inputs and asserts the properties below.

.. list-table::
   :header-rows: 1

   * - Property
     - Holds for
   * - ``status`` equals the specification's
     - every call
   * - the returned value (``current`` when ``value_shown``, else 0) equals
       the specification's
     - every call
   * - ``write`` equals the specification's
     - every call
   * - ``insert`` equals the specification's
     - hash calls
   * - ``target_way`` and ``new_valid`` equal the way and valid bit written
     - hash calls that write
   * - the kept value (``new_value`` when ``take_new``, else ``current``)
       equals the value after the call
     - array calls, and hash calls that find or insert
   * - ``take_new`` is set only with ``write``
     - every call but a hash call that neither finds nor inserts

The one assumption is that ``hash_call`` and ``array_call`` are never both
set, as the port table states. We do not assume that the hit way is among
``valid_ways``, so the proof also holds for inputs that the bank never
gives.

The ALU has no state, and the script stops with an error if Yosys finds a
flip-flop, latch or memory in the design. Each step of the unrolled model
therefore sees every input combination, and the proof at depth 1 (``mode
prove``, smtbmc with Yices) is complete. The whole target took 0.7 s on the
final ``bank_alu.sv``, beside a place-and-route run, so it runs in CI. A
deadline of 600 s (``ALU_PROOF_TIMEOUT``) applies, and a missing ``sby``, an
error, a time-out or an undecided proof each print ``FAIL alu-proof``. The
same proof with Z3 also passes (0.9 s). ``.ci/run`` stops at its tool check
when ``sby``, ``yosys-smtbmc`` or ``yices-smt2`` is missing.

The proof does not cover the following:

- the lane select in front of the ALU and the write-back register behind it,
  which stay in the bank, nor the choice of ``found`` and ``hit_way`` by the
  key compare
- the loop that forwards the kept value into a follower's execute, which is
  outside the ALU
- the bad calls that the data path marks before the bank (a code that the
  map type does not take, an array index past the array's length)
- whether the bank uses ``bank_alu`` at all, since the proof reads the block
  alone
- the way fields on array calls, which the bank is taken to ignore
- the structure that the RTL keeps for timing (both decisions made ahead of
  the compare, the compare in 2-bit pairs), since the proof compares function
  only

Planted faults
~~~~~~~~~~~~~~

``make alu-proof-planted`` copies ``bank_alu.sv`` to ``build/formal/planted``,
applies one edit at a time with a pattern that must match exactly once, and
requires the proof to end in FAIL with a named assertion. It first requires
the unmodified copy to pass. The six faults took 4 s in all.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Edit in ``bank_alu.sv``
     - Failed assertion
   * - or in place of xor
     - the xor arm of the logic value
     - kept value
   * - fetch-or on a hash entry returns 0, as or does
     - fetch-or joins the and, or and xor arm of the hash decision
     - returned value
   * - exchange on a hash entry does not write
     - the hash ``write`` is cleared for exchange
     - ``write``, ``take_new`` without ``write``
   * - an insert takes the highest free way
     - the free-way search runs upwards
     - ``target_way``
   * - delete leaves the valid bit set
     - ``new_valid`` is tied to 1
     - ``new_valid``
   * - an array lookup loads the operand into the kept value
     - the array lookup arm sets ``take_new``
     - ``take_new`` without ``write``

The solver names only the assertions that its first counterexample breaks.
With ``take_new`` without ``write`` removed from a copy of the harness, the
array lookup fault fails the kept value instead.

A fetch code that returns its new value cannot be planted in ``bank_alu``
itself, because its ports can only return ``current`` or 0. The nearest fault
at these ports, a fetch code that returns 0, is the second row.

The edits are written against the text of ``bank_alu.sv``, so a
restructuring of the block fails this check until they are rewritten. An
edit must also reach the logic. Inside the ``decide`` function a bare
``take_new`` names the module's port rather than the function's result, and
read_slang drops such an assignment without a warning. Icarus rejects it,
because the port would then be driven both continuously and from a
procedure. An array lookup edit written that way left the copy equal to the
original, and the proof passed. A Yosys ``eval`` of that copy with an array
lookup, ``current`` 5 and ``operand`` 9 gave ``take_new`` 0, and a miter
against the original found no difference. The edit now sets
``decide.take_new``. When a fault passes, the script compares the copy with
the original in a Yosys miter and reports whether the edit had no effect or
the proof did not see it.

Planted-bug rows 6, 8, 9 and 10 of ``tests/cases/planted_bugs.tsv`` name
``alu-proof``, and each is caught (about 1 s each). Rows 5 and 7 were retired
with ``verif/plant.py retire`` when their lines left ``bank_alu.sv``, and
their ids are kept in the table's comments.

.. list-table::
   :header-rows: 1

   * - Row
     - Line
     - Failed assertion
   * - 6, fetch-add subtracts
     - ``sum``
     - kept value
   * - 8, a hash compare-exchange negates its compare
     - ``if (equal)`` in the hash decision
     - ``status``, ``write``
   * - 9, the valid bit is cleared for every hash code but delete
     - ``new_valid``
     - ``new_valid``
   * - 10, the free-way search takes a used way
     - ``if (!valid_ways[i])``
     - ``target_way``
