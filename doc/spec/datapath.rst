Data path
---------

A call waits in the caller's own output register until its hash pipeline
takes it, and the port accepts it in that cycle. The pipeline selects it one
cycle ahead, then hashes and routes it in two further stages and hands it to the request crossbar, which holds it for its pair of
banks and then loads it into the input register of its bank. The result
leaves the bank's output queue through a stage register, a return queue
beside the lanes and a lane register to the reorder buffer of the port's group, which releases every port's results
in issue order. Outside the banks every unit moves at most one call a cycle
per pipeline, bank or lane. ``req_ready`` never depends on ``req_valid`` in
the same cycle. A hash pipeline stalls on the crossbar grant of
the same cycle, which follows the banks' ``in_ready``, but only for a packet
call. A sequencer call that is not granted steps aside into the pipeline's
park register.

Stages and latency
~~~~~~~~~~~~~~~~~~

Cycles are counted from the cycle in which the port accepts the call (cycle
0). The call is offered and selected in the cycle before, cycle -1. ``B`` is the bank latency, from the cycle in which the bank takes the call
(``in_valid`` and ``in_ready``) to the first cycle with its ``out_valid``
high, as given in the bank section.

.. list-table:: Stages of an uncontended call
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
     - Register loaded at the end
   * - -1
     - arbitration
     - packet port first within its run limit, then round robin over the
       sequencer ports, descriptor read
     - select registers (winner and descriptor fields)
   * - 0
     - hash 1
     - handshake, reorder slot taken, port select, key mask, first half of
       the hash
     - mix register
   * - 1
     - hash 2
     - second half of the hash, bank, bucket, word address, lane, digest,
       bad-call check
     - route register
   * - 2
     - request crossbar
     - round robin over pipelines per bank pair
     - holding register
   * - 3
     - request crossbar
     - holding register to its bank
     - bank input register
   * - 4
     - bank stage
     - none, the call crosses to the bank's own logic
     - bank stage register
   * - 5 to 4 + B
     - bank
     - as the bank section
     - bank output queue
   * - 5 + B
     - return crossbar
     - bank output queue to stage, credit taken
     - stage register
   * - 6 + B
     - return crossbar
     - round robin over banks per lane, the stage standing in for an empty
       return queue
     - lane register
   * - 7 + B
     - reorder buffer
     - result written, slot marked done
     - result store
   * - 8 + B
     - reorder buffer
     - release, store read
     - none (store read data)
   * - 9 + B
     - port output
     - result to the port
     - port output register

``req_ready`` is high in cycle 1. ``rsp_valid`` is high from cycle ``10 + B``,
so the latency of an uncontended call is ``10 + B`` cycles from its
acceptance, and ``11 + B`` from the first cycle in which it is offered to an
idle pipeline.

.. list-table:: Latency by call type
   :header-rows: 1

   * - Call
     - B
     - Latency
     - Bound
   * - hash lookup, miss in all four ways
     - 6
     - 16
     - 24
   * - array lookup
     - at most 6
     - at most 16
     - 24
   * - LPM lookup, four levels
     - 9
     - 19
     - 24

The word address is added in the second hash stage, so the route register
holds the final address and the crossbar only selects. The bank stage is
there for placement only. The crossbar's bank input register sits with the
holding registers that feed it, the bank's accept logic sits with the
bank's block RAMs, and without the stage the accept cycle's hazard compare
ran across the die. The stage empties in the cycle in which the bank takes
its call, and the crossbar sees it free when it is empty or being emptied.
Wrappers add no cycle. The bound leaves eight cycles for hash and array
lookups and five for LPM lookups, or one fewer each when counted from the
first offer.

Request ports
~~~~~~~~~~~~~

A port has no register for the call. The caller's output register holds it,
and the caller must keep ``req_valid`` high and ``req_call`` unchanged until
``req_ready`` is high, because the pipeline selects the call a cycle before
it takes it. Each port has a four-bit slot counter, a five-bit count of
outstanding calls and a ``taken`` flop. A call is outstanding from its
acceptance until its result is taken at the port. The port offers its call
to the arbitration while the engine is ready, fewer than 16 calls are
outstanding and ``taken`` is low. The port accepts the call in the cycle in
which the mix stage takes it, and ``taken`` carries that acceptance to
``req_ready`` in the next cycle. The grant follows the crossbar and the
pipeline's stall, and the callers are placed away from the pipelines, so
the grant reaches them from a flop. The caller still holds the accepted call
in the ``req_ready`` cycle, which is why ``taken`` masks the port then.
A port is not eligible while its own call waits in the select stage or
while ``taken`` is high, so it gets at most one call every third cycle.
With one sequencer call of a group between select and crossbar at a time,
a pipeline then takes at most 1/3 + 1/4 = 7/12 of a call a cycle, which is
far above the engine's rate targets.

