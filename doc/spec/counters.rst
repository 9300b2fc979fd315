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

The block runs on ``clk`` and is reset by ``cfg_rst_n`` only. Each counter
adds its strobe in every cycle, so an event counts at the second edge after
its cycle, and a snapshot copied at edge ``E`` holds the events of every
cycle that ended at edge ``E - 2`` or earlier. The cycle count is one 64-bit
counter of ``cycle_strobe``, so ``CYCLE`` follows the same rule. Indices 3
to 15 and 92 to 127 have no counter and read as zero.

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
every counter is loaded into its snapshot register. The snapshot registers
change only at divided edges, so the read path from them to ``bus_rdata``
is a normal path of the divided register clock.

``bus_addr`` is 10 bits wide. Bit 9 selects the counter page, and bits 8:2
are the counter index, which ``event_counters`` uses to select a snapshot
(128 entries, 79 of them registers and the rest zero). Below ``0x200``,
bits 8:6 select a page of 16 registers as before, so the descriptors stay at
``0x40`` and ``0x80`` to ``0x1FC`` read as zero. The host bridge decodes the
engine at ``0x0000`` to ``0x03FF``.

Cost
~~~~

The block holds 79 counters of 32 bits (the cycle count as two) and as many
snapshot registers, 5,056 flip-flops, and three flops of its own strobes.
The units hold the other 76 strobe flops. A counter is a carry chain of 16
``CCU2C`` cells, and the snapshot load is a clock enable. Synthesis runs
without wide LUTs, so the read select is built from the ``mux16`` and
``mux8`` wrappers, which place the slice multiplexers by hand. It selects
among the 16 indices of a group first and then among the groups, which
takes the block's 1,477 ``LUT4``. With the select left to synthesis the
block took 2,171.

.. list-table:: Synthesis of ``event_counters`` alone (``synth_ecp5 -nowidelut``)
   :header-rows: 1

   * - Cell
     - Count
     - LUTs
   * - ``CCU2C``
     - 1,264
     - 2,528
   * - ``LUT4``
     - 1,477
     - 1,477
   * - ``PFUMX``, ``L6MUX21``
     - 704, 512
     -
   * - ``TRELLIS_FF``
     - 5,059
     -

.. list-table:: Whole image against release 2.0 (``make synth``, ``make pack``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - With the counters
     - Change
   * - LUTs (``CCU2C`` as two)
     - 60,106
     - 64,215
     - +4,109
   * - flip-flops
     - 46,577
     - 51,713
     - +5,136
   * - block RAMs
     - 183
     - 183
     - 0
   * - packed logic cells (``TRELLIS_COMB`` of 83,640)
     - 61,328 (73.3 %)
     - 65,749 (78.6 %)
     - +4,421

The plan allowed about 4,200 LUTs and 5,000 flip-flops. The flip-flops are
136 over, because every one of the 79 counters needs its own snapshot and
the strobes add 79 flops. The LUT change includes a spread of about 100 in
units whose RTL did not change, because the mapping varies from run to run.
The image has not been placed and routed with the counters.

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

The hash pipeline and the request crossbar are unchanged. The whole image
with the counters has not been placed and routed, so the load of
``snapshot_write`` (the clock enable of 2,528 snapshot flops) and the read
select on the divided clock are not yet timed in place.
