Clock and reset plan
--------------------

The image has ten clocks. One PLL makes the four internal clocks from the
25 MHz oscillator, and the five others arrive on their own pins from the PHYs
and the USB bridge. Every clock has its own reset, asserted asynchronously
and released by a ``reset_sync`` in its own domain, and every crossing
between domains is an async FIFO, a handshake or a two-flop synchronizer of a
quasi-static signal. The receive logic of a packet port is the exception:
its soft reset is synchronized again and acts at a receive clock edge.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - MHz
     - Domain
   * - ``clk_osc``
     - oscillator on pin A6 (PLL input)
     - 25
     - PLL reference, reset button, the four clock monitors
   * - ``clk_tx``
     - PLL ``CLKOP``
     - 125
     - the four RGMII transmit sides
   * - ``clk_sdram``
     - PLL ``CLKOS``
     - 100
     - SDRAM controller, its I/O cell flops, trace write and readout side
   * - ``clk_eng``
     - PLL ``CLKOS2``
     - 50
     - engine, sequencers, trace window, register bus, shell status
   * - ``clk_sdram_shift``
     - PLL ``CLKOS3``
     - 100, 5.75 ns after ``clk_sdram``
     - the SDRAM clock pin's ``ODDRX1F`` only
   * - ``rgmii0_rxc`` to ``rgmii3_rxc``
     - PHY RXC on a PCLK pin
     - 125
     - RGMII receive, parser, speed bridge write side
   * - ``usb_clkout``
     - FT232H CLKOUT on PCLKT3_0
     - 60
     - USB FIFO bridge, trace readout output

The PLL runs its VCO at 500 MHz with the feedback taken from ``CLKOP``
(reference divide 1, feedback divide 5). The output dividers are 4, 5, 10 and
5. Every output uses coarse phase 3, the ``CLKOP`` divide minus one, as its
zero point, so all outputs rise together once a period of ``clk_eng``.
``CLKOS3`` adds two coarse steps of 2 ns and seven fine steps of 0.25 ns,
which gives the 5.75 ns that the SDRAM interface budget asks for.

The constraints give ``FREQUENCY`` on the oscillator, the four receive clocks
and ``usb_clkout``. nextpnr derives the four PLL output constraints from the
oscillator's (its log prints "Derived frequency constraint" for each), so
they are not repeated in ``constraints/top.lpf``.

The engine's clock gates and its divide-by-two pass ``clk_eng`` through on
the FPGA and drive clock enables, so they add no clock. Without
``FPGA_MACROS`` the PLL is a behavioural model that derives each output from
the measured oscillator period. It uses delays, so Verilator needs
``--timing`` for it.

Clock crossings and timing
^^^^^^^^^^^^^^^^^^^^^^^^^^

nextpnr treats the PLL outputs as unrelated clocks, as it does the pin
clocks, so it times every path inside a domain and reports paths between
domains without a constraint. ``flow/timing_report.py`` lists every
reported clock pair with its worst routed delay and fails the run if a
delay is not below one period of the faster clock. ``set_false_path`` has no
effect in nextpnr, so no exception is written.

Resets
~~~~~~

The button and the PLL lock together make the device reset. The button is
released through a ``reset_sync`` on ``clk_osc``, and the device reset is
that output ANDed with the PLL lock, so any lock loss resets every PLL
domain. Each domain reset is then the device reset ANDed with its own
soft-reset bit (and, for a receive side, with the clock-loss flag), brought
through the domain's own ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Units
   * - ``osc_rst_n``
     - ``clk_osc``
     - button
     - clock monitors
   * - ``cfg_rst_n``
     - ``clk_eng``
     - device reset
     - engine descriptors, shell status, packet-port bridge pointers
   * - ``eng_rst_n``
     - ``clk_eng``
     - device reset, soft reset bit 0
     - engine, sequencers, host bridge and trace engine sides, packet-port
       engine sides
   * - ``sdram_rst_n``
     - ``clk_sdram``
     - device reset, soft reset bit 1
     - SDRAM controller, its I/O cell flops
   * - ``usb_rst_n``
     - ``usb_clkout``
     - device reset, soft reset bit 2
     - host bridge USB side, trace readout FIFO
   * - ``tx_rst_n``
     - ``clk_tx``
     - device reset, soft reset bit 3
     - the four transmitters
   * - ``rx_rst_n[p]``
     - ``rgmii<p>_rxc``
     - device reset, soft reset bit 4 + p, clock lost
     - receive side of packet port p, through its own synchronizer
       (``rx_hold``), and asynchronously only for the device reset and
       clock loss

