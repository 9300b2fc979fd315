Map engine prototype: interfaces
================================

This document gives every port and register of the engine and of the shell,
and the outcome wherever requests can meet on one address or resource. Field
encodings (operations, status codes, descriptors, word formats) are in
``specification.rst``, and the pins with their sites, standards and I/O
cells in ``pin_plan.rst``.

Engine ports
------------

``map_engine`` runs on ``clk_eng`` (50 MHz). Its reset ``rst_n`` is asserted
asynchronously and released synchronously by the shell, and ``cfg_rst_n``,
the device reset, clears only the map descriptors. Port vectors are packed
arrays indexed by port number.

.. list-table:: Request and result ports (one set per port, 16 ports)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - call offered
   * - ``req_ready``
     - out
     - 1
     - call accepted in the cycle before, from a flop
   * - ``req_call``
     - in
     - 264
     - ``call_t``: op, map, key, operand, compare
   * - ``rsp_valid``
     - out
     - 1
     - result offered, held until taken
   * - ``rsp_ready``
     - in
     - 1
     - result taken in a cycle with both high
   * - ``rsp_status``
     - out
     - 3
     - status code
   * - ``rsp_value``
     - out
     - 64
     - value

A port accepts at most one call every third cycle. ``req_ready`` comes from a
flop and is high for one cycle, in the cycle after the engine took the call,
so the handshake is the usual one: the call is issued in a cycle in which
``req_valid`` and ``req_ready`` are both high, and the caller may offer the
next call in the cycle after. The engine does not look at the port while
``req_ready`` is high. No call is taken while the engine is in reset, while
the banks clear after a reset, or while the port has 16 calls outstanding.
``req_ready`` never depends on ``req_valid`` in the same cycle. The engine has
no input register at a port, so a caller must hold ``req_valid`` high and
``req_call`` unchanged from the first cycle it offers a call until
``req_ready`` is high. The engine selects a call at least one cycle before it
takes it, and takes it one cycle before ``req_ready``. A withdrawn or changed
call is an error, which a simulation check in the hash pipeline reports. An
engine reset releases the caller from this rule, because it also clears the
selection. Results leave each port in issue order, and ``rsp_ready`` may be
held low for any time without losing a result.

.. list-table:: Other engine ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``cfg_rst_n``
     - in
     - 1, 1, 1
     - ``clk_eng``, engine reset and device reset, both active low
   * - ``bus_req``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - in
     - 1, 1, 8, 32
     - register access, ``bus_addr`` a byte address in the engine block,
       held until acknowledged
   * - ``bus_ack``, ``bus_rdata``
     - out
     - 1, 32
     - access done, read data valid with ``bus_ack``
   * - ``bus_phase``
     - out
     - 1
     - high in the ``clk_eng`` cycle that ends with an edge of the divided
       register clock. ``bus_ack`` is sampled only when ``bus_phase`` is high
   * - ``ready``
     - out
     - 1
     - bank clear finished
   * - ``lane_valid``, ``lane_result``
     - out
     - 4, 4 x 99
     - results on the four return lanes (``result_t``), for the trace window
   * - ``accept_valid``, ``accept_event``
     - out
     - 8, 8 x 21
     - bank acceptance events (``bank_event_t``), for the testbench
   * - ``commit_valid``, ``commit_event``
     - out
     - 8, 8 x 21
     - bank execute events, for the testbench

Where calls meet
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ports of one hash pipeline (``g``, ``4 + g``, ``8 + g``, ``12 + g``)
       offer calls in the same cycle
     - The packet port ``g`` is taken first, but at most three times in a
       row while a sequencer port of the pipeline waits. The sequencer ports
       take turns. The wait of every port is bounded in calls of the other
       three ports (*Engine data path* in the specification), so no port is
       starved.
   * - Two ports call one bucket
     - The calls take effect in the order the bank accepts them. The order is
       free. Every result equals the result of some serial order that keeps
       each port's issue order.
   * - Atomic codes of several ports on one entry
     - As for two ports on one bucket. Each call reads the value that the
       call accepted before it left, so the fetched values and the final
       value are those of a serial run in acceptance order, whatever the mix
       of codes (each atomic code writes the entry, a failed
       compare-exchange excepted).
   * - One port calls one bucket twice
     - Issue order.
   * - One port calls two buckets
     - Free. A host that needs order waits for the first result.
   * - An LPM walk overlaps a trie word write
     - The walk reads each word wholly before or wholly after the write.
   * - Host links a new trie node
     - The host issues the link only after the results of every write of
       the child node have returned, because writes to different buckets can
       take effect in any order.
   * - Host reuses an unlinked trie node
     - The host issues a fence on the trie after the unlink's result has
       returned, and reuses the node after the fence's result has returned.
       Walks that started before the fence may still read the old node.
   * - Host applies a second trie change that reuses nodes freed by the
       first
     - The host waits for every write result of the first change, issues a
       fence, waits for its result, and only then writes the second change.
       A node freed by one change is never reused within that change.
   * - A port writes a trie word and then looks up through it
     - The lookup sees the write, because a walk waits for every older call
       of its own port in the bank.

