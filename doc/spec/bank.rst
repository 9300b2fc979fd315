Bank pipeline
-------------

Each ``bank_controller`` holds eight call slots, the hazard chains, a reader,
the capture and select views, the atomic ALU, a write-back register and a
16-entry output queue in front of three ``sram_dp_1024x72`` macros. Banks 0
and 4 also contain an ``lpm_walker``, which has a clock gate of its own. The
chain match register runs on the ungated clock (see Chains). Every other flop
runs behind the bank's own clock gate, which is enabled while the clear runs,
while a call is offered or held, while the output queue is not empty and
while the write-back register is full.

Port B of the SRAM serves walker reads, and write-back whenever the walker
leaves it. Port A serves write-back while port B is held for the walker. The
reader takes the rest. A bank word is the same address in all three macros, so each
port reads 216 bits in one cycle. A hash write enables all three macros. An
array write enables only the macro of its lane (bits 71:0 for lane 0, bits
143:72 for lane 1), and the other macros keep the word as it was read,
because no other write reaches the word between its read and its write.

Stages
~~~~~~

An uncontended hash call moves through the bank as follows. Cycle 0 is the
cycle in which ``in_valid`` and ``in_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - tail taken from the registered chain match, entry compare with the
       tail, call written into a free slot
   * - 1
     - read 1
     - reader issues words 0 and 1 of the bucket on ports A and B, and
       registers the call's kind, map and word
   * - 2
     - read 2
     - words 2 and 3 issued, words 0 and 1 compared with map and key as they
       leave the macros and folded into the capture view, key read from the
       call table
   * - 3
     - capture
     - words 2 and 3 compared and folded, capture view complete
   * - 4
     - select
     - capture view and call fields registered in select
   * - 5
     - execute
     - ALU result written into the output queue, new word into the
       write-back register, slot freed
   * - 6
     - write-back
     - word written on port B (port A while B is held for the walker),
       ``out_valid`` high

The capture view holds the valid bits of all four ways, the hit flag and way,
and one word. For a hash call the word carries the value of
the first hit way in bits 63:0 and the call's own key and map in their
fields, so the key reaches execute and write-back without a separate path.
For an array call bits 143:0 are the array word as read. Bits 199:144 hold
key bits for both kinds, since an array write leaves that macro alone. An array call reads
one word, so it reaches execute in cycle 4. The result
value, status, op, map and digest leave in ``out_result`` in the order of the
output queue, which is the execute order.

Call slots
~~~~~~~~~~

A call holds its slot from acceptance until its result enters the output
queue. The hazard check sorts each call into a kind (hash, array, walk or
bad) and a first state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - read wait
     - no in-flight call of its bucket, or released from a chain
     - the reader picks it (oldest first)
   * - pipe
     - in the reader, capture or select register, or a follower
     - it executes
   * - park new
     - chained in the last cycle, entry compare registered, or a follower
       accepted at once in its execute cycle
     - always, after one cycle: as pipe (a follower) if the predecessor
       executes in that cycle and the entry is the same, as read wait if the
       predecessor is in write-back and the entry differs, and otherwise as
       park same or park other (a follower accepted at once is freed)
   * - park same
     - same map and key (array: same word) as its chain predecessor
     - the predecessor executes, then it becomes pipe as a follower
   * - park other
     - other entry of its predecessor's bucket
     - the predecessor is in write-back, then it becomes read wait
   * - bad wait
     - bad call, waits for the select register
     - it is loaded into select (oldest first)
   * - walk
     - in the walker queue or a walk
     - its result enters the output queue

Each slot also keeps its predecessor, a tail flag that marks the youngest call
of its bucket, and its age against every other slot. A call is a bad
call when ``bad`` is set, when the map type is none, when the op is not valid
for the map type in the operation table (array delete, LPM lookup and fence
on hash and array maps, every other code on an LPM map), or when an LPM call
reaches a bank without a walker.

The age of each pair of slots is one register bit (28 in all). A new call is
written as younger than every other slot, so the bit of a pair with a free
slot is simply rewritten when that slot is taken. Every use of the ages looks
at held slots only, so a bit left over from a freed slot never counts.

Call table
~~~~~~~~~~