Slots are taken in issue order, and the port's results are released in slot
order. The outstanding count keeps a new call from reusing a slot whose
result has not yet been taken.

Sixteen slots cover the latency. At one call every third cycle and 16
cycles of latency, an uncontended port holds about six calls at once.

Hash pipelines
~~~~~~~~~~~~~~

Pipeline ``g`` serves ports ``g``, ``4+g``, ``8+g`` and ``12+g``. The packet
port ``g`` wins whenever it offers an eligible call, unless it has won three
times in a row while a sequencer port was eligible. It is then masked until a
sequencer port wins. The run of three lets the calls of a minimum-size frame
through together. The three sequencer ports share the remaining cycles in
round robin, and the pointer moves only when a sequencer port wins. The run
count, the mask and a one-hot flag for the port whose call waits in the
select stage are flops loaded with the select stage, so every port's
eligibility is a single gate after its ``port_valid``.

The select and mix stages move together. The route register empties straight
into the crossbar, and the stages behind it advance whenever the mix stage is
empty, the route register is empty, the crossbar grants its call in the same
cycle, or it holds a sequencer call. A pipeline whose route register holds a
packet call that waits on its bank pair stops at once. Its four ports then
stop being granted, and their callers keep their calls.

The grant arrives late in the cycle, and the mix, route and park registers
each carry about 300 bits. Each of the three is therefore loaded in five
slices, and every slice has its own copy of the mix, route, park and
sequencer state flops, from which it forms its own enable. An enable net then
reaches about 64 flip-flops, and the grant itself reaches only the small
logic of the copies. A route or park load needs a call in the mix stage or in
the park register, which keeps the clock gate open, so those enables leave
the gate's enable out. The copies carry the keep attribute, because synthesis
would otherwise merge them, and in simulation every copy is compared with its
original.

Park register
~~~~~~~~~~~~~

Each pipeline has one park register for a sequencer call. A sequencer call
in the route register that is not granted while a call waits behind it in
the mix stage moves into the park register in that cycle, and the mix call
takes its place. The parked call keeps its word address. It goes back into
the route register in a cycle in which the mix stage is empty and the route
register is empty or granted, so a packet call always goes ahead of it. With
the mix stage empty, an ungranted sequencer call simply stays in the route
register.

A pipeline lets only one sequencer call in at a time. The three sequencer
ports take no part in the arbitration from the cycle after one of them wins
until the crossbar grants that call. The call can therefore never find the
park register full, and the rule keeps the order of each port, since a
port's next call cannot enter while its previous call is parked. Packet
calls never park, so they leave in their own order, and calls of different
ports need no order between them.

The gate caps a pipeline at one sequencer call every fourth cycle, which is
the cost of the park. Twelve sequencer ports together still get up to one
call a cycle. With all twelve offering LPM lookups on walker 0 in every
cycle, bank 0 takes about 0.25 calls a cycle and each packet port keeps its
full 3 calls per 33.6 cycles (see the ``packet_priority`` test).

The arbitration cycle reads the winner's descriptor, so only the map field
is selected from the four ports before the select stage. Of the descriptor
only type, key length, size and base (20 bits) are read. The select
registers hold the winner and these fields, not the call.

Each pipeline reads these fields from its own copy (``descriptor_copy``), a
16 x 20 table that is read in the same cycle as its index. The engine
register block keeps the full register for the bus read-back and exports a
narrow write port to the four copies, so 25 nets cross the die instead of
320.

.. list-table:: Descriptor write port of ``engine_regs``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``descriptor_write``
     - 1
     - a descriptor is written at the next ``clk_eng`` edge
   * - ``descriptor_index``
     - 4
     - map id of the write
   * - ``descriptor_fields``
     - 20
     - base, size, key length and type of the written value, from most
       significant down

The strobe is the register's own write condition qualified with
``bus_phase``. The divided edge is the ``clk_eng`` edge that ends a cycle
with ``bus_phase`` high, both for the latch gate of the ASIC model and for
the clock enable of the FPGA side. Every copy therefore changes at the same
edge and to the same value as the register, and a call selected in any cycle
reads the same descriptor in all four pipelines.

