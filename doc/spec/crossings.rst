Clock crossings of the packet path and the crossing library
------------------------------------------------------------

Every signal that leaves one clock for another passes through one of three
structures: an ``async_fifo`` with Gray pointers, a four-phase handshake that
holds a bus steady while the far side samples it, or a ``sync_bit``
two-flop synchronizer on a quasi-static level or a Gray-coded count. The
device reset asserts each domain reset asynchronously through ``reset_sync``,
which also releases it, and a soft reset acts at a clock edge of its domain.

Library
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Parameters
     - Ports
     - Behaviour
   * - ``sync_bit``
     - ``WIDTH`` (1), ``RESET_VALUE`` (0)
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops, ``capture`` then ``stable``, both reset to ``RESET_VALUE``
   * - ``reset_sync``
     - none
     - ``clk``, ``async_rst_n``, ``sync_rst_n``
     - asserts with ``async_rst_n``, releases on the second rising edge.
       ``capture`` and ``stable`` hold the reset active high, so the loads'
       reset pins take ``stable`` without an inverter
   * - ``async_fifo``
     - ``WIDTH`` (32), ``DEPTH_LOG2`` (4), ``RAM_STYLE`` ("auto")
     - as the shell port list
     - first-word-fall-through, Gray pointers, flush handshake.
       ``RAM_STYLE`` is passed to Yosys as the storage's ``ram_style``
   * - ``clock_monitor``
     - ``LOST_CYCLES`` (50), ``STEADY_CYCLES`` (500), ``GAP_CYCLES`` (4)
     - ``clk_osc``, ``osc_rst_n``, ``monitored_clk``, ``clock_lost``,
       ``loss_count[15:0]``
     - flags the monitored clock lost after 2 us without a toggle and clears
       the flag after 20 us of steady toggling

``RAM_STYLE`` and the ports of ``sync_bit``, ``reset_sync`` and
``clock_monitor`` are our own choice, because the shell port list fixes only
the FIFO's ports. ``clock_lost`` is set by the monitor's reset, so a receive
domain stays in reset until its clock has run steadily for 20 us after power
on. That first release is not counted in ``loss_count``.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

A reset on one side of an ``async_fifo`` never clears a Gray pointer on its
own. The pointers have no reset at all and are cleared only inside the
handshake, while both ports are closed.

#. A write reset closes the write port and raises ``flush_request``. A read
   reset closes the read port and raises ``read_reset_pending``, which makes
   the write side close its port and raise ``flush_request`` in turn.
#. The read side sees the request, drops ``read_valid``, clears its pointer
   and raises ``flush_ack``.
#. The write side sees the acknowledge, clears its pointer and drops the
   request.
#. The read side sees the request fall, waits three more cycles so that its
   copy of the cleared write pointer has settled, drops the acknowledge and
   opens.
#. The write side sees the acknowledge fall and opens.

Everything in the FIFO when the write pointer is cleared is discarded. A
side's own port closes in the cycle in which its reset is asserted, and its
handshake flops take the reset at its next clock edge. The far side learns of
it through a synchronizer, so the far port closes within three of its own
cycles after that edge, and an
entry written in those cycles is discarded too. A closing read port may drop
``read_valid`` without a transfer. A new reset during the handshake starts it
again. After both resets have ended the flush takes four synchronizer trips
and the three settle cycles, at most about fifteen cycles of the slower
clock.

