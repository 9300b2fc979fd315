Trace store
-----------

The trace store keeps every packet-path call and its result. Up to four
96-bit records a cycle arrive from the packet ports on ``clk_eng``. They are
merged into one stream, cross to the SDRAM domain in a write FIFO and are
written into the 64 MB SDRAM as 12-byte records. The host reads them back
through a readout FIFO into the USB domain. Beside this the on-chip window
keeps the last results of all sixteen ports as they leave the return lanes.
Registers are listed under *Trace registers*.

The window's copy of the four lane results passes a register stage in the
top level, placed beside the engine (``tap_valid``, ``tap_result``), and then
the window's own input register. A row is therefore written two cycles after
its results leave the lanes. The rows, their order and the trigger are as
they would be without the stage, and the stamps of any two rows differ by
the same number of cycles.

.. list-table:: Units and block RAM
   :header-rows: 1

   * - Unit
     - Clock
     - EBR
   * - merge queues, registers, window (``trace_window``)
     - ``clk_eng``
     - 11
   * - write FIFO, 96 bits by 512
     - ``clk_eng`` to ``clk_sdram``
     - 3
   * - record splitter, burst writer, readout, ``sdram_ctrl``
     - ``clk_sdram``
     - 0
   * - readout FIFO, 32 bits by 1,024
     - ``clk_sdram`` to ``clk_usb``
     - 2

Merge
~~~~~

Each packet port has a 16-entry queue in distributed RAM. One record a
cycle leaves the queues in round-robin order for the write FIFO. The port
to drain is chosen a cycle ahead from the queue counts of the next cycle,
and the choice is held in three register copies that each select 32 of the
96 data bits, so no select net has more than about 64 loads. The engine
is never held. A record that finds its queue full, because the write FIFO is
full, halted by a reset handshake or simply behind, is dropped and counted in
``DROP_COUNT``. At four records a cycle the queues fill by three records a
cycle in all, so they absorb a burst of about 20 cycles. Minimum frames give
three records per port in about 34 cycles, far inside that. A longer run, as
after an engine reset when the speed bridges send their waiting frames at
full speed, loses records and counts them, because the write FIFO takes one
record a cycle.

SDRAM side
~~~~~~~~~~

The splitter copies the head record out of the write FIFO and pushes its
three words into a 16-word queue, one a cycle. It takes no record until the
SDRAM has finished its power-up sequence, so records wait in the FIFO
meanwhile. The burst writer asks for a burst when the queue holds eight words
that no earlier burst has claimed. Burst ``n`` of a run goes to word address
``8n``, and the word address maps to the device as follows.

.. list-table:: Address map
   :header-rows: 1

   * - Word address bits
     - Device address
   * - 2:0
     - column 2:0, always 0 at a burst start
   * - 4:3
     - bank
   * - 10:5
     - column 8:3
   * - 23:11
     - row

Consecutive bursts therefore cycle through the four banks, and each bank
sees a new row every 32 cycles at most, far outside its own recovery time.

In stop mode a record is taken only while its three words still fit in the
store. Later records are dropped and counted, and the words left in the queue
are written as a last burst with the unused beats masked by DQM. In ring mode
the pointer wraps. A run ends with the same masked final burst.

Controller
~~~~~~~~~~

``sdram_ctrl`` drives the device at 100 MHz with CAS latency 3, bursts of
eight and auto-precharge on every READ and WRITE, so no row is ever left open
after a burst.

.. list-table:: Device timing used (clk_sdram cycles of 10 ns)
   :header-rows: 1

   * - Parameter
     - Cycles
     - Use
   * - tRCD
     - 2
     - ACTIVE to READ or WRITE
   * - tRP
     - 2
     - precharge to ACTIVE
   * - tWR
     - 2
     - last write beat to precharge
   * - tRRD
     - 2
     - ACTIVE to ACTIVE in other banks
   * - tRFC
     - 7
     - REFRESH to any command
   * - tMRD
     - 2
     - mode register to any command
   * - refresh interval
     - 760
     - 7.6 us, under the 7.8 us average that 8,192 rows in 64 ms need
   * - power-up wait
     - 20,000
     - 200 us of NOP after reset

