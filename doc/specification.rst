Map engine prototype: specification
===================================

The map engine serves hash, array and LPM-trie map calls from sixteen request
ports at 50 MHz. It is written in ASIC style and placed in an FPGA shell on the
LFE5U-85F (speed grade 8, CABGA381) that feeds it real traffic from four
RGMII ports, a host link and a trace store. This document fixes the formats,
the pipeline and the rules that the RTL, the reference model and the
testbenches share. Port and register tables are in ``interface.rst``.

Calls and maps
--------------

A call carries an operation, a map id, a 16-byte key and two 64-bit operands.
Every call returns a status and a 64-bit value.

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Hash map
     - Array map
     - LPM map
   * - 0
     - lookup
     - value, or not found
     - value
     - bad call
   * - 1
     - update (any)
     - writes, inserting if absent, returns the old value or 0
     - writes, returns the old value
     - bad call
   * - 2
     - insert (no-exist)
     - inserts, or exists with the current value
     - exists with the current value
     - bad call
   * - 3
     - replace (exist)
     - writes if present, returns the old value, else not found
     - as update
     - bad call
   * - 4
     - delete
     - clears the entry, returns the old value, else not found
     - bad call
     - bad call
   * - 5
     - fetch-add
     - adds the operand modulo 2^64, returns the old value, else not found
     - as hash, never not found
     - bad call
   * - 6
     - compare-exchange
     - writes the operand if the value equals the compare field and returns
       the old value, else compare failed with the current value; not found
       if absent
     - as hash, never not found
     - bad call
   * - 7
     - LPM lookup
     - bad call
     - bad call
     - route of the longest prefix, or not found
   * - 8
     - fence
     - bad call
     - bad call
     - ok, once every earlier walk of the walker has finished
   * - 9, 10, 11
     - and, or, xor
     - applies the operation to the value with the operand and returns 0,
       else not found
     - as hash, never not found
     - bad call
   * - 12, 13, 14
     - fetch-and, fetch-or, fetch-xor
     - as and, or and xor, but returns the old value
     - as hash, never not found
     - bad call
   * - 15
     - exchange
     - writes the operand and returns the old value, else not found
     - as hash, never not found
     - bad call

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Value returned
   * - 0
     - ok
     - as the operation table says
   * - 1
     - not found
     - 0
   * - 2
     - exists
     - current value
   * - 3
     - bucket full
     - 0
   * - 4
     - compare failed
     - current value
   * - 5
     - bad call
     - 0

A call is also a bad call when its map's type is none, or when an array index
is at or past the array's length. A bad call changes nothing.

Atomic codes
~~~~~~~~~~~~

Fetch-add, compare-exchange and codes 9 to 15 are the atomic codes. They
follow the 64-bit atomic operations of the BPF Instruction Set Architecture
(ISA) standard, section 5.3 (Atomic Operations), with the map entry's value in
place of the memory word and the operand in place of the source register.

- Without the fetch flag there, the source register is left unchanged, so
  and, or and xor return ok with value 0.
- The fetch codes, exchange and compare-exchange return the value as it was
  before the call.
- Exchange writes the operand whatever the old value was.
- Only compare-exchange reads the compare field. The other codes ignore it.
- Every atomic code that finds its entry writes it, a failed
  compare-exchange excepted, even where the value does not change (an and
  with all ones, an exchange with the same value).
- The instructions act on an element that exists, so an atomic code on an
  absent hash key returns not found with value 0 and inserts nothing. Only
  update and insert create a hash entry.

.. list-table:: Atomic codes on a present entry, value ``v`` and operand ``x``
   :header-rows: 1

   * - Code
     - Name
     - New value
     - Returned value
   * - 5
     - fetch-add
     - ``v + x`` modulo 2^64
     - ``v``
   * - 6
     - compare-exchange
     - ``x`` if ``v`` equals the compare field, else unchanged
     - ``v``, with status compare failed when unchanged
   * - 9
     - and
     - ``v & x``
     - 0
   * - 10
     - or
     - ``v | x``
     - 0
   * - 11
     - xor
     - ``v ^ x``
     - 0
   * - 12
     - fetch-and
     - ``v & x``
     - ``v``
   * - 13
     - fetch-or
     - ``v | x``
     - ``v``
   * - 14
     - fetch-xor
     - ``v ^ x``
     - ``v``
   * - 15
     - exchange
     - ``x``
     - ``v``