The write pointer therefore never moves back under a running reader. In the
case where the reader is at 12, the synchronized read pointer is 10 and the
write pointer is 14, a write reset leaves the write pointer at 14 until the
reader has stopped and cleared its own pointer, and only then sets it to 0.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Kind
     - Reset of the source side
     - Reset of the destination side
   * - rx_clk
     - clk_eng
     - bridge descriptors (135 bits)
     - async FIFO, 32 entries
     - device reset only: flush handshake. The clock-loss reset does not
       reach the FIFO
     - device reset only: flush handshake. An engine reset leaves the
       descriptors in place
   * - rx_clk
     - clk_eng
     - eight event counts (3-bit Gray each)
     - two-flop synchronizer of Gray counts
     - device reset only, which clears both sides together
     - device reset only
   * - rx_clock_lost (clk_osc)
     - clk_eng
     - clock-loss flag
     - two-flop synchronizer, quasi-static, reset value 1
     - monitor reset sets the flag, so no event is counted
     - device reset
   * - receive reset
     - rx_clk
     - ``rx_rst_n``, which becomes ``rx_hold``, the synchronous reset of the
       MAC and parser and the partial-frame count
     - two-flop synchronizer (``cdc_rx_reset``)
     - the level itself
     - device reset and clock loss (``cdc_rx_loss_reset``), which hold
       ``rx_hold`` high
   * - clk_eng
     - clk_tx
     - transmitter settings (run, length, gap, count, field, identification)
     - four-phase handshake, settings loaded a cycle before the request
     - request drops, the transmit side sees no new launch
     - transmitter stops. The settings come with the next launch
   * - clk_eng
     - clk_tx
     - template (32 words)
     - RAM written on clk_eng, read on clk_tx, quasi-static (written only
       while the transmitter is stopped)
     - contents kept
     - contents kept
   * - clk_tx
     - clk_eng
     - launch acknowledge, transmitter busy
     - two-flop synchronizers
     - acknowledge falls, which ends the handshake
     - device reset
   * - rx_clk
     - clk_osc
     - bit 3 of a divider on the monitored clock
     - two-flop synchronizer of a slow toggle
     - divider is reset by the oscillator domain reset
     - monitor restarts with the clock flagged lost
   * - any
     - any
     - domain resets
     - ``reset_sync`` for the device reset, asynchronous assertion. Soft
       resets through a ``sync_bit`` into the domain reset flop, and the
       receive reset of a packet port once more through ``rx_hold``
     -
     -

The ``async_fifo`` pointer and flush signals listed in the handshake above
are crossings in every FIFO of the design, and the other units' FIFOs add
their own rows to this table. Every instance is listed under *Crossing
instances*.

Crossing instances
~~~~~~~~~~~~~~~~~~

The table below names every crossing structure of the image by its
hierarchical instance, as Yosys flattens it. ``sync_bit`` and
``reset_sync`` rows name the synchronizer itself. An ``async_fifo`` row
covers the block RAM that is written on one clock and read on the other,
and its five synchronizers have rows of their own. A ``handshake`` row
covers the words that a handshake holds steady for the far side, and a
``quasi-static`` row a memory written only while its reader is stopped. The
``reset_release`` rows are the clock monitors' dividers, which are reset by
the oscillator domain without a synchronizer (see below).

From and To are clocks of the clock plan. ``async`` stands for a pad or the
PLL lock output, which belong to no clock, and a reset synchronizer lists
every clock that can assert its reset. The bound is one period of the faster
clock of the pair. Match names the registers that tie a path to the row:
for synchronizers and reset releases these are the row's own flops, for the
other kinds the registers or memories that the path starts from, with ``.``
for everything inside the instance.

