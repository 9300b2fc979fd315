Protocol models
---------------

The hazard check, the forwarding path, the reorder buffers and the trie
update rules are checked in two Murphi models under ``model/murphi``. The
message model follows calls as messages between ports, banks, the walker and
the reorder buffers. The bank pipeline model follows one bank cycle by cycle.
Both are run with rumur by ``make model``, outside CI, and each run must end
within five minutes.

Message model
~~~~~~~~~~~~~

``messages.m`` holds two request ports, two banks and the return path. Port 0
stands for a packet port and issues hash calls and LPM lookups. Port 1 is the
host port and issues hash calls and a fixed trie update program. A call is a
message on a channel from its port to its bank, and a result is a message
from the bank output queue to the reorder buffer of its port. Each channel
keeps the order of one port to one bank, and nothing orders different
channels.

.. list-table:: Contents
   :header-rows: 1

   * - Part
     - Size
   * - ports
     - 2, with 2 reorder slots each
   * - hash calls
     - 1 a port, fetch-add or update on any of three keys
   * - hash keys
     - K0 and K1 share bucket A of bank 1, K2 has bucket B of bank 0
   * - values
     - 2 bits
   * - channels
     - 2 calls for each port and bank
   * - banks
     - 2, with 3 call slots and an output queue of 3
   * - trie
     - bank 0, root word, node C with words 0 and 4 (three buckets)
   * - walker
     - 2 walks at once, 2 lookups from port 0 (10.1, 10.33 or 20.1)

A bank accepts a call from the head of any channel when a slot and room in
the output queue are free. A hash call or trie write is placed at the tail of
its bucket's chain. It reads the bucket when it has no predecessor, follows a
predecessor with the same key and takes that call's written word, or waits
for a predecessor with another key to write back and then reads. At this
level execute and write-back are one step. LPM lookups and fences wait in the
walker queue in acceptance order. The call at the head starts only when no
older call of its own port holds a slot in the bank, and a walk reads the
root word and the word of node C in two separate steps.

The host program builds node C, links it, unlinks it, fences and reuses the
node for another prefix.

.. list-table:: Host program
   :header-rows: 1

   * - Step
     - Call
     - Issued when
   * - 0
     - node C word 0, entry 1 gets route 1 (10.1/16)
     - at once
   * - 1
     - node C word 4, entry 1 gets route 2 (10.33/16)
     - at once
   * - 2
     - root entry 10 points to node C
     - results of steps 0 and 1 returned
   * - 3
     - root entry 10 cleared (unlink)
     - at once
   * - 4
     - fence
     - result of step 3 returned
   * - 5, 6
     - node C words 0 and 4 get route 3 (20.1/16 and 20.33/16)
     - result of step 4 returned
   * - 7
     - root entry 20 points to node C
     - results of steps 5 and 6 returned

The route of an address in each version of the trie that the host means to
publish is known from this program. Version 1 starts when step 2 takes
effect, version 2 with step 3 and version 3 with step 7.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - data
     - A call executes on the word that the serial order of execution gives,
       so every result, fetch-add results included, comes from one serial
       order
   * - data
     - A walk returns the route of its address in some published version
       that was current between its start and its end
   * - order
     - A call executes only when no older call of its port to its bucket is
       still held or waiting in its channel, so each port's calls to a bucket
       take effect in issue order
   * - order
     - Every port releases results in issue order
   * - ownership
     - A result arrives only at a booked and empty reorder slot holding its
       own call, and a slot is booked only when free
   * - ownership
     - A walk never reads a word of node C after that word was reused,
       unless it read the root after the reuse
   * - ownership
     - Every call of a chain points at a held slot, and no slot is held once
       every result has returned
   * - deadlock
     - A state without any enabled rule is an error unless every call has
       returned (rumur ``--deadlock-detection stuck``)

A message that its receiver does not expect stops the run with an assertion:
a result for a free or filled reorder slot, an acceptance without a free call
slot and a result that overflows the output queue.

Switches
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule that it turns off
   * - ``USE_FENCE``
     - the host fences before it reuses node C (steps 5 and 6 then wait for
       step 3)
   * - ``LINK_AFTER_CHILD``
     - the host links a node only after the results of its word writes
       returned
   * - ``FENCE_AFTER_UNLINK``
     - the host fences only after the unlink's result returned
   * - ``WALK_WAITS_OWN_PORT``
     - the walker start rule of the bank (no older call of the same port)

