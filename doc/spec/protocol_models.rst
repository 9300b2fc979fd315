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

``bank_pipeline.m`` is one bank stepped once a cycle. One input register
offers a fetch-add or a lookup on one of three keys in any cycle. K0 is in
way 0 and K1 in way 3 of bucket A, and K2 is in way 0 of bucket B. The bank
has 4 call slots (a scalarset, so rumur folds states that differ only in the
slot numbers), a reader queue, the capture, compare, select and write-back
stages, and the SRAM as one 2-bit value per key. The walker is reduced to a
port-slot that it may take in any cycle.

.. list-table:: Stages of a call
   :header-rows: 1

   * - State
     - Cycle of an uncontended call
     - Leaves when
   * - reader queue
     - 1 and 2
     - the reader has issued the bucket's four words
   * - capture
     - 3
     - always, next cycle
   * - compare
     - 4
     - always, into the select register
   * - selected
     - 5
     - it executes, unless a follower takes execute
   * - write-back
     - 6
     - always, the slot is freed at the end of the cycle
   * - parked
     - behind its tail, with the same-key flag
     - same key: it executes in the tail's write-back cycle. Other key: it
       joins the reader queue at the end of that cycle

In each cycle two port-slots are shared out. Write-back of a fetch-add takes
one, the walker may take one, and the reader issues the words of the call at
the head of its queue on what is left, two a cycle. A read returns the SRAM
word after any write of the same cycle. A new call is compared with every
held call that is not in write-back. Acceptance needs a free slot and is
held off while the select register waits behind a follower.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - data
     - Every executed call sees the word of a serial run in acceptance order
   * - order
     - A call executes only when no older call of its bucket is still waiting
   * - ownership
     - At most one call in each of capture, compare, select and write-back,
       the reader queue holds exactly the queued slots once each, a parked
       call points at a held slot of its bucket, and every parked chain ends
       at a call in the pipeline
   * - ownership
     - A same-key follower executes in its tail's write-back cycle, and the
       compare stage never finds the select register still full
   * - deadlock
     - A state whose every successor is itself is an error (rumur's default
       detection), and the select register never waits more than four
       cycles in a row

Switches
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Constant
     - Rule that it turns off
   * - ``FOLLOWER_PRIORITY``
     - a follower takes execute ahead of the select register
   * - ``ACCEPT_STALL``
     - no acceptance while the select register waits
   * - ``WALKER_READS``
     - the walker's port-slot

Results
~~~~~~~

All figures come from ``make model`` (rumur 2025.02.02, verifiers built with
``cc -O2 -mcx16``, 15 threads). The state counts of runs that stop on an error
depend on thread timing. Logs and traces are written to ``build/murphi``.

.. list-table::
   :header-rows: 1

   * - Run
     - Switches off
     - Outcome
     - States
     - Time
   * - ``messages``
     - none
     - no error
     - 32,050,511
     - 115 s
   * - ``messages_no_fence``
     - ``USE_FENCE``
     - walk returned a route that no trie version held
     - 8,160,301
     - 17 s
   * - ``messages_early_link``
     - ``LINK_AFTER_CHILD``
     - walk returned a route that no trie version held
     - 989,497
     - 2 s
   * - ``messages_early_fence``
     - ``FENCE_AFTER_UNLINK``, ``WALK_WAITS_OWN_PORT``
     - walk returned a route that no trie version held
     - 516,090
     - 1 s
   * - ``bank_pipeline``
     - none
     - no error
     - 5,376,448
     - 67 s
   * - ``bank_pipeline_no_priority``
     - ``FOLLOWER_PRIORITY``
     - same-key follower missed the write-back register
     - 82,509
     - 0 s
   * - ``bank_pipeline_no_accept_stall``
     - ``ACCEPT_STALL``
     - select register starved by a same-key chain
     - 480,375
     - 3 s

We also ran the message model with one host rule off at a time, through
``sh model/murphi/check_model.sh messages NAME pass SWITCH``.

.. list-table::
   :header-rows: 1

   * - Switch off
     - Outcome
     - States
     - Time
   * - ``FENCE_AFTER_UNLINK``
     - no error
     - 34,443,198
     - 110 s
   * - ``WALK_WAITS_OWN_PORT``
     - no error
     - 38,538,209
     - 193 s

Counterexamples
~~~~~~~~~~~~~~~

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
     - Two same-key followers of K0 and a call of bucket B meet at execute.
       If the select register wins, the second follower loses the write-back
       word it depends on
     - ``tests/cases/murphi_follower_priority.txt``
   * - ``bank_pipeline_no_accept_stall``
     - Fetch-adds on K0 arrive every cycle and each follows the one before,
       so the call of bucket B in the select register never executes
     - ``tests/cases/murphi_accept_stall.txt``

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
- A call parked behind another key joins the reader queue at the end of its
  tail's write-back cycle and reads from the next cycle. The bank reader
  therefore never reads a word in the cycle it is written. A variant that
  returned wrong data for such a read passed as well (5,376,448 states), so
  same-cycle forwarding is needed only for walker reads.
- A lookup passes write-back without writing and leaves both port-slots to
  the reader and the walker.
- The reader issues the words of one call a cycle and starts the next call
  in the following cycle, even when a port-slot is left over.
- Calls released from a chain enter the reader queue ahead of a call accepted
  in the same cycle, and the queue is served in order of entry. The bank RTL
  serves the oldest waiting call instead. Both keep a bucket's reads behind
  its chain, but the model does not cover the RTL's order.
- The model frees a slot at the end of its write-back cycle. The bank RTL
  frees it one cycle earlier, when the result enters the output queue at
  execute, which the specification allows.

The specification states one stall for a waiting select register, the
acceptance stall. It does not say what happens to a call that finishes
compare in a cycle in which the select register waits, or to the read data
behind it. Because the reader spends at least two cycles on each call, the
call in compare is blocked only when the select register waits for two
cycles in a row. With the acceptance stall that needs a call in write-back,
three followers of one key, a call of a second bucket in select and a call
of a third bucket in compare, so at least six slots and three buckets. At
four slots the model shows that it never occurs (the compare assertion
holds, and the select register never waits for more than one cycle). A
one-off variant with five slots, a fourth key in a third bucket and
fetch-adds only passed too (10,645,760 states, 334 s). The RTL holds back the
reader's next call until capture and select will be free, which closes the
gap, and the specification should state that stall.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Bucket ways are fixed. Inserts, deletes, bucket full and compare-exchange
  are not modelled, and neither are bad calls or array lanes.
- The message model issues one hash call a port. With two a port it ran past
  five minutes (more than 120 million states after 300 s).
- The message model merges execute and write-back into one step. The cycle
  timing of chains, forwarding and port-slots is left to the bank pipeline
  model.
- The bank pipeline model has no source ports and no output queue. The
  source port changes nothing in a bank outside the walker start rule, and
  the output queue only holds acceptance back, which the free choice of
  offers already covers.
- The bank pipeline model has two buckets and four slots, so the stall behind
  a waiting select register is not exercised (see above). We did not run
  six slots, because five slots with fetch-adds only already took 334 s.
- Progress is checked through deadlock detection, the chain invariant and the
  select-wait bound. Rumur's liveness check did not finish within five
  minutes even at three slots, so no liveness property is part of the runs.
- Each walk in the message model reads two levels. Deeper tries, the
  walker's two-cycle read spacing and its port-slot choice are not modelled.
