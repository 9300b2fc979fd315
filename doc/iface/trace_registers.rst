Trace registers
---------------

The trace store is the register slave at ``0x3000`` to ``0x30FF``. Offsets
below are relative to that base. Every access is acknowledged in the cycle
after the select. Unlisted offsets read 0 and ignore writes. Counts and
pointers of the SDRAM side are copies that follow the SDRAM domain within
about ten engine cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - ``0x00``
     - ``CONTROL``
     - rw
     - 0 trace enable, 1 ring mode (0 stop mode)
   * - ``0x04``
     - ``STATUS``
     - ro
     - 0 SDRAM ready, 1 store full (stop mode), 2 wrapped (ring mode),
       3 readout busy
   * - ``0x08``
     - ``WRITE_POINTER``
     - ro
     - 23:0 word address of the next burst
   * - ``0x0C``
     - ``RECORD_COUNT``
     - ro
     - records stored in this run, markers included
   * - ``0x10``
     - ``DROP_COUNT``
     - ro
     - call records dropped in this run: records that found their port FIFO
       closed or full (SDRAM side in reset or powering up), and records
       refused by a full store in stop mode. Markers are not counted
   * - ``0x14``
     - ``READOUT_ADDRESS``
     - rw
     - 23:0 first word of the readout
   * - ``0x18``
     - ``READOUT_LENGTH``
     - rw
     - 23:0 words. A write starts the readout
   * - ``0x20``
     - ``WINDOW_CONTROL``
     - rw
     - 0 arm. Every write clears triggered, done and fill, and then
       writing 1 arms the window and writing 0 disarms it. Reads give the
       armed flag
   * - ``0x24``
     - ``WINDOW_STATUS``
     - ro
     - 0 armed, 1 triggered, 2 done
   * - ``0x28``
     - ``PRETRIGGER``
     - rw
     - 8:0 rows kept before the trigger row, 0 to 511
   * - ``0x2C``
     - ``MATCH``
     - rw
     - 31:1 trigger value in the layout of record word 0. Bit 0 is stored
       and read back but not compared
   * - ``0x30``
     - ``MASK``
     - rw
     - 31:1 bits of ``MATCH`` that must agree, 0 for don't care. Bit 0 is
       stored and read back but not used
   * - ``0x34``
     - ``TRIGGER_ROW``
     - ro
     - 8:0 row that holds the trigger result
   * - ``0x38``
     - ``WRITE_ROW``
     - ro
     - 8:0 row written next
   * - ``0x3C``
     - ``FILL``
     - ro
     - 9:0 rows written since arming, up to 512
   * - ``0x40``
     - ``WINDOW_ADDRESS``
     - rw
     - 8:0 row read through the data registers
   * - ``0x44`` to ``0x70``
     - ``WINDOW_DATA``
     - ro
     - record word ``w`` of lane ``l`` at ``0x44 + 12 l + 4 w``
   * - ``0x74``
     - ``WINDOW_STAMP``
     - ro
     - 11:0 cycle stamp of the row

Trace control
~~~~~~~~~~~~~

Writing ``CONTROL`` with the enable bit going from 0 to 1 starts a run. The
store begins again at word 0 and ``RECORD_COUNT``, ``DROP_COUNT``,
``WRITE_POINTER``, full and wrapped are cleared. Clearing the enable bit ends
the run. Records already taken are still written, and the last burst is
written with its unused words masked once the input has been idle for 16
SDRAM cycles.

Each packet port writes its records into its own FIFO of 512 records,
which the SDRAM side empties in round-robin order. A record is dropped and
counted only when its FIFO is closed or full, which happens while the SDRAM
side is in reset or in its power-up sequence, or when the store is full in
stop mode. Records still in the FIFOs when a run starts are stored in the
new run, so a run is started once ``RECORD_COUNT`` has stopped moving.

Records are stored from word 0 as a stream of 12-byte records, record ``i``
in words ``3i`` to ``3i + 2`` modulo the store size, word ``3i`` holding
record bits 31:0. The store holds 5,592,405 records (the whole records that
fit in 2^24 words). In stop mode it takes call records and markers from the
ports while fewer than 5,592,401 are stored and drops every later one, and
keeps the last four places for the store-full markers below. In ring
mode the oldest records are overwritten. Once ``STATUS`` shows wrapped the
store holds the newest 5,592,405 records, the oldest of them starting at word
``3 (RECORD_COUNT - 5,592,405)`` modulo 2^24. Before the wrap the valid
records are the first ``RECORD_COUNT``.

Markers
~~~~~~~