.. csv-table:: Crossing instances
   :header: "Instance", "Kind", "From", "To", "Bound (ns)", "Match"

   "osc_reset", reset_sync, async, clk_osc, 40.0, capture stable
   "cfg_reset", reset_sync, clk_osc, clk_eng, 20.0, capture stable
   "sdram_reset", reset_sync, clk_osc, clk_sdram, 10.0, capture stable
   "cdc_sdram_soft_reset", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "usb_reset", reset_sync, clk_osc, usb_clkout, 16.67, capture stable
   "cdc_usb_soft_reset", sync_bit, clk_eng, usb_clkout, 16.67, capture stable
   "tx_reset", reset_sync, clk_osc, clk_tx, 8.0, capture stable
   "cdc_tx_soft_reset", sync_bit, clk_eng, clk_tx, 8.0, capture stable
   "rx_reset[0].sync", reset_sync, clk_osc, rgmii0_rxc, 8.0, capture stable
   "rx_reset[0].cdc_soft_reset", sync_bit, clk_eng, rgmii0_rxc, 8.0, capture stable
   "rx_reset[0].monitor.cdc_toggle", sync_bit, rgmii0_rxc, clk_osc, 8.0, capture stable
   "rx_reset[0].monitor", reset_release, clk_osc, rgmii0_rxc, 8.0, .
   "rx_reset[1].sync", reset_sync, clk_osc, rgmii1_rxc, 8.0, capture stable
   "rx_reset[1].cdc_soft_reset", sync_bit, clk_eng, rgmii1_rxc, 8.0, capture stable
   "rx_reset[1].monitor.cdc_toggle", sync_bit, rgmii1_rxc, clk_osc, 8.0, capture stable
   "rx_reset[1].monitor", reset_release, clk_osc, rgmii1_rxc, 8.0, .
   "rx_reset[2].sync", reset_sync, clk_osc, rgmii2_rxc, 8.0, capture stable
   "rx_reset[2].cdc_soft_reset", sync_bit, clk_eng, rgmii2_rxc, 8.0, capture stable
   "rx_reset[2].monitor.cdc_toggle", sync_bit, rgmii2_rxc, clk_osc, 8.0, capture stable
   "rx_reset[2].monitor", reset_release, clk_osc, rgmii2_rxc, 8.0, .
   "rx_reset[3].sync", reset_sync, clk_osc, rgmii3_rxc, 8.0, capture stable
   "rx_reset[3].cdc_soft_reset", sync_bit, clk_eng, rgmii3_rxc, 8.0, capture stable
   "rx_reset[3].monitor.cdc_toggle", sync_bit, rgmii3_rxc, clk_osc, 8.0, capture stable
   "rx_reset[3].monitor", reset_release, clk_osc, rgmii3_rxc, 8.0, .
   "packet[0].port.bridge.descriptors", async_fifo, rgmii0_rxc, clk_eng, 8.0, storage
   "packet[0].port.bridge.descriptors.cdc_write_pointer", sync_bit, rgmii0_rxc, clk_eng, 8.0, capture stable
   "packet[0].port.bridge.descriptors.cdc_flush_request", sync_bit, rgmii0_rxc, clk_eng, 8.0, capture stable
   "packet[0].port.bridge.descriptors.cdc_read_pointer", sync_bit, clk_eng, rgmii0_rxc, 8.0, capture stable
   "packet[0].port.bridge.descriptors.cdc_flush_ack", sync_bit, clk_eng, rgmii0_rxc, 8.0, capture stable
   "packet[0].port.bridge.descriptors.cdc_read_reset", sync_bit, clk_eng, rgmii0_rxc, 8.0, capture stable
   "packet[0].port.cdc_event_counts", sync_bit, rgmii0_rxc, clk_eng, 8.0, capture stable
   "packet[0].port.cdc_clock_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "packet[0].port.cdc_rx_reset", sync_bit, rgmii0_rxc, rgmii0_rxc, 8.0, capture stable
   "packet[0].port.cdc_rx_loss_reset", reset_sync, clk_osc clk_eng, rgmii0_rxc, 8.0, capture stable
   "packet[0].port.cdc_rx_bridge_reset", reset_sync, clk_osc clk_eng, rgmii0_rxc, 8.0, capture stable
   "packet[0].port.cdc_config_reset", reset_sync, clk_osc clk_eng, clk_eng, 20.0, capture stable
   "packet[0].port", handshake, clk_eng, clk_tx, 8.0, .
   "packet[0].port.mac_tx.cdc_launch_request", sync_bit, clk_eng, clk_tx, 8.0, capture stable
   "packet[0].port.cdc_launch_ack", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[0].port.cdc_tx_busy", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[0].port.template_words", quasi-static, clk_eng, clk_tx, 8.0, .
   "packet[1].port.bridge.descriptors", async_fifo, rgmii1_rxc, clk_eng, 8.0, storage
   "packet[1].port.bridge.descriptors.cdc_write_pointer", sync_bit, rgmii1_rxc, clk_eng, 8.0, capture stable
   "packet[1].port.bridge.descriptors.cdc_flush_request", sync_bit, rgmii1_rxc, clk_eng, 8.0, capture stable
   "packet[1].port.bridge.descriptors.cdc_read_pointer", sync_bit, clk_eng, rgmii1_rxc, 8.0, capture stable
   "packet[1].port.bridge.descriptors.cdc_flush_ack", sync_bit, clk_eng, rgmii1_rxc, 8.0, capture stable
   "packet[1].port.bridge.descriptors.cdc_read_reset", sync_bit, clk_eng, rgmii1_rxc, 8.0, capture stable
   "packet[1].port.cdc_event_counts", sync_bit, rgmii1_rxc, clk_eng, 8.0, capture stable
   "packet[1].port.cdc_clock_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "packet[1].port.cdc_rx_reset", sync_bit, rgmii1_rxc, rgmii1_rxc, 8.0, capture stable
   "packet[1].port.cdc_rx_loss_reset", reset_sync, clk_osc clk_eng, rgmii1_rxc, 8.0, capture stable
   "packet[1].port.cdc_rx_bridge_reset", reset_sync, clk_osc clk_eng, rgmii1_rxc, 8.0, capture stable
   "packet[1].port.cdc_config_reset", reset_sync, clk_osc clk_eng, clk_eng, 20.0, capture stable
   "packet[1].port", handshake, clk_eng, clk_tx, 8.0, .
   "packet[1].port.mac_tx.cdc_launch_request", sync_bit, clk_eng, clk_tx, 8.0, capture stable
   "packet[1].port.cdc_launch_ack", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[1].port.cdc_tx_busy", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[1].port.template_words", quasi-static, clk_eng, clk_tx, 8.0, .
   "packet[2].port.bridge.descriptors", async_fifo, rgmii2_rxc, clk_eng, 8.0, storage
   "packet[2].port.bridge.descriptors.cdc_write_pointer", sync_bit, rgmii2_rxc, clk_eng, 8.0, capture stable
   "packet[2].port.bridge.descriptors.cdc_flush_request", sync_bit, rgmii2_rxc, clk_eng, 8.0, capture stable
   "packet[2].port.bridge.descriptors.cdc_read_pointer", sync_bit, clk_eng, rgmii2_rxc, 8.0, capture stable
   "packet[2].port.bridge.descriptors.cdc_flush_ack", sync_bit, clk_eng, rgmii2_rxc, 8.0, capture stable
   "packet[2].port.bridge.descriptors.cdc_read_reset", sync_bit, clk_eng, rgmii2_rxc, 8.0, capture stable
   "packet[2].port.cdc_event_counts", sync_bit, rgmii2_rxc, clk_eng, 8.0, capture stable
   "packet[2].port.cdc_clock_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "packet[2].port.cdc_rx_reset", sync_bit, rgmii2_rxc, rgmii2_rxc, 8.0, capture stable
   "packet[2].port.cdc_rx_loss_reset", reset_sync, clk_osc clk_eng, rgmii2_rxc, 8.0, capture stable
   "packet[2].port.cdc_rx_bridge_reset", reset_sync, clk_osc clk_eng, rgmii2_rxc, 8.0, capture stable
   "packet[2].port.cdc_config_reset", reset_sync, clk_osc clk_eng, clk_eng, 20.0, capture stable
   "packet[2].port", handshake, clk_eng, clk_tx, 8.0, .
   "packet[2].port.mac_tx.cdc_launch_request", sync_bit, clk_eng, clk_tx, 8.0, capture stable
   "packet[2].port.cdc_launch_ack", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[2].port.cdc_tx_busy", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[2].port.template_words", quasi-static, clk_eng, clk_tx, 8.0, .
   "packet[3].port.bridge.descriptors", async_fifo, rgmii3_rxc, clk_eng, 8.0, storage
   "packet[3].port.bridge.descriptors.cdc_write_pointer", sync_bit, rgmii3_rxc, clk_eng, 8.0, capture stable
   "packet[3].port.bridge.descriptors.cdc_flush_request", sync_bit, rgmii3_rxc, clk_eng, 8.0, capture stable
   "packet[3].port.bridge.descriptors.cdc_read_pointer", sync_bit, clk_eng, rgmii3_rxc, 8.0, capture stable
   "packet[3].port.bridge.descriptors.cdc_flush_ack", sync_bit, clk_eng, rgmii3_rxc, 8.0, capture stable
   "packet[3].port.bridge.descriptors.cdc_read_reset", sync_bit, clk_eng, rgmii3_rxc, 8.0, capture stable
   "packet[3].port.cdc_event_counts", sync_bit, rgmii3_rxc, clk_eng, 8.0, capture stable
   "packet[3].port.cdc_clock_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "packet[3].port.cdc_rx_reset", sync_bit, rgmii3_rxc, rgmii3_rxc, 8.0, capture stable
   "packet[3].port.cdc_rx_loss_reset", reset_sync, clk_osc clk_eng, rgmii3_rxc, 8.0, capture stable
   "packet[3].port.cdc_rx_bridge_reset", reset_sync, clk_osc clk_eng, rgmii3_rxc, 8.0, capture stable
   "packet[3].port.cdc_config_reset", reset_sync, clk_osc clk_eng, clk_eng, 20.0, capture stable
   "packet[3].port", handshake, clk_eng, clk_tx, 8.0, .
   "packet[3].port.mac_tx.cdc_launch_request", sync_bit, clk_eng, clk_tx, 8.0, capture stable
   "packet[3].port.cdc_launch_ack", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[3].port.cdc_tx_busy", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "packet[3].port.template_words", quasi-static, clk_eng, clk_tx, 8.0, .
   "bridge.cdc_command_fifo", async_fifo, usb_clkout, clk_eng, 16.67, storage
   "bridge.cdc_command_fifo.cdc_write_pointer", sync_bit, usb_clkout, clk_eng, 16.67, capture stable
   "bridge.cdc_command_fifo.cdc_flush_request", sync_bit, usb_clkout, clk_eng, 16.67, capture stable
   "bridge.cdc_command_fifo.cdc_read_pointer", sync_bit, clk_eng, usb_clkout, 16.67, capture stable
   "bridge.cdc_command_fifo.cdc_flush_ack", sync_bit, clk_eng, usb_clkout, 16.67, capture stable
   "bridge.cdc_command_fifo.cdc_read_reset", sync_bit, clk_eng, usb_clkout, 16.67, capture stable
   "bridge.cdc_response_fifo", async_fifo, clk_eng, usb_clkout, 16.67, storage
   "bridge.cdc_response_fifo.cdc_write_pointer", sync_bit, clk_eng, usb_clkout, 16.67, capture stable
   "bridge.cdc_response_fifo.cdc_flush_request", sync_bit, clk_eng, usb_clkout, 16.67, capture stable
   "bridge.cdc_response_fifo.cdc_read_pointer", sync_bit, usb_clkout, clk_eng, 16.67, capture stable
   "bridge.cdc_response_fifo.cdc_flush_ack", sync_bit, usb_clkout, clk_eng, 16.67, capture stable
   "bridge.cdc_response_fifo.cdc_read_reset", sync_bit, usb_clkout, clk_eng, 16.67, capture stable
   "bridge.framer.cdc_engine_reset", sync_bit, clk_eng, usb_clkout, 16.67, capture stable
   "trace.port_fifo[0].cdc_record_fifo", async_fifo, clk_eng, clk_sdram, 10.0, storage
   "trace.port_fifo[0].cdc_record_fifo.cdc_write_pointer", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[0].cdc_record_fifo.cdc_flush_request", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[0].cdc_record_fifo.cdc_read_pointer", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[0].cdc_record_fifo.cdc_flush_ack", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[0].cdc_record_fifo.cdc_read_reset", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[1].cdc_record_fifo", async_fifo, clk_eng, clk_sdram, 10.0, storage
   "trace.port_fifo[1].cdc_record_fifo.cdc_write_pointer", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[1].cdc_record_fifo.cdc_flush_request", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[1].cdc_record_fifo.cdc_read_pointer", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[1].cdc_record_fifo.cdc_flush_ack", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[1].cdc_record_fifo.cdc_read_reset", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[2].cdc_record_fifo", async_fifo, clk_eng, clk_sdram, 10.0, storage
   "trace.port_fifo[2].cdc_record_fifo.cdc_write_pointer", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[2].cdc_record_fifo.cdc_flush_request", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[2].cdc_record_fifo.cdc_read_pointer", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[2].cdc_record_fifo.cdc_flush_ack", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[2].cdc_record_fifo.cdc_read_reset", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[3].cdc_record_fifo", async_fifo, clk_eng, clk_sdram, 10.0, storage
   "trace.port_fifo[3].cdc_record_fifo.cdc_write_pointer", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[3].cdc_record_fifo.cdc_flush_request", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.port_fifo[3].cdc_record_fifo.cdc_read_pointer", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[3].cdc_record_fifo.cdc_flush_ack", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.port_fifo[3].cdc_record_fifo.cdc_read_reset", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.cdc_readout_fifo", async_fifo, clk_sdram, usb_clkout, 10.0, storage
   "trace.cdc_readout_fifo.cdc_write_pointer", sync_bit, clk_sdram, usb_clkout, 10.0, capture stable
   "trace.cdc_readout_fifo.cdc_flush_request", sync_bit, clk_sdram, usb_clkout, 10.0, capture stable
   "trace.cdc_readout_fifo.cdc_read_pointer", sync_bit, usb_clkout, clk_sdram, 10.0, capture stable
   "trace.cdc_readout_fifo.cdc_flush_ack", sync_bit, usb_clkout, clk_sdram, 10.0, capture stable
   "trace.cdc_readout_fifo.cdc_read_reset", sync_bit, usb_clkout, clk_sdram, 10.0, capture stable
   "trace.cdc_readout_request", handshake, clk_eng, clk_sdram, 10.0, held
   "trace.cdc_readout_request.cdc_request", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.cdc_readout_request.cdc_acknowledge", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.cdc_status", handshake, clk_sdram, clk_eng, 10.0, held
   "trace.cdc_status.cdc_request", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "trace.cdc_status.cdc_acknowledge", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.cdc_trace_enable", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.cdc_ring_mode", sync_bit, clk_eng, clk_sdram, 10.0, capture stable
   "trace.cdc_usb_reset", sync_bit, usb_clkout, clk_sdram, 10.0, capture stable
   "trace.cdc_sdram_running", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "status.cdc_locked", sync_bit, async, clk_eng, 20.0, capture stable
   "status.rx_sync[0].cdc_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "status.rx_sync[0].cdc_mdio", sync_bit, async, clk_eng, 20.0, capture stable
   "status.rx_sync[1].cdc_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "status.rx_sync[1].cdc_mdio", sync_bit, async, clk_eng, 20.0, capture stable
   "status.rx_sync[2].cdc_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "status.rx_sync[2].cdc_mdio", sync_bit, async, clk_eng, 20.0, capture stable
   "status.rx_sync[3].cdc_lost", sync_bit, clk_osc, clk_eng, 20.0, capture stable
   "status.rx_sync[3].cdc_mdio", sync_bit, async, clk_eng, 20.0, capture stable
   "status.domain_sync[0].cdc_reset_state", sync_bit, clk_eng, clk_eng, 20.0, capture stable
   "status.domain_sync[1].cdc_reset_state", sync_bit, clk_sdram, clk_eng, 10.0, capture stable
   "status.domain_sync[2].cdc_reset_state", sync_bit, usb_clkout, clk_eng, 16.67, capture stable
   "status.domain_sync[3].cdc_reset_state", sync_bit, clk_tx, clk_eng, 8.0, capture stable
   "status.domain_sync[4].cdc_reset_state", sync_bit, rgmii0_rxc, clk_eng, 8.0, capture stable
   "status.domain_sync[5].cdc_reset_state", sync_bit, rgmii1_rxc, clk_eng, 8.0, capture stable
   "status.domain_sync[6].cdc_reset_state", sync_bit, rgmii2_rxc, clk_eng, 8.0, capture stable
   "status.domain_sync[7].cdc_reset_state", sync_bit, rgmii3_rxc, clk_eng, 8.0, capture stable

