Verification models
-------------------

Two behavioural models stand for the parts on the board that the shell talks
to. Both are SystemVerilog, work cycle by cycle on their own clock, count the
protocol errors they find, and print each one when ``VERBOSE`` is set. A
testbench fails when an error count is not zero at the end.

FT232H
~~~~~~

``tb/models/ft232h_model.sv`` is the FT232H in 245 synchronous FIFO mode. It
generates ``CLKOUT`` itself and keeps a host-side byte queue in each
direction. Its flags and data change with nonblocking assignments at the
rising edge, so the FPGA sees the values from before the edge, as with the
chip's clock-to-output delay.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clkout``
     - out
     - 60 MHz clock, period ``CLOCK_PERIOD_NS``
   * - ``data_to_fpga``
     - out
     - next byte of the host-to-FPGA queue, valid while ``oe_n`` is low
   * - ``data_from_fpga``, ``fpga_drives``
     - in
     - FPGA data bus and its output enable
   * - ``rxf_n``, ``txe_n``
     - out
     - data to read, room to write
   * - ``rd_n``, ``wr_n``, ``oe_n``, ``siwu_n``
     - in
     - strobes from the FPGA
   * - ``error_count``, ``siwu_pulses``
     - out
     - protocol errors found, ``SIWU#`` pulses seen
   * - ``refused_writes``
     - out
     - edges with ``WR#`` low while ``TXE#`` was high

The testbench calls ``host_send(byte)`` to queue a byte for the FPGA,
``host_available()`` to see how many bytes the FPGA has sent, and
``host_receive(byte)`` to take one. ``STALL_PERCENT`` shows ``RXF#`` or
``TXE#`` high on that share of cycles even when there is work, to exercise
flow control. ``BUFFER_LOG2`` sets the size of each queue. The testbench can
also set ``hold_rxf`` or ``hold_txe`` to show a flag high from the next edge
on, and ``stalls_off`` to stop the random stalls.

A byte moves only at an edge where ``RD#`` and ``RXF#``, or ``WR#`` and
``TXE#``, are both low. A byte offered while ``TXE#`` is high is refused and
counted, and it must be the next byte taken. Once ``TXE#`` rises it stays
high for ``TXE_HIGH_MIN`` edges (2), which the bridge's replay relies on.

.. list-table:: Errors flagged
   :header-rows: 1

   * - Error
     - Condition at a rising edge
   * - read without output enable
     - ``RD#`` low while ``OE#`` is high
   * - late output enable
     - ``RD#`` low without ``OE#`` low in the cycle before
   * - bus contention
     - FPGA drives D while ``OE#`` is low
   * - write from an undriven bus
     - ``WR#`` and ``TXE#`` low while the FPGA does not drive D
   * - write during read
     - ``WR#`` and ``TXE#`` low while ``OE#`` is low
   * - byte taken out of order
     - ``WR#`` and ``TXE#`` low with a byte other than the first one refused
       since the last byte taken

SDR SDRAM
~~~~~~~~~

``tb/models/sdram_model.sv`` is a 32-bit SDR SDRAM of 4 banks, 8,192 rows
and 512 columns. It samples the pins at each rising edge of ``clk``, which
must be the controller's clock, and it must be placed after the same I/O
register stage as the real device (one register on every output, one on
DQ coming back). Read data is driven so that the input register samples word
``i`` of a READ seen at edge ``s`` at edge ``s + CL + i``.

The memory is direct-mapped with ``2^MEMORY_WORDS_LOG2`` words (64K by
default) and keeps a tag per word, so a read of a word that was never
written, or that a write to an aliasing address has replaced, returns
``0xBAD0_0000`` plus the index and is counted in ``unknown_reads``.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - controller clock
   * - ``ctrl_rst_n``
     - in
     - controller reset, passed through the same register stage as the pins
   * - ``cke``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``ba``, ``a``, ``dqm``
     - in
     - command pins
   * - ``dq_in``, ``dq_in_drive``
     - in
     - DQ driven by the controller and its output enable
   * - ``dq_out``, ``dq_out_drive``
     - out
     - read data and the model's own output enable
   * - ``error_count``
     - out
     - errors found
   * - ``write_words``, ``read_words``, ``unknown_reads``, ``refresh_count``
     - out
     - activity counts
   * - ``initialized``
     - out
     - the power-up sequence has completed

Timing parameters are given in cycles (``T_RCD``, ``T_RP``, ``T_RAS``,
``T_RC``, ``T_RFC``, ``T_MRD``, ``T_WR``, ``T_RRD``) with the defaults of
the device at 100 MHz, together with ``POWER_UP_CYCLES``,
``REFRESH_PERIOD`` (780) and ``REFRESH_DEBT`` (8).

.. list-table:: Errors flagged
   :header-rows: 1

   * - Error
     - Rule
   * - command during the power-up wait
     - only NOP or DESELECT in the first ``POWER_UP_CYCLES`` cycles
   * - access before initialization
     - ACTIVE, READ or WRITE before PRECHARGE ALL, two refreshes and the
       mode register
   * - bank state
     - ACTIVE to an open bank or before its precharge completes, READ or
       WRITE to a closed bank
   * - timing
     - tRCD, tRAS (also with auto-precharge), tRC, tRRD, tRFC, tMRD, and
       REFRESH or mode register with a bank not idle
   * - interrupted burst
     - READ or WRITE while a burst is still running (seamless bursts are
       allowed)
   * - refresh overdue
     - more than ``REFRESH_DEBT`` refresh periods without a REFRESH once
       initialized
   * - bus contention
     - model and controller drive DQ in the same cycle
   * - undriven write
     - a write beat with a DQM lane low while the controller does not drive
       DQ
   * - write after the controller reset
     - a write beat with a DQM lane low, or any command, while
       ``ctrl_rst_n`` is low
   * - first command after reset
     - the first command after ``ctrl_rst_n`` rises is not PRECHARGE ALL
   * - unsupported mode
     - CKE low, burst terminate, interleaved bursts, single-location
       writes, full-page bursts, CAS latency other than 2 or 3

Both models run in Icarus Verilog 13. They use tasks without ``automatic``
for the host queues, because Icarus failed on automatic tasks that call
across the hierarchy.