Each copy has its own ``clock_gate`` on ``clk_eng``, enabled by
``descriptor_write``. It must not sit behind the pipeline's gate, because that
gate is closed while the pipeline is idle and a write would be lost. The
latch of the ASIC gate is open while ``clk_eng`` is low, so the copy's clock
rises at the end of exactly the cycle in which the strobe is high, which is
the edge at which the register loads. On the FPGA the gate passes
``clk_eng`` through and its enable is the RAM's write enable, so the netlist
does the same as without the gate.

The table has no reset, so it maps to distributed RAM (five
``TRELLIS_DPR16X4`` a pipeline). A 16-bit mask beside it, cleared by
``cfg_rst_n`` and set by each write, reads an entry as zero until it has been
written since the device reset, which is what the register reads. A
simulation check in ``map_engine`` compares every entry of every copy, and
the fields that each pipeline reads at its read index, with the register in
every cycle from the first device reset on. It compares with ``!==``, so an
unknown bit in a copy is reported in the four-state run. A difference is
reported with ``$error``, which stops the Verilator testbenches and fails
``make top-xcheck`` through its log. The first hash
stage selects the winner's call from the four port inputs, and the key
select clears the bytes past the key length in the same LUTs. This select is
cut into four key slices of 32 bits and five slices of 28 bits for the other
fields, each driven by its own copy of the winner register, so no select net
has more than about 64 loads.

The key is masked to the map's key length and hashed only for hash maps. The
hash is split after ``c = a + rotl(b, 5) + map``, which leaves the two
additions of that sum in the first stage, and the third with the word
address adder in the second. In simulation the pipeline compares its split
result with ``key_hash`` of ``engine_pkg`` for every hash call.

.. list-table:: Routing by map type
   :header-rows: 1

   * - Map type
     - Bank
     - Word
     - Lane
     - Digest
     - Operations taken
   * - hash
     - ``h[2:0]``
     - ``base`` with bits 1:0 cleared, plus 4 times the bucket
     - 0
     - ``h[31:16]``
     - 0 to 6 and 9 to 15
   * - array
     - ``i[2:0]``
     - ``base + i[13:4]``
     - ``i[3]``
     - key bits 15:0
     - 0 to 3, 5, 6 and 9 to 15, with ``i`` below ``2^(size + 4)``
   * - LPM
     - 0, or 4 when size bit 0 is set
     - ``base`` with bits 4:0 cleared
     - 0
     - key bits 15:0
     - 7 and 8
   * - none
     - 0
     - 0
     - 0
     - key bits 15:0
     - none

A call whose operation is not taken by its map type is a bad call. It is
sent to bank 0 with word 0 and lane 0 and the ``bad`` bit set, so its accept
event shows bucket 0. Its port, slot, operation, map and digest are kept.

The specification leaves three points open, and we settled them as follows:

- A hash size above 8 is taken as 8 and an array size above 10 as 10. Larger
  regions would not fit a bank, and clamping keeps such a descriptor usable.
- The key reaches the bank masked for hash maps and unchanged for array and
  LPM maps, which use only key bits 31:0.
- The digest of a call to a map of type none is key bits 15:0.

Each pipeline has its own clock gate, enabled while any of its four ports
offers a call or any of its registers, the park register included, holds one.

Port wait
~~~~~~~~~

A port's wait runs from the first cycle in which it offers a call to the
cycle in which it accepts it. The other ports of its group can have calls
accepted during the wait, up to the limits below. A held pipeline accepts no
call at all, so the counts hold however long the banks hold it. The cycle
limits apply where the route register has not waited for the crossbar during
the wait nor in the 16 cycles before it.

.. list-table:: Longest wait of a port
   :header-rows: 1

   * - Port
     - Calls of other ports accepted
     - Cycles, route register never waiting
   * - packet
     - 2
     - 1
   * - sequencer
     - 12
     - 15

A packet port can find one call in the select stage at its first offer and a
run limit that a sequencer win must end. A sequencer port can find one call
in the select stage and two other sequencer ports ahead of it in the round
robin, and each of the three sequencer wins up to its own can follow three
packet wins. This gives 1 + 2 + 3 x 3 = 12.

