Trace store
-----------

The trace store keeps every packet-path call and its result. Up to four
96-bit records a cycle arrive from the packet ports on ``clk_eng``. Each
port's records cross to the SDRAM domain in the port's own FIFO, are merged
there into one stream and are written into the 64 MB SDRAM as 12-byte
records. The host reads them back through a readout FIFO into the USB
domain. Beside this the on-chip window keeps the last results of all sixteen
ports as they leave the return lanes. Registers are listed under *Trace
registers*.

The window's copy of the four lane results passes a register stage in the
top level, placed beside the engine (``tap_valid``, ``tap_result``), and then
the window's own input register. A row is therefore written two cycles after
its results leave the lanes. The trigger, the order of the rows and the
steps between their stamps are as they would be without the stage. The arm
and disarm boundaries move one lane cycle earlier. After an arm write in
cycle ``t`` the first row holds the lane results of cycle ``t - 1``. A
disarm write in cycle ``t`` leaves the results of cycle ``t - 3`` as the
last row, because the row written in the disarm cycle itself (cycle
``t - 2``) is not counted: the disarm takes priority over the row counter.

.. list-table:: Units and block RAM
   :header-rows: 1

   * - Unit
     - Clock
     - EBR
   * - registers, window (``trace_window``)
     - ``clk_eng``
     - 11
   * - four port FIFOs, 96 bits by 512 each
     - ``clk_eng`` to ``clk_sdram``
     - 12
   * - merge, record splitter, burst writer, readout, ``sdram_ctrl``
     - ``clk_sdram``
     - 0
   * - readout FIFO, 32 bits by 1,024
     - ``clk_sdram`` to ``clk_usb``
     - 2

The store takes 25 block RAMs, nine more than with the single write FIFO it
replaces, so the image goes from 174 to 183 of the device's 208.

Port FIFOs and merge
~~~~~~~~~~~~~~~~~~~~

Each packet port writes its records straight into an ``async_fifo`` of 512
entries (``port_fifo[p].cdc_record_fifo``), so all four ports can deliver a
record in the same cycle and the engine is never held. A record is written
while tracing is enabled. One that finds its FIFO closed or full is dropped
and counted in ``DROP_COUNT``, and the gap is marked in the stream by a
marker record (*Markers*).

On ``clk_sdram`` the merge takes one record at a time from the four FIFOs in
round-robin order. The port to take from next is chosen a cycle ahead, and
the choice is held in three register copies that each select 32 of the 96
data bits, so no select net has more than about 64 loads. Records of one
port are stored in the order the port delivered them. Records of different
ports are interleaved in round-robin order, with no fixed relation to the
cycles in which they arrived.

Burst size
^^^^^^^^^^

The longest bursts come from the speed bridges. The figures below are taken
from the RTL and from *Packet path*.

.. list-table:: Record sources of one packet port
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - descriptors held in the speed bridge
     - 32
     - ``speed_bridge``, ``async_fifo`` with ``DEPTH_LOG2`` 5
   * - records per descriptor
     - 3
     - flow, counter and LPM call, one record per result
   * - calls outstanding in the engine
     - at most 16
     - request port limit (*Reorder buffers*)
   * - calls issued
     - at most one every 2 cycles
     - each call is offered for at least one cycle and cleared after it is
       taken
   * - records delivered
     - at most one a cycle
     - one result port per packet port
   * - records at line rate with minimum frames
     - 3 per 33.6 cycles, 0.0893 a cycle
     - 84 byte times per frame at 1 Gb/s

A port therefore has at most 32 x 3 + 16 = 112 records waiting. After an
engine reset the bridge may hold all 32 frames (96 records) with none in the
engine. Behind a hot key up to 16 calls may wait in the engine while the
bridge fills behind them. Either way the four ports together hold at most
448 records when the burst starts. In any n cycles a port delivers at most
17 + n/2 records (the 16 outstanding results and the calls it can issue) and
at most 112 + 0.0893 n (its backlog and the frames that keep arriving).

