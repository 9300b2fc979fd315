Clock and reset plan
--------------------

The image has ten clocks. One PLL makes the four internal clocks from the
25 MHz oscillator, and the five others arrive on their own pins from the PHYs
and the USB bridge. Every clock has its own reset. The device reset asserts
it asynchronously and a ``reset_sync`` in its own domain releases it, while a
soft reset acts at a clock edge of the domain. Every crossing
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
     - the four RGMII transmit sides and their output DDR cells
   * - ``clk_sdram``
     - PLL ``CLKOS``
     - 100
     - SDRAM controller, its I/O cell flops, trace port FIFO read sides,
       merge, burst writer and readout
   * - ``clk_eng``
     - PLL ``CLKOS2``
     - 50
     - engine, sequencers, trace window and its tap, trace port FIFO write
       sides, register bus, shell status, packet-port registers and
       counters, PHY reset pin flops
   * - ``clk_sdram_shift``
     - PLL ``CLKOS3``
     - 100, 5.75 ns after ``clk_sdram``
     - the SDRAM clock pin's ``ODDRX1F`` only
   * - ``rgmii0_rxc`` to ``rgmii3_rxc``
     - PHY RXC on a PCLK pin
     - 125
     - RGMII input DDR cells, receive MAC, parser, speed bridge write side
   * - ``usb_clkout``
     - FT232H CLKOUT on PCLKT3_0
     - 60
     - USB FIFO bridge and its I/O cell flops, trace readout FIFO read
       side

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
clocks, so it times every path inside a domain and reports the paths between
domains without a constraint. ``set_false_path`` has no effect in nextpnr,
so no exception is written, and the crossings are checked by our own
scripts. ``flow/timing_report.py`` runs two checks on every routed design:

- Clock pairs. Every pair of clocks that nextpnr reports with a path between
  them is listed with its worst routed delay, and the run fails if that
  delay is not below one period of the faster clock. Paths that start or end
  at a pad or the PLL lock output (``<async>``) are listed but not bounded.
- Crossing instances. ``flow/cdc_check.py`` checks every crossing structure
  by its hierarchical instance against the table *Crossing instances* of the
  crossings section, as described below.

The per-instance check starts from the synthesized netlist. It follows each
clock forward through the logic from every flop, block RAM and LUT RAM, and
marks every clocked input whose fan-in holds a register of another clock,
and every block RAM whose two ports run on different clocks. Each marked
input must belong to exactly one listed instance, the innermost whose clocks
match and whose named registers hold it:

- A ``sync_bit`` or ``reset_sync`` row owns only flops of its own module.
  The first flop of a ``sync_bit`` must be fed by one register of the listed
  source clock, straight or through one LUT that follows that register alone
  (an inverter or buffer), or from a pad or the PLL lock output where the
  source is ``async``. The first flop of a ``reset_sync`` must take a
  constant 0, because both of its flops hold the reset active high and the
  second drives its loads' reset pins without an inverter.
- An ``async_fifo``, ``handshake`` or ``quasi-static`` row owns an input when
  every foreign register in its fan-in lies inside the row's named registers
  (the FIFO storage, the words a handshake holds, or the memory that is
  written only while its reader is stopped).
