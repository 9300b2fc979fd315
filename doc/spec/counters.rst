Event counters
--------------

The event counters sit in ``event_counters`` beside ``engine_regs`` in
``map_engine``. Every event leaves the unit that sees it as a one-bit strobe
from a flop of that unit, and the strobe wires run to the counter block.
No counter and no read select is placed in a bank, a hash pipeline or a
crossbar, and no call gains a cycle. The register page gives the counter
index, the counting rules and the resets. This section gives the signals
behind them and the cost.

Strobes
~~~~~~~

Each strobe flop loads its event condition at the end of the cycle in which
the event happens. The conditions are taken from signals that already
exist, so the only change inside a unit is one more load on each of these
signals. Every strobe flop runs on the ungated ``clk`` and is cleared by
the reset of its unit. The request port strobes are cleared by the engine
reset ``rst_n`` itself, because a caller may offer a call in the first
cycle after ``rst_n`` rises, one cycle before the ports' own reset copy is
released. In the other units no event can happen in that cycle.

.. list-table:: Strobe sources
   :header-rows: 1

   * - Counter
     - Unit and strobe flop
     - Loaded from
   * - ``PORT_ACCEPTED[p]``
     - ``map_engine`` request port ``p``, ``port_accepted[p]``
     - ``req_ready[p]`` (the ``taken`` flop)
   * - ``PORT_WAITING[p]``
     - ``map_engine`` request port ``p``, ``port_waiting[p]``
     - ``req_valid[p] && !req_ready[p]``
   * - ``BANK_ACCEPTED[b]``
     - ``bank_controller``, ``accept_strobe``
     - ``accept`` (``in_valid && in_ready``, the accept cycle of the bank
       pipeline)
   * - ``BANK_PARKED[b]``
     - ``bank_controller``, ``park_strobe``
     - ``accept && chained``, a hash or array call whose bucket matches a
       held tail
   * - ``BANK_WAITING[b]``
     - ``bank_controller``, ``wait_strobe``
     - ``in_valid && !in_ready`` at the controller, behind the bank stage
   * - ``RESULT_HELD[p]``
     - ``reorder_buffer`` of lane ``p mod 4``, ``held_strobe[p / 4]``
     - see below
   * - ``WALKS[w]``
     - ``lpm_walker`` of bank ``4w``, ``walk_strobe``
     - ``start``
   * - ``NODE_READS[w]``
     - ``lpm_walker`` of bank ``4w``, ``node_read_strobe``
     - ``read_valid``
   * - ``ENGINE_RESETS``
     - ``event_counters``, ``release_strobe``
     - first edge with ``rst_n`` high (see Counter block)
   * - ``CYCLE_LOW``, ``CYCLE_HIGH``
     - ``event_counters``, ``cycle_strobe``
     - constant one, cleared by ``cfg_rst_n``

A chained call is counted as parked even when it follows its predecessor
at once, because the bank writes it as park new all the same. Bad calls,
walks and fences never join a chain and are never counted as parked. A node
read served from the write-back register (``read_forwarded``) is a node
read all the same, although the macro stays idle.

``req_ready`` is the ``taken`` flop, one cycle after the grant, and the
caller still holds the call in that cycle. An uncontended call is offered in
cycle -1 and granted in cycle 0, so it adds two cycles to ``PORT_WAITING``
and one to ``PORT_ACCEPTED``. The port waits longer when its pipeline serves
another port or its bank pair back-pressures.

