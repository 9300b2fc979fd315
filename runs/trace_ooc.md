# Trace store, out-of-context runs

The routed image missed clk_sdram at 94.79 MHz (`runs/second_pnr.md`), with its worst path from the trace store's record take into the read pointer of its write FIFO. We timed the trace store alone with `make host-pnr` (Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context --placer static`, seed 1) and tightened `tb/host/ooc_clocks.py` so that every clock is constrained a third above its frequency in the image: clk_eng 66.7 MHz, clk_sdram 133.3 MHz, clk_usb 80 MHz.

## Cause and fix

The take of a record drove the FIFO's `read_ready`, and inside `async_fifo` that signal ran through the read pointer's incrementer, its Gray code and the empty compare into `read_valid`. Before the fix the out-of-context worst clk_sdram path was this chain, 8.47 ns with 5.64 ns of routing:

```
clk-to-q  0.40  0.40 Source store_full_LUT4_B_Z_CCU2C_S1_A1_TRELLIS_FF_Q.Q
...
logic     0.29  4.94 Source cdc_write_fifo.read_bin_next_CCU2C_S1_2$CCU2_COMB1.F
routing   0.73  5.67 Net cdc_write_fifo.read_bin_next[7] (63,45) -> (62,44)
...
setup     0.00  8.47 Source cdc_ring_mode.capture_TRELLIS_FF_DI_Q_LUT4_Z_B_TRELLIS_FF_Q.DI
```

The FIFO's read side now keeps the pointer plus one and its Gray code in registers, so `read_ready` only selects between held values. The next two paths were the word queue arithmetic feeding the controller's ACTIVE decision, and the 24-bit "words still owed" compare of the readout feeding the landing buffer count. The write and read burst requests and that flag are now registered. The write request is held off in the cycle after an accept, which costs nothing because the controller never accepts in two cycles in a row.

The port FIFOs that replace the single write FIFO (`doc/spec/trace.rst`, *Burst size*) moved the merge to clk_sdram, where its port choice is registered a cycle ahead in three copies.

## Results

| RTL | clk_sdram | clk_eng | clk_usb | LUT (TRELLIS_COMB) | FF | EBR |
|---|---|---|---|---|---|---|
| before (clk_sdram constrained at 100 MHz) | 118.04 MHz | 94.46 MHz | 126.34 MHz | 3,087 | 1,937 | 16 |
| read pointer, requests and readout flag registered, drain select in copies | 141.74 MHz | 96.66 MHz | 227.69 MHz | 3,157 | 1,990 | 16 |
| port FIFOs, merge on clk_sdram, readout FIFO flush | 140.49 MHz | 109.36 MHz | 256.34 MHz | 2,811 | 2,182 | 25 |

The last row on seeds 2 and 3, with the same netlist, gave clk_sdram 140.83 and 138.95 MHz, clk_eng 102.93 and 109.95 MHz and clk_usb 230.26 and 244.80 MHz. The worst cross-domain delay of the last row is 1.21 ns (clk_sdram to clk_eng).

The worst clk_sdram path of the last row is 7.12 ns (2.12 ns logic, 4.99 ns routing). Its cells carry names that Yosys derived from unrelated nets, and it ends in a carry chain:

```
clk-to-q  0.40  0.40 Source cdc_readout_fifo.flush_request_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_B_TRELLIS_FF_Q.Q
...
routing   0.80  5.53 Net cdc_readout_fifo.flush_request_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_Z_1_C_CCU2C_B0_A0 (54,49) -> (55,49)
...
setup     0.00  7.12 Source cdc_readout_fifo.flush_request_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_Z_1_D_TRELLIS_FF_Q.DI
```

## Not checked

- The whole image was not placed and routed with these changes, so the 94.79 MHz of the routed image is not yet replaced by a routed figure.
- The worst path of the last row was not traced back to its RTL signals.