- A ``reset_release`` row owns the flops that a reset from another clock
  releases without a synchronizer (the clock monitors' dividers).

An input that no row owns fails the run as an unlisted crossing, and so does
a row that owns nothing in the netlist. On the routed design each row is
then bounded on its own. The worst arrival over every input it owns, taken
from nextpnr's detailed timing report less the launching clock pin's delay,
must stay below the row's bound, which is one period of the faster clock of
the pair. A path that nextpnr times between two clocks but that the netlist
analysis did not find fails as well. ``flow/cdc_check.py --netlist
build/synth/top.json --crossings doc/spec/crossings.rst`` runs the netlist
half alone, without a place and route.

Note that the clocks of a block RAM are compared as a set, so a FIFO row
listed with its two clocks swapped still owns its storage, and only its five
synchronizer rows catch the direction.

The netlist that ``make full`` synthesized at commit d002551 in a clean
clone passes the netlist half. It has 1,050 crossing inputs, each owned by
one of the 155 listed rows, and 390 synchronizer first flops are checked.
The 1,050 are 1,018 flop inputs and 32 block RAMs written and read on
different clocks. Counted row by row with the functions of
``flow/cdc_check.py``, every row owns as many inputs as on the netlist of
8c7772b, and none of the 64 clocked cells of the descriptor copies in the
hash pipelines is a crossing input (all are on ``clk_eng``). The four
``cdc_rx_reset``, ``trace.cdc_usb_reset`` and the eight
``status.domain_sync[d].cdc_reset_state`` synchronizers take a domain reset
from a ``reset_sync`` as data through the inverter of ``sync_rst_n``, which
the rule allows.

The second release changes no clock, reset or crossing. Codes 9 to 15, the
bounded port wait and the shorter bank accept cycle are engine logic on
``clk_eng``, and the descriptor copies' own clock gates pass ``clk_eng``
through on the FPGA like every other gate. The netlist check gives the same
counts on the netlist of commit 7699888 (``make synth``, then
``flow/cdc_check.py --netlist``): 1,050 crossing inputs owned by the 155
rows, and 390 synchronizer first flops.

Routed results
^^^^^^^^^^^^^^

The figures below are from ``make pnr-all`` at commit 90198ba, run by
``make full`` in a clean clone for release 2.0 (``flow/timing_report.py``,
sections CLOCKS, HOLD and CLOCK CROSSINGS of
``build/pnr/seed<N>/timing.txt``, and ``runs/release_2.0.md``). All four
seeds routed within the flow's limit and pass every section.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Seed 4 (MHz)
     - Seed 2 (MHz)
     - Seed 3 (MHz)
     - Seed 5 (MHz)
   * - ``clk_osc``
     - 25
     - 201.29
     - 196.12
     - 214.68
     - 186.78
   * - ``clk_tx``
     - 125
     - 162.05
     - 166.58
     - 162.18
     - 169.18
   * - ``clk_sdram``
     - 100
     - 126.50
     - 116.71
     - 125.63
     - 132.84
   * - ``clk_eng``
     - 50
     - 61.23
     - 62.76
     - 61.14
     - 63.48
   * - ``rgmii0_rxc``
     - 125
     - 187.34
     - 191.98
     - 186.05
     - 188.43
   * - ``rgmii1_rxc``
     - 125
     - 180.12
     - 195.12
     - 189.75
     - 207.08
   * - ``rgmii2_rxc``
     - 125
     - 172.74
     - 178.35
     - 187.20
     - 173.01
   * - ``rgmii3_rxc``
     - 125
     - 181.26
     - 182.22
     - 203.96
     - 183.15
   * - ``usb_clkout``
     - 60
     - 91.43
     - 91.53
     - 89.29
     - 95.13

``clk_sdram_shift`` has no path inside its domain. The min-delay analysis
ran on 138,653 same-clock inputs on every seed with no hold violation. The
shortest arrival is 0.41 ns on seed 2 (a block RAM address pin of the trace
readout FIFO) and 0.60 ns on the others (an input register or a reset
pin of packet port 0). All 28 clock pairs with a path between them stay
under their bound. The worst is ``clk_osc`` to a receive clock, the device
reset into the receive reset synchronizer of port 0 or 1: 6.67 ns on seed
4 and 6.55 to 7.12 ns on the others, against 8 ns. All 155 crossing rows
pass (*Crossing instances* in the crossings section gives the worst figure
of each kind on seeds 4 and 5).

At release 1.0 (``make pnr-all`` at d002551 and de4fbfb,
``runs/release_1.0.md``) clk_eng was 51.46 MHz on seed 4 and 51.13 on seed
5, the lowest receive clock 125.33 MHz (seed 2), the worst clock pair
``clk_eng`` to ``clk_tx`` at 4.82 ns (seed 4), and seed 3 missed
``clk_eng`` at 48.66 MHz.

Resets
~~~~~~

The button and the PLL lock together make the device reset. The button is
released through a ``reset_sync`` on ``clk_osc``, and the device reset is
that output ANDed with the PLL lock, so any lock loss resets every PLL
domain. The device reset (and, for a receive side, the clock-loss flag)
reaches each domain through the domain's own ``reset_sync``. Each domain
reset is a flop that this synchronizer clears asynchronously and that
otherwise takes the inverse of the domain's soft-reset bit. The bit crosses
to the domain through a ``sync_bit`` (``cdc_sdram_soft_reset``,
``cdc_usb_soft_reset``, ``cdc_tx_soft_reset``,
``rx_reset[p].cdc_soft_reset``), except the engine's, which is already on
``clk_eng``. Every flop
that a soft reset clears takes its reset synchronously, so the reset's
assertion is an ordinary timed path. An asynchronous clear that a soft reset
started would ripple through the unit flops in the same cycle, with no timing
arc from a flop's reset to its output, into registers that the reset does
not clear, such as the speed bridges' FIFO read pointers. Only the device
reset, the button and a receive clock's loss act asynchronously, and only on
the reset synchronizers and on flops that no soft reset reaches.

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
     - engine descriptors and the written masks of their copies in the
       hash pipelines, the engine's event counters and snapshots, shell
       status with the management master, packet-port registers, counters,
       bridge pointers and PHY reset pins. Each packet port takes its own
       copies through ``reset_sync`` on ``clk_eng`` and on its receive
       clock
   * - ``eng_rst_n``
     - ``clk_eng``
     - device reset, soft reset bit 0 (flop after ``cfg_reset``)
     - engine, sequencers and their request slices, host bridge engine side,
       trace store engine side
       (registers, window and its tap, port FIFO write sides), packet-port
       request sides
   * - ``sdram_rst_n``
     - ``clk_sdram``
     - device reset, soft reset bit 1
     - SDRAM controller, its I/O cell flops, trace port FIFO read sides,
       merge, burst writer, readout and readout FIFO write side
   * - ``usb_rst_n``
     - ``usb_clkout``
     - device reset, soft reset bit 2
     - host bridge USB side, FT232H I/O cell flops, trace readout FIFO
       read side
   * - ``tx_rst_n``
     - ``clk_tx``
     - device reset, soft reset bit 3
     - the four transmitters and their launch synchronizers
   * - ``rx_rst_n[p]``
     - ``rgmii<p>_rxc``
     - device reset, soft reset bit 4 + p, clock lost
     - receive MAC and parser of packet port p, through a second
       synchronizer (``cdc_rx_reset``) as ``rx_hold`` at a clock edge. Only
       the device reset and clock loss reach them asynchronously, through
       ``cdc_rx_loss_reset``

Note that ``cfg_rst_n`` and ``eng_rst_n`` share a clock but not a source.
The engine reset leaves the map descriptors, the shell status registers and
the speed bridge pointers alone, and the soft-reset pulse that asserts it
lives in a block that it does not reset. The units take the engine reset at
the clock edge after the one that sets the ``eng_rst_n`` flop, and every port
that a unit offers to another unit or block closes with that flop in the
cycle between, so no transfer crosses a port in the cycle before the reset
acts.

The engine reset drives about 11,000 flops. Each unit on ``clk_eng``
therefore takes its own registered copy (``reset_stage``): every bank, hash
pipeline and reorder lane, both crossbars and the request ports inside the
engine, and every sequencer (with its request slice), packet port, the host
bridge, the trace store and the trace window tap outside it. A copy is the
AND of ``eng_rst_n`` and a flop that follows it one cycle later, so it asserts
with ``eng_rst_n`` and releases a cycle after it, and every unit enters and
leaves reset in the same cycle. Both paths are timed, because the units take
the copy at a clock edge. The copies keep the long reset net down to about
150 loads and let the placer put each copy beside its unit. In the netlist
of fedd020 the ``eng_rst_n`` flop drives the 40 copy flops and 115 LUT
inputs, and the 35 copy LUTs that drive reset pins drive 8,907 of them.

What a reset of one domain does
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outcome of each reset alone is specified by its units. In short:

- Engine. Calls and results in flight are lost, including a call waiting in
  a request slice. The banks clear all words in 512 cycles and every request
  port stays not ready until ``ready`` rises.
  Descriptors, packet-port registers and counters survive. Sequencers end
  their runs and keep their call tables. The host bridge drops every
  unanswered command without a response. The trace enable clears, so the run
  ends and the SDRAM side writes out its last burst. Records still in the
  trace port FIFOs are discarded without being counted, and the window and
  its tap clear while the window rows keep their contents. Frames wait in
  the speed bridges, whose 32 descriptors cover 1,075 engine cycles.
- SDRAM. The pads go to deselect with DQM high and the bus released at once,
  refresh stops while the reset is held (the trace contents are then lost),
  and after release the controller starts with PRECHARGE ALL. The trace port
  FIFOs close, so records are dropped and counted in ``DROP_COUNT`` during
  the reset and, once the FIFOs are full, during the power-up that follows.
  If tracing is still enabled the store then starts again at word 0. A
  readout in progress ends.
- USB. The FT232H strobes go high and the data pins are released at once.
  The host bridge's FIFOs flush through their handshake, a partly received
  command is rejected and no command runs twice. A readout in progress ends.
  The engine side and the register bus are untouched.
- Transmit. The frame on the line is cut and the test-frame generators stop.
  They send again after the next ``TX_CONTROL`` write, and a write made
  while the domain is held in reset is taken once it ends.
- Receive side p. The port synchronizes ``rx_rst_n[p]`` into ``rx_hold``,
  which resets the MAC and parser at a receive clock edge two edges after
  ``rx_rst_n[p]`` is first sampled low. A frame whose end was registered
  before that edge is finished and counted as usual. A frame whose SFD was
  registered and whose end was not is dropped and counted once in
  ``PARTIAL_FRAMES``. A frame on the line at the release is skipped whole.
  Nothing outside the port stalls, and the bridge pointers stay out of this
  reset. The cycle-exact cases are in the packet path document.
- Device (button or PLL lock loss). Every domain above is reset, and with
  ``cfg_rst_n`` the descriptors, the engine's event counters, the
  packet-port registers and counters, the shell status with its management
  master and the speed bridges are cleared. The event counters and the
  management master see no other reset, so an engine pulse neither clears
  the counts nor cuts a management frame. The counter block takes the
  engine reset only to clear the strobes that feed it. The PHY reset pins go
  low at once and stay low until the device reset is released.

A receive clock that stops is flagged by its ``clock_monitor`` after 2 us
without a toggle, and the flag holds the receive side in reset until the
clock has toggled steadily for 20 us. The flag also starts set after the
button reset, so a receive side leaves reset 20 us after its clock is
running.

Soft resets
~~~~~~~~~~~

Each domain's soft-reset bit comes from the shell status registers
(``RESET_HOLD`` and ``RESET_PULSE``, in the interface document), which run
on ``clk_eng`` under ``cfg_rst_n``. The engine and USB domains can only be
pulsed, because holding either would cut the host off the register bus.