The SDRAM side takes a record every three ``clk_sdram`` cycles when nothing
else uses the device, 0.67 records per engine cycle. With refresh and the
fastest host readout we size with the 280 MB/s of the requirements, a little
below the 288 MB/s derived under *Efficiency*. That is 23.3 M records/s or
0.467 records per engine cycle, against the 0.357 that the four ports need at
line rate.

The records waiting in the store after n cycles of a burst are then at most
4 min(17 + n/2, 112 + 0.0893 n) - 0.467 n. The two bounds meet at n = 231
cycles, where the ports have delivered 531 records and the SDRAM side has
taken 108, so at most 423 records wait, 106 per port. The merge serves every
non-empty FIFO at least once in four takes, 0.117 records a cycle, which is
more than the 0.0893 that a port delivers at line rate, so no FIFO grows past
its own backlog. A refresh or a read burst holds the SDRAM side for up to 30
``clk_sdram`` cycles, which adds at most 2 records a port.

.. list-table:: Sizing
   :header-rows: 1

   * - Item
     - Value
   * - largest backlog of the four packet ports
     - 448 records, 112 a port
   * - largest number of records waiting in the store
     - 423, at most 108 in one port FIFO
   * - port FIFO depth
     - 512 records (three EBR, the least that holds 96 bits)
   * - margin
     - 4.7 times the largest FIFO fill
   * - longest burst of four records a cycle from empty FIFOs
     - 580 cycles (512 / (1 - 0.117))
   * - longest stop of the SDRAM side at line rate with a full backlog
     - 4,480 engine cycles, 90 us ((512 - 112) / 0.0893)

A 96-bit FIFO takes three block RAMs at any depth up to 512, so the depth
costs nothing beyond the width.

Drop rule
^^^^^^^^^

While tracing is enabled and the SDRAM side is running, no record is
dropped, and a run holds every record that the packet ports delivered, each
port's records in order. Records are dropped and counted only in these
cases:

- The SDRAM side is in reset. The port FIFOs are closed from the reset until
  about ten engine cycles after its release.
- The SDRAM side is in the power-up sequence that follows its reset. The
  FIFOs take records during the 200 us wait, but at line rate they are full
  after 5,734 engine cycles (115 us), and later records are dropped until the
  SDRAM is ready.
- The store is full in stop mode.

Records that are inside the FIFOs when a reset clears them are lost without
being counted. An engine reset ends the run and clears the enable, so these
records belonged to it. An SDRAM reset loses the stored run anyway. A FIFO
marker discarded in this way takes its count with it, so after an SDRAM
reset the markers of the new run cover only the drops from the reset on.
``DROP_COUNT`` is not cleared by an SDRAM reset, so when a run had dropped
records before such a reset (an earlier SDRAM reset, for example) the
markers stored after it add up to less than ``DROP_COUNT``.

The FIFO depth argument above is not changed by the markers. A FIFO marker
is written only after something was dropped, which happens only in the
cases listed here, and never while the SDRAM side runs with a port at or
below the sizing figures. The skid register delays a port's records by one
cycle and holds one record, so it adds nothing to the largest FIFO fill.

A run started with a rising enable takes the records that the FIFOs still
hold from the run before, so a new run is started once ``RECORD_COUNT`` has
stopped moving. The largest backlog drains in 423 / 0.467 = 906 engine cycles
(18 us).

For an engine reset in the middle of traffic at minimum frames on all four
ports, the host enables tracing again after the reset. Records delivered
before that write are not traced and are not counted. Every record from the
first one stored on must then be present, each port in order, and
``DROP_COUNT`` must read 0. Enabling tracing before the engine's bank clear
ends (512 cycles) captures the whole burst in which the bridges empty.

Markers
~~~~~~~

Every place where the trace unit lost records is marked by a marker record
(call kind 3) in the stream of the port concerned. The layout and the cause
bits are given under *Packet port registers and trace records*. There are
two kinds.

- A FIFO marker is written on the engine side, into the port's own FIFO,
  after records were dropped at the closed or full FIFO.
- A store-full marker is written on the SDRAM side when a stop-mode run ends
  after the full store refused records.