Checks on the netlist and the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first flop of every synchronizer is fed by one register in the source
domain, either directly or through a single LUT whose output depends on that
register alone. Such a LUT is an inverter or a buffer and cannot glitch. The
14 synchronizers that carry a domain's reset state (``cdc_rx_reset``,
``trace.cdc_usb_reset``, ``trace.cdc_sdram_running`` and
``status.domain_sync[d].cdc_reset_state``) take it straight from the domain
reset flop, or for a receive side through the inverter behind a
``reset_sync``, whose output is the inverse of its active-high ``stable``
flop. The first flop of a reset synchronizer
takes a constant 0 (it holds the reset active high). The routed delay of every path that starts
in one clock domain and ends in another must stay under the bound of its
row. The bound covers the Gray pointers, whose bits must not arrive more
than one sampling period apart, and the handshake words, which must settle
before the synchronized request is seen.

``flow/cdc_check.py`` checks both, and ``flow/timing_report.py`` runs it on
every place and route. On the synthesized netlist it follows each clock
forward through the logic and marks every clocked input that sees a
register of another clock, and every block RAM whose two ports run on
different clocks. Each such input must belong to exactly one row, the
innermost whose clocks match and whose Match registers hold it, and every
row must be found. Yosys renames many flops after the nets they touch, so a
name is taken up to its first cell suffix (``_TRELLIS_FF``, ``_LUT4`` and
the like) before it is compared. Such a name can point into a neighbouring
instance, so a synchronizer row owns only flops whose source attribute is
its own module file (``sync_bit.sv``, ``reset_sync.sv``), and no other row
owns those.

