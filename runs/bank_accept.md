# Bank accept cycle

## Cause

In the routed image of d002551 the worst clk_eng path of every seed lies in bank 2's accept cycle, 19.43 to 20.55 ns against 20 ns, and seed 3 misses at 20.55 ns. The path starts at the bank stage register in `map_engine` and compares the call's bucket with `slot_bucket` of all eight slots. It then forms `chain_match` with `slot_tail` and `used` and selects the tail, seven LUT levels in all. The tail addresses the entry and key copies of the call table (LUT RAM), and the 16-bit key part compares, `entry_same` and `follow_here` lead to the slot state written at `free_slot`. Seed 3 of `make pnr-all` at d002551:

```
Info:   clk-to-q  0.40  0.40 Source engine.bank[2].stage_call_TRELLIS_FF_Q_296.Q
Info:      logic  0.18  7.68 Source engine.bank[2].controller.tail_LUT4_Z.F
Info:      logic  0.18  10.58 Source engine.bank[2].controller.call_key.0.12$DPRAM_COMB3.F
Info:      logic  0.18  13.36 Source engine.bank[2].controller.entry_part_LUT4_Z_5.F
Info:      setup  0.00  20.55 Source engine.bank[2].controller.free_slot_LUT4_Z_C_LUT4_Z_3_D_TRELLIS_FF_Q_2.DI
Info: 3.45 ns logic, 17.09 ns routing
```

Its nets run between columns 5 and 68. Out of context the same path family limits bank 0 of de4fbfb on seed 1, from a slot register to a slot register (the flop names are reused net names, and their source lines put both flops in the slot register block):

```
Info:   clk-to-q  0.40  0.40 Source call_head.0.2_DO_3_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:      logic  0.18  6.91 Source tail_LUT4_Z.F
Info:      logic  0.18  7.72 Source call_key.1.14$DPRAM_COMB3.F
Info:      logic  0.18 10.81 Source entry_part_LUT4_Z_2.F
Info:      setup  0.00 15.15 Source call_head.0.2_DO_2_LUT4_Z_D_TRELLIS_FF_Q.DI
Info: 3.45 ns logic, 11.70 ns routing
ERROR: Max frequency for clock 'clk': 65.99 MHz (FAIL at 66.70 MHz)
```

## Change

The bucket compare now runs one cycle ahead of the accept cycle, and the bank registers its result together with the tail and used terms.