The controller gives the ACTIVE for the next burst while the current one is
still moving data, because the next burst is in another bank. A WRITE may
follow the last write beat at once, so write bursts run back to back. A
READ may follow a WRITE eight cycles after it. A WRITE waits 12 cycles after
a READ, which leaves one idle cycle on DQ between the last read word and the
first write word. A bank takes a new ACTIVE 12 cycles after a WRITE and 11
after a READ, which covers write recovery and precharge. A refresh waits for
every bank to be idle and holds off ACTIVE for tRFC.

Writes take priority and the host readout gets the device only when no write
burst is waiting. A read is started only when its eight words fit in the
16-word landing buffer, and one read burst is in flight at a time.

Efficiency
^^^^^^^^^^

At minimum frames the trace needs 17.86 M records/s of 12 bytes, 214.3 MB/s,
or 53.6 M words/s. The device moves one word a cycle at best, 400 MB/s.

- Writes alone run back to back, one word a cycle, because row changes are
  hidden behind the data of the previous burst.
- A refresh costs about 13 cycles of data every 760 cycles (the last bank's
  recovery, the REFRESH and tRFC), which is 1.7 %.
- A host read burst takes the device for about 14 cycles (ACTIVE, tRCD, and
  the wait before the next WRITE) and moves 8 words. The FT232H moves at most
  60 MB/s, or 1.9 M bursts/s, which costs 26 % of the cycles. At the 40 MB/s
  that such links sustain in practice the cost is 18 %.

With the fastest readout the writes keep 100 - 1.7 - 26 = 72 % of the
cycles, 288 MB/s, against 214 MB/s needed. With no readout they keep 98.3 %,
393 MB/s, which the testbench measured with the store saturated
(19,662 words in 20,000 cycles, refresh included).

A record that waits for a refresh or a read burst waits in the write FIFO.
At the trace rate its 512 records hold 28.7 us, against at most 30 cycles
(0.3 us) of delay from either.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``clk_sdram`` domain
     - The command outputs go to DESELECT and DQM goes high at once, so the
       rest of a burst that was being written is masked and the device
       never writes a floating bus. Refresh stops for as long as the reset
       is held, so the contents are taken as lost. The write FIFO and the
       readout FIFO discard what they hold. After release the controller
       waits 200 us, then gives PRECHARGE ALL as its first command, eight
       refreshes and the mode register. Tracing that is still enabled
       starts a new run at word 0. Records offered while the write FIFO is
       halted or full are counted as dropped, and the records discarded from
       the FIFO (up to 512) are not counted
   * - ``clk_eng`` domain
     - Trace enable, the window and the counters are cleared, so the run
       ends and its last burst is written with masked beats. The write FIFO
       discards what it holds. A readout already started goes on
   * - ``clk_usb`` domain
     - The readout FIFO discards what it holds. The SDRAM side sees the
       reset through a synchronizer and drops the rest of the readout, so
       no stale word reaches the host later. The host starts a fresh
       readout

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Instance
     - Kind
   * - ``clk_eng``
     - ``clk_sdram``
     - ``cdc_write_fifo``
     - ``async_fifo``, 96 bits, 512 deep
   * - ``clk_sdram``
     - ``clk_usb``
     - ``cdc_readout_fifo``
     - ``async_fifo``, 32 bits, 1,024 deep
   * - ``clk_eng``
     - ``clk_sdram``
     - ``cdc_trace_enable``, ``cdc_ring_mode``
     - ``sync_bit`` of a quasi-static register bit
   * - ``clk_usb``
     - ``clk_sdram``
     - ``cdc_usb_reset``
     - ``sync_bit`` of the USB reset, which ends a readout
   * - ``clk_eng``
     - ``clk_sdram``
     - ``cdc_readout_request``
     - ``trace_handshake`` of address and length (48 bits)
   * - ``clk_sdram``
     - ``clk_eng``
     - ``cdc_status``
     - ``trace_handshake`` of pointer, counts and flags (92 bits)

``trace_handshake`` holds its word in a source register and toggles a
request that crosses through ``sync_bit``. The destination copies the word
when it sees the toggle change, and the word stays unchanged until the
acknowledge toggle has come back. The only multi-bit paths are therefore
from the held register to the destination copy, and the routed delay of each
must stay under one period of the faster clock, like every other crossing.
After a reset each side takes the far toggle as its own for three cycles
before it joins in, so a reset of one side neither repeats nor invents a
transfer. For the routed-delay check of *Clock crossings*, the paths that
end in ``dest_data`` of ``cdc_readout_request`` and ``cdc_status`` are
bounded like the FIFO read data.