The routed figure of each input is its arrival in nextpnr's detailed timing
report (``--detailed-timing-report``), which is clock-to-output, routing and
logic from the launching register. The launching register's clock pin delay
is subtracted when the post-route dump (``flow/dump_pads.py``) has it,
although nextpnr gives 0 ns for every pin on the global clock network. The
report names the launch clock once per net, so where an input also sees its
own clock through the same logic, the larger of the two arrivals is taken.
Each row is reported with its worst input against its own bound. Crossings
inside a block RAM have no routed path and are listed as such, as are
synchronizers whose source is a pad, the PLL lock output or their own
clock. A path that nextpnr times between two clocks but that the netlist
analysis did not find fails the check.

The clock monitor's divider is reset by the oscillator domain without a
synchronizer. A disturbed first count only delays the first toggle, so that
release is listed as a ``reset_release`` and bounded, but it needs no
synchronizer.

The transmitter settings row of each packet port covers more than the
capture registers of ``mac_tx``. When the frame generator restarts, it loads
``launch_count`` into its frame counter and its pending flag and
``launch_field_start`` into its field value straight from ``clk_eng``, which
is safe because the handshake holds both until the acknowledge. The row's 86
inputs per port are the 37 capture bits and these 49. Its Match is ``.``
because synthesis does not keep the settings registers' names.

