Clock crossings of the packet path and the crossing library
------------------------------------------------------------

Every signal that leaves one clock for another passes through one of three
structures: an ``async_fifo`` with Gray pointers, a four-phase handshake that
holds a bus steady while the far side samples it, or a ``sync_bit``
two-flop synchronizer on a quasi-static level or a Gray-coded count. Resets
are asserted asynchronously and released through ``reset_sync``.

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
     - asserts with ``async_rst_n``, releases on the second rising edge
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

Everything in the FIFO when the write pointer is cleared is discarded. A side
learns of a reset on the far side through a synchronizer, so the far port
closes within three of its own cycles after the reset is asserted, and an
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
     - bridge descriptors (126 bits)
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
     - transmitter settings (run, length, gap, count, field)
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
     - ``reset_sync``, asynchronous assertion, except the receive reset of a
       packet port, which acts through ``rx_hold``
     -
     -

The ``async_fifo`` pointer and flush signals listed in the handshake above
are crossings in every FIFO of the design, and the other units' FIFOs add
their own rows to this table.

Routed-delay rule
~~~~~~~~~~~~~~~~~

The first flop of every synchronizer is fed directly by one register in the
source domain, with no logic between them. The routed delay of every path
that starts in one clock domain and ends in another must stay under one
period of the faster of the two clocks (8 ns for any pair that includes a
125 MHz clock, 10 ns for 100 MHz, 16.7 ns for the USB clock and 20 ns
between clk_eng and clk_osc). The bound covers the Gray pointers, whose bits
must not arrive more than one sampling period apart, and the handshake buses,
which must settle before the synchronized request is seen.

The top-level flow checks the rule on the routed design. Synchronizers are
instantiated under names that start with ``cdc_`` and their first flop is
the register ``capture``, so its netlist cell is named
``<path>.cdc_<name>.capture_TRELLIS_FF_Q...``. Paths that are bounded by the
rule but end elsewhere are the FIFO read data (``read_data`` of each
``async_fifo``), the template read (``template_word``) and the transmitter
settings captured in ``mac_tx``. nextpnr reports the worst path of every
clock pair, and every pair must meet the bound above.

The clock monitor's divider is reset by the oscillator domain without a
synchronizer. A disturbed first count only delays the first toggle, so that
release path is exempt from the rule.

Out-of-context figures
^^^^^^^^^^^^^^^^^^^^^^

One ``packet_port`` placed and routed on its own (behavioural DDR, all
clocks constrained at 125 MHz) gave these worst cross-domain delays, all well
under 8 ns. The run was ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --json build/packet/packet_port_ooc.json --freq 125`` with
seed 1 on the port of the receive reset and DELAYG changes. The transmit
clock appears under the name of its forwarded pin.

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