Bank pipeline model
~~~~~~~~~~~~~~~~~~~

``bank_pipeline.m`` is one ``bank_controller`` stepped once a cycle, written
from the RTL register by register. One rule is one clock edge. It computes
every select of the cycle from the registers, as the RTL's combinational
logic does, and then loads the registers. The model holds the following.

.. list-table:: Registers and tables
   :header-rows: 1

   * - Part
     - Model
   * - call table
     - state, predecessor, tail flag, key, op and kind of each slot, and the
       age of every pair of held slots
   * - entry compare
     - the registered result of a call parked as new (``pending_same``),
       kept in the call's row
   * - reader
     - ``reader_active``, ``reader_slot``, ``reader_next``
   * - read data
     - ``arrive_valid``, ``arrive_first``, ``arrive_last``, ``arrive_b``,
       ``arrive_slot``, ``arrive_index``, with the key compare folded into a
       hit flag and the value of the hit way
   * - capture view
     - valid, complete, slot, hit flag and value
   * - select register
     - valid, slot, bad flag and value
   * - follower
     - ``follow_any``, ``follow_slot``
   * - write-back register
     - valid, write, slot, key, value and op
   * - reader wait limit
     - ``reader_wait_count``, ``reader_overdue``
   * - SRAM
     - one value per key

Two buckets hold the keys. K0 is in way 0 and K1 in way 3 of bucket A, and K2
is in way 0 of bucket B. A third bucket C with K3 in way 0 is offered only
where a run says so. In any cycle the crossbar may offer one hash call on one
key, or a bad call, and the walker may hold port B. The bank has 4 slots in a
scalarset, so rumur folds states that differ only in slot numbers, and a new
call may take any free slot (the RTL takes the lowest).

Values are two bits and every entry starts at 0. Each op has fixed operands,
chosen so that the kinds of code act differently on two bits and every pair
of kinds below can meet. Compare-exchange is offered with two compare fields,
so that a failed one can be followed by one that succeeds.

.. list-table:: Ops of the model, value ``v``
   :header-rows: 1

   * - Op
     - Code
     - Operands
     - Value after the call
   * - lookup
     - 0
     - none
     - ``v``, no write
   * - fetch-add
     - 5
     - ``ADD_OPERAND`` (1, or 2 in the control runs)
     - ``v`` plus the operand, modulo 4
   * - compare-exchange
     - 6
     - compare 0 and new value 2, or compare 2 and new value 1
     - the new value if ``v`` equals the compare field, else ``v`` and no write
   * - and, fetch-and
     - 9, 12
     - 1
     - ``v & 1``
   * - or, fetch-or
     - 10, 13
     - 2
     - ``v | 2``
   * - xor, fetch-xor
     - 11, 14
     - 3
     - ``v ^ 3``
   * - exchange
     - 15
     - 2
     - 2

The value after the call is what the write-back register holds and a follower
takes. The returned value is ``v`` or 0, chosen by the op alone, so it is
right whenever the word that execute sees is right. The model therefore
checks the word and does not keep the returned value.

The stalls are those of the specification. ``in_ready`` is low while the
select register waits behind a follower, while ``reader_overdue`` is set and
while every slot is held. The output queue limit and a refused walker result
only hold acceptance back, which the free choice of offers already covers.
The bypasses are the follower's word from the write-back register and the
follower accepted behind the executing call. As in the RTL, that follower is
written as park new like any chained call and executes from park new in the
next cycle, when its predecessor has left for write-back. Park new is read
only for a slot whose predecessor executes, which this one's no longer does,
and the slot is freed at the end of that cycle.