The out-of-context run of ``make host-pnr`` reports these worst
cross-domain paths, all far inside the bound of one period of the faster
clock.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst delay
   * - ``clk_eng``
     - ``clk_sdram``
     - 1.38 ns
   * - ``clk_sdram``
     - ``clk_eng``
     - 1.21 ns
   * - ``clk_sdram``
     - ``clk_usb``
     - 0.96 ns
   * - ``clk_usb``
     - ``clk_sdram``
     - 1.11 ns

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures come from ``make host-pnr``, which synthesizes the trace store
alone with ``synth_ecp5 -nowidelut`` and places and routes it out of context
with ``clk_eng`` at 66.7 MHz, ``clk_sdram`` at 100 MHz and ``clk_usb`` at
60 MHz (seed 1).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Budget
   * - LUT4 (nextpnr total, carry and RAM included)
     - 2,953
     - 3,000
   * - flip-flops
     - 1,937
     -
   * - EBR
     - 16
     - 16
   * - ``clk_sdram`` Fmax after routing
     - 115.5 MHz
     - 100 MHz
   * - ``clk_eng`` Fmax after routing
     - 92.9 MHz
     - 66.7 MHz
   * - ``clk_usb`` Fmax after routing
     - 121.2 MHz
     - 60 MHz

The window memory carries ``no_rw_check``. Without it Yosys added a bypass
of about 400 LUT4 and 400 flip-flops around the block RAMs to define a read
of the row being written, which the host never needs because it reads the
window after it has stopped. The stop-mode room test is registered. Before
that change ``clk_sdram`` reached only 95 MHz in the same flow with every
clock at 100 MHz, limited by the compare feeding the record take.

Verification
~~~~~~~~~~~~

``make host-test`` runs ``tb/host/trace_store_tb.sv`` against the SDRAM model
with a 32K-word store and a 2,000-cycle power-up wait. Its records carry the
port, a sequence number and a check field, so the readback checks that every
port's records are whole and in order.

.. list-table:: Last run (``make host-test``)
   :header-rows: 1

   * - Case
     - Result
   * - 20,000 engine cycles at 0.36 records a cycle, stop mode, then
       readback of every word
     - 7,182 records, none dropped, all read back whole and in order, 61
       refreshes
   * - bursts of four records a cycle for 20 and for 100 cycles
     - 80 of 80 stored, then 163 stored and 237 counted as dropped, each
       read back in order
   * - readout from an unaligned word (address 5, 27 words)
     - pass
   * - readout of 6,000 words while tracing at the full rate
     - readout in order, 8,283 records traced with none dropped
   * - store saturated in ring mode
     - 393.2 MB/s measured, wrapped flag set
   * - store saturated in stop mode
     - 10,922 records kept (the whole records of 32K words), the rest
       counted as dropped, the last 50 read back whole
   * - SDRAM reset three beats into a write burst, held 2,000 cycles, under
       traffic
     - no write after the reset, PRECHARGE ALL first after release, the new
       run read back in order, 345 records counted as dropped
   * - engine reset after 2,000 cycles of traffic, register read in the
       first cycle after it
     - trace found disabled, the next run of 1,075 records read back in
       order with none dropped
   * - USB reset with a 3,000-word readout stalled in the readout FIFO
     - readout ended with no stale word, a fresh readout matches
   * - control outputs after reset (Icarus, four-state)
     - none unknown
   * - window at four results a cycle for 900 cycles with a trigger at
       cycle 300 and 100 pre-trigger rows
     - done, and all 512 rows hold every result in order
   * - SDRAM model checks
     - no error

The run made 91 checks with no failure. With DQM held low and the bus
driven during reset (a copy of ``sdram_ctrl`` under ``build/host/planted``)
the model flags the three remaining beats of the interrupted burst on all
four byte lanes and the testbench fails. With the USB reset synchronizer tied
off, the USB reset case fails because stale words of the old readout arrive.
The same testbench also passes under Verilator 5.046 with
``make host-test-verilator``, which is not part of ``make host-test``.