The state, predecessor, tail flag, bucket and port of each slot are
registers, because the hazard check and the slot states look at all eight
slots at once. Every other field is written at acceptance into LUT-RAM tables
indexed by slot. Each user reads its own copy at one slot, which costs 1.5
LUT4 a bit (a ``TRELLIS_DPR16X4`` holds four bits in six), against up to seven
LUT4 a bit for a select across eight registers.

.. list-table::
   :header-rows: 1

   * - Copy
     - Fields
     - Read at
   * - reader key
     - key
     - slot whose words land
   * - entry key
     - key
     - tail of the new call's bucket, in the accept cycle
   * - entry
     - kind, map, word bits 1:0
     - tail of the new call's bucket, in the accept cycle
   * - fields
     - kind, map, word
     - slot that the reader issues
   * - execute
     - op, lane, operand, compare
     - executing slot
   * - tag
     - port, reorder slot, digest, map, bucket
     - committing slot
   * - head (banks 0 and 4)
     - port row, root base bits 9:5
     - walker queue head
   * - address (banks 0 and 4)
     - key bits 31:0
     - reading walk, else the walker queue head
   * - commit op (banks 0 and 4)
     - op
     - committing slot

In a bank without a walker the committing slot is the executing slot, so the
tag and execute copies share their address and the commit op is the op that
execute reads.

Chains
~~~~~~

The bucket (``word[9:2]``) is the unit of every hazard. A new hash or array
call whose bucket matches a held tail is placed behind that tail. Bad calls,
LPM lookups and fences never join a chain.

The bucket compare is made one cycle before the accept cycle. The bank stage
in front of the bank tells the bank whether it loads a call at the coming
edge, and the bucket of that call.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``next_load``
     - 1
     - the bank stage loads a new call at the coming edge
   * - ``next_bucket``
     - 8
     - bucket of the call that the stage loads

From these, and from the slot registers as the coming edge will leave them,
the bank forms the next value of ``chain_match`` and registers it. In every
cycle from the first clock edge after reset is asserted, for every slot
``s``::

   chain_match[s] == slot_tail[s] && used[s] && slot_bucket[s] == in_bucket

The slot written by an accept is compared with its new bucket before the
register, so a call of the same bucket right behind it finds it as the tail.
The register runs on the ungated clock, like the bank stage, so it sees every
edge at which ``in_call`` can change. While the bank's gate is off no slot is
used and none is taken, so the register loads zero, as the compare gives.

A bucket has at most one tail, so ``chain_match`` is zero or one-hot. The
tail's slot number (an OR of the one-hot bits) and a hit flag (any bit set)
are formed from the same next value and registered beside it, so the read of
the entry copy at the tail starts at a flop. The testbench stops when ``chain_match`` differs
from the compare above on any slot while ``in_valid`` is high, when two of
its bits are set, when a walk result frees a tail, or when an executing
tail's word lies outside its slot's bucket (the reader's start rule reads
the executing slot's bit of ``chain_match`` in place of a compare with
``exec_word``).

In the accept cycle the kind, map and key (array: word bits 1:0) of a
chained call are compared with those of its predecessor, read from the entry
copy of the call table at the tail that the chain match gives. The call is
parked as new with the result registered. In the next cycle it becomes park
same or park other, unless it was accepted as a follower at once (below).
If the predecessor executes in that cycle and the entry is the same, the
call goes straight to pipe as a follower. If the predecessor is in write-back
and the entry differs, it goes straight to read wait. Acceptance is one call a cycle,
so at most one call is parked as new.

- A follower (park same) executes in the cycle after its predecessor and
  takes the predecessor's word, way and valid bits from the write-back
  register. It reads nothing and its commit event has
  ``forwarded`` set. Back-to-back atomics on one entry therefore execute one
  a cycle.
- If the predecessor executes in the cycle in which the follower is
  accepted and the entry compare finds the same entry, the follower executes
  in the next cycle. Its slot is written as park new all the same, so the
  entry compare drives only the follower register and not the slot states.
  In its execute cycle park new is read only for slots whose predecessor
  executes, which this slot's predecessor no longer does, and the slot is
  freed at the end of that cycle.