A worked case: a hash entry holds ``0x0000_0000_0000_0110``. Fetch-xor with
operand ``0x0000_0000_0000_0011`` returns ok with ``0x110`` and leaves
``0x101``. A following or with operand ``0xF000_0000_0000_0000`` returns ok
with 0 and leaves ``0xF000_0000_0000_0101``, and an exchange with operand 7
then returns ``0xF000_0000_0000_0101`` and leaves 7. The same calls on a
missing key return not found with 0 each and change no word.

Map descriptors
~~~~~~~~~~~~~~~

There are 16 map ids. Each has a 32-bit descriptor in the engine register
block.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - type
     - 0 none, 1 hash, 2 array, 3 LPM trie
   * - 7:4
     - key length
     - hash key bytes minus one. Key bytes at and past the length are taken
       as zero for hashing and compare
   * - 11:8
     - size
     - hash: log2 buckets per bank, used up to 8. Array: log2 words per bank,
       used up to 10. LPM: bit 8 selects the walker (0 bank 0, 1 bank 4)
   * - 25:16
     - base
     - first word of the map's region in every bank. Hash regions use it
       with bits 1:0 cleared, LPM regions with bits 4:0 cleared
   * - others
     - reserved
     - written as zero

Regions of different maps must not overlap, with one exception: an array map
may cover the region of an LPM map, which is how the host writes trie words
(see below). Walks and these writes are ordered by the walker's start rule
and by the node read taking the write data, not by the chain rules of a
bucket. Word addresses wrap modulo 1,024. The engine does not check either
rule.

Key hash
~~~~~~~~

Hash keys are hashed to 32 bits with ``key_hash`` of ``engine_pkg``. The key is
taken as four little-endian 32-bit words (byte 0 is bits 7:0 of ``k0``) after
masking to the key length, and the map id enters the sum.

::

   a = k0 ^ rotl(k1, 8) ^ rotl(k2, 16) ^ rotl(k3, 24)
   b = k1 ^ k3 ^ 0x9E3779B9
   c = a + rotl(b, 5) + map
   d = c ^ (c >> 15)
   e = d + (d << 7)
   h = e ^ (e >> 13)

All sums are modulo 2^32. The call goes to bank ``h[2:0]``, bucket
``(h >> 3) & (2^size - 1)``, and the bucket's first word is
``base + 4 * bucket``. The key digest, used by the trace window, is
``h[31:16]``.

Array index and LPM address
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An array index ``i`` is key bits 31:0. The array holds ``2^(size + 4)``
elements. Element ``i`` is in bank ``i[2:0]``, word ``base + (i >> 4)``,
lane ``i[3]``, and its digest is ``i[15:0]``.

An LPM call looks up a 32-bit address whose first octet is key byte 0 (so
10.1.2.3 has key bytes 10, 1, 2, 3). Its digest is key bits 15:0.

Bank words
~~~~~~~~~~

Each bank holds 1,024 words of 216 bits in three 1024 x 72 SRAM macros (bits
71:0, 143:72 and 215:144). All bits of a word that a format does not use are
zero after the clear and are written back unchanged.

.. list-table:: Word formats
   :header-rows: 1

   * - Bits
     - Hash entry
     - Array word
   * - 63:0
     - value
     - lane 0
   * - 64
     - valid
     -
   * - 68:65
     - map id
     -
   * - 199:72
     - key
     - lane 1 in 135:72

A hash bucket is the four words ``base + 4 * bucket`` to ``+ 3`` (ways 0 to
3). A key matches a way when the way is valid, its map id is the call's and
its 128 key bits equal the masked key. An insert takes the lowest free way. A
delete clears only the valid bit and leaves the rest of the word.

Array words hold two 64-bit elements. A write to one lane rewrites the word
with the other lane unchanged.

LPM tries
~~~~~~~~~

A trie lives wholly in its walker's bank. Its nodes are 32 consecutive words
from ``base + 32 * n`` (node 0 is the root), and each word holds eight 16-bit
entries, four in each lane (entry ``e`` of a lane in bits ``16e+15:16e`` of
that lane). A walk uses one address octet per level. At level ``L`` it reads
word ``base + 32 * node + (octet >> 3)`` and takes entry ``octet[2:0]``
(lane ``octet[2]``).