A dropped marker adds its causes (and its count) to the next marker of its
port. The dropped counts of the stored markers of a run therefore add up to
``DROP_COUNT``, except for drops that no marker could follow (below) and
drops before an SDRAM reset (*Drop rule*).

FIFO markers
^^^^^^^^^^^^

Each port keeps, beside its FIFO, a count of the call records dropped since
its last marker (32 bits, saturating) and the causes collected from dropped
markers. Bit 64 (FIFO) is set with the first drop and also serves as the
flag that a marker is due. In the first cycle in which tracing is enabled,
a marker is due and the FIFO takes a write, the marker is written with the
count, the causes and the stamp of that cycle, and the count and causes are
cleared. The stamp comes from a 16-bit cycle counter in the trace store on
the trace store's copy of the engine reset. The speed bridges count their
stamps on their own copies, which are released in the same cycle, so the
stamps of markers and records can be compared.

The marker does not wait for a record. A record that arrives in the
marker's cycle is held in a skid register of 96 bits and written in the next
cycle. Every later record of the port then passes through the skid register
too, until a cycle brings no record. The write into the FIFO selects the
marker, the skid register or the arriving record, in that order.

If the FIFO is full or closed while the skid register holds a record, that
record and the one arriving in the same cycle are both dropped and counted,
and the skid register is emptied. A marker is therefore never due while the
skid register holds a record, and it always comes before every record that
arrived after the records it counts. The cost is that at most one record
that would have found room a cycle later is dropped with its predecessor.
The packet ports' own markers (clock loss) carry a count of zero, so a
dropped one passes on its cause bit 66 only.

An engine reset clears the counts, the causes and the skid register. A
rising enable (run start) clears the counts and the causes, because
``DROP_COUNT`` restarts with the run. Counts that are still waiting when the
run ends get no marker but stay in ``DROP_COUNT``. While the enable is
clear no record is offered, so no marker is needed.

While a FIFO stays full under an input that is faster than the SDRAM side
takes from it, every place that opens is filled by a marker, because
something is dropped before each one. The stop-mode test at four records a
cycle per port shows this (8,471 of the 10,922 stored records are markers).
Traffic at line rate never keeps a FIFO full, so this is seen only in the
power-up wait after an SDRAM reset and in overload tests.

Store-full markers
^^^^^^^^^^^^^^^^^^

In stop mode the store takes records and FIFO markers while fewer than the
capacity minus four are stored, that is while the accepted words plus 15 fit
in the store. The last four record places stay free for the store-full
markers. A full-size store therefore takes 5,592,401 entries from the ports,
and a store made smaller for a test (``STORE_WORDS_LOG2``, passed down from
``TRACE_STORE_WORDS_LOG2`` in the top level) keeps the same four places.

A record or marker refused by the full store is registered, with its port,
count, causes and stamp, and counted a cycle later, which keeps the 33-bit
adder off the FIFO read data. Takes are at least three cycles apart, so the
count is always current for the next refusal. Each port keeps a saturating
count (call records count 1, markers their own count), the causes of
refused markers, and the stamp of its first refused entry. ``DROP_COUNT``
counts only refused call records on this side.

The run ends when the enable has fallen and the port FIFOs have been idle
for 16 cycles, or when a rising enable waits to start the next run. At that
point one marker is loaded for each port with a nonzero count, in port
order, with cause bit 65, the collected causes, the count and the stamp.
Each marker waits in a register of its own while its three words enter the
word queue, and is counted in ``RECORD_COUNT``. Only then is the last burst written with
its unused words masked, and only then can a new run begin at word 0. A
record refused after this point has no marker, though ``DROP_COUNT`` holds
it. A port whose refused entries were all clock-loss markers has a count of
zero and gets no store-full marker.

The partial burst that is left when the store fills therefore waits for
the end of the run and is written after the store-full markers.

SDRAM side
~~~~~~~~~~

The splitter copies the record chosen by the merge out of its port FIFO and
pushes its three words into a 16-word queue, one a cycle. It takes no record
until the SDRAM has finished its power-up sequence, so records wait in the
port FIFOs meanwhile. The burst writer asks for a burst when the queue holds eight words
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