Shell pins
----------

The top level's pins are the oscillator, the reset button, the four RGMII
ports, the SDRAM and the FT232H.
The table gives what each group shows while the logic behind it is in
reset, so that no transfer is offered then. Cycle timing and the budgets of
each interface are in the specification sections named.

.. list-table::
   :header-rows: 1

   * - Pins
     - Protocol
     - While the domain behind them is in reset
     - Specified in
   * - ``clk_osc``, ``btn_reset_n``
     - 25 MHz oscillator, reset button (active low, pulled up)
     - inputs only
     - ``clock_reset_plan.rst``
   * - ``rgmii<p>_rxc``, ``rgmii<p>_rxd``, ``rgmii<p>_rx_ctl``
     - RGMII receive, 125 MHz DDR
     - ignored. A frame on the line at the release is skipped whole
     - *Packet path*, RGMII interface timing
   * - ``rgmii<p>_txc``, ``rgmii<p>_txd``, ``rgmii<p>_tx_ctl``
     - RGMII transmit, 125 MHz DDR, test frames only
     - ``TX_CTL`` and ``TXD`` low within two ``clk_tx`` cycles, ``TXC``
       keeps running
     - *Packet path*, Transmitter
   * - ``phy<p>_reset_n``
     - PHY reset, active low
     - low during the device reset, and while ``PHY_CONTROL`` bit 0 is set
     - packet port registers below
   * - ``phy<p>_mdc``, ``phy<p>_mdio``
     - not used in this release
     - ``MDC`` low, ``MDIO`` released with a pull-up
     - ``pin_plan.rst``
   * - ``sdram_*``
     - SDR SDRAM, 100 MHz, bursts of eight with auto-precharge
     - CS#, RAS#, CAS#, WE# and DQM high, CKE, A and BA low, DQ released,
       all at once
     - *SDRAM interface timing*
   * - ``usb_*``
     - FT232H 245 synchronous FIFO, 60 MHz
     - RD#, WR#, OE# and SIWU# high, D released, all at once
     - *Host bridge*, FT232H pins

Register bus
------------

The host bridge is the only master of the 32-bit register bus and carries
out one access at a time, in command order. Addresses are 16-bit byte
addresses of 32-bit registers. Each slave acknowledges its own accesses, and
an access that is not acknowledged within 4,096 engine cycles is answered
with a bus timeout (host protocol below).

.. list-table:: Address map
   :header-rows: 1

   * - Addresses
     - Slave
   * - ``0x0000`` to ``0x03FF``
     - engine registers and event counters
   * - ``0x1000 + 0x100 i`` to ``0x10FF + 0x100 i``, i = 0 to 11
     - sequencer ``i``, request port ``4 + i``
   * - ``0x2000 + 0x100 p`` to ``0x20FF + 0x100 p``, p = 0 to 3
     - packet port ``p``, request port ``p``
   * - ``0x3000`` to ``0x30FF``
     - trace store
   * - ``0x4000`` to ``0x40FF``
     - shell status
   * - every other address
     - none. A read returns ``0xDEADBEEF`` and a write has no effect

Where shell requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Trace records of several packet ports arrive together
     - Every port's records are stored in the order the port delivered
       them. The order between ports is free (round-robin merge).
   * - A trace write burst and a readout burst wait for the SDRAM together
     - The write burst goes first. A readout burst starts only when no
       write burst waits.
   * - A readout is set up while another runs
     - The new readout replaces the old one between two bursts. The readout
       FIFO is emptied first, so later trace reads return words of the new
       readout only.
   * - Several return lanes carry a result in one cycle
     - One window row holds them all. While the window is armed and not yet
       triggered, the first row in which any lane matches is the trigger
       row.
   * - A bus read of a packet-port counter meets a counter update
     - The read goes first and the update waits a cycle. No step is lost.
   * - ``COUNTER_CLEAR`` is written while counter steps are pending
     - The clear drops every step already seen on ``clk_eng``. Receive
       events still in the synchronizer (about four cycles) are counted
       after the clear.
   * - ``TX_CONTROL`` is written again before the last launch has reached
       the transmitter
     - The writes made while a launch is in its handshake are merged into
       one further launch, which carries the settings as they stand when it
       is loaded.
   * - A template word is written while the transmitter runs
     - Not allowed. The frame bytes sent are then undefined.
   * - A host call meets generated calls at request port 4
     - A mode change waits until the port has no call or result
       outstanding, so the two never mix. ``START`` in host mode is ignored.
   * - ``RESET_PULSE`` is written during a pulse
     - The new bits are added and the 64 cycles start again.
   * - A descriptor is written while a call to its map is in flight
     - Not allowed (engine registers below).

.. include:: iface/engine_registers.rst

.. include:: iface/sequencer_registers.rst

.. include:: iface/packet_registers.rst

.. include:: iface/trace_registers.rst

.. include:: iface/status_registers.rst

.. include:: iface/host_protocol.rst