.. list-table:: Trie entry
   :header-rows: 1

   * - Bits
     - Child entry (bit 15 set)
     - Leaf entry (bit 15 clear)
   * - 14:0
     - node number in bits 4:0, others zero
     - route, 0 for no route

The walk ends at the first leaf. A nonzero route gives ok with the route as
the value, and a zero route gives not found. A child entry at level 3 ends
the walk with not found. Routes are pushed down to leaves by the host
(controlled prefix expansion), so the first leaf reached holds the longest
prefix. A trie of ``N`` nodes uses ``32 N`` words, so a bank that holds no
hash entries takes 32 nodes.

The host writes trie words through an array map whose region covers the
trie. Word ``w`` lane ``l`` of bank ``b`` of an array map with base ``B`` is
element ``((w - B) * 2 + l) * 8 + b``.

Engine data path
----------------

Request ports 0 to 3 are packet ports (RGMII 0 to 3) and ports 4 to 15 are
sequencer ports 0 to 11. Hash pipeline ``g`` serves ports ``g``, ``4+g``,
``8+g`` and ``12+g``, and its return lane carries their results.

.. list-table:: Stages of an uncontended hash or array lookup
   :header-rows: 1

   * - Stage
     - Cycles
     - Work
   * - arbitration and hash pipeline
     - 2
     - selected in the cycle before acceptance (packet port first, at most
       three times in a row while a sequencer port waits, round robin over
       the three sequencers, descriptor), then accepted
       with its reorder slot, key mask and hash, bank and word
   * - request crossbar
     - 2
     - pair holding register, bank input register
   * - bank stage
     - 1
     - bank stage register, placed beside the bank
   * - bank
     - 6
     - accept and hazard check, two read cycles, capture, compare and
       select, execute
   * - return crossbar
     - 2
     - stage register, lane register
   * - reorder buffer
     - 2
     - write, release
   * - port output
     - 1
     - result register
   * - total
     - 16
     - bound 24, counted from acceptance

An LPM lookup replaces the two read cycles, capture, select and execute with
four levels of two cycles and a decode, which gives 19 cycles. A call offered
to an idle pipeline is selected one cycle before it is accepted, so from its
first offer the two figures are 17 and 20. The stage
detail and the latency of every call type are in the data path section. Wrappers add no cycle, because
each SRAM macro is read in one cycle on both sides.

Every request port has a bounded wait. From the first cycle in which a port
offers a call to the cycle in which it accepts it, the other three ports of
its group have at most 2 calls accepted if it is a packet port and at most 12
if it is a sequencer port. The bound holds however long the banks hold the
pipeline. In a pipeline whose route register has not waited for the crossbar
in that time nor in the 16 cycles before it, a packet port accepts its call
in the cycle after the first offer and a sequencer port within 15 cycles of
it.

Bank controller
~~~~~~~~~~~~~~~

Every accepted call holds one of the bank's eight call slots until its result
enters the bank's output queue. A bank accepts a call only when a slot is free
and the output queue can take the result of every call that holds a slot, so
execute never waits for the return crossbar.

The bucket (``word[9:2]``) is the unit of every hazard. At acceptance the new
call is compared with every call that holds a slot and has not yet reached
write-back. The in-flight calls of one bucket form a chain in acceptance
order, and the new call is placed at its tail.

- With no in-flight call on its bucket the call waits for the reader, which
  reads the bucket's four words and passes them through capture and select to
  execute.
- A call with the same map and key as the tail (the same word, for an array)
  is parked and follows it into execute in the next cycle, taking the tail's
  result word, way and valid bits from the write-back register. It reads
  nothing. Back-to-back atomics on one entry therefore execute one a cycle.
- A call with another key of the same bucket is parked until the tail reaches
  write-back and then waits for the reader. Its reads come after that write.

A bad call joins no chain and reads nothing. It passes through execute only
to return its status.

Execute takes one call a cycle. A follower has priority over the call in the
select register, and while that call waits the bank accepts no new call, so a
chain cannot starve it. The reader starts a call only when the capture and
select registers will be free by the time its words land, so read data never
arrives behind a waiting select register. Without this stall a select
register can wait two cycles in a row with read data landing behind it,
which needs at least six slots and three buckets (see the protocol models). The execute-to-execute loop through the write-back
register is the only single-cycle path through the ALU and must stay local.