In stop mode a record is taken only while its three words and the four
reserved places still fit in the store. Later records are refused and
counted, and the store-full markers and the words left in the queue are
written at the end of the run, the last burst with the unused beats masked
by DQM (*Store-full markers*). In ring mode the pointer wraps, nothing is
reserved and no record is refused. A run ends with the same masked final
burst.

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

A record that waits for a refresh or a read burst waits in its port FIFO.
At line rate a port's 512 records hold 115 us, against at most 30 cycles
(0.3 us) of delay from either.

Readout
~~~~~~~

A write of ``READOUT_LENGTH`` sends the address and length to the SDRAM
side. It reads bursts from the aligned word at or below the address and
passes exactly the requested words through the landing buffer into the
readout FIFO.

Every readout starts from an empty readout FIFO. When the SDRAM side takes a
new request it empties the landing buffer and holds the write side of
``cdc_readout_fifo`` in reset for one cycle. The FIFO's flush handshake then
discards every word still in it, and the words of the new readout follow
once the FIFO has reopened, about 0.2 us later. A request
that arrives while a readout runs replaces it between two bursts in the same
way. A trace read that timed out therefore leaves no word behind for the
next one, provided the host sets up a new readout first. A readout that is
not replaced still hands its late words to the next trace read.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``clk_sdram`` domain
     - The command outputs go to DESELECT and DQM goes high at the first
       clock edge of the reset, so the
       rest of a burst that was being written is masked and the device
       never writes a floating bus. Refresh stops for as long as the reset
       is held, so the contents are taken as lost. The readout FIFO
       discards what it holds. After release the controller
       waits 200 us, then gives PRECHARGE ALL as its first command, eight
       refreshes and the mode register. Tracing that is still enabled
       starts a new run at word 0. The port FIFOs discard what they hold
       and stay closed until about ten engine cycles after the release.
       Records offered while a port FIFO is closed or full are counted as
       dropped (*Drop rule*), and the records discarded from the FIFOs (up
       to 4 x 512) are not counted. A port that dropped records while its
       FIFO was closed writes a FIFO marker as the FIFO reopens, so its
       stream in the new run begins with one. The store-full counts are
       cleared. While the domain is held, ``STATUS``, ``WRITE_POINTER``,
       ``RECORD_COUNT`` and the SDRAM side's part of ``DROP_COUNT`` read
       their reset values (0)
   * - ``clk_eng`` domain
     - Trace enable, the window and the engine side's copies of the counters
       are cleared, so the run ends and its last burst is written with
       masked beats. ``RECORD_COUNT``, ``WRITE_POINTER`` and the flags read 0
       in the first access after the reset and show the ended run again
       once the SDRAM side's status copy returns, within about 1 us. The
       drops counted on the engine side are lost, so ``DROP_COUNT`` then
       holds the SDRAM side's drops only. The FIFO marker counts and the skid
       register are cleared. The port FIFOs discard what they hold. The
       SDRAM side sees the enable fall, stores its store-full markers and
       writes the last burst. A readout already started goes on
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
     - ``port_fifo[0..3].cdc_record_fifo``
     - ``async_fifo``, 96 bits, 512 deep, one per packet port
   * - ``clk_sdram``
     - ``clk_usb``
     - ``cdc_readout_fifo``
     - ``async_fifo``, 32 bits, 1,024 deep, flushed at the start of every
       readout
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
   * - ``clk_sdram``
     - ``clk_eng``
     - ``cdc_sdram_running``
     - ``sync_bit`` of the SDRAM reset, which holds the status copies