- A call with another key (park other) becomes ready to read in the cycle
  after its predecessor's write-back cycle, so its first read is issued at
  least one cycle after the write. The reader never meets a write of its own
  bucket in the same cycle and needs no forwarding path.
- A follower takes execute ahead of the call in the select register. While
  the select register waits, ``in_ready`` is low, so the chain in front of it
  is finite.
- The reader starts nothing while a follower of the executing call is parked.
  A call that waits for the reader is protected by the reader wait limit
  below, which also stops acceptance until the chain has drained.

A new call matches only slots that have not reached write-back. A call in
write-back has freed its slot already, and its write lands in the same cycle,
so a new call of that bucket reads after it.

Port slots
~~~~~~~~~~

Each cycle has two port slots, which are given out in this order.

.. list-table::
   :header-rows: 1

   * - Priority
     - User
     - Ports
   * - 1
     - clear after reset
     - A and B, writes of words ``2n`` and ``2n + 1``
   * - 2
     - walker node read
     - B
   * - 3
     - write-back, never delayed
     - B, or A while B is held for the walker
   * - 4
     - reader
     - whatever is left, the bucket's words in order, two a cycle when both
       ports are free

A single free slot is therefore always port A. The first word of every read
cycle and every array word arrive on port A, and only the second word of a
bucket read uses port B. This keeps a port select out of the capture view
above the value bits.

Port B is withheld from the reader in every cycle in which the walker reads
or may start a walk (a lookup at the head of its queue and a free walk), even
when the start rule then holds the walk back. This keeps the start rule out
of the reader's timing path at the cost of a few reader slots.

A walker read of the word that write-back writes in the same cycle is not
sent to the macro. The walker takes the entry from the write data instead,
so the macro never sees a read and a write of one address in one cycle.

The reader holds one call at a time and starts the next one in the cycle
after the last word of the previous one is issued. It takes the addresses of
its words from the fields copy at the issuing slot. When it starts a call it
registers the call's kind, map and word, which then move with the call into
capture and select. The key that the words are compared with is read from
the call table at the slot whose words land, so no stage holds a copy of it.
The compare is built from 16-bit parts joined in two halves, all kept
through synthesis. The hit of each port is the two halves and a term of
valid bit and map. The enable of the capture value bits is a single LUT4 of
the two hits and two kept terms that hold everything else (the bank enable,
``arrive_valid``, the array case and the first-hit rule), and the FPGA form
instantiates that LUT4. The enable is therefore three LUT levels behind the
parts, where synthesis left to itself built seven.
The reader starts no call in a cycle in which a parked call (park same or
park new) of the executing call exists. No read port requires this, but the
issue order, the reader wait limit and the measured latencies and rates all
assume it, so the rule stays. Because SRAM read data is
valid only in the cycle after the read, a new call may start only when the
capture registers are free by the time its first words land. The call that
will hold capture in the next cycle (the one whose data lands now, else the
one held there) must then be complete and must find the select register free
in the next cycle. The select register counts as free unless it will hold a
call and a follower may execute in the next cycle. A follower is assumed
possible when a parked call (park same or park new) of the executing call
exists, or when a call of the executing call's bucket is accepted while the
executing call is a tail (its bit of ``chain_match``). The check is conservative on the second case and costs at most a cycle
of reading.

Reader wait limit
~~~~~~~~~~~~~~~~~

A same-key chain fed one call a cycle keeps a parked follower behind every
executing call, and the reader would then never start. The bank counts the
cycles since the reader last started a call in which some slot is in read
wait (``reader_wait_count``). The count is cleared in the cycle after the
reader starts a call and whenever no slot waits. When it reaches eight,
``reader_overdue`` is set
and ``in_ready`` falls until the reader starts its next call. The chain then
drains one follower a cycle, at most seven of them, and the reader takes the
oldest waiting call.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Meaning
   * - ``reader_wait_count``
     - 4
     - waiting cycles since the last start, held at 8
   * - ``reader_overdue``
     - 1
     - acceptance stopped until the next start

Both are registers, so the accept logic gains one flop input and the reader
gains none. The count is cleared by the registered start (``arrive_first``)
to keep the reader's pick logic out of it.