The figures below are from ``make pnr-all`` at commit 90198ba, run by
``make full`` in a clean clone for release 2.0, and are read from the CLOCK
CROSSINGS section of ``build/pnr/seed<N>/timing.txt``. On all four seeds
the report lists one row for each of the 155 instances in the table above,
with the same names, and every row passes. The table gives the committed
seed 4 and seed 5. The netlist has 1,050 crossing
inputs, all owned by a row, and 390 synchronizer first flops, each fed from
one register of its source. The second release adds no crossing, and the
netlist of commit 7699888 gives the same counts against this table
(``flow/cdc_check.py --netlist``). The descriptor copies in the hash
pipelines run on ``clk_eng`` like the register block that writes them, so
they add no row. Each line of the table gives the worst input over the rows
it names. A row with no routed path has its source at a pad, at the PLL lock
output or in its own clock.

.. list-table:: Worst routed input of each kind of row, commit 90198ba
   :header-rows: 1

   * - Rows
     - Count
     - Bound (ns)
     - Seed 4 (ns)
     - Seed 5 (ns)
   * - ``osc_reset``
     - 1
     - 40
     - no routed path
     - no routed path
   * - ``cfg_reset``, ``eng_reset``
     - 2
     - 20
     - 4.71
     - 4.34
   * - ``sdram_reset``
     - 1
     - 10
     - 3.78
     - 4.09
   * - ``usb_reset``
     - 1
     - 16.67
     - 4.82
     - 3.52
   * - ``tx_reset``, ``rx_reset[p].sync``
     - 5
     - 8
     - 6.38
     - 6.74
   * - ``rx_reset[p].monitor.cdc_toggle``
     - 4
     - 8
     - 0.94
     - 0.94
   * - ``rx_reset[p].monitor``
     - 4
     - 8
     - 4.80
     - 4.89
   * - ``packet[p].port.bridge.descriptors``
     - 4
     - 8
     - inside the block RAM
     - inside the block RAM
   * - its five synchronizers
     - 20
     - 8
     - 1.63
     - 1.63
   * - ``packet[p].port.cdc_event_counts``
     - 4
     - 8
     - 1.40
     - 1.59
   * - ``packet[p].port.cdc_clock_lost``
     - 4
     - 20
     - 2.30
     - 2.47
   * - ``packet[p].port.cdc_rx_reset``
     - 4
     - 8
     - no routed path
     - no routed path
   * - ``packet[p].port.cdc_rx_loss_reset``, ``cdc_rx_bridge_reset``
     - 8
     - 8
     - 3.98
     - 5.13
   * - ``packet[p].port.cdc_config_reset``
     - 4
     - 20
     - no routed path
     - no routed path
   * - ``packet[p].port`` (transmitter settings)
     - 4
     - 8
     - 4.78 (port 0)
     - 4.79 (port 0)
   * - ``cdc_launch_request``, ``cdc_launch_ack``, ``cdc_tx_busy``
     - 12
     - 8
     - 1.38
     - 1.54
   * - ``packet[p].port.template_words``
     - 4
     - 8
     - 4.22
     - 4.62
   * - ``bridge.cdc_command_fifo``, ``bridge.cdc_response_fifo``
     - 2
     - 16.67
     - inside the block RAM
     - inside the block RAM
   * - their synchronizers and ``bridge.framer.cdc_engine_reset``
     - 11
     - 16.67
     - 1.37
     - 1.42
   * - ``trace.port_fifo[p].cdc_record_fifo``, ``trace.cdc_readout_fifo``
     - 5
     - 10
     - inside the block RAM
     - inside the block RAM
   * - their synchronizers
     - 25
     - 10
     - 1.43
     - 1.37
   * - ``trace.cdc_readout_request``, ``trace.cdc_status``
     - 2
     - 10
     - 1.53
     - 1.59
   * - their synchronizers, ``trace.cdc_trace_enable``, ``trace.cdc_ring_mode``
     - 6
     - 10
     - 1.30
     - 1.16
   * - ``trace.cdc_usb_reset``
     - 1
     - 10
     - 2.00
     - 1.75
   * - ``status.cdc_locked``, ``status.rx_sync[p].cdc_mdio``
     - 5
     - 20
     - no routed path
     - no routed path
   * - ``status.rx_sync[p].cdc_lost``
     - 4
     - 20
     - 2.31
     - 2.36
   * - ``status.domain_sync[0].cdc_reset_state``
     - 1
     - 20
     - no routed path
     - no routed path
   * - ``status.domain_sync[1].cdc_reset_state``
     - 1
     - 10
     - 1.24
     - 1.70
   * - ``status.domain_sync[2].cdc_reset_state``
     - 1
     - 16.67
     - 1.76
     - 1.50
   * - ``status.domain_sync[3]`` to ``[7]``
     - 5
     - 8
     - 1.72
     - 2.26

