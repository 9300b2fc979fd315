Engine registers
----------------

The engine register block sits on the divide-by-two register clock and answers
the bus of ``map_engine`` at ``0x0000`` to ``0x03FF``. Registers are 32 bits wide at word-aligned byte
offsets, and ``bus_addr[1:0]`` is ignored. A read of an offset that is not
listed returns zero, and a write to it or to a read-only register is
acknowledged and has no effect.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x4D415045
     - constant that identifies the engine block
   * - 0x04
     - STATUS
     - RO
     - 0
     - bit 0 ready, set once every bank has finished its clear. Other bits
       read as zero
   * - 0x08
     - CYCLE
     - RO
     - 0
     - engine cycles since the engine reset ended, wrapping at 2^32
   * - 0x0C
     - CALLS
     - RO
     - 0
     - results taken at all sixteen result ports since the engine reset
       ended, wrapping at 2^32
   * - 0x10
     - SNAPSHOT
     - WO
     -
     - any write copies every event counter into its snapshot register
       (*Event counters*). Reads as zero
   * - 0x40 + 4m
     - DESC[m]
     - RW
     - 0
     - descriptor of map ``m`` (m = 0 to 15) in the format of the
       specification's descriptor table. Reserved bits are not stored and
       read as zero
   * - 0x200 + 4i
     - COUNT[i]
     - RO
     - 0
     - snapshot of event counter ``i`` (i = 0 to 127, *Event counters*)

Resets
~~~~~~

ID, STATUS, CYCLE and CALLS are cleared by the engine reset ``rst_n``. The
descriptors, the event counters and their snapshots are cleared only by the
device reset ``cfg_rst_n``, so the maps
keep their layout over an engine reset while the banks clear their words.
The bus does not acknowledge an access while ``rst_n`` is low, nor in the
first divided cycle after it is released. An access held over that time is
carried out afterwards.

Bus timing
~~~~~~~~~~

The block samples ``bus_req`` on every divided clock edge, which falls at the
end of a ``clk_eng`` cycle with ``bus_phase`` high. An access is carried out
at the first such edge that finds ``bus_req`` high and ``bus_ack`` low.
``bus_ack`` and, for a read, ``bus_rdata`` are then high for one divided
cycle (two ``clk_eng`` cycles). The requester samples ``bus_ack`` in the cycle
with ``bus_phase`` high and drops ``bus_req`` after it. An access therefore
takes four ``clk_eng`` cycles when the request is raised just before a
divided edge, and back-to-back accesses run at one every four cycles.

Two accesses of the event counters wait longer (*Event counters*): a
SNAPSHOT write and a read of the counter page are not carried out while a
counter copy is going round, and a read of the counter page is carried out
at the first or the second divided edge after its address is raised. The
requester keeps ``bus_req`` high until ``bus_ack``.

Counters
~~~~~~~~

CYCLE and CALLS count on ``clk_eng`` and are sampled at the divided edge of
the read. A rate is taken from two reads of each counter over a long window,
because the two counters of one snapshot are read four or more cycles apart.
CALLS adds up to sixteen results a cycle.

Descriptor changes
~~~~~~~~~~~~~~~~~~

The hash pipelines read the descriptors in every cycle. Each reads its own
copy of the used fields, and every copy takes a write at the same
``clk_eng`` edge as the register, so a write reaches all four pipelines
together and a read-back returns what they use. A descriptor may be
written only while no call to its map is in flight, from the first cycle in
which the call is offered at a request port until its result is taken. A
pipeline reads the descriptor when it selects a call, at least one cycle
before the port accepts it. Every call reads the whole descriptor in one
cycle, but a call in flight across such a write can be routed with either the
old or the new descriptor, and the outcome is then undefined. The engine does
not detect this.

Event counters
~~~~~~~~~~~~~~

The event counter block sits beside the register block on ``clk_eng`` and is
reset by the device reset only, so an engine reset neither clears nor stops
it. Each counter is 32 bits and wraps, except the cycle count, which is 64
bits. The host reads only the snapshot registers. A write to ``SNAPSHOT`` is
carried out at a divided edge, and the snapshot holds the value of every
counter at that same ``clk_eng`` edge, so one set of reads is consistent.

The counts are kept in block RAM and written into the snapshot in turn
after that edge, which takes 78 cycles. During this copy, and during the
clear that takes 78 cycles after the device reset ends, a SNAPSHOT write or
a read of the counter page waits. A SNAPSHOT write held over a copy is
therefore carried out 80 cycles after the previous one, and a read just
after a SNAPSHOT write is acknowledged about 80 cycles after it. Host
accesses wait for the acknowledgement up to the bus timeout of the host
bridge, 4,096 ``clk_eng`` cycles.

.. list-table:: Counter index
   :header-rows: 1

   * - Index ``i``
     - Name
     - Counts
   * - 0, 1
     - ``CYCLE_LOW``, ``CYCLE_HIGH``
     - ``clk_eng`` cycles since the device reset ended, bits 31:0 and 63:32
   * - 2
     - ``ENGINE_RESETS``
     - releases of the engine reset since the device reset ended
   * - 16 + p
     - ``PORT_ACCEPTED[p]``
     - cycles with ``req_ready[p]`` high (calls taken at request port p)
   * - 32 + p
     - ``PORT_WAITING[p]``
     - cycles with ``req_valid[p]`` high and ``req_ready[p]`` low
   * - 48 + b
     - ``BANK_ACCEPTED[b]``
     - calls taken by bank b from the request crossbar
   * - 56 + b
     - ``BANK_PARKED[b]``
     - calls taken by bank b that are parked as followers behind an earlier
       call in flight to the same key or bucket, counted once a call
   * - 64 + b
     - ``BANK_WAITING[b]``
     - cycles in which a call is offered at bank b's input and not taken
   * - 72 + p
     - ``RESULT_HELD[p]``
     - cycles in which the reorder buffer holds a result of port p while
       the result of the port's oldest undelivered call has not arrived
   * - 88 + w
     - ``WALKS[w]``
     - LPM walks started by walker w (w = 0, 1)
   * - 90 + w
     - ``NODE_READS[w]``
     - trie node reads issued by walker w
   * - others
     -
     - read as zero

Here p is a request port (0 to 15) and b a bank (0 to 7). Every event is
taken as a registered one-bit strobe from the unit that sees it, and the
counter adds the strobe one cycle later, so an event counts two edges after
the cycle in which it happened. A snapshot copied at edge ``E`` therefore
holds every event of the cycles that ended at edge ``E - 2`` or earlier, and
``CYCLE`` in the snapshot is the number of those cycles since the device
reset ended. A counter steps by at most one a cycle.

The engine reset clears the strobe flops, so no event is counted while the
engine reset is asserted. ``CYCLE`` goes on counting through it, and
``ENGINE_RESETS`` steps once at each release, the first release after the
device reset included, so it reads 1 once the engine has started. The bank
clear that follows an engine reset takes no call, so the bank and result
counters stay still, while ``PORT_WAITING`` counts every cycle in which a
caller already offers a call. A bus access is not acknowledged during the
engine reset, so no snapshot can be taken then.

The difference of two snapshots of a counter, modulo 2^32, is exact as
long as the difference of their ``CYCLE`` values is below 2^32 (85.9 s at
50 MHz). A host compares ``ENGINE_RESETS`` too, because an engine reset
between two snapshots changes how the calls of that interval were counted.
