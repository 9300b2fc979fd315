SDRAM interface timing
----------------------

The controller, the I/O registers and the read capture all run on
``clk_sdram`` (100 MHz, PLL ``CLKOS``). The SDRAM clock pin is driven by an
``ODDRX1F`` clocked by ``clk_sdram_shift`` (PLL ``CLKOS3``, 100 MHz) with its
data inputs tied to 1 and 0, so the pin follows ``clk_sdram_shift``. The
shifted clock lags ``clk_sdram`` by 5.75 ns (207 degrees). This places the
device's sampling edge late enough for the read data to be caught by the
``clk_sdram`` input registers and still leaves the commands a wide window.

No register takes data from the other clock, so there is no internal
crossing between ``clk_sdram`` and ``clk_sdram_shift``. The only load of
``clk_sdram_shift`` is the clock pin's ``ODDRX1F``, whose data inputs are
constants. The top-level flow must check that no other cell is clocked by
``clk_sdram_shift``.

Registers at the pins
~~~~~~~~~~~~~~~~~~~~~

Every SDRAM output (CKE, CS#, RAS#, CAS#, WE#, BA, A, DQM, DQ and the DQ
output enable) leaves ``sdram_ctrl`` from a register and passes one more
register in the I/O cell, and DQ is sampled by one input register in the I/O
cell. Both I/O registers are clocked by ``clk_sdram``. The controller counts
on exactly these two stages. A READ loaded into its command register at edge
``k`` gives its first word on ``sdram_dq_in`` to be sampled at edge
``k + CL + 3`` (``k + 6`` at CAS latency 3).

Assumed figures
~~~~~~~~~~~~~~~

No figure below has been checked against a device datasheet. Each is marked
assumed and must be confirmed before the budget is relied on. Device figures
are those of a common 32-bit SDR SDRAM of the 143 MHz grade at CAS latency
3. The parts of ``t_out`` and of the skew that nextpnr models are checked
against the routed design (*Routed figures* below).

.. list-table::
   :header-rows: 1

   * - Symbol
     - Figure
     - Meaning
     - Source
   * - tAC
     - 5.4 ns max
     - device clock to read data valid
     - assumed
   * - tOH
     - 2.5 ns min
     - read data held after the next device clock
     - assumed
   * - tCMS, tDS
     - 1.5 ns min
     - command and write data setup at the device
     - assumed
   * - tCMH, tDH
     - 0.8 ns min
     - command and write data hold at the device
     - assumed
   * - t_out
     - 3.0 to 6.0 ns
     - PLL output edge to FPGA pad through global clock and I/O register,
       every SDRAM output and the clock pin
     - assumed
   * - skew
     - 1.5 ns
     - difference of arrival at the device between the clock and any
       command or data pin (I/O cells 1.0, trace length 0.2, PLL outputs
       and clock network 0.3)
     - assumed
   * - flight
     - 0.2 to 0.6 ns
     - board trace, each way
     - assumed
   * - pad setup, pad hold
     - 1.0 ns, 1.0 ns
     - data at the FPGA pad before and after the PLL edge that clocks the
       input register, clock insertion included
     - assumed

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

A command launched at edge 0 reaches the device at the same time as the
device clock edge of phase ``phi`` would, give or take the skew. Its window at
the device runs from the launch plus skew to the next launch minus skew.

::

   setup:  phi - skew        >= tCMS   ->  phi >= 1.5 + 1.5 = 3.0 ns
   hold:   10 - phi - skew   >= tCMH   ->  phi <= 10 - 1.5 - 0.8 = 7.7 ns

Read data
~~~~~~~~~

Read data leaves the device tAC after its clock edge ``e`` and stays until
tOH after the following edge. Taking every delay at its worst, the data is
valid at the FPGA pad from

::

   phi + t_out(max) + flight(max) + tAC + flight(max)  =  phi + 12.6 ns
   to
   phi + t_out(min) + flight(min) + 10 + tOH + flight(min)  =  phi + 15.9 ns

after the ``clk_sdram`` edge that launched the clock edge ``e``. The window
is 3.3 ns wide against the 2.0 ns that the input register needs. The capture
edge is two periods after that launch, at 20 ns.

::

   setup:  phi + 12.6 <= 20 - 1.0   ->  phi <= 6.4 ns
   hold:   phi + 15.9 >= 20 + 1.0   ->  phi >= 5.1 ns

Phase choice
~~~~~~~~~~~~

Both ranges hold for ``phi`` from 5.1 to 6.4 ns. We take the middle,
5.75 ns, which the PLL can set with its 500 MHz VCO (two coarse steps of
2 ns and seven fine steps of 0.25 ns).

