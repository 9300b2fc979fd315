# FT232H and PHY reset pins in their I/O cells

## Cause

The routed checks of the seed 4 image (`runs/routed_checks.md`) failed the FT232H budget three ways. No USB pin had its flop in its I/O cell, `TXE#` reached the framer's `symbol_start` through 9.77 ns of logic against the 8.97 ns setup limit, and `usb_data` was written straight into the skid buffer's LUT RAM after 1.42 ns against the 2.50 ns hold limit. The four PHY resets left the chip through a LUT (`config_rst_n && !phy_reset`).

## Fix

- `host_ft245` instantiates an I/O cell flop for every FT232H pin (`IFS1P3BX`, `IFS1P3DX`, `OFS1P3BX`, `OFS1P3DX`, one output enable flop per data pin), and `top` puts a 127-step `DELAYG` in front of each input. The bridge sees the flags a cycle late, counts a transfer only from the flag and the strobe of the same edge, and offers a byte refused by `TXE#` again from a four-byte replay buffer. The rule, the cycle diagrams and the budget with the delay line are in the host bridge specification.
- Each PHY reset leaves an `OFS1P3DX` on `clk_eng`, cleared by the device reset.
- `flow/timing_report.py` has a pins section that reads the I/O logic at each FT232H and PHY reset site in the routed netlist. `flow/dump_pads.py` writes each pad's delay line setting, and the FT232H budget rows now bound the routing at the I/O cells and the input delay with its routing.

## Result

Packed image (`nextpnr-ecp5 --pack-only --write` on the synthesized image of commit d323aab): the 14 FT232H pins and the four PHY resets each have an `IOLOGIC` at their site. The data pins use the input, output and output enable flops (`INFF`, `TXDATA0`, `TSDATA0`), the flags the input flop, the strobes and PHY resets the output flop, and every FT232H input has `DELAY.DEL_VALUE` 127. The pins section of `flow/timing_report.py --only pins sdram` on that netlist gives

```
56 of 56 SDRAM pins have their flops in the I/O cell
18 of 18 FT232H and PHY reset pins have their flops in the I/O cell
PASS pin flops
```

(the run's overall result is FAIL only because a packed netlist has no timing report or routed log).

`make flow-test` places and routes a small block with the same pads (`tests/cases/flow/pads_top.sv`):

```
15 of 15 FT232H and PHY reset pins have their flops in the I/O cell
Pad to input flop with the delay line, longest: 3.23 ns at usb_data[0], limit <= 8.97 ns  PASS
Pad to input flop with the delay line, shortest: 3.23 ns at usb_data[0], limit >= 2.50 ns  PASS
```

and its planted copy (`TXE#` past the delay line, PHY reset in the fabric) fails:

```
FAIL phy0_reset_n: no I/O logic at its pad
FAIL usb_txe_n: input delay not set
FAIL Pad to input flop with the delay line, shortest: 0.05 ns at usb_txe_n against >= 2.50 ns
```

The bridge alone (`make host-pnr`, seed 1, out of context, pin flops in the fabric):

| Item | 5800774 | d323aab |
|---|---|---|
| LUT4 | 1,343 | 1,410 |
| flip-flops | 960 | 991 |
| `clk_usb` Fmax (80 MHz target) | 93.31 MHz | 90.74 MHz |
| `clk_usb` Fmax, seeds 2 and 3 | 90.07, 93.41 MHz | 90.17, 92.22 MHz |
| `clk_eng` Fmax (66.7 MHz target) | 99.88 MHz | 100.92 MHz |
| echo, first command byte to last response byte | 683 ns | 717 ns |

The worst `clk_usb` path is still the response FIFO's block RAM output through `symbol_start` and the read pointer increment (11.0 ns).

## Not checked

- The full image has not been placed and routed with these pins, so the routed FT232H rows and the new pins section have run only on the small block.
- The delay line step (25 ps) and the rule that `TXE#` stays high for two edges once it rises are assumed, not taken from a device datasheet. A shorter step would cost hold margin first, and a single-edge `TXE#` pulse would corrupt a response frame.
- nextpnr models no delay inside the I/O cell and none for the delay line, so the input rows add the setting to nextpnr's pad routing.