The reader starts no call while a follower of the executing call is parked.
The rule came from a call-table read port that the follower and the reader
once shared. That port is no longer shared, but the issue order and the
measured latencies and rates assume the rule, so it stays. A same-key chain fed
one call a cycle would then hold back every call that waits for the reader. A
bank therefore counts the cycles in which a call waits and the reader starts
none, and after eight such cycles it accepts no new call until the reader has
started one. The chain drains in at most seven cycles, so the oldest waiting
call is started within 17 cycles of entering the wait.

Each cycle gives two SRAM port-slots. Write-back takes one and is never
delayed. The walker takes one for each node read. The reader takes what is
left and issues the bucket's words in order, two a cycle where both slots are
free. No write can touch a bucket between its reads, because every call on
that bucket is parked behind the reader's call. Reads and writes of one word
in one cycle are resolved by forwarding the write data, never by the macro.

After an engine reset the bank clears all 1,024 words, two a cycle, in 512
cycles. The request ports are not ready until every bank has finished.

LPM trie walker
~~~~~~~~~~~~~~~

Banks 0 and 4 each have a walker. LPM lookups and fences of the walker's maps
take a call slot like any other call and wait in the walker queue in
acceptance order. A call at the head of the queue starts only when no older
call of its own port holds a slot in the bank (a call in write-back is
finished for this rule). A write followed by a lookup from one port therefore
always sees the write (design review R7). The walker runs up to two walks at
once, each reading one word every two cycles. A node read in the same cycle
as a write to that word takes the write data. A fence completes when every
walk that started before it has finished.

Ordering rules
~~~~~~~~~~~~~~

- Results return on every port in issue order.
- Calls of one port to one bucket take effect in issue order.
- Calls of different ports to one bucket take effect in the order in which the
  bank accepts them. This order is free. The bank exports its accept and
  commit events, and the testbench replays commits into the model in that
  order after checking that commits to each bucket follow acceptance order
  and that acceptance keeps each port's issue order.
- Calls of one port to different buckets can take effect in any order.
- A walk sees each word write wholly or not at all.

Reorder buffers
~~~~~~~~~~~~~~~

Each return lane has a reorder buffer with 16 slots for each of its four
ports, held in two block RAMs (72 bits by 512 words, of which 64 are used). A
request port accepts a call only when it has fewer than 16 calls
outstanding, so the return path never blocks on a reorder buffer.

Clock gates and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

Every bank, hash pipeline, walker and sequencer has a clock gate, as does
each hash pipeline's descriptor copy, and the engine register block runs on
a divide-by-two clock. Each wrapper gives a
clock and an enable. The ASIC model gates the clock with a latch and holds the
enable high. The FPGA side passes ``clk_eng`` through and drives the enable,
so every flop and block RAM behind it sees the same edges. The register
block's bus port carries the divided clock's phase.

The SRAM wrapper's ASIC model is a 1024 x 72 array read in one cycle on both
ports. Its FPGA side instantiates four DP16KD as 1024 x 18 true dual port,
without output registers. Both sides flag a read and a write of one address
in one cycle.

The wide selects of the data path (``mux4`` and ``mux8``) are wrappers too.
The ASIC model is a plain multiplexer. Synthesis for the FPGA runs without
wide LUTs, because wide LUTs cost more logic cells over the whole image, and
then a four-way select takes three LUT4 a bit. The FPGA side therefore
instantiates the slice's own multiplexers, two LUT4 and a PFUMX a bit for
four inputs and four LUT4, two PFUMX and an L6MUX21 for eight. The library's
``mux16`` (eight LUT4, four PFUMX and three L6MUX21 a bit) is no longer
instantiated, since the hash pipelines read their own descriptor copies.
``mux4_masked`` is the
four-way select with a clear for each bit, which takes the LUT input that
``mux4`` ties low. The engine equivalence run compares the two sides cycle for
cycle.

.. include:: clock_reset_plan.rst

.. include:: spec/datapath.rst

.. include:: spec/bank.rst

.. include:: spec/counters.rst

.. include:: spec/sequencer.rst

.. include:: spec/packet_path.rst

.. include:: spec/host_bridge.rst

.. include:: spec/trace.rst

.. include:: spec/sdram_timing.rst

.. include:: spec/crossings.rst

.. include:: spec/model.rst

.. include:: spec/protocol_models.rst

.. include:: spec/verification.rst

.. include:: spec/verification_models.rst

.. include:: spec/top_verification.rst