The trace unit marks every place where it dropped records with a marker
record (call kind 3, *Packet port registers and trace records*), so a reader
can tell a complete stream from one with gaps without comparing counts.

- FIFO marker. Each port keeps a count of its call records dropped at a
  closed or full FIFO. Once the FIFO is open with room again, the port's
  next write into it is a marker with that count, cause bit 64 and the stamp
  of the cycle it is written, and the count starts again from zero. A record
  that arrives in the cycle of the marker is written in the cycle after, and
  every later record of the port one cycle late until the port has a cycle
  with no record. While the FIFO is full, and while it drains after a
  closed spell, each place that frees up can go to the marker of the
  records dropped meanwhile, so markers can follow each other with no
  record between them, and a record that would have found the place is
  dropped and counted in the next marker.
- Store-full marker. In stop mode the SDRAM side counts, for each port, the
  call records it refused because the store was full, and keeps the stamp of
  the first of them. A refused marker adds its count and causes. When the
  run ends (the enable bit cleared, or an engine reset), it stores one marker
  for each port with a nonzero count, in port order, with cause bit 65, the
  count and that stamp, in the places kept free for them, and then writes
  the last masked burst.

The engine reset clears the engine side's counts, and counts that are
still waiting when a run ends have no marker, though ``DROP_COUNT`` holds
them. An SDRAM-domain reset starts the store again at word 0. It clears the
SDRAM side's share of ``DROP_COUNT`` (the store-full drops) but not the
engine side's, so engine-side drops from before it are in ``DROP_COUNT``
and in no stored marker. ``DROP_COUNT`` wraps at 2^32 while a marker's
count saturates, so the two part after 2^32 drops in one run (about 240 s
of a full store at line rate on four ports). The dropped counts of the markers of a run add up to
``DROP_COUNT`` otherwise. A store-full marker is written only for a port
with a nonzero count, so a clock-loss marker refused by the full store
leaves no trace of its cause. A store made smaller for a test keeps the same four places at
its end.

Readout
~~~~~~~

Writing ``READOUT_LENGTH`` sends ``READOUT_ADDRESS`` and the length to the
SDRAM side, which reads bursts from the aligned word at or below the address
and passes exactly the requested words into the readout FIFO. Addresses wrap
at the end of the store. The host then collects the words with trace read
commands. Every readout starts from an empty readout FIFO, so words that a
timed-out trace read left behind are discarded when the next readout is set
up. A readout set up while another runs replaces it between two bursts.
Readout may run while tracing is on. It takes the SDRAM only when no write
burst is waiting.

A store made smaller for a test (``TRACE_STORE_WORDS_LOG2`` of k below 24)
keeps only bits k-1:0 of ``READOUT_ADDRESS`` and ``READOUT_LENGTH``, and
the bits above read back as 0. The bench program takes the store size from
this after a wrap.

Window
~~~~~~

Each row of the window holds the four return-lane results of one engine
cycle in which at least one lane was valid, and a 12-bit cycle stamp. The
window takes the lanes through a register beside the engine and registers
them again itself, so a row is written two cycles after its results left the
lanes. The stamp gives the cycle in which the row is written, on the same
count from the end of the engine reset as the cycle stamps of the trace
records, modulo 4,096. A packet-path result that its port's reorder buffer
does not hold back has a record stamp one above its row stamp. Word 0 of a
lane record carries the fields that the trigger compares.

.. list-table:: Window record (96 bits a lane)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 4:1
     - request port
   * - 8:5
     - operation
   * - 12:9
     - map id
   * - 15:13
     - status
   * - 31:16
     - key digest
   * - 95:32
     - value

The trigger fires on the first valid lane, while armed, for which
``(word0 ^ MATCH) & MASK`` is zero in bits 31:1. A mask of zero triggers on
the first result. After the trigger the window writes ``511 - PRETRIGGER``
more rows and then stops with done set, so the 512 rows from
``TRIGGER_ROW - PRETRIGGER`` (modulo 512) hold the results in order. When
``FILL`` is below 512 only the rows written since arming are new. Reading a
row while the window is still armed may return a row being overwritten.

An engine reset disarms the window and clears ``WINDOW_STATUS``,
``TRIGGER_ROW``, ``WRITE_ROW``, ``FILL``, ``PRETRIGGER``, ``MATCH``, ``MASK``
and ``WINDOW_ADDRESS``, so they all read 0 after it and the window writes no
row until it is armed again. The rows themselves keep their old contents. The
window can be set up and armed while the banks clear after the reset, and it
then captures the first result that follows.