Note that ``cfg_rst_n`` and ``eng_rst_n`` share a clock but not a source.
The engine reset leaves the map descriptors, the shell status registers and
the speed bridge pointers alone, and the soft-reset pulse that asserts it
lives in a block that it does not reset.

The engine reset drives about 11,000 flops. Each unit on ``clk_eng`` therefore
takes its own registered copy (``reset_stage``): every bank, hash pipeline and
reorder lane, both crossbars and the request ports inside the engine, and
every sequencer, packet port, the host bridge and the trace store outside it.
A copy is asserted asynchronously with ``eng_rst_n`` and released one cycle
after it, so every unit leaves reset in the same cycle. The copies keep the
long reset net down to about 40 loads and let the placer put each copy beside
its unit.

What a reset of one domain does
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outcome of each reset alone is specified by its units. In short:

- Engine. Calls and results in flight are lost, the banks clear all words in
  512 cycles and every request port stays not ready until ``ready`` rises.
  Descriptors survive. Sequencers end their runs and keep their call tables.
  The host bridge drops every unanswered command without a response. The
  trace run ends and the window and counters clear. Frames wait in the speed
  bridges, whose 32 descriptors cover 1,075 engine cycles.
- SDRAM. The pads go to deselect with DQM high and the bus released at once,
  refresh stops while the reset is held (the trace contents are then lost),
  and after release the controller starts with PRECHARGE ALL.
- USB. The host bridge's FIFOs flush through their handshake, a partly
  received command is rejected and no command runs twice. A readout in
  progress ends. The engine side and the register bus are untouched.
- Transmit. The test-frame generators stop and restart from their
  registers.
- Receive side p. The port synchronizes ``rx_rst_n[p]`` into ``rx_hold``,
  which resets the MAC and parser at a receive clock edge two edges after
  ``rx_rst_n[p]`` is first sampled low. A frame whose end was registered
  before that edge is finished and counted as usual. A frame whose SFD was
  registered and whose end was not is dropped and counted once in
  PARTIAL_FRAMES. A frame on the line at the release is skipped whole.
  Nothing outside the port stalls, and the bridge pointers stay out of this
  reset. The cycle-exact cases are in the packet path document.

A receive clock that stops is flagged by its ``clock_monitor`` after 2 us
without a toggle, and the flag holds the receive side in reset until the
clock has toggled steadily for 20 us. The flag also starts set after the
button reset, so a receive side leaves reset 20 us after its clock is
running.

Soft resets and shell status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shell status block answers at 0x4000 on the register bus, on
``clk_eng`` and ``cfg_rst_n``. Bits of the reset registers are numbered as
the domains: 0 engine, 1 SDRAM, 2 USB, 3 transmit, 4 to 7 receive sides 0 to
3.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0x5348454C
     - constant
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0 PLL locked, bit 1 engine ready (bank clear finished), bits 7:4
       receive clock p lost
   * - 0x08
     - ``RESET_STATE``
     - R
     -
     - bit d set while domain d is in reset
   * - 0x0C
     - ``RESET_HOLD``
     - RW
     - 0
     - bit d holds domain d in reset while set. Bits 0 and 2 always read 0
   * - 0x10
     - ``RESET_PULSE``
     - W
     - 0
     - writing 1 to bit d resets domain d for 64 ``clk_eng`` cycles (1.28 us).
       Reads 0
   * - 0x14
     - ``PINS``
     - R
     - 0xF
     - bits 3:0 level of the MDIO pin of PHY 0 to 3
   * - 0x20 + 4p
     - ``LOSS_COUNT[p]``
     - R
     - 0
     - number of times receive clock p was flagged lost since the device
       reset
   * - others
     -
     - R
     - 0
     - reserved

The engine and USB domains cannot be held, because either would cut the
host off the register bus, so only a pulse reaches them. A write that
pulses the engine domain gets no response, since the host bridge's engine
side is reset with it. The same holds for a USB pulse, which flushes the
bridge's USB side before the response can leave. The host must resynchronize
its framing after either.

All status inputs cross into ``clk_eng`` through ``sync_bit`` instances
named ``cdc_*``. A loss is counted on the rising edge of the synchronized
flag, which stays set for at least 20 us. The reset state bits read back the
released resets of each domain, so a bit clears only once the domain's own
synchronizer has released it.