Where the route register never waits, a sequencer call leaves the pipeline
three cycles after it wins, so the sequencer gate lets a sequencer port win
at most every fourth cycle. A packet win can put the next sequencer win off
by one cycle, because the packet port is not eligible in the cycle after it
wins. Three sequencer wins therefore come at most 4, 9 and 14 cycles after the
first offer, and the call is accepted a cycle later. Between two such
sequencer wins the packet port, which wins at most every third cycle, wins
at most twice. It never reaches its run limit, and its call is selected in
the cycle of its offer.

The run limit also bounds the stay of a parked call. Once it masks the packet
port, and with the sequencer gate closed, no call enters the pipeline, the
mix stage empties and the parked call returns to the route register. Without
the limit, a packet port that offered in every cycle kept the mix stage full
behind a held packet call, so the parked call never returned and the gate
stayed closed to the group's three sequencer ports (``port_wait`` test).

In simulation each pipeline counts, for every port, the calls of the other
ports accepted during its wait, and reports with ``$error`` when the count
passes the table. It counts the cycles of the wait as well and checks them
where the route register has not waited for the crossbar in the 16 cycles
before the first offer nor since.

Request crossbar
~~~~~~~~~~~~~~~~

Banks ``2q`` and ``2q+1`` form pair ``q``. Each pair has two holding
registers, used in turn, loaded with the call of the pipeline that wins the
pair.

A pair is open when the holding register that takes the next call is empty
at the start of the cycle. The open state is therefore a register, and a
bank's ``in_ready`` never reaches the pipelines' stall or a port's
``req_ready``. The oldest held call moves into its bank input register when
that register is empty or the bank takes the register's call. An open pair
grants one of the route registers addressed to it, in round robin over the
pipelines, and the holding register loads the winner's call and its word
address. Each holding register has two flags, set on a grant, that say
whether it is full and which bank of the pair its call is for, so the bank
column load never waits for the held call. A pipeline requests a pair with a
one-hot pair flag that it loads together with its route register, so the
crossbar decodes no bank number. The round robin forms a one-hot grant for
each pipeline directly from the four requests and the pointer, and the
holding register's select is taken from the requests, so the pair state
reaches only its load enable.

The 305-bit call of each pair is cut into ten slices of 30 or 31 bits. Each
slice has its own copy of the pointer and of the holding register state (full
and bank flags, write and read entry) and its own round robin. It therefore
forms its own select, holding register enables, read select and bank input
register enables, and none of these nets has more than about 64 loads. A bank's
``in_ready`` reaches the ten slices of its pair and the bank's valid bit. A pair passes one call a cycle, so a bank that
takes a call every cycle (a chain of atomics on one entry) is fed at full
rate. The bank input register's call has no reset, only its valid bit.

A call held for a busy bank also holds back the calls for the other bank of
its pair, and a pipeline whose route register holds a packet call for a
closed pair holds the calls behind it. The banks' call tables absorb short
bursts, so this is rare at the specified loads. At full offer on every port,
``make engine-rates`` gives 2.47 calls a cycle on uniform keys and 1.85 with
the hot key. Without the park register and its sequencer gate an earlier bank
RTL gave 2.57 and 1.87. We put the difference down to the cap of one
sequencer call every fourth cycle per pipeline.

Return crossbar
~~~~~~~~~~~~~~~

Each bank output queue drains into a stage register of the crossbar, and
from there into a four-entry return queue. The eight return queues sit
together beside the lanes, while the banks are spread over the die, so the
stage register takes the long route from the bank in a cycle of its own. The
bank is paced by credits. Its ``out_ready`` is high while its credit count is
above zero, the count falls when the bank hands over a result and rises in
the cycle after the result leaves its return queue. The count starts at four,
the queue depth, so no result is ever refused, and neither the lane
arbitration nor a queue pop reaches back to a bank in the same cycle.

Every staged result is written at the tail of its return queue. While the
queue is empty the stage itself is the head, so an uncontended result goes
from the stage straight into the lane register and its entry is freed in the
same cycle. A result holds its credit for at least three cycles (stage, pop,
registered return), so four credits keep a bank at one result a cycle with
one cycle of lane contention to spare.

Each lane takes the head of one queue a cycle, in round robin over the banks
whose head result belongs to the lane (result port bits 1:0). A bank's
results for one lane leave in the order of its output queue. The head's lane
(one-hot), its entry and the empty flag are flops with both next values formed
before the pop, so a request is a single LUT and the loop from the head
through the round robin and back to the queue state stays among the queues.
The head word is a one-hot AND-OR of the four entries and the stage. Each
half of the entries is written through its own copy of the write pointer.