For the forwarding check each call falls into one of seven kinds: lookup,
fetch-add, logic (and, or, xor), fetch logic (fetch-and, fetch-or,
fetch-xor), exchange, compare-exchange that swaps and compare-exchange that
fails. Whether a compare-exchange swaps is decided on the word that it
executes on, which for a follower is the forwarded word. A cover property for
each of the 49 pairs of kinds holds in a state in which the call in
write-back is of the first kind and the follower that executes in the next
cycle is of the second. rumur counts a cover that no state reaches as an
error, so a pass run shows that every pair was reached and that each
follower then saw the serial word. Pairs with a kind that a run does not
offer count as hit in that run.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - data
     - Every hash call executes on the word that a serial run in acceptance
       order gives, and an idle bank holds the serial words
   * - data
     - A follower takes the write-back word of its own entry, and the reader
       never reads a word in the cycle in which it is written
   * - data
     - Every pair of kinds (predecessor in write-back, follower) is reached
       by a cover property, in the runs that offer both kinds
   * - order
     - A hash call executes only when no older call of its bucket holds a
       slot
   * - ownership
     - Every register that holds a call holds one in the pipe state, every
       call in the pipe state is held by a register, and capture, select,
       follower and read data never hold one call twice. The one exception
       is a follower accepted at once, which the follower register holds in
       park new, with the entry compare set and the call in write-back as
       its predecessor
   * - ownership
     - At most one call is parked as new, so the RTL's single
       ``pending_same`` register suffices
   * - ownership
     - Read data never lands on a complete capture view that is not moving
       (the RTL's own check), and a follower never loses execute to the
       select register
   * - ownership
     - A parked call points at an older held call of its bucket (of its
       entry for park same) or at the call in write-back, each bucket has
       one tail and it is the youngest call of the bucket, and no two
       parked calls follow one call
   * - deadlock
     - A state whose every successor is itself is an error (rumur's default
       detection), the select register never waits 4 cycles in a row,
       acceptance is never stopped by ``reader_overdue`` for 9 cycles in a
       row, and without the wait limit a call never waits 17 cycles
   * - all
     - Reading a register or table field that the RTL leaves stale (the
       model keeps such fields undefined) is an error

Switches
^^^^^^^^

Each switch turns off one rule of the RTL. The runs that are meant to fail
also turn off ``WALKER_READS``, so that their traces can be replayed on the
engine (see below).

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule that it turns off
   * - ``WALKER_READS``
     - the walker's hold on port B
   * - ``FOLLOWER_PRIORITY``
     - a follower takes execute ahead of the select register
   * - ``ACCEPT_STALL``
     - no acceptance while the select register waits
   * - ``ACCEPT_FOLLOW``
     - a call accepted behind the executing call with the same entry becomes
       a follower at once
   * - ``START_RULE``
     - the reader starts a call only when capture and select will be free
   * - ``WAIT_LIMIT``
     - acceptance stops once a call has waited ``READER_WAIT_LIMIT`` cycles
   * - ``WAIT_FOR_FOLLOWER``
     - the reader starts nothing while a parked call of the executing call
       exists
   * - ``RELEASE_AFTER_WRITE``
     - park other becomes read wait in its predecessor's write-back cycle
       (off, it does so in the execute cycle)
   * - ``FORWARD_NEW_CODES``
     - a follower takes the word that a call of codes 9 to 15 left in the
       write-back register (off, it takes the word as the SRAM holds it
       before that write lands)

The sizes are set for each run. ``KEYS`` offers K0 to K3 in turn (3 by
default), ``CODES`` offers the first ops of the model's ``op_at`` list
(fetch-add, lookup, the two compare-exchanges, and, or, xor, the fetch forms
and exchange, 11 by default) and ``ADD_OPERAND`` is the fetch-add operand.

No run at full size ends within five minutes on 2 threads, so ``make model``
runs two cut-down sets. The control runs offer fetch-add and lookup only,
with ``ADD_OPERAND`` 2, so every word stays 0 or 2 and their state space is
that of the earlier one-bit model, except for the follower state described
under *Results*. The code runs offer all
11 ops, either on K0 and K1 at 3 slots without the walker
(``bank_pipeline_codes``), or on K0 alone at 4 slots with the walker
(``bank_pipeline_codes_one_key``).

Replay on the engine
^^^^^^^^^^^^^^^^^^^^

``model/murphi/trace_case.py`` turns the trace of a failing run into a test
case. It takes the calls that the trace accepts, with their cycles, and runs
them through the model with every switch on and 8 slots, each call offered
from its own cycle and after the call before it. The accept and execute
cycles of that run, and whether each call executes as a follower, are
written into ``tests/cases/murphi_bank_NAME.txt``. ``make model-cases``
rebuilds the cases from the logs of ``make model``. A multithreaded run may
stop on another trace, so a rebuilt case can differ from the committed one
(see *Counterexamples*).

The engine testbench runs every such case as test ``murphi_bank_NAME``. It
takes four keys of one bucket of bank 0 and one key of each of two other
buckets, and inserts them so that K0 lands in way 0 and K1 in way 3. It then
offers the calls from the packet ports of groups 0 to 2 in turn, because a
port takes at most one call every third cycle. These ports reach the bank at
the same delay, and the crossbar's round robin keeps their calls in order
behind a stalled bank. The test skips the setup lines of a case file, which
name ports 0 and 1. The test
fails unless every accept and execute cycle and every forwarded flag, counted
from the first acceptance, equal those of the model. The usual bench checks
(results against the C++ model, bucket order, forwarded commits) run as well.
A case with one execute cycle changed by hand failed as it should.

The cases of the control runs hold fetch-adds and lookups only. The engine
test offers a fetch-add of 1 where those runs add 2, which changes no cycle
and no forwarded flag, the only things compared with the model.

The trace of ``bank_pipeline_no_code_forward`` holds codes 9 to 15. Its case
names each op with its operands as in the table above (``and_1``, ``or_2``,
``cmpxchg_0_2``), and the engine test reads these names into calls of their
codes with those operands, compare fields included. A fetch-add there adds 1
as well.

Three more cases (``murphi_bank_random_1`` to ``_3``) replay random offers
instead of a trace, 40 to 60 calls of every kind on K0 to K3 with same-key
runs. They hold no counterexample and check the model against the RTL beyond
the traces. All ten cases run in the CI set of ``make engine-test``, and in
all ten the RTL matched the model in every cycle. So did the seven other
traces that ``make model-cases`` gave on the present model (see
*Counterexamples*), each run once on the engine.

Results
~~~~~~~

All figures come from ``MURPHI_THREADS=2 make -k model`` (rumur 2025.02.02,
verifiers built with ``cc -O2 -mcx16``, 2 threads). The bank pipeline rows
come from a run of the bank pipeline targets alone on the model that writes a
follower accepted at once as park new, and the message rows from an earlier
run of the whole set. The control sizes are fetch-add and lookup only, with a
fetch-add operand of 2. The state counts of runs that stop on an error depend
on thread timing. Logs and traces are written to ``build/murphi``.

.. list-table::
   :header-rows: 1

   * - Run
     - Switches off, sizes
     - Outcome
     - States
     - Time
   * - ``messages``
     - none
     - timed out (see below)
     - about 28,170,000
     - 300 s
   * - ``messages_no_fence``
     - ``USE_FENCE``
     - walk returned a route that no trie version held
     - 1,893,878
     - 17 s
   * - ``messages_early_link``
     - ``LINK_AFTER_CHILD``
     - walk returned a route that no trie version held
     - 429,148
     - 4 s
   * - ``messages_early_fence``
     - ``FENCE_AFTER_UNLINK``, ``WALK_WAITS_OWN_PORT``
     - walk returned a route that no trie version held
     - 19,507,641
     - 188 s
   * - ``bank_pipeline``
     - control sizes
     - no error, 49 covers
     - 2,097,960
     - 211 s
   * - ``bank_pipeline_no_follower_wait``
     - ``WAIT_FOR_FOLLOWER``, control sizes
     - no error, 49 covers
     - 2,142,056
     - 177 s
   * - ``bank_pipeline_no_priority``
     - ``FOLLOWER_PRIORITY``, ``WALKER_READS``, control sizes
     - same-key follower missed the write-back register
     - 6,471
     - 0 s
   * - ``bank_pipeline_no_accept_stall``
     - ``ACCEPT_STALL``, ``WALKER_READS``, control sizes
     - select register starved by a same-key chain
     - 98,145
     - 3 s
   * - ``bank_pipeline_no_accept_follow``
     - ``ACCEPT_FOLLOW``, ``WALKER_READS``, control sizes
     - parked calls point at an older held call of their bucket
     - 5,209
     - 0 s
   * - ``bank_pipeline_no_wait_limit``
     - ``WAIT_LIMIT``, ``WALKER_READS``, control sizes
     - reader starved by a same-key chain
     - 679,792
     - 34 s
   * - ``bank_pipeline_early_release``
     - ``RELEASE_AFTER_WRITE``, ``WALKER_READS``, control sizes
     - reader read a word in its write cycle
     - 11,332
     - 0 s
   * - ``bank_pipeline_no_start_rule``
     - ``START_RULE``, ``WALKER_READS``, control sizes, 5 slots, K3 offered
     - read data landed on a held capture
     - 132,158
     - 3 s
   * - ``bank_pipeline_codes``
     - ``WALKER_READS``, 3 slots, K0 and K1 offered
     - no error, 49 covers
     - 2,182,176
     - 135 s
   * - ``bank_pipeline_codes_one_key``
     - K0 offered
     - no error, 49 covers
     - 858,740
     - 105 s
   * - ``bank_pipeline_no_code_forward``
     - ``FORWARD_NEW_CODES``, ``WALKER_READS``, 3 slots, K0 and K1 offered
     - execute saw a word that no serial order gives
     - 49,323
     - 1 s

Every bank pipeline run that passes reports all 49 covers hit. In the
control runs the 45 pairs with a kind other than fetch-add and lookup count
as hit without a state.

The pass runs count 0.1 to 0.7 % more states than the model that wrote a
follower accepted at once as pipe (``bank_pipeline`` 2,087,400 before). We
take this to be the split of one state in two, because a follower accepted
at once is now in park new and one released from park is in pipe, and the
rest of the state can be the same. Exhaustive symmetry reduction gives the
same picture, so the growth does not come from rumur's heuristic canonical
form. The walker-free control run with ``--symmetry-reduction exhaustive``
reaches 658,008 states before the change and 660,760 after it, both without
error.

The message model did not change with the bank. With 2 threads its pass run
had explored about 28.2 million of its states when the 300 s limit stopped
it, so ``make model`` fails there unless the verifier gets more threads
(``MURPHI_THREADS=0`` takes every hardware thread). An earlier run with 15
threads ended without error after 32,050,511 states and 115 s. The early
fence counterexample took 188 s on 2 threads, against 4 s in an earlier run
with 3, because the threads reach the failing state in a different order.

We also ran the bank pipeline model outside ``make model``, with the options
of ``check_model.sh``, on the model before the follower change. The first
three rows come from 3 threads and the
one-bit model that the control sizes reproduce state for state (the
``WALKER_READS`` row gives 659,160 states with both, 34 s on 2 threads). The
five-slot run took 266 s and 290 s in two runs, too close to the limit for
``make model``. The code rows show why the code runs are cut down, and the
last row is the cover check failing on purpose.

.. list-table::
   :header-rows: 1

   * - Switches off, sizes
     - Outcome
     - States
     - Time
   * - ``WALKER_READS``, 5 slots
     - no error
     - 3,916,776
     - 290 s
   * - ``START_RULE``
     - no error
     - 2,087,400
     - 210 s
   * - ``WALKER_READS``
     - no error
     - 659,160
     - 33 s
   * - ``WALKER_READS``, fetch-add and lookup with a fetch-add of 1
     - timed out
     - not finished
     - 300 s
   * - ``WALKER_READS``, all codes, 3 slots, K0 to K2 offered
     - timed out
     - not finished
     - 300 s
   * - all codes, 3 slots, K0 and K1 offered (walker on)
     - timed out
     - about 4,020,000 explored
     - 300 s
   * - ``WALKER_READS``, all codes, 3 slots, K0 offered, exchange operand 1
     - cover "swapping cmpxchg behind exchange" not hit
     - 49,708
     - 2 s

Counterexamples
~~~~~~~~~~~~~~~

Cycles are counted from the first acceptance at the bank. The bank cases come
from an earlier run of the same switches with 3 threads and the one-bit
model. Each of the ten committed cases replays through the present model to
the same accept cycles, execute cycles and forwarded flags, and every replay
below matched the RTL in all three. ``make model-cases`` on the logs of the
present model's runs gives other traces of the same failures for seven of
them (the three random cases are unchanged). The committed cases were kept.

.. list-table::
   :header-rows: 1

   * - Run
     - What happens
     - Test case
   * - ``messages_no_fence``
     - A walk of 10.1 reads the root while entry 10 still points to node C.
       The host unlinks, gets the result and rewrites node C word 0 with
       route 3, and the walk then reads it and returns route 3 (design
       review R3)
     - ``tests/cases/murphi_r3_node_reuse.txt``
   * - ``messages_early_link``
     - The host links node C after only the word 0 write returned. The link
       takes effect before the word 4 write, which sits in another bucket,
       and a walk of 10.33 returns not found where every published version
       gives route 2
     - ``tests/cases/murphi_early_link.txt``
   * - ``messages_early_fence``
     - The fence is issued while the unlink is still parked behind the link.
       Without the start rule it completes at once, a walk that starts after
       it reads the old root and then the reused node
     - ``tests/cases/murphi_early_fence.txt``
   * - ``bank_pipeline_no_priority``
     - A fetch-add of K2 executes in cycle 5 and a second fetch-add of K2,
       accepted in that cycle, follows it. A bad call loaded into the select
       register in the same cycle meets the follower at execute in cycle 6. If the select
       register wins, the follower loses the write-back word
     - ``tests/cases/murphi_bank_follower_priority.txt``
   * - ``bank_pipeline_no_accept_stall``
     - A bad call waits in the select register behind a chain of K1
       followers. Without the stall a new follower is accepted in every cycle
       and the bad call never executes. As built, the calls offered in
       cycles 6 to 8 are accepted in cycles 7 to 9 and the bad call executes
       in cycle 7
     - ``tests/cases/murphi_bank_accept_stall.txt``
   * - ``bank_pipeline_no_accept_follow``
     - A fetch-add of K2 is accepted in cycle 5, while the K2 call before it
       executes. It is parked as new, and without the follow flag set in the
       accept cycle it then becomes park same, behind a call that has already
       executed and will never release it. As built, it executes in cycle 6
       as a follower, still in park new
     - ``tests/cases/murphi_bank_accept_follow.txt``
   * - ``bank_pipeline_no_wait_limit``
     - Fetch-adds on K2 arrive one a cycle from cycle 12, each parked behind
       the one before, and a fetch-add of K0, parked behind a lookup of K1 in
       cycle 4, waits in read wait from cycle 13. The reader starts nothing
       while a follower is parked, so without the limit it never starts K0.
       As built, acceptance stops from cycle 21 to 23, the chain drains and
       K0 executes in cycle 27
     - ``tests/cases/murphi_bank_wait_limit.txt``
   * - ``bank_pipeline_early_release``
     - A fetch-add of K1 is parked behind a fetch-add of K0 in cycle 4, and
       K0 executes in cycle 5. If K1 became read wait in that cycle, the
       reader would read word 0 of bucket A in cycle 6, in which write-back
       writes it. As built, the reader starts K1 in cycle 7, and K1 executes
       in cycle 11
     - ``tests/cases/murphi_bank_early_release.txt``
   * - ``bank_pipeline_no_start_rule``
     - In cycle 5 a fetch-add of K2 executes from the select register, a bad
       call is loaded into it, the last words of a fetch-add of K0 land and a
       second fetch-add of K2, accepted in that cycle, will follow the first.
       If the reader started the waiting fetch-add of K3 in that cycle, its
       words would land in cycle 6 on the complete K0 view, which cannot move
       while the bad call waits behind the follower. As built, K3 starts later
       and executes in cycle 11
     - ``tests/cases/murphi_bank_start_rule.txt``

   * - ``bank_pipeline_no_code_forward``
     - A fetch-add of K0 executes in cycle 5 and leaves 1. An or of K0,
       accepted in that cycle, follows it in cycle 6 and leaves 3, and a
       second fetch-add of K0, accepted in cycle 6, follows the or in cycle
       7. Without the bypass for codes 9 to 15 the fetch-add takes 1 from the
       SRAM, because the or's write lands only at the end of cycle 7. As
       built it takes 3 from the write-back register
     - ``tests/cases/murphi_bank_code_forward.txt``

The cases of the message model are written as steps for a reader, and no
engine test replays them one for one. The engine tests ``r3_reuse`` and
``r3_nofence`` exercise node reuse with and without the fence. The cases
``murphi_follower_priority.txt`` and ``murphi_accept_stall.txt`` came from an
earlier bank pipeline model and are replaced by the bank cases above.

Decisions
~~~~~~~~~

Writing the models forced the following choices. Where the bank RTL chose
differently, it is noted.

- The rule that the host fences only after the unlink returned is covered by
  the walker start rule whenever the unlink and the fence come from one port,
  because the fence then cannot start before the unlink leaves its slot. The
  model breaks only with both rules off. We keep the host rule, because the
  host may issue the fence from another port.
- A fence holds the head of the walker queue until no walk runs. The
  specification only asks that it waits for the walks that started before
  it. The stricter form needs no record of which walks those were.
- A walk is correct when its result is the route of its address in a trie
  version that the host published while the walk ran. This is stronger than
  "each word wholly before or after each write", which alone would accept
  the early link case.
- The bank pipeline model keeps no copy of a call's fields in the reader,
  capture, select or follower registers. It reads them from the call table
  at the register's slot, which is what the RTL's copies hold, because a
  slot's fields do not change while the call is in the pipe.
- A new call may take any free slot. The RTL takes the lowest one, which the
  model then covers, and the scalarset folds the choices.
- Ages are kept as the relation of every pair of held slots and cleared when
  a slot is freed. The RTL keeps one bit a pair and leaves stale bits of free
  slots, which every use masks.
- The slot is freed at execute, as in the RTL, so the write-back register
  may name a slot that is free or already holds a new call. The release of
  park other compares its predecessor with that slot only in the write-back
  cycle, and the ownership invariant shows that the name never points at the
  wrong call.
- Values are two bits, and each op has fixed operands. With a fetch-add of
  1 a read that misses up to three fetch-adds is caught. A logic code or an
  exchange that leaves the word as it was cannot show a missed write in that
  state, but every such code changes the word in some reachable state, where
  the serial check then sees the difference. The control runs add 2, so a
  read that is two writes out of date is not caught there.
- Compare-exchange comes with two compare fields (0 and 2). With one, a
  failed compare-exchange could never be followed by one that swaps, and
  after an exchange only one outcome could occur.
- With ``FORWARD_NEW_CODES`` off, a follower of a call of codes 9 to 15
  takes the word as the SRAM holds it in the execute cycle. This is the word
  that a missing bypass gives, since the predecessor's write lands at the
  end of that cycle. The follower still executes in the same cycle, so the
  run isolates the data path from the timing.
- The forwarding pairs are cover properties on states, not on transitions,
  because the follower and the call in write-back are both visible in the
  state before the follower executes, and a cover of a transition would
  need the predecessor's op after its slot was freed.

Two of the reader's rules are not needed at four slots. With
``WAIT_FOR_FOLLOWER`` off the model still passes, so no check depends on it,
and the specification keeps the rule for the issue order and the measured
figures. With ``START_RULE`` off the model passes with the same state count
(2,097,960 at the control sizes, 181 s), so the rule never acts at four
slots. It acts only when a bad call is loaded
into the select register in the cycle in which a follower is accepted behind
the executing call, while the last words of another call land and a call of
a third bucket waits to be read. That needs five slots and three buckets,
which ``bank_pipeline_no_start_rule`` uses.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Bucket ways are fixed. Inserts, deletes, updates, bucket full and misses
  are not modelled, and neither are array calls, whose entry compare uses
  word bits 1:0. An atomic code on a missing key is therefore not checked.
- Values are two bits with fixed operands. The 64-bit adder, the lane select
  and the bits of the word beside the value are not modelled.
- The code runs leave out K2 and K3 and, with two keys, the walker's hold on
  port B and a fourth slot. All codes on K0 to K2 at 3 slots without the
  walker, and on K0 and K1 at 3 slots with the walker, each ran past five
  minutes on 2 threads. The cases in which the start rule and the wait limit
  act (a third bucket, five slots, long same-key chains beside a waiting
  call) are therefore reached with fetch-add and lookup only.
- The message model issues one hash call a port. With two a port it ran past
  five minutes (more than 120 million states after 300 s).
- The message model merges execute and write-back into one step. The cycle
  timing of chains, forwarding and port slots is left to the bank pipeline
  model.
- The bank pipeline model has no source ports, no walks and no output queue.
  Walk slots, the walker queue, walker results and the clear are left out.
  The walker holds port B in any cycle it likes, without its same-cycle
  forwarding, and the output queue limit and refused walker results only
  hold acceptance back, which the free choice of offers covers.
- The bank pipeline model has four slots against the RTL's eight, and two
  buckets. At five slots it passes without the walker's port B, but takes
  nearly five minutes and is not part of ``make model``. The five-slot run
  with a third bucket only searches for the start rule counterexample.
- Progress is checked through deadlock detection, the chain invariants and
  the bounds on the select wait, the acceptance stop and the read wait.
  Rumur's liveness check did not finish within five minutes even at three
  slots in an earlier model, so no liveness property is part of the runs.
- Each walk in the message model reads two levels. Deeper tries, the
  walker's two-cycle read spacing and its port-slot choice are not modelled.
