# Bank controller, out-of-context runs

We synthesized one `bank_controller` with the FPGA macros and placed and routed it on its own at 66.7 MHz, a third above the 50 MHz engine clock. Bank 0 carries the trie walker and bank 1 does not. Before the area rework the RTL met 66.7 MHz on bank 1 but not on bank 0, which stopped at 59.21 MHz. The last section has the runs of the reworked RTL, which meets 66.7 MHz on both banks. The bank is still above its LUT budget.

Commands (Yosys with read_slang, nextpnr-ecp5, seed 1, `B` is 0 or 1):

```
yosys -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS -GBANK=B --top bank_controller rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_dp_1024x72.sv rtl/engine/lpm_walker.sv rtl/engine/bank_controller.sv build/cells/ecp5_blackboxes.v; hierarchy -top bank_controller; synth_ecp5 -nowidelut -top bank_controller -json bankB.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json bankB.json --freq 66.7 --seed 1 --report pnrB.json --log pnrB.log
```

`build/cells/ecp5_blackboxes.v` is the cell file that the top Makefile generates for synthesis.

## Utilization of the committed RTL

| Bank | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | TRELLIS_COMB after packing |
|---|---|---|---|---|---|---|
| 0 (walker) | 5,716 | 46 | 170 | 2,592 | 12 | 6,850 |
| 1 | 5,033 | 43 | 162 | 2,347 | 12 | 6,109 |

Every bank gets its 12 DP16KD. The call table's key, operand, compare, op and tag fields and the output queue are mapped to distributed RAM. The budget is 2,200 LUTs a bank plus 1,500 for each walker, so a bank is about 2.3 times over. Most of the logic sits in the 216-bit wide paths: four capture registers loaded from either port, the select and write-back views, the follower multiplexer in front of the ALU, and the four 128-bit key compares.

## Timing runs

Each row is one change to the RTL followed by a synthesis and a seed 1 run of the banks named. The committed RTL is the last row.

| Change | Bank 0 | Bank 1 | Worst path afterwards |
|---|---|---|---|
| first version | 55.84 MHz | 54.04 MHz | follower slot decode, call table read by the execute slot, ALU, write-back register |
| call fields for execute registered with the select register and one cycle ahead for a follower | 58.08 MHz | 67.21 MHz | bank 0: EBR output, walk decode, result slot, call table, output queue write |
| walk result slot taken from registers | 56.65 MHz | not run | ALU loop, write decision fanning out to the 216-bit word |
| next word no longer gated by the write decision | 51.90 MHz | 67.04 MHz | accepted follower, key compare, enable of the follower registers |
| follower registers loaded every cycle | 65.97 MHz | 68.27 MHz | walker start rule, reader, EBR clock enable |
| port B held for the walker whenever it may start | 68.34 MHz | 60.06 MHz | bank 1: hazard check key compare into the follow flag |
| follower accepted behind the executing call compared with the registered execute fields | 59.21 MHz | 70.19 MHz | bank 0: hazard check key compare into the new slot's state |

Every path in the table is 80 to 90 percent routing. The same RTL moves by several MHz between banks, so a single seed is a weak figure.

Worst path of bank 0 on the committed RTL, 16.89 ns (3.10 ns logic, 13.80 ns routing). It runs from the input call through the tail match, the call table read of the tail's key and the 128-bit key compare into the state of the slot being written:

```
Info:   clk-to-q  0.40  0.40 Source issue_slot_LUT4_Z_2_C_LUT4_Z_1_D_LUT4_Z_B_LUT4_C_Z_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  7.05 Source tail_LUT4_Z.F
Info:      logic  0.18  8.57 Source call_key.0.23$DPRAM_COMB1.F
Info:      logic  0.18 12.36 Source call_key.0.9_DO_1_LUT4_D_Z_LUT4_D_Z_LUT4_D.F
Info:      setup  0.00 16.89 Source free_slot_LUT4_Z_1_B_LUT4_Z_D_TRELLIS_FF_Q_1.DI
Info: 3.10 ns logic, 13.80 ns routing
ERROR: Max frequency for clock 'clk': 59.21 MHz (FAIL at 66.70 MHz)
```

Bank 1 on the committed RTL:

```
Info: Max frequency for clock 'clk': 70.19 MHz (PASS at 66.70 MHz)
```

## Not done

- The same-key decision of the hazard check still reads the tail's key from the call table in the accept cycle. The next step is to keep the park-same or park-other choice out of the accept cycle (park the call as chained and resolve it one cycle later from a registered compare), then run bank 0 and bank 1 again.
- Only seed 1 was run. The release asks for the committed seed and one of three others.
- The LUT count has not been worked on.

## After the area rework

The bank was rebuilt to cut its area (see the bank area record). The entry compare of a chained call now runs in the cycle after acceptance from registered fields, so the path that limited bank 0 is gone. The same commands were run on the committed RTL with seeds 1 to 4.