``trace_handshake`` holds its word in a source register and toggles a
request that crosses through ``sync_bit``. The destination copies the word
when it sees the toggle change, and the word stays unchanged until the
acknowledge toggle has come back. The only multi-bit paths are therefore
from the held register to the destination copy, and the routed delay of each
must stay under one period of the faster clock, like every other crossing.
The request toggle and the held word are cleared only by the device reset
of the source domain (``cfg_rst_n`` for ``cdc_readout_request``, the SDRAM
domain's ``sdram_device_rst_n`` for ``cdc_status``), which also resets the
destination. A soft reset of the source side leaves them alone, so a transfer
in flight completes with its own word and the destination never sees a
toggle that the source did not make. After any reset of its side the source
waits three cycles for its acknowledge copy before it loads again. A reset of
the destination side takes the request toggle as its own for three cycles,
so a transfer in flight at that reset is dropped rather than taken. The
engine side also takes the SDRAM reset through its own ``sync_bit``
(``cdc_sdram_running``) and holds the status copies at the SDRAM side's
reset state (all zero) while that reset lasts, because the SDRAM side sends
no status while it is held. For the routed-delay check of *Clock crossings*, the paths that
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
     - 1.32 ns
   * - ``clk_sdram``
     - ``clk_eng``
     - 1.14 ns
   * - ``clk_sdram``
     - ``clk_usb``
     - 1.15 ns
   * - ``clk_usb``
     - ``clk_sdram``
     - 1.16 ns

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures come from ``make host-pnr``, which synthesizes the trace store
alone with ``synth_ecp5 -nowidelut`` and places and routes it out of context
(seed 1). ``tb/host/ooc_clocks.py`` constrains every clock a third above its
frequency in the image: ``clk_eng`` at 66.7 MHz, ``clk_sdram`` at 133.3 MHz
and ``clk_usb`` at 80 MHz, so nextpnr fails the run if one is missed.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Budget
   * - LUT4 (nextpnr ``TRELLIS_COMB``, carry and RAM included)
     - 4,397
     - 3,000, exceeded (see below)
   * - flip-flops
     - 3,048
     -
   * - EBR
     - 25
     - 8 in the unit table of the requirements, exceeded (see below)
   * - ``clk_sdram`` Fmax after routing
     - 134.1 MHz
     - 133.3 MHz
   * - ``clk_eng`` Fmax after routing
     - 102.8 MHz
     - 66.7 MHz
   * - ``clk_usb`` Fmax after routing
     - 225.7 MHz
     - 80 MHz

The markers cost 1,583 of these LUT4 and 866 flip-flops. The same flow on
the store without markers gives 2,814 LUT4, 2,182 flip-flops and
140.2 MHz on ``clk_sdram``. On the engine side each port has a 96-bit skid
register, a three-way select in front of its FIFO and a 33-bit count. On
the SDRAM side there are the four store-full counts with their stamps and
causes, and the marker register. The unit's LUT budget of 3,000 is
therefore exceeded by about 1,400 and no cheaper form of the select has
been found. The first versions of the store-full logic reached only
105.6 MHz on ``clk_sdram``, limited by the compare of four 32-bit counts on
the way to the record take and by a select in front of ``hold_record`` on
the path from the FIFO read data. The counts now have registered nonzero
flags, the refused entry is registered before it is counted, and a marker
waits in its own register and is selected at the word queue instead.

The window alone needs 11 block RAMs for four 96-bit results a cycle, so the
unit table's 8 could not be met even before the port FIFOs. ``make
host-synth`` fails if the store synthesizes to more than 25.

The ``clk_sdram`` paths were shortened in three places. The read side of
``async_fifo`` holds the read pointer plus one and its Gray code in
registers, so ``read_ready`` only selects between held values instead of
running through an incrementer and the empty compare. Before that change the
routed image's worst ``clk_sdram`` path (10.55 ns) ran from the record take
through the write FIFO's read pointer. The write and read burst requests to
``sdram_ctrl`` are registered and held off in the cycle after an accept,
which costs nothing because the controller never accepts in two cycles in a
row (tRRD). The flag that the readout still owes words is registered beside
its 24-bit count. With these the store reached 141.7 MHz with the single
write FIFO and reaches 140.5 MHz with the port FIFOs. Before them it reached
118.0 MHz in the same flow with ``clk_sdram`` constrained at 100 MHz.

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
port, a sequence number and a check field, with a call kind of 0 to 2 like
the packet ports' records, so the readback checks that every port's records
are whole and in order.

For the marker cases the testbench logs every write into each port FIFO. A
FIFO marker is checked in the cycle it is written: its count must equal the
gap in the port's sequence numbers between the records written before and
after it, its stamp must equal a cycle count kept by the testbench from the
end of the engine reset, and a record that arrived in the marker's cycle
must be the port's next write unless the FIFO is full. The stored stream of
each port is then compared with the log, and each store-full marker with
the log entries that the store refused (count, causes, and the stamp of the
first of them).

.. list-table:: Last run (``make host-test``)
   :header-rows: 1

   * - Case
     - Result
   * - 20,000 engine cycles at 0.36 records a cycle, stop mode, then
       readback of every word
     - 7,182 records, none dropped, all read back whole and in order, 61
       refreshes
   * - bursts of four records a cycle for 20, 100 and 200 cycles (the last
       is 800 records, nearly twice the largest backlog of the ports)
     - 80, 400 and 800 records stored, none dropped, each run read back
       whole and in order
   * - readout from an unaligned word (address 5, 27 words)
     - pass
   * - readout of 40 words left unread in the readout FIFO, then a new
       readout of 20 words from word 16
     - exactly the 20 new words arrive, each matching the store
   * - readout of 6,000 words while tracing at the full rate
     - readout in order, 8,175 records traced with none dropped
   * - store saturated in ring mode
     - 393.2 MB/s measured, wrapped flag set
   * - store saturated in stop mode at four records a cycle, then
       readback of the whole store
     - 10,922 records kept (the whole records of 32K words), 10,918 from
       the ports and four store-full markers in port order at the end, every
       port's stream equal to its FIFO writes, 77,549 dropped and the 8,471
       stored markers counting exactly 77,549, no marker error
   * - SDRAM reset three beats into a write burst, held 2,000 cycles, under
       traffic
     - no write after the reset, PRECHARGE ALL first after release, the new
       run read back in order with four FIFO markers, 360 records counted as
       dropped
   * - SDRAM reset held 1,000 engine cycles under four records a cycle,
       with a clock-loss marker offered on port 2 while its FIFO is closed,
       then the power-up wait with the FIFOs full
     - every port's new run starts with a FIFO marker, port 2's with causes
       FIFO and clock loss, every port writes a second marker after its FIFO
       filled, 4 records of a marker's cycle written a cycle late, on every
       port a skid record dropped together with the next record as the FIFO
       filled, 11 stored markers counting exactly the 4,870 of
       ``DROP_COUNT``, the stored stream equal to the FIFO writes
   * - engine reset after 2,000 cycles of traffic, register read in the
       first cycle after it
     - trace found disabled, the next run of 1,077 records read back in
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

The run made 144 checks with no failure. Run against the store with the
single write FIFO, the same testbench fails the 100-cycle burst (163 stored,
237 dropped). With the readout FIFO's write side left on the SDRAM reset
alone, the new readout delivers 60 words, the 40 stale ones first, and the
testbench fails. With DQM held low and the bus
driven during reset (a copy of ``sdram_ctrl`` under ``build/host/planted``)
the model flags the three remaining beats of the interrupted burst on all
four byte lanes and the testbench fails. With the USB reset synchronizer tied
off, the USB reset case fails because stale words of the old readout arrive.
Three faults planted in copies of the trace store under
``build/host/planted`` each make the testbench fail. With the skid register
never loaded, the record of a marker's cycle is lost and the marker checks
report 6,681 errors in the stop-mode case. With the skid record left out of
the dropped count, the gap checks report 3,341 errors. In both the
``DROP_COUNT`` comparison still passes, because the register and the
markers count the same drops, so only the gap check catches a miscount.
With a reserve of three places instead of four the full store holds 10,923
records, more than fit, and seven checks fail.
The same testbench also passes under Verilator 5.046 with ``make
host-test-verilator``, which is not part of ``make host-test``. Its timing
differs slightly, so it stores 9 markers counting 4,871 in the SDRAM reset
case.