The lane register always loads, because every result has a reserved slot in
its reorder buffer. It is a one-hot AND-OR of the eight heads. Every lane has
two copies of its round robin, each with its own pointer and its own copy of
the head state, and each copy drives the selects of one half of the word, so
no select net has more than about 50 loads. Copy 0 also pops the queues. The
lane registers also drive ``lane_valid`` and ``lane_result``.

Reorder buffers
~~~~~~~~~~~~~~~

Each lane has a reorder buffer for its four ports, with a 512 x 72 result
store (status in bits 66:64, value in bits 63:0, address ``{port[3:2],
slot}``) and a done bit for each of its 64 slots. A result from the lane
register is written to the store and marks its slot done.

Every cycle the buffer releases at most one result. A port is eligible when
the slot at its head is done and its output can hold everything already on
the way. Eligible ports are served in round robin. The store is read, the
slot is cleared and the port's head moves on, and in the next cycle the read
data goes to the port's output register or to the spare register behind it.
The port output register drives ``rsp_valid``, ``rsp_status`` and
``rsp_value``.

A release is started only when the output register and spare together have
room for it, counting a read still in flight for that port. ``rsp_ready`` is
not known a cycle ahead, so this rule costs rate on a port that takes a
result every cycle. Such a port gets two results every three cycles, and a
lane still releases one result a cycle when two or more of its ports have
results waiting.

Back-pressure
~~~~~~~~~~~~~

- A port whose ``rsp_ready`` stays low keeps its results in the reorder
  buffer. Once 16 calls are outstanding its ``req_ready`` falls. No other
  port is held, because the lane and the store never refuse a result.
- A bank that does not take calls holds its bank input register and, through
  the crossbar, the holding register of its pair and the route register of
  every pipeline with a call for that pair. A sequencer call among them moves
  into its pipeline's park register once a call waits behind it.
- A bank without credit holds its output queue, which the bank accounts for
  when it accepts calls.

Resets and clocks
~~~~~~~~~~~~~~~~~

The engine reset clears every valid bit, slot counter, outstanding count,
done bit and round-robin pointer, and the calls and results in flight are
lost. ``ready`` is the registered AND of the banks' ``clear_done``, and every
``req_ready`` is low until it is set. The descriptors and the written masks
of their copies are cleared only by the device reset. The request ports,
crossbars and reorder buffers run on ``clk_eng`` without a gate. The
descriptor copies inside the hash pipelines have gates of their own, which
open only for a descriptor write.

Resources
~~~~~~~~~

The data path outside the banks uses 8 EBR, two PDPW16KD for the result
store of each reorder buffer. The store is 72 bits by 512 words, of which 64
words are used.

Its LUTs are set mainly by the multiplexers, and its flip-flops by the
registers that carry a whole call. An earlier form kept a call in one of
four registers that were zero unless chosen and merged them with an OR,
which saves multiplexer LUTs but needs four times the flip-flops. With about
11,000 more flip-flops in the front end, nextpnr could not legalize a
placement of the whole image (``runs/first_pnr.md``). The data path now
keeps one register per call position and selects with the ``mux4``,
``mux4_masked`` and ``onehot_mux`` wrappers.

- The request ports have no call register. The hash pipeline selects the
  winner's call from the four callers' output registers (268 bits with the
  slot), two LUT4 a bit. The key bits use ``mux4_masked``, whose fourth LUT
  input clears a byte past the key length, so the key mask costs no LUT.
- The descriptor read of each pipeline is its own copy in five
  ``TRELLIS_DPR16X4`` and a 16-bit written mask. The sixteen-way select of
  20 bits (``mux16``, eight LUT4 a bit) that read the broadcast descriptors
  is gone.
- Each bank pair of the crossbar has two 305-bit holding registers, loaded
  through a four-way select of the route registers (about 610 LUT4 a pair),
  and a two-way select in front of its bank input registers. The copies of
  the pair state in its ten slices add about 220 LUT4 a pair.
- The route register of each pipeline loads either from the mix stage or from
  the park register, a two-way multiplexer of about 300 LUTs. The park
  register itself is about 300 flip-flops.
