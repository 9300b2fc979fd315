# Thin clk_sdram and receive clock margins

The routed image of commit b69b241 (seed 2) met clk_sdram at 103.09 MHz and rgmii3_rxc at 127.50 MHz, both within 3 % of their targets. We traced both worst paths to their RTL through the `src` attributes and placements in that run's `routed.json`, because the report names are nets that the packer reused. The run itself was not repeated.

## clk_sdram: record take into a far block RAM

The report names the path from `trace.flush_now` to `trace.port_fifo[2].cdc_record_fifo.storage`. The start flop has `src` trace_store.sv line 448 (the word queue and run control register block) and feeds `word_push` and `record_take`, so it is `hold_valid` (or a `word_count` bit). The path runs through `word_push`, `hold_last` and `record_take` into the port FIFO's `read_pop` and the `read_address` select (async_fifo.sv lines 152 to 153), and ends at the block RAM's read address pin (async_fifo.sv line 181).

```
clk_sdram: 9.70 ns, 13 steps
routing   1.55  1.95  hold_valid (109,19) -> word_push (119,6)
routing   1.50  5.38  record_take (112,13) -> port_fifo[2] read_pop (116,23)
routing   3.11  9.53  read_address[4] (116,24) -> storage.0.0 ADB9 (46,22)
```

The trace store's logic sits at x 100 to 120, but its 25 block RAMs share RAM row 22 with the sequencers, reorder lanes and bridge FIFOs, 49 of the row's sites in all. The three RAMs of port FIFO 2 went to x 46, 58 and 120, so the read address of one FIFO spans 74 columns, and the select in front of it depends on the take decision of the same cycle.

A fix was tried and is not in the design. With a new `async_fifo` parameter `READ_GAP`, set only for the four port FIFOs, the storage was addressed by `read_bin` alone and `read_valid` went low in the cycle after each pop, so every read address pin of the twelve port FIFO RAMs was driven by a flop. A port FIFO could then be popped at most every second cycle. Kept records were taken exactly as before, but drops of a full store in stop mode became slower, and the trace store testbench read 69,077 drops instead of 69,086 at the same instant. That count is visible at the pins, the trace store alone showed no gain (table below), and the whole image was already being placed and routed, so the change was held back. The path stays in the known issues.

## rgmii3_rxc: reset release through a far inverter

The report names the path from `packet[3].port.cdc_rx_loss_reset.capture` to `cdc_rx_reset.capture`. It starts at the `stable` flop of `cdc_rx_loss_reset` (reset_sync.sv line 11) and ends at the LSR pin of the `capture` flop of `cdc_rx_reset` (sync_bit.sv line 15). The only cell between them is a LUT4 inverter, because the ECP5 flop resets on a high LSR and Yosys maps every active-low asynchronous reset to LSR through a LUT.

```
rgmii3_rxc: 7.84 ns, 5 steps
routing   3.79  4.19  stable (23,17) -> inverter (81,40)
routing   3.19  7.56  inverter (81,40) -> cdc_rx_reset.capture LSR (29,24)
```

The inverter drives 94 reset pins (53 in `rgmii_rx`, 35 in `frame_parser`), whose cells the placer put at x 78 to 89 near port 3's pins on the right edge, so the inverter went there too. The synchronizer flops have only untimed asynchronous inputs, and they were pulled to x 23 beside the clock monitor `rx_reset[3]` at the left edge. The path crosses most of the die twice.

Fix: `reset_sync` now holds the reset active high in both flops (`capture` resets to 1 and takes 0, `stable` follows it) and outputs `!stable`. Yosys folds that inversion into the one it adds for the LSR pins, so `stable` drives them directly. In `packet_port` synthesized alone, 676 of the 1,303 flops now take their reset from a flop, against none before, and the LUT count falls from 1,232 to 1,214. The release cycle and the assertion are unchanged. The same change removes the inverter behind every `reset_sync` in the design.

`flow/cdc_check.py` now expects the constant 0 on a reset synchronizer's first flop. Fed the `packet_port` netlists with stand-ins for its clock lookup, it passed the new one and reported `cdc_rx_loss_reset.capture_TRELLIS_FF_Q takes 1 instead of a constant 0` on the old one.

## rgmii2_rxc

The 7.21 ns path starts and ends in the `frame_parser` register block (line 68) of port 2, through six LUTs. Five sit at x 69 to 70, and one at (42,41) beside the rest of the parser, which costs 1.72 ns out and 1.67 ns back. It is a placement split of the parser, not a reset path, and was not changed.

## Results

Trace store out of context, as `make host-pnr` (Yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context --placer static`, clk_sdram constrained at 133.3 MHz):

| RTL | Seed | clk_sdram | clk_eng | clk_usb | LUT (TRELLIS_COMB) | FF |
|---|---|---|---|---|---|---|
| commit 2fb6f04 | 1 | 140.17 MHz | 107.23 MHz | 269.47 MHz | 2,814 | 2,182 |
| commit 2fb6f04 | 2 | 135.59 MHz | 104.94 MHz | 260.08 MHz | 2,814 | 2,182 |
| with `READ_GAP` (not taken) | 1 | 130.53 MHz | 104.32 MHz | 236.46 MHz | 2,751 | 2,182 |
| with `READ_GAP` (not taken) | 2 | 136.41 MHz | 105.80 MHz | 256.15 MHz | 2,751 | 2,182 |

Placed alone, the trace store's RAMs sit beside its logic, so these runs cannot show the 3.11 ns route of the image. None of the four worst clk_sdram paths passes through a port FIFO's read side. Seed 1 with the read gap misses 133.3 MHz on a path from the controller's `init_done` through `write_pop` into the `word_count` carry chain (7.66 ns), which the change does not touch.

## Checks

- With `READ_GAP`, `make unit-test` and `make host-test` passed, and the FIFO testbench failed with the `read_valid` gap removed (`read 9, expected 10`). These runs are of the change that was not taken.
- With the `reset_sync` change alone (commit ce6cc13), `make lint`, `make flow-test` and `make unit-test` pass.

## Not done

- The full image was not placed and routed, so the routed gain on clk_sdram and rgmii3_rxc is not measured.
- The crossing checks of `flow/timing_report.py` on the whole netlist with the new `reset_sync` run only with the full place and route.
- Fixing the trace store's RAM sites next to its logic in `flow/floorplan.py` would shorten the same route without a change in behaviour. It was not tried, because only a full run can show it.
- The rgmii2_rxc parser path was not changed.