Eight cycles is above the start interval of an ordinary load (a bucket read
takes four cycles on port A alone, plus a cycle or two for the start rule),
so the limit does not act on uniform traffic. It is small against the lookup
bound. The oldest waiting call is started within 17 cycles of entering read
wait. Eight are for the count, one for the flag, one because the count is
cleared late and seven for the chain.

Acceptance and output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` depends only on registered state. It is high when all of the
following hold:

- the clear has finished,
- a slot is free,
- the output queue count plus the held slots is below 16, so every held call
  has room for its result and execute never waits for the return crossbar
  (a register counts accepted calls whose results have not left the queue),
- the select register is not waiting behind a follower,
- no walker result was refused in the previous cycle,
- ``reader_overdue`` is low.

The output queue takes one result a cycle. Execute writes it first, and a
walk or fence result takes a cycle in which nothing executes. A refused walk
result stays in its walk and stops acceptance, so the calls ahead of it drain
in at most eight cycles.

The queue entries are kept in block RAM, one ``sram_1r1w_512x72`` for bits
71:0 of the result and one ``sram_1r1w_512x36`` for bits 98:72. Only the
lowest 16 addresses are used. The value is written as execute reads it, with
two flags in bits 100:99 that tell whether value bits 63:15 and 14:0 belong
to the result (a walk sets only the second, for its route). The output
select applies them, and the bypass register clears the hidden bits as it
loads. The store is read one entry ahead, so its
output holds the head of the queue. A result written into an empty queue
cannot be read from the store in the next cycle, so it is also written into
a bypass register, which drives ``out_result`` in that cycle. ``out_valid``
therefore rises in the cycle after the result is written, as the latency
table assumes. The bypass register loads the push data in every cycle, since
it is read only in the cycle after a push, so the push decision is not on its
enable.

Atomic ALU
~~~~~~~~~~

Execute follows the operation table of the specification. A hash insert
takes the lowest free way and writes the call's key, map id, valid bit and
value. Delete
clears only the valid bit. A successful insert (update of an absent key, or
insert) returns ok with value 0. Array calls write only their lane and keep
the rest of the word. Fetch-add wraps modulo 2^64. Only calls that write a
word take the write-back slot. Every atomic code that finds its entry writes,
a failed compare-exchange excepted. The ALU loop from the write-back register
through the follower's execute back into the write-back register is the only
single-cycle path through the ALU.

The decisions of execute are made in ``bank_alu``, a combinational block with
no state, so that they can be proved on their own. The lane select in front of
it and the write-back register behind it stay in the bank.

.. list-table:: ``bank_alu`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``hash_call``
     - 1
     - in
     - the executing call is a hash call
   * - ``array_call``
     - 1
     - in
     - the executing call is an array call (never with ``hash_call``)
   * - ``op``
     - 4
     - in
     - call code
   * - ``found``
     - 1
     - in
     - hash: a valid way holds the call's map and key
   * - ``hit_way``
     - 2
     - in
     - hash: the way that holds it
   * - ``valid_ways``
     - 4
     - in
     - hash: valid bits of the bucket's four ways
   * - ``current``
     - 64
     - in
     - value of the hit way (hash) or of the call's lane (array)
   * - ``operand``, ``compare``
     - 64 each
     - in
     - the call's operands
   * - ``status``
     - 3
     - out
     - result status
   * - ``value_shown``
     - 1
     - out
     - the result value is ``current``, else it is 0
   * - ``write``
     - 1
     - out
     - a word is written, also on an insert (before the bank's own
       ``exec_valid`` is applied)
   * - ``insert``
     - 1
     - out
     - hash: the call makes a new entry in the lowest free way
   * - ``target_way``
     - 2
     - out
     - hash: the way written, ``hit_way`` or the lowest free way
   * - ``new_valid``
     - 1
     - out
     - hash: valid bit of the written way (0 for delete)
   * - ``take_new``
     - 1
     - out
     - the value field of the entry or lane is loaded with ``new_value``,
       else it keeps ``current``
   * - ``new_value``
     - 64
     - out
     - the operand, ``current`` plus the operand, or ``current`` and, or or
       exclusive or the operand