The reset synchronizers of the transmit and receive clocks are the closest
to their bound, with 1.62 ns (seed 4) and 1.26 ns (seed 5) of margin, on
the device reset from ``clk_osc`` into ``rx_reset[p].sync``. At release 1.0
(commit d002551) the closest were the transmitter settings of the packet
ports, 4.82 ns on seed 4 and 4.89 ns on seed 5, and the reset synchronizers
had 3.90 and 3.54 ns. Seeds 2 and 3 of the release 2.0 run pass every
crossing row too.

Out-of-context figures
^^^^^^^^^^^^^^^^^^^^^^

One ``packet_port`` placed and routed on its own (behavioural DDR, all
clocks constrained at 125 MHz) gave these worst cross-domain delays, all well
under 8 ns. The run was ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --json build/packet/packet_port_ooc.json --freq 125`` with
seed 1 on the ``packet_port`` of commit 56930a4. The transmitter, the PHY
reset pin and ``reset_sync`` have changed since, and the run has not been
repeated. The transmit clock appears under the name of its forwarded pin.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst delay
   * - clk_eng
     - clk_tx
     - 4.55 ns (launch settings into the transmitter)
   * - clk_eng
     - rx_clk
     - 1.14 ns
   * - clk_tx
     - clk_eng
     - 0.91 ns
   * - rx_clk
     - clk_eng
     - 1.38 ns