- Each return queue has four 99-bit entries and a stage register, and its
  head is a one-hot select of the five (``onehot_mux``, three LUT4 a bit).
  Each lane selects a 99-bit result from the eight heads, five LUT4 a bit.
  The queues beside the lanes cost about 2,700 LUT4 and 2,900 flip-flops
  more than the two-entry queues at the banks with an eight-way ``mux8``
  select that they replace.

.. list-table:: Synthesis of each unit alone (synth_ecp5 -nowidelut)
   :header-rows: 1

   * - Unit
     - Count
     - LUT4 each
     - PFUMX each
     - CCU2C each
     - Flip-flops each
     - EBR each
   * - hash_pipeline
     - 4
     - 1,175
     - 268
     - 34
     - 1,010
     - 0
   * - request_crossbar
     - 1
     - 4,703
     - 1,220
     - 0
     - 5,248
     - 0
   * - return_crossbar
     - 1
     - 5,459
     - 0
     - 0
     - 4,888
     - 0
   * - reorder_buffer
     - 4
     - 561
     - 0
     - 0
     - 629
     - 2
   * - engine_regs
     - 1
     - 395
     - 0
     - 32
     - 419
     - 0

Each hash pipeline also has five TRELLIS_DPR16X4 for its descriptor copy.
The units add up to about 17,500 LUT4 and 17,110 flip-flops. With the
sixteen-way descriptor select instead of the copies, each hash pipeline took
1,292 LUT4, 348 PFUMX, 60 L6MUX21 and 994 flip-flops (at fd041f4), and the
units about 17,970 LUT4 and 17,050 flip-flops. Before the select copies and
the return queues beside the lanes they took about 14,260 LUT4 and 13,700
flip-flops, and the form with merged registers and port input registers
about 12,360 LUT4 and 24,820 flip-flops. Each unit was read with
``read_slang -DFPGA_MACROS -DSYNTHESIS`` together with the primitive
declarations of ``build/cells/ecp5_blackboxes.v`` and synthesized with
``synth_ecp5 -nowidelut``, the hash_pipeline and engine_regs rows at commit
698ccdf and the two crossbar rows at 7bdd890. The timing of these units is
in the engine's out-of-context run record, which predates the descriptor
copies.

Cost of the descriptor copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copies pay on the FPGA and cost more on the ASIC. The register in
``engine_regs`` keeps its 320 bits for the bus read-back, and each of the four
copies adds 16 x 20 bits beside it. On the FPGA these bits sit in LUT RAM,
whose read port replaces the sixteen-way select of each pipeline. The ASIC
has no LUT RAM, so the copies become flops, and each copy still needs its own
sixteen-way select of 20 bits (the logic that ``mux16`` was) and a write
decoder. The ASIC therefore saves wires and no logic.

.. list-table:: Four descriptor copies against the broadcast register
   :header-rows: 1

   * - Item
     - FPGA
     - ASIC
   * - Copy storage
     - 20 ``TRELLIS_DPR16X4`` more
     - 1,280 flops more
   * - Written masks
     - 64 flip-flops more
     - 64 flops more
   * - Read select in each pipeline
     - the RAM's read port, in place of a sixteen-way select of 20 bits
     - a sixteen-way select of 20 bits, as before
   * - Write decode in each copy
     - inside the RAM
     - a decoder of 16, added
   * - Nets from ``engine_regs`` to the pipelines
     - 25 in place of 320
     - 25 in place of 320
   * - Clock of the copy
     - ``clk_eng``, with ``descriptor_write`` as the write enable
     - the copy's own gated clock, which rises only at a write

On the FPGA each hash pipeline alone took 117 LUT4, 80 PFUMX and 60 L6MUX21
fewer and five ``TRELLIS_DPR16X4`` and 16 flip-flops more (the synthesis
above, 698ccdf against fd041f4), so the four save 468 LUT4, 320 PFUMX and 240
L6MUX21. On the ASIC the 1,344 added flops are clocked only at a descriptor
write, through the copy's own gate.

With that gate (commit 8f054f2) the synthesis of ``hash_pipeline`` alone
described above gives 1,170 LUT4, and its other counts are those of the
table. The gate changes no logic on the FPGA. Yosys proves the FPGA side of
``descriptor_copy`` at 8f054f2 equal to the form without the gate (``proc``,
``flatten`` and ``memory_map`` of both, then ``equiv_make``, ``equiv_simple
-seq 2``, ``equiv_induct`` and ``equiv_status -assert``, 356 of 356 cells
proven), so the five LUT4 fewer come from the mapping of the same logic.