A call that is neither a hash nor an array call answers bad call with no
write. Wherever the entry exists before or after the call (every array call,
a hash call with ``found`` or ``insert``), the value that the write-back
register keeps for it (``new_value`` when ``take_new``, else ``current``) is
the value after the call. A follower reads that value, so ``take_new`` may be
set without ``write`` only on a hash call that finds nothing and inserts
nothing.

The logic codes add one LUT4 a bit beside the adder, in front of the same
two-way select into the write-back register, so the loop through the adder
keeps its length. The selects of this value path (sum or logic result, and
which logic function) are decoded from ``op`` alone, one LUT level behind the
call table read. Every other decision is formed for both outcomes of the
compare of ``current`` with ``compare``, and the compare picks one of the two
last. The compare lies behind the lane select on the loop, and this leaves
two LUT levels from it to the enables of the write-back register. The
compare is kept in 2-bit pairs, because synthesis builds it larger when it
is left whole.

Execute takes the kind, map and word of its call from registers that move
with the view, and the key of a hash call from the view's word. Op, lane,
operand and compare are read from the call table at the executing slot,
whose address comes from registers only. A follower is known one cycle
before it executes, either as the parked follower of the call in execute or
as the call being accepted behind it, so its slot is registered in that
cycle. A follower accepted in that cycle has its fields written into the
table at the same clock edge, in time for the read. The hazard check's key
compares do not lie on the ALU loop.

A hash write takes the word in the view and sets its value and valid bit.
Bits 215:200 and 71:69 of a hash entry are copied from the first word of the
bucket, as it was read. The clear zeroes them and no write of either format
sets them, so they are unchanged as the word format requires, and the view
needs no copy of them for each way. A change that lets any write set these
bits needs the spare bits of every way in the view again, because an insert
may take another way than the word was read from.

A follower has the kind, map and word of its predecessor and changes only its
lane and the valid bit. The write-back register therefore loads each word bit
from the select register or, for the lane that execute changes, the new
value, and a follower keeps every other bit. Execute reads the addressed lane
through one four-way select of the write-back and select lanes.

Trie walker
~~~~~~~~~~~

LPM lookups and fences enter the walker queue (eight entries in LUT-RAM,
acceptance order). The call at the head starts only when no older call of its own port
holds a slot. Each slot keeps a row of the slots of its port in the head copy
of the call table, written at acceptance, so the start rule compares no port
numbers. The rule masks the row with the slots older than the head and the
used slots, so a slot freed or taken again since then never counts. Because a call in
write-back has freed its slot, a trie write followed by a lookup from the
same port always lets the walk read the written word. The same rule keeps two walks of one port in order.

The walker runs two walks. It issues at most one read a cycle, so two walks
interleave on port B. A walk reads level ``L`` of node ``n`` at word
``{base[9:5] + n, octet[7:3]}`` and decodes entry ``octet[2:0]`` in the next
cycle. The octet is read from the call table at the walk's slot, which the
walk holds until its result leaves, so a walk keeps no copy of the
address. A child entry below level 3 leads to the next read one cycle later. A
leaf, or a child entry at level 3, ends the walk with ok and the route, or
not found. The first read is issued in the cycle in which the walk starts.

A fence at the head completes once no walk is active or holding a result,
which covers every walk that started before it. Walks behind the fence wait
until it has left the queue. A fence returns ok with value 0.

Clear
~~~~~

After reset ``clear_done`` is low and both ports write zero, two words a
cycle, for 512 cycles. Both ports take their zeros from the write-back
register, which is reset and is not loaded before the first call. ``in_ready`` stays low until ``clear_done`` rises.

Latency
~~~~~~~

Latency is counted from the accepting cycle to the first cycle with
``out_valid`` high for that result, with the bank otherwise idle.

.. list-table::
   :header-rows: 1

   * - Call
     - Cycles
   * - hash call (four-way bucket read)
     - 6
   * - array call
     - 5
   * - bad call
     - 3
   * - follower accepted while its predecessor executes
     - 2
   * - LPM walk ending at level ``L`` (0 to 3)
     - 3 + 2L, so 9 for four levels
   * - fence
     - 2

A four-level walk spends 8 cycles on its reads and enters the output queue
from its last decode without passing through execute. It therefore adds 3
cycles to the 16 of a hash lookup, which gives the 19 cycles of the
specification (both counted from acceptance at the port).
