# Bank controller, out-of-context runs

We synthesized one `bank_controller` with the FPGA macros and placed and routed it on its own at 66.7 MHz, a third above the 50 MHz engine clock. Bank 0 carries the trie walker and bank 1 does not. The committed RTL meets 66.7 MHz on bank 1 but not on bank 0, which stops at 59.21 MHz. The bank is also well above its LUT budget. Both are open.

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