A reorder buffer holds a result of port ``p`` while the port's oldest
undelivered result has not arrived when all of the following hold in the
cycle (``j`` is the port's place in its lane):

- some ``done`` bit of the port is set,
- the ``done`` bit at the port's ``head`` is clear,
- the output register of the port is empty (``rsp_valid[p]`` low),
- no store read for the port lands in that cycle (``read_valid`` with
  ``read_port == j``).

The output register, and a read that lands, always carry the port's oldest
undelivered result, so a full output register that waits on ``rsp_ready``
is not counted. The condition uses only flops of the reorder buffer.

Counter block
~~~~~~~~~~~~~

The block runs on ``clk`` and is reset by ``cfg_rst_n`` only. It holds the
cycle count (64 bits) and the engine reset count (32 bits) in flip-flops,
and the 76 event counts (indices 16 to 91) in two SRAMs of the
``sram_1r1w_512x36`` wrapper: the live counts and the snapshot counts, at
the address of the counter index. Indices 3 to 15 and 92 to 127 have no
counter and read as zero.

Each event has a 7-bit accumulator that adds its strobe in every cycle. A
one-hot turn goes round the 76 events, one step at every edge except a
snapshot edge. The edge at which an event has its turn (the flush edge
``F``) registers its accumulator for the flush and restarts the
accumulator from the strobe at ``F``, and the live SRAM registers the read
of its count. At ``F + 1`` the count read and the accumulator are
registered, and at ``F + 2`` the sum is written back to the live SRAM. The
next read of the same count comes a whole turn later, 76 or more edges
after ``F``. The turn comes round at least every 77 edges, so an
accumulator holds at most 77 strobes and never wraps. A simulation check in
the RTL fails on a strobe into a full accumulator.

The value of a counter at an edge is its live count, plus any flush in
flight, plus its accumulator: the same value as a 32-bit counter that adds
its strobe at every edge. An event therefore counts at the second edge
after its cycle, and a snapshot copied at edge ``E`` holds the events of
every cycle that ended at edge ``E - 2`` or earlier. ``CYCLE`` and
``ENGINE_RESETS`` follow the same rule.

After the device reset the first round of the turn writes zero plus the
accumulator under every live count and zero under every snapshot count, so
the SRAMs need no reset. This clear round ends 78 cycles after the first
edge that finds ``cfg_rst_n`` high.

The engine reset clears ``engine_started`` and ``release_strobe``.
``release_strobe`` loads ``!engine_started``, so it is high for one cycle
after the first edge that finds ``rst_n`` high. ``cfg_rst_n`` and ``rst_n``
are released at the same edge by the shell's synchronizers, so the first
release after the device reset is counted and ``ENGINE_RESETS`` reads 1 once
the engine runs.

An engine reset on its own comes from a ``clk_eng`` flop of the shell
status block, so ``rst_n`` and every strobe fall early in a cycle and the
counters see a settled strobe at the next edge. Every other source of the
engine reset also asserts the device reset, which clears the counters
themselves.

Snapshot and read path
~~~~~~~~~~~~~~~~~~~~~~

``engine_regs`` decodes the SNAPSHOT write like a descriptor write and
qualifies it with ``bus_phase``, so ``snapshot_write`` is high in the
``clk_eng`` cycle that ends at the divided edge of the access. At that edge
every accumulator moves into its snapshot part and sets its pending flag,
the accumulator restarts from the strobe of that edge, and the cycle and
engine reset counts are copied into their snapshot flops. The turn does not
step at a snapshot edge. The values of the snapshot are therefore fixed at
that one edge, as the issue of a copy in one cycle requires, and the copy
into the snapshot SRAM follows: when a pending event has its turn, the
flush adds the snapshot part to the count read, writes that sum to the
snapshot SRAM, and writes it with the accumulator to the live SRAM.

``busy`` is high during the clear round and from the snapshot edge until
the last pending event has been written, 78 edges after the snapshot edge.
While it is high, ``engine_regs`` does not carry out a SNAPSHOT write or a
read of the counter page: the access waits, as it waits during the engine
reset, and the requester keeps ``bus_req`` high. A SNAPSHOT write held over
the copy is carried out 80 cycles after the previous snapshot edge, at the
first divided edge after ``busy`` falls. A simulation check in the RTL fails
on a snapshot while ``busy`` is high.

The snapshot SRAM registers ``bus_addr[8:2]`` as its read address in every
cycle with ``busy`` low, and the block raises ``read_valid`` while the
registered index equals the present one and no copy is going round. A read
of the counter page is carried out only at a divided edge with
``read_valid`` high, so it takes at most one divided cycle more than a
register read when the address has just been raised. The read data pass
from the SRAM through a select of the cycle, engine reset and SRAM words to
``bus_rdata``, a path of one ``clk_eng`` cycle.

``bus_addr`` is 10 bits wide. Bit 9 selects the counter page, and bits 8:2
are the counter index. Below ``0x200``, bits 8:6 select a page of 16
registers as before, so the descriptors stay at ``0x40`` and ``0x80`` to
``0x1FC`` read as zero. The host bridge decodes the engine at ``0x0000`` to
``0x03FF``.

Cost
~~~~

The block holds 76 accumulators of 7 bits and their 76 snapshot parts, 76
pending flags, the one-hot turn of 76 flops, the flush pipeline, the cycle
and engine reset counts with their snapshots (192 flip-flops), and three
strobe flops of its own. The units hold the other 76 strobe flops. An
accumulator is a carry chain of four ``CCU2C`` cells, the snapshot part is a
clock enable, and the turn select is built from the ``mux16`` wrapper.

.. list-table:: Synthesis of ``event_counters`` alone (``synth_ecp5 -nowidelut``)
   :header-rows: 1

   * - Cell
     - With the counts in flip-flops
     - With the counts in block RAM
   * - ``CCU2C``
     - 1,264
     - 391
   * - ``LUT4``
     - 1,477
     - 948
   * - ``PFUMX``, ``L6MUX21``
     - 704, 512
     - 300, 225
   * - ``TRELLIS_FF``
     - 5,059
     - 1,501
   * - ``PDPW16KD``
     - 0
     - 2

Counting each ``CCU2C`` as two LUTs, the block takes 1,730 LUTs against
4,005 with the counts in flip-flops. The first form of the block, with 79
counters of 32 bits and as many snapshot registers, placed at a wirelength
16 to 23 % above release 2.0 and did not route within the flow's limit on
any seed (``runs/bench_kit_pnr.md``); the form above replaced it.

.. list-table:: Whole image against release 2.0 (``make synth`` at d2a8bc2; packed cells from the placement log of seed 4)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Bench kit, counts in flip-flops (55413e8)
     - Bench kit, counts in block RAM (d2a8bc2)
   * - LUTs (``CCU2C`` as two)
     - 60,106
     - 66,754
     - 64,443
   * - flip-flops
     - 46,577
     - 52,999
     - 49,441
   * - block RAMs
     - 183
     - 183
     - 185
   * - packed logic cells (``TRELLIS_COMB`` of 83,640)
     - 61,328 (73.3 %)
     - 68,344 (81.7 %)
     - 66,057 (79.0 %)

The plan allowed the counters about 4,200 LUTs and 5,000 flip-flops. The
block in block RAM takes 1,730 LUTs, 1,501 flip-flops and two block RAMs,
and the units' strobes 76 flip-flops. The rest of the growth over release
2.0 is the other parts of the bench kit (marker records, frame number
source and identification, management master, build identification). The
LUT counts vary by about 100 from run to run in units whose RTL did not
change, because the mapping varies.

Timing
~~~~~~

A strobe flop is one more load on a signal that already exists, and no
existing path passes through it. We placed and routed the bank controller
alone (``nextpnr-ecp5 --out-of-context`` at 66.7 MHz, one thread, seeds 1
and 2) without and with the strobes. The worst accept path (chain match
register to the follower register) has the same logic delay in every run.
The worst forwarding path (write-back register onwards) has the same logic
delay in three runs. In bank 0, seed 1, it ends at another flop with the
strobes (1.78 ns of logic over 8 cells before, 1.91 ns over 7 after), as
the placement picks it.

.. list-table:: Bank controller out of context, without and with the strobes (ns, logic in parentheses)
   :header-rows: 1

   * - Bank, seed
     - Fmax (MHz)
     - Accept path
     - Forwarding path
   * - 0, 1
     - 78.43, 80.95
     - 9.35 (2.01), 9.13 (2.01)
     - 8.68 (1.78), 8.33 (1.91)
   * - 0, 2
     - 76.38, 75.46
     - 9.46 (2.01), 8.63 (2.01)
     - 8.63 (1.91), 7.80 (1.91)
   * - 1, 1
     - 78.38, 78.41
     - 9.56 (2.19), 9.51 (2.19)
     - 8.46 (1.96), 8.55 (1.96)
   * - 1, 2
     - 79.03, 79.83
     - 9.52 (2.19), 9.02 (2.19)
     - 8.70 (1.96), 8.41 (1.96)

With a flop on every port of the bank (the ring form, which times the
paths from and to the ports as well), the accept path is 9.40 to 10.23 ns
against 9.73 to 10.20 ns without the strobes, and the forwarding path 7.71
to 8.36 ns against 7.77 to 8.97 ns. In the synthesized netlists the
longest chain from a ``tail`` flop to ``follow_any`` is 10 cells deep
without the strobes, and 9 (bank 0) or 10 (bank 1) with them, counting each
``LUT4`` and call-table read.

The hash pipeline and the request crossbar are unchanged. The counter block
alone (``make ooc-units OOC_UNITS=counters``, seeds 1 and 2, both forms)
runs at 133.2 MHz. Its worst path, 7.40 to 7.51 ns, runs from a block RAM
read to the flush register (5.42 ns of logic), and the ring form's output
leg from the snapshot block RAM is 5.62 to 5.74 ns. The whole image with the
counters in block RAM has been placed but not routed, so the strobes and the
read path are not yet timed in place.
