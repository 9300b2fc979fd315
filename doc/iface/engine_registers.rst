Engine registers
----------------

The engine register block sits on the divide-by-two register clock and answers
the bus of ``map_engine``. Registers are 32 bits wide at word-aligned byte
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
   * - 0x40 + 4m
     - DESC[m]
     - RW
     - 0
     - descriptor of map ``m`` (m = 0 to 15) in the format of the
       specification's descriptor table. Reserved bits are not stored and
       read as zero

Resets
~~~~~~

ID, STATUS, CYCLE and CALLS are cleared by the engine reset ``rst_n``. The
descriptors are cleared only by the device reset ``cfg_rst_n``, so the maps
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