.. list-table:: Margins at 5.75 ns
   :header-rows: 1

   * - Path
     - Margin
   * - command and write data setup at the device
     - 2.75 ns
   * - command and write data hold at the device
     - 1.95 ns
   * - read data setup at the FPGA
     - 0.65 ns
   * - read data hold at the FPGA
     - 0.65 ns

The read capture has the least margin. If the routed I/O delays or the device
figures differ, the phase is moved within the 5.1 to 6.4 ns range and the
read latency stays the same. A shift that would leave that range moves the
capture by a whole cycle, so the controller's ``READ_DELAY`` (CAS latency
plus 3) must change with it.

For the testbench the device is modelled one cycle after the output register
and with zero delays, which gives the same cycle counts as the budget above.
The model therefore checks the cycle timing of the commands but not this
budget.

Routed figures
~~~~~~~~~~~~~~

nextpnr models only part of ``t_out`` and of the input path. Its delay model
gives the routing between an I/O register and its pad, but it puts 0 ns on
every pin of the global clock network and has no delay inside the I/O
register. ``flow/dump_pads.py`` runs after routing and writes, from
nextpnr's own delay model, the routed delay of every net at a pad and of
every clock net at each clock pin (``pads.json`` beside the routed design).
The clock network, the I/O register's clock-to-output and the buffers stay
inside the assumed ``t_out`` above.

We therefore bound what nextpnr does give. The pad routing takes at most
0.3 ns of ``t_out``, and the I/O cell share of the skew (1.0 ns) together
with the PLL and clock network share (0.3 ns) bounds the difference between
the clock pin and any other pin, which is clock pin delay plus pad routing.
``flow/timing_report.py`` checks the rows below on every place and route and
fails on a row whose figure exceeds its limit or cannot be found.

.. csv-table:: SDRAM routed figures
   :header: "Quantity", "Pins", "Clock", "Measure", "Reference", "Limit (ns)"

   "I/O register to pad, routing", "``sdram_.*``", "``clk_sdram``", "``pad_route_out``", "", "<= 0.30"
   "Output enable to pad, routing", "``sdram_dq\[\d+\]``", "``clk_sdram``", "``pad_route_enable``", "", "<= 0.30"
   "Pad to input register, routing", "``sdram_dq\[\d+\]``", "``clk_sdram``", "``pad_route_in``", "", "<= 0.30"
   "Clock pin delay at the pad registers", "``sdram_.*``", "``clk_sdram``", "``clock_insertion``", "", "-"
   "Clock output, clock pin delay and pad routing", "``sdram_clk``", "``clk_sdram_shift``", "``clock_output``", "", "<= 0.30"
   "Clock pin and pad routing, against the clock pin", "``sdram_.*``", "``clk_sdram``", "``skew_out``", "``sdram_clk``", "<= 1.30"

Pins is a regular expression on the port name. The measures are:

- ``pad_route_out``, ``pad_route_enable`` and ``pad_route_in``: routed delay
  of the net between the I/O register (output, output enable or input) and
  the pad, worst pin,
- ``clock_insertion``: routed delay of the clock net at the clock pin of the
  register that drives the pad, reported without a limit because nextpnr
  gives 0 ns on the global network,
- ``clock_output``: the same clock pin delay plus the pad routing, which is
  nextpnr's part of ``t_out`` at the clock pin's ``ODDRX1F``,
- ``skew_out``: the largest difference of clock pin delay plus pad routing
  between any pin and the reference pin.

In ``make pnr-all`` at commit d002551 (run by ``make full`` in a clean
clone) every row passes on seeds 3, 4 and 5 with the same figures. The pad
routing is 0.10 ns at the outputs and at the clock pin and 0.05 ns at the
output enables and inputs, the clock pin delay is 0.00 ns and the difference
0.00 ns. All 56 SDRAM pins other than the clock have their flops in the I/O
cell, and ``CLKOS3`` lags ``CLKOS`` by 5.75 ns. Seed 2 did not route within
the flow's limit and has no figures.

Checks for the top-level flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- every SDRAM output and DQ input register is placed in its I/O cell, and the
  clock pin uses an ``ODDRX1F`` on ``clk_sdram_shift``,
- the output registers of CS#, RAS#, CAS#, WE# and DQM come up high after
  configuration and the DQ output enable comes up low. Flops that came up
  low would give the device a mode register command on its first clock,
  before the controller's reset reaches the pins,
- the PLL sets ``CLKOS3`` 5.75 ns after ``CLKOS`` at 100 MHz,
- nothing else is clocked by ``clk_sdram_shift``,
- the paths from the controller registers to the output I/O registers and
  from the input I/O registers to the controller meet 100 MHz, which
  nextpnr reports as ordinary ``clk_sdram`` paths (the detailed report
  lists the I/O registers' ``TXDATA0``, ``TSDATA0`` and ``LSR`` inputs as
  ``clk_sdram`` endpoints),
- the routed figures above stay within their limits.
