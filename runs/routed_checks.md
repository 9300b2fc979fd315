# Routed checks of the seed 4 image

## Cause

The timing report of the routed image in `runs/second_pnr.md` (commit 2da8496, seed 4) passed hold because its log had no violation line. nextpnr 0.11 prints nothing about hold unless a path fails, so a run whose min-delay analysis never ran would have passed the same way. The crossing check compared only the worst path of each clock pair with one period of the faster clock, so a crossing that was not the worst of its pair was never looked at, and nothing tied the routed paths to the list of crossings. The SDRAM and FT232H budgets were not compared with the routed design at all.

## Fix

`flow/pnr.sh` now runs nextpnr with `--detailed-timing-report` and a post-route dump of pad and clock pin delays (`flow/dump_pads.py`, written to `pads.json`). `flow/timing_report.py` uses them in three new sections, each ending in its own PASS or FAIL line:

- Hold passes only when the detailed report carries a minimum arrival for every same-clock input, which only the min-delay analysis fills in, and no violation is listed. A violation is reported with nextpnr's slack for the worst path.
- Clock crossings: `flow/cdc_check.py` finds every clocked input that sees a register of another clock on the synthesized netlist, assigns each to one row of the crossing list in the crossings document, checks every synchronizer's first flop, and bounds each row by its worst routed input. An unlisted crossing, a listed one that is missing, a path that nextpnr times between two clocks but the netlist does not show, and a bound exceeded all fail.
- I/O budgets: `flow/io_budget.py` checks the routed figures against the budget tables in the SDRAM interface and host bridge documents.

The seed 4 run predates the change, so its routed design was timed again with `flow/retime.sh` (nextpnr reads `routed.json` back, routes the ten global clock nets again and writes the detailed report and `pads.json`). The retimed Fmax figures moved by up to 1.5 MHz (clk_sdram 93.98 against 94.79 MHz, usb_clkout 85.70 against 87.22 MHz), so the clock section below still reads the run's own log. The command was

```
flow/retime.sh <seed 4 folder> constraints/top.lpf build/m3r4
python3 flow/timing_report.py --log <seed 4 folder>/nextpnr.log --report build/m3r4/report.json \
    --routed <seed 4 folder>/routed.json --lpf constraints/top.lpf --iodb $TRELLIS_DB/iodb.json \
    --crossings doc/spec/crossings.rst --netlist build/synth/top.json --pads build/m3r4/pads.json
```

## Result

```
min-delay analysis ran on 122459 same-clock inputs, shortest arrival 0.41 ns at engine.bank[7].controller.queue_low.g_ebr[1].ebr.ADA6
nextpnr reported no hold violation after routing (it prints no hold slack unless a path fails)
PASS hold
960 crossing endpoints in the netlist, 133 crossings listed
317 synchronizer first flops checked for a direct feed from their source
packet[3].port                                           85      5.49    8.00  PASS
PASS crossings
PASS sdram budget
FAIL Registers in the I/O cells: 14 of 14 pins not registered in the I/O cell, e.g. usb_data[0] driven by TRELLIS_FF
FAIL Pad to register, longest: 9.77 ns at bridge.framer.symbol_start_LUT4_B_Z_TRELLIS_FF_Q.DI against <= 8.97 ns
FAIL Pad to register, shortest: 1.42 ns at bridge.pins.skid.0.0$DPRAM_COMB0.WD against >= 2.50 ns
FAIL ft232h budget (3 failures)
RESULT FAIL (5 failures)
```

The other two failures are clk_tx and clk_sdram, as before.

| Check | Before | Now |
|---|---|---|
| Hold | pass, no violation line in the log | pass, 122,459 minimum arrivals and no violation |
| Crossings | 28 clock pairs, worst path of each under one period | 133 listed instances and 960 crossing inputs, worst of each instance under its own bound (largest 5.49 ns of 8 ns, the transmitter settings of port 3) |
| Synchronizer first flops | not checked | 317 flops, each fed straight from a register of its source clock |
| SDRAM pads | flops in the I/O cells, 5.75 ns phase | also pad routing at most 0.10 ns, clock output 0.10 ns and no difference between the clock pin and the other pins |
| FT232H pads | not checked | outputs 2.65 ns and output enable 3.02 ns against 3.17 ns; inputs fail both ways; no pin registered in its I/O cell |

The FT232H failures are in the RTL. `TXE#` passes through the framer and the response FIFO's read logic before its first register, and the data inputs are written straight into the skid buffer's LUT RAM, so the longest input path breaks the setup limit and the shortest the hold limit. Registering every USB pin in its I/O cell, and using only the registered flags, would remove both.

## Not checked

- nextpnr gives 0 ns for every pin on the global clock network and models neither the I/O buffers nor the delay inside an I/O register. The budgets carry those parts as assumed figures, and the limits above follow from them. The FT232H hold result rests on the assumed 3.5 ns clock insertion.
- The figures come from the retimed design, not from a run of the new `flow/pnr.sh`. The full-size run with the new script has not been made.
- Where one net reaches an input from its own clock and from another, the crossing figure is the larger of the two arrivals, and the shortest FT232H input path leaves such inputs out, because the detailed report names the launch clock once per net.