- The bank stage passes its load enable (`next_load`) and the bucket of the call that it loads (`next_bucket`, from the crossbar's bank input register) to the bank.
- The bank forms the next value of `chain_match` from the next state of each slot's tail and used bits and from the bucket match against the call that `in_call` will hold. The slot taken by this cycle's accept is compared with its new bucket before the register. This is the bypass for a call of the same bucket right behind it.
- The accept cycle takes `chained` and the tail from the register. A bucket has at most one tail, so the tail is an OR of the one-hot bits (one LUT level) instead of a priority select.
- The reader's start rule guessed a follower from a compare of the new call's bucket with `exec_word`. It now uses `chain_match[exec_slot]`, because an executing tail's word lies in its own slot's bucket.

The register runs on the ungated clock, as the bank stage does, so it sees every edge at which `in_call` can change. In every cycle from the first edge after reset is asserted, and for every slot, it holds

```
chain_match[s] == slot_tail[s] && used[s] && slot_bucket[s] == in_bucket
```

While the bank's gate is off no slot is used and none is taken, so the register loads zero, which is what the compare gives. The simulation checks of the bank (`ifndef SYNTHESIS`) stop the run when this fails on any slot while `in_valid` is high, when two bits of `chain_match` are set, when a walk result frees a tail slot, or when an executing tail's word lies outside its slot's bucket.

The change went in as three commits. 058cc0a registered the bucket match alone, a251aa7 moved the start rule's guess to the chain match and 7310dd0 registered the chain match itself. 0c2d3cd changes only a comment in the RTL, and its bank 0 netlist is byte for byte that of 7310dd0.

## Cycle for cycle

The bank's outputs must not change in any cycle. We built the engine testbench from de4fbfb in a separate folder and from each step, and ran the same tests with `--dump`, which writes every cycle's `req_ready`, responses, bus, return lanes and every bank's accept and commit events. On every step the dumps of 43 runs were byte for byte those of de4fbfb: the CI set of `make engine-test` with the nine Murphi replays, and further seeds of `mixed`, `hotkey`, `reset`, `lpm`, `array`, `badcall`, `reader_wait` and `r6_forward`. So were the two full-length runs of `make engine-rates` (533,208 and 612,054 cycles). These runs contain stalls, the clear after reset, engine resets in mid-traffic and cycles with the bank's gate off.

| Check | Result |
|---|---|
| `make lint` | PASS |
| `make elab-xcheck` | PASS |
| `make engine-test` | PASS, 29 runs and the three-way X-initialisation compare |
| `make engine-equiv` | PASS, ASIC and FPGA forms identical over 15,041 (`mixed`) and 10,790 (`reset`) cycles |
| `make unit-test` | PASS |
| `make engine-rates` | PASS, 1,000,000 calls in 484,225 cycles uniform (2.065 a cycle) and 555,635 hot-key (1.800 a cycle) |
| `make top-xcheck` | PASS |

The rate runs give exactly the cycle counts of de4fbfb, run in the same way in its own folder.

The Murphi bank pipeline model is unchanged. It compares buckets in the accept cycle from the slot state it holds, and the register equals that compare in every cycle, so the register adds no state, stall or bypass that the model could see. The model offers calls straight to the bank and has no bank stage, and the look-ahead needs none in the model. The nine replays of its counterexamples pass with the same accept and execute cycles.

## Planted fault

In a scratch copy of 7310dd0 the bypass was dropped, so the slot taken by an accept was compared with its old bucket (`hold_match` and `load_match` without the `slot_taken` terms). Not committed.

| Build | `make engine-test` | First to fail |
|---|---|---|
| with the checks | 26 of 34 results fail | the chain match check, in every failing run (for example `regs` at cycle 1,137, nine cycles before the first wrong result) |
| chain match checks removed | 23 of 34 results fail | the testbench's model compare and order checks (wrong results, commits out of acceptance order, a hot-key call never accepted), and in `array` also the check on an executing tail's word |

`lpm`, `hash_vectors`, `r1_latency` and three of the Murphi replays pass in both builds, and the X-initialisation compare passes because all three runs fail alike.

## Timing out of context

Commands of the bank out-of-context record, with `rtl/lib/mux4.sv` and `rtl/lib/mux8.sv` added to the file list (without them the bank no longer elaborates), seeds 1 and 2 side by side, `B` is 0 or 1:

```
yosys -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS -GBANK=B --top bank_controller rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_dp_1024x72.sv rtl/lib/sram_1r1w_512x72.sv rtl/lib/sram_1r1w_512x36.sv rtl/lib/mux4.sv rtl/lib/mux8.sv rtl/engine/lpm_walker.sv rtl/engine/bank_controller.sv build/cells/ecp5_blackboxes.v; hierarchy -top bank_controller; synth_ecp5 -nowidelut -top bank_controller -json bankB.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json bankB.json --freq 66.7 --seed S --report pnrB.json --log pnrB.log
```

The accept column is the longest path through the entry compare (the cells of the kept `entry_part` nets), which every accept-cycle path of a chained call passes. We took it from the SDF of the same runs (`--sdf` added, which left every Fmax unchanged) with a longest-path script over its maximum delays. The script reproduces nextpnr's own worst path on all fourteen runs of this record. It is not in the repository.

| RTL | Bank | Seed | Fmax | Worst path | Accept path |
|---|---|---|---|---|---|
| de4fbfb | 0 | 1 | 65.99 MHz (fails) | slot state, tail, key copy, entry compare, slot state, 15.15 ns (3.45 logic) | 15.15 ns |
| de4fbfb | 0 | 2 | 69.28 MHz | the same, 14.43 ns (3.45 logic) | 14.43 ns |
| de4fbfb | 1 | 1 | 68.83 MHz | EBR, compare on arrival, `capture_word` enable, 14.53 ns (6.26 logic) | 12.54 ns |
| de4fbfb | 1 | 2 | 70.05 MHz | the same, 14.27 ns (6.26 logic) | 14.14 ns |
| 058cc0a | 0 | 1 | 67.63 MHz | EBR to `capture_word` enable, 14.79 ns | 12.51 ns |
| 058cc0a | 0 | 2 | 70.74 MHz | EBR to `capture_word` enable, 14.14 ns | 13.06 ns |
| 058cc0a | 1 | 1 | 76.87 MHz | EBR to `capture_word` enable, 13.01 ns | 12.19 ns |
| 058cc0a | 1 | 2 | 70.16 MHz | EBR to `capture_word` enable, 14.25 ns | 12.67 ns |
| 7310dd0 | 0 | 1 | 70.67 MHz | EBR to `capture_word` enable, 14.15 ns (6.24 logic) | 10.92 ns |
| 7310dd0 | 0 | 2 | 67.94 MHz | EBR to `capture_word` enable, 14.72 ns (6.24 logic) | 11.48 ns |
| 7310dd0 | 1 | 1 | 74.98 MHz | EBR to `capture_word` enable, 13.34 ns (6.06 logic) | 12.04 ns |
| 7310dd0 | 1 | 2 | 69.03 MHz | EBR to `capture_word` enable, 14.49 ns (6.06 logic) | 11.77 ns |

Both banks now meet 66.7 MHz on both seeds, and the accept cycle no longer sets the Fmax of either. The accept path of bank 0 is 3.0 to 4.2 ns shorter and that of bank 1 0.5 to 2.4 ns. Registering the chain match rather than the bucket match alone gained about 1 ns more. On seed 1 of bank 0 the accept path now runs from `chain_match` through the one-LUT tail, the key copy, the entry compare and `entry_same` into a slot state, 12 LUT levels with the LUT RAM read, 2.56 ns logic and 8.37 ns routing. The look-ahead itself ends at `chain_match` after at most 10.86 ns (bank 0, seed 1), from a slot state through the free slot select.

The bank is limited on all four runs by the path from a block RAM output through the compare on arrival into the enable of `capture_word`, 13.0 to 14.8 ns, which this change does not touch. Going well beyond 66.7 MHz needs that path shortened too.

| RTL | Bank | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 | Logic cells |
|---|---|---|---|---|---|
| de4fbfb | 0 | 2,246 | 1,185 | 127 | 3,132 |
| de4fbfb | 1 | 1,754 | 1,056 | 113 | 2,546 |
| 7310dd0 | 0 | 2,279 | 1,193 | 127 | 3,165 |
| 7310dd0 | 1 | 1,839 | 1,064 | 113 | 2,631 |

Each bank gains the eight flops of the register. The LUT growth of bank 1 (85) is more than twice that of bank 0 (33) for the same logic, which we did not trace.

## Engine placed alone

To see the bank stage and the look-ahead from the crossbar in place, we also placed and routed the engine alone on seed 1 for de4fbfb and 7310dd0, with the commands of the engine floorplan record (block RAM sites only, `--placer static --router router1`, 66.7 MHz). This is not the full image.

| RTL | LUT4 | TRELLIS_FF | Estimate after placement | After routing | Worst path |
|---|---|---|---|---|---|
| de4fbfb | 32,877 | 28,373 | 43.47 MHz | 53.34 MHz | bank 7 accept cycle, slot register to `follow_any`, 18.75 ns (2.91 logic, 15.83 routing) |
| 7310dd0 | 33,155 | 28,437 | 47.44 MHz | 57.22 MHz | bank 7 accept cycle, `chain_match` to a slot state, 17.48 ns (3.10 logic, 14.38 routing) |

```
Info:   clk-to-q  0.40  0.40 Source bank[7].controller.chain_match_TRELLIS_FF_Q_7.Q
Info:      logic  0.18  1.68 Source bank[7].controller.tail_LUT4_Z_1.F
Info:      logic  0.18  5.48 Source bank[7].controller.call_key.0.26$DPRAM_COMB3.F
Info:      logic  0.18  8.23 Source bank[7].controller.entry_part_LUT4_Z_5.F
Info:      logic  0.18  13.19 Source bank[7].controller.entry_same_LUT4_Z.F
Info:      setup  0.00  17.48 Source bank[7].controller.free_slot_LUT4_Z_C_LUT4_Z_2_D_TRELLIS_FF_Q.DI
Info: 3.10 ns logic, 14.38 ns routing
```

The accept cycle still sets the engine's Fmax alone. On both netlists the placer puts bank 7's slot registers and accept logic around rows 33 to 49 and its call table beside its block RAMs on row 70. The path crosses that gap twice, 3.61 ns from the tail to the key copy and 2.56 ns from `entry_same` back, so the remaining fix lies in placement more than in logic. Every path into `chain_match` is at most 11.03 ns (from `clearing` through the accept decision), and no path through the crossbar's bank input register is longer than 11.22 ns (11.61 ns on de4fbfb), so the look-ahead from the crossbar is far from the limit here. Routing took 2,020 s against 1,455 s.

## Whole image placed

The whole image of 98d8370 (the head RTL after release 1.0, `make synth`)
was placed on seeds 4 and 3 with the options of `flow/pnr.sh` and
`--no-route`, against the same seeds of release 1.0. The wirelength is
nextpnr's own at the end of placement, and the Fmax figures are its
estimates after placement, which routing beat by 16 to 33 % on earlier
netlists.

| RTL | Seed | Wirelength | clk_eng | rgmii2_rxc | rgmii3_rxc | usb_clkout |
|---|---|---|---|---|---|---|
| de4fbfb (release) | 4 | 573,769 | 40.23 | 119.47 | 122.96 | 95.19 |
| 98d8370 | 4 | 582,044 | 44.03 | 126.01 | 125.87 | 68.03 |
| de4fbfb (release) | 3 | 581,662 | 38.41 | 96.48 | 111.32 | 90.85 |
| 98d8370 | 3 | 576,738 | 47.76 | 122.19 | 113.68 | 98.29 |

Neither placement was routed, so the routed clk_eng and the routing time
of the new netlist are not known.

## Not run or not checked

- No full-size place and route, so the figure that matters (bank 2 in the routed image) is not known. The engine alone was run on one seed.
- Out of context, nextpnr does not time paths from the bank's input ports, so the new path from the crossbar's bank input register through `next_bucket` into `chain_match` is seen only in the engine run above. It replaces a plain wire into the stage register with three or four LUT levels at the bank end of a long route.
- Seeds 3 and 4 out of context, and hold (no I/O out of context).
- `make top-test`, `make top-full`, coverage, the netlist smoke test, `make model` and `make planted-bugs`. The Murphi models and the planted-bug table are unchanged, and the table has no row in the files changed here.