| Seed | Bank 0 | Bank 1 |
|---|---|---|
| 1 | 67.77 MHz | 75.49 MHz |
| 2 | 66.72 MHz | 67.26 MHz |
| 3 | 70.15 MHz | 70.95 MHz |
| 4 | 67.49 MHz | 72.91 MHz |

Both banks meet 66.7 MHz on all four seeds, bank 0 on seed 2 by 0.01 ns only. An earlier netlist of the same logic failed bank 0 on three of four seeds (64.00, 63.65, 67.71 and 62.03 MHz), so the margin is thin and depends on the netlist as much as on the seed.

Bank 0 on seed 1 is limited by the path from the input side of the accept logic into the port B clock enable (3.35 ns logic, 11.40 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source in_ready_LUT4_Z_D_LUT4_C_B_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      setup  0.26 14.76 Source g_macro[2].macro.g_ebr[2].ebr.CEB
Info: Max frequency for clock 'clk': 67.77 MHz (PASS at 66.70 MHz)
```

Bank 1 on seed 1 is limited by an EBR output through the key compare into the enable of the capture view's value bits (6.08 ns logic, 7.17 ns routing):

```
Info:   clk-to-q  4.10  4.10 Source g_macro[2].macro.g_ebr[1].ebr.DOA16
Info:      setup  0.00 13.25 Source capture_word_TRELLIS_FF_Q_52.CE
Info: Max frequency for clock 'clk': 75.49 MHz (PASS at 66.70 MHz)
```

| Bank | Logic cells before | Logic cells after |
|---|---|---|
| 0 | 6,850 | 5,258 |
| 1 | 6,109 | 4,617 |

The LUT count is still above the budget, as the bank area record states.

## Second area round

The same commands were run on each step of the second area round (see the bank area record), with `rtl/lib/sram_1r1w_512x72.sv` and `rtl/lib/sram_1r1w_512x36.sv` added to the Yosys file list and seeds 1 to 4 run side by side.

| RTL | Bank | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| output queue in block RAM | 0 | 65.54 MHz | 70.78 MHz | 66.40 MHz | 68.41 MHz |
| output queue in block RAM | 1 | 70.65 MHz | 70.95 MHz | 73.69 MHz | 67.99 MHz |
| write-back on B for an array read | 0 | 67.62 MHz | 65.60 MHz | 65.38 MHz | 71.02 MHz |
| write-back on B for an array read | 1 | 72.46 MHz | 75.35 MHz | 75.51 MHz | 77.85 MHz |
| walker wait registers shared | 0 | 65.09 MHz | 67.09 MHz | 67.66 MHz | 66.58 MHz |
| write-back on B whenever the walker leaves it (final) | 0 | 70.02 MHz | 71.32 MHz | 66.84 MHz | 66.62 MHz |
| write-back on B whenever the walker leaves it (final) | 1 | 72.89 MHz | 67.60 MHz | 66.23 MHz | 69.40 MHz |

The final RTL meets 66.7 MHz on seeds 1, 2 and 3 of bank 0 and on seeds 1, 2 and 4 of bank 1. Bank 0 fails seed 4 by 0.02 ns and bank 1 fails seed 3 by 0.11 ns. Before this round both banks passed all four seeds, so the margin is thinner than it was.

The intermediate failures of bank 0 had two causes. With the queue alone, seed 1 was limited by the ALU loop from the execute fields through the view into `wb_view`, a path the queue does not touch, so we took it for placement noise. With write-back moved to port B only for an array read, the reader's pick logic reached the port A address:

```
Info:   clk-to-q  0.40  0.40 Source arrive_last_LUT4_A_Z_LUT4_Z_1_C_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  6.65 Source issue_slot_LUT4_Z_2.F
Info:      setup  0.20  15.24 Source g_macro[2].macro.g_ebr[3].ebr.ADA6
Info: 3.12 ns logic, 12.13 ns routing
ERROR: Max frequency for clock 'clk': 65.60 MHz (FAIL at 66.70 MHz)
```

The final form decides the write-back port from `wb_write` and the walker's claim, both registered, and that path is gone. Seed 1 of both banks is now limited by an EBR output through the compare on arrival into the enable of the capture word:

```
Info:   clk-to-q  4.26  4.26 Source g_macro[1].macro.g_ebr[3].ebr.DOB13
Info:      setup  0.00  14.28 Source capture_word_TRELLIS_FF_Q_63.CE
Info: 6.06 ns logic, 8.22 ns routing
Info: Max frequency for clock 'clk': 70.02 MHz (PASS at 66.70 MHz)
```

The failing seeds end at the port B clock enable of bank 0 (from the walker's head slot, 3.35 ns logic and 11.66 ns routing) and at the capture word enable of bank 1 (6.08 ns logic, 9.02 ns routing).

| Bank | Logic cells before | Logic cells after |
|---|---|---|
| 0 | 5,258 | 4,852 |
| 1 | 4,617 | 4,456 |
