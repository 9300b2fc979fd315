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
     - records stored in this run
   * - ``0x10``
     - ``DROP_COUNT``
     - ro
     - records dropped in this run (only while the SDRAM side is in reset or
       powering up, or once a stop-mode store is full)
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
     - 0 arm. Writing 1 arms the window and clears triggered, done and
       fill. Writing 0 stops it. Reads give the armed flag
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
     - 31:1 trigger value in the layout of record word 0
   * - ``0x30``
     - ``MASK``
     - rw
     - 31:1 bits of ``MATCH`` that must agree, 0 for don't care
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
     - 11:0 engine cycle stamp of the row

Trace control
~~~~~~~~~~~~~

Writing ``CONTROL`` with the enable bit going from 0 to 1 starts a run. The
store begins again at word 0 and ``RECORD_COUNT``, ``DROP_COUNT``,
``WRITE_POINTER``, full and wrapped are cleared. Clearing the enable bit ends
the run. Records already taken are still written, and the last burst is
written with its unused words masked once the input has been idle for 16
SDRAM cycles.

Records are stored from word 0 as a stream of 12-byte records, record ``i``
in words ``3i`` to ``3i + 2`` modulo the store size, word ``3i`` holding
record bits 31:0. In stop mode the store takes at most 5,592,405 records
(the whole records that fit in 2^24 words) and drops every later one. In ring
mode the oldest records are overwritten, and once ``STATUS`` shows wrapped
the newest ``RECORD_COUNT`` modulo 5,592,405 records are the valid ones.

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

Window
~~~~~~

Each row of the window holds the four return-lane results of one engine
cycle in which at least one lane was valid, and a 12-bit cycle stamp. Word 0
of a lane record carries the fields that the trigger compares.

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
