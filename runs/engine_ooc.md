# Engine data path, out-of-context runs

We placed and routed two parts of the engine data path on their own at 66.7 MHz, a third above the 50 MHz engine clock: one hash pipeline, and the request crossbar with the return crossbar and the four reorder buffers. Both pass. The second part was built from a wrapper that instantiates `request_crossbar`, `return_crossbar` and four `reorder_buffer` and brings every other signal out to its own ports. It lives in the build folder and is not committed.

Commands (Yosys 0.69 with read_slang, nextpnr-ecp5, seed 1):

```
yosys -p "read_slang -DFPGA_MACROS -DSYNTHESIS --top hash_pipeline rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/engine/hash_pipeline.sv; synth_ecp5 -nowidelut -top hash_pipeline -json hash_pipeline.json"
yosys -p "read_slang -DFPGA_MACROS -DSYNTHESIS --top xbar_ooc_top /usr/local/share/yosys/ecp5/cells_bb.v rtl/engine/engine_pkg.sv rtl/lib/sram_1r1w_512x72.sv rtl/engine/request_crossbar.sv rtl/engine/return_crossbar.sv rtl/engine/reorder_buffer.sv xbar_ooc_top.sv; synth_ecp5 -nowidelut -top xbar_ooc_top -json xbar_ooc_top.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json <unit>.json --freq 66.7 --seed 1 --report <unit>_report.json --log <unit>_pnr.log
```

The cell library is given to read_slang as a source file, because a library read with read_verilog beforehand loses the parameters of PDPW16KD.

## Results

| Unit | TRELLIS_COMB | TRELLIS_FF | EBR | Fmax after routing |
|---|---|---|---|---|
| hash_pipeline | 1,907 | 1,514 | 0 | 108.80 MHz |
| request and return crossbars, four reorder buffers | 12,196 | 6,504 | 8 (PDPW16KD) | 83.61 MHz |

Worst path of the hash pipeline, 9.19 ns (2.82 ns logic, 6.37 ns routing), from the map field of the select register through the descriptor multiplexer, the key mask and the carry chains of `a + rotl(b, 5) + map` into the mix register:

```
Info:   clk-to-q  0.40  0.40 Source select_call_TRELLIS_FF_Q_5.Q
Info:      logic  0.29  9.07 Source mix_c_CCU2C_S1_15$CCU2_COMB1.F
Info:      setup  0.00  9.19 Source mix_sum_TRELLIS_FF_Q_31.DI
Info: Max frequency for clock 'clk': 108.80 MHz (PASS at 66.70 MHz)
```

Worst path of the crossbars, 11.96 ns (2.38 ns logic, 9.59 ns routing), from a return queue count through the eight-way round robin of a lane to the clock enable of another return queue:

```
Info:   clk-to-q  0.40  0.40 Source bank_out_ready_LUT4_Z_3_D_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.25 Source return_switch.lane[2].winner_LUT4_Z_2_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_1.F
Info:      setup  0.00 11.96 Source return_switch.bank_queue[5].second_TRELLIS_FF_Q_72.CE
Info: Max frequency for clock 'clk': 83.61 MHz (PASS at 66.70 MHz)
```

The round robin is a priority chain of eight LUT levels. It is the first thing to shorten if the full image puts the return queues far from the lanes.

## Request crossbar rework

The first request crossbar kept a two-entry queue in every bank column ahead of the bank input register, so that its grant never depended on the bank. Synthesis of the units alone showed that this queue, with its own input multiplexer, cost a LUT and two flip-flops per bit in each of eight columns. We moved the decoupling to the pipelines instead. Each pipeline now has one spare register behind its output register, and a column loads its bank input register straight from the pipeline outputs. The spare keeps the pipeline's stall independent of the bank, and the crossbar keeps its two register stages (pipeline output register and bank input register). An uncontended call also got one cycle faster.

| Synthesis (synth_ecp5 -nowidelut) | Before | After |
|---|---|---|
| request_crossbar LUT4 | 10,017 | 7,523 |
| request_crossbar TRELLIS_FF | 7,360 | 2,464 |
| hash_pipeline LUT4, each of four | 1,523 | 1,830 |
| hash_pipeline TRELLIS_FF, each of four | 1,210 | 1,514 |
| hash lookup latency with a six-cycle bank | 18 | 17 |

The other units synthesized alone give `return_crossbar` 3,121 LUT4 and 2,012 TRELLIS_FF, each `reorder_buffer` 634 LUT4 and 771 TRELLIS_FF, and `engine_regs` 398 LUT4 and 419 TRELLIS_FF.

## Whole engine

`map_engine` with the bank controllers present at the time of the run synthesizes (read_slang with -DFPGA_MACROS, synth_ecp5 -nowidelut) to 60,103 LUT4, 1,312 TRELLIS_DPR16X4, 566 CCU2C, 32,633 TRELLIS_FF, 96 DP16KD and 8 PDPW16KD. About 21,100 LUT4 of this is the data path described here, and the rest is the eight banks. The cell library's blackbox file has no DP16KD, which the bank SRAM wrapper instantiates, so for this run we gave read_slang a blackbox declaration of DP16KD taken from the simulation library into the build folder. The whole engine was not placed and routed in this run.

Not checked here: hold timing (out-of-context runs have no I/O), the crossbar against the real positions of the bank EBR columns, and the seeds other than seed 1.

## Area cut of the data path

The data path outside the banks was about 21,200 logic cells against a budget of about 12,600, and most of it was multiplexers. Two changes remove almost all of the wide ones.

- The request crossbar no longer selects a 305-bit call for each of eight banks from four pipelines. Banks pair up, and each pipeline has one holding register per pair. At most one holding register of a pair is full at a time and an empty one is kept at zero by the flip-flops' own synchronous clear, so the pair's call is an OR of four registers. The holding registers replace the pipeline output registers and their spares, and a pipeline now stalls on the grant of the same cycle.
- Each hash pipeline keeps one select register per port, cleared unless its port won, and merges them with an OR in the first hash stage. Only the map is multiplexed in the arbitration cycle, to read the descriptor one cycle earlier, and the key mask moves behind the merge.

The return crossbar and the reorder buffers are unchanged. A one-hot AND-OR in the return lanes was tried and came out 48 LUT4 larger alone, so it was dropped.

Commands (Yosys 0.69 with read_slang, synth_ecp5 -nowidelut). For the whole data path the banks are black boxes (read_slang `--blackboxed-module bank_controller`, with their parameters removed before `synth_ecp5`):

```
yosys -p "read_slang -DFPGA_MACROS -DSYNTHESIS --top <unit> <cells> rtl/engine/engine_pkg.sv rtl/lib/*.sv <unit files>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json <unit>.json --freq 66.7 --seed 1 --report <unit>_report.json --log <unit>_pnr.log
```

Logic cells are LUT4 plus two for each CCU2C.

| Synthesis | Before | After |
|---|---|---|
| hash_pipeline logic cells, each of four | 1,893 | 1,002 |
| hash_pipeline TRELLIS_FF, each of four | 1,514 | 1,741 |
| request_crossbar logic cells | 7,523 | 1,435 |
| request_crossbar TRELLIS_FF | 2,464 | 7,352 |
| return_crossbar logic cells | 3,121 | 3,121 |
| reorder_buffer logic cells, each of four | 561 | 561 |
| engine_regs logic cells | 462 | 462 |
| map_engine without banks, logic cells | 21,192 | 11,593 |
| map_engine without banks, TRELLIS_FF | 17,919 | 23,692 |

The data path now takes 5,800 more flip-flops and 9,600 fewer logic cells.

| Testbench (Verilator) | Before | After |
|---|---|---|
| hash lookup latency, four-way miss (r1_latency) | 17 | 17 |
| LPM lookup latency, four levels (r1_latency) | 20 | 20 |
| longest one-a-cycle run of forwarded fetch-adds (r6_forward) | 128 | 128 |
| rate_uniform, 1,000,000 calls (make engine-rates) | 2.796 | 2.572 |
| rate_hotkey, 1,000,000 calls (make engine-rates) | 2.033 | 1.907 |

The rates fall by about a tenth because a call held for a busy bank also holds back calls for the other bank of its pair. Both stay well above the targets of 0.9 and 0.5.

Out of context at 66.7 MHz, seed 1, the hash pipeline reaches 105.13 MHz and the wrapper of the two crossbars and four reorder buffers 82.61 MHz, both after routing. The worst path of the wrapper is still the return crossbar's round robin into a return queue enable (12.10 ns, 2.19 ns logic). The pipeline's stall now follows the crossbar grant in the same cycle, and that path lies in neither unit. We therefore also placed the four pipelines with the request crossbar, with the bank ready signals registered inside the wrapper, and this run misses by a hair:

```
Info:   clk-to-q  0.40  0.40 Source group[1].pipeline.route_call_TRELLIS_FF_Q_14.Q
Info:      logic  0.18  7.26 Source request_switch.grant_LUT4_Z_9.F
Info:    routing  3.56 14.76 Net group[0].pipeline.mix_valid_LUT4_C_Z_LUT4_A_2_Z (66,45) -> (98,3)
Info:      setup  0.29 15.04 Source group[0].pipeline.chosen_call_TRELLIS_FF_Q_90.LSR
ERROR: Max frequency for clock 'clk': 66.47 MHz (FAIL at 66.70 MHz)
```

The path runs from a route register's bank bits through the pair round robin (eight LUT levels) to the grant, and from there through the stage enable to the synchronous clear of a select register at the far side of the die (6.4 ns of routing on the last two nets). The 4,300 port inputs of this wrapper spread the pipelines over the whole device, so the figure is pessimistic, but it is the first path to shorten. Registering the pair's open state, or a one-hot round robin with fewer levels, would take it out. It has 5 ns of slack at the 50 MHz engine clock.

Not checked here: hold timing, seeds other than seed 1, the full image, and the banks being reworked at the same time (the testbench runs used the committed bank controller).

## Park register

The four pipelines with the request crossbar were placed again after each pipeline got a park register for sequencer calls and the crossbar's round robin was flattened (the packet priority run record has the change and its commands). The grant is now three LUT levels from the route registers instead of eight, but the wrapper loses 3 to 5 MHz, because the pipeline's stage control after the grant grew and its route register enable fans out over the die.

| Wrapper of four pipelines and the request crossbar | Before | After |
|---|---|---|
| Fmax, seed 1 | 66.47 MHz | 63.21 MHz |
| Fmax, seed 2 | 67.90 MHz | 62.67 MHz |

Both still leave more than 4 ns of slack at the 50 MHz engine clock.

## Return queues beside the lanes

The routed full image (`runs/second_pnr.md`) had its worst engine path in the return crossbar. A lane's round robin read the heads of all eight return queues, and its pop went back to the queue registers, which sat at their banks across the die (18.10 ns, 13.71 ns of it routing). The congestion maps also named the wide select nets of both crossbars and the pipelines' load enables, each with several hundred loads.

We made three changes, each cycle for cycle equal to the design before it at the ports.

- Each bank result now goes into a free-running stage register and from there into a four-entry return queue, and the eight queues sit with the lanes. The bank is paced by a credit count, so no path runs from a lane back to a bank in one cycle. While its queue is empty the stage is the head, so the latency does not change. The head's lane (one-hot), entry and empty flag are flops whose two candidate next values are formed before the pop.
- Every wide select or load enable is split into slices with their own copies of the state flops that drive it: two copies of the round robin and head state per return lane, ten slices of each request crossbar pair with their own pointer and holding register state, five slices of the mix, route and park registers and nine of the port select in each pipeline. The copies carry the keep attribute, and in simulation each copy is compared with its original. The crossbar takes a one-hot pair flag from each pipeline instead of decoding the bank number.
- The one-hot selects of the return crossbar use a new `onehot_mux` wrapper, which instantiates two sources a LUT4 on the FPGA, because synthesis packed the AND-OR trees into 655 more LUT4.

`flow/fanout_report.py` lists the nets with the most loads in a Yosys netlist, clock and reset pins left out. On `map_engine` synthesized alone:

| Loads of the largest net | Commit 5f533af | Commit 7bdd890 |
|---|---|---|
| return_crossbar | 405 (lane select) | 56 (queue empty flag) |
| request_crossbar | 607 (pair select) | 65 (pair select slice) |
| request_crossbar, bank input register enable | 307 | at most 65 |
| hash_pipeline 0, apart from the descriptor select | 545 (port select register) | 69 (route load enable copy) |
| hash_pipeline 0, descriptor select (combinational, unchanged) | 160 | 160 |

Run on the netlist of 5f533af with a limit of 70 loads, the script fails with 17 nets of the return crossbar and 24 of the request crossbar above it. It also fails on a prefix that matches no cell. The simulation checks of the copies were each seen to fail once with a fault planted behind a plusarg (credit return, head copy, round robin copy, pair pointer copy, stage enable copy, pair flag, pair slice state, port select copy and write pointer copy) and pass without it.

| `make engine-rates`, R1 (Verilator) | Commit 5f533af | Commit 7bdd890 |
|---|---|---|
| rate_uniform, 1,000,000 calls | 2.472 (404,519 cycles) | 2.472 (404,519 cycles) |
| rate_hotkey, 1,000,000 calls | 1.845 (541,974 cycles) | 1.845 (541,974 cycles) |
| hash lookup latency, four-way miss | 15 | 15 |
| LPM lookup latency, four levels | 18 | 18 |

A first form of the queue with a registered lane choice cost two cycles and brought rate_uniform down to 2.470, and a form with only the stage register cost one cycle and gave 2.471 (404,765 cycles). The port's outstanding limit binds under full offer, so every added cycle shows in the rate, and the stage now stands in for an empty queue instead.

| Synthesis (synth_ecp5 -nowidelut) | Commit 5f533af | Commit 7bdd890 |
|---|---|---|
| map_engine LUT4 | 29,296 | 33,095 |
| map_engine PFUMX, L6MUX21 | 4,080, 716 | 3,288, 320 |
| map_engine TRELLIS_FF | 22,517 | 25,869 |
| map_engine DP16KD, PDPW16KD | 96, 32 | 96, 32 |
| return_crossbar LUT4, TRELLIS_FF | 2,743, 2,012 | 5,459, 4,888 |
| request_crossbar LUT4, TRELLIS_FF | 3,824, 4,920 | 4,703, 5,248 |
| hash_pipeline LUT4, TRELLIS_FF (each of four) | 1,262, 957 | 1,292, 994 |

Most of the growth is the return queues: four entries and a stage per bank, with a five-way head select, in place of two entries with a two-way input select.

Commands (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11):

```
yosys -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS --top map_engine build/cells/ecp5_blackboxes.v rtl/engine/engine_pkg.sv rtl/lib/*.sv <other rtl/engine files>; hierarchy -top map_engine; synth_ecp5 -nowidelut -top map_engine -json map_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json map_engine.json --freq 66.7 --placer static --router router1 --pre-place flow/floorplan.py --seed N --report report.json --log pnr.log
python3 flow/fanout_report.py map_engine.json --top map_engine --limit 70 --prefix return_switch. --prefix request_switch. --prefix 'group[0].pipeline.'
```

### Timing

The engine alone misses 66.7 MHz on every run, before and after the change. Its worst path is no longer in the crossbars. On every run, the commit before the change included, it is the acceptance logic of bank 7, from the crossbar's bank input register through the hazard compare against the call table (LUT RAM) and the follow chain, 18 to 19 LUT levels. nextpnr splits that logic between the bank's block RAM row and an area about 40 rows lower, so three nets of the path cross the die:

```
clk-to-q  0.40  0.40 Source request_switch.input_call_TRELLIS_FF_Q_...Q
routing   1.95  2.35 Net accept_event[155] (53,59) -> (53,27)
routing   2.41 10.07 Net bank[7].controller.tail_..._Z[1] (57,36) -> (56,74)
routing   2.42 18.03 Net bank[7].controller.tail_... (58,65) -> (50,23)
setup     0.00 19.32 Source bank[7].controller.follow_any_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 51.76 MHz (FAIL at 66.70 MHz)
```

| map_engine out of context at 66.7 MHz, static placer, router1, `flow/floorplan.py` | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| commit 5f533af (before) | 56.95 MHz | not run | bank 7 acceptance, 17.56 ns |
| commit 2a5b5e7 (queues beside the lanes, first copies) | 49.64 MHz | stopped | bank 7 acceptance, 20.15 ns |
| commit 3808e80 (all copies) | 51.76 MHz | 51.42 MHz | bank 7 acceptance, 19.32 and 19.45 ns |
| commit 7bdd890 (one-hot select macros) | 52.19 MHz | 53.44 MHz | bank 7 acceptance, 19.16 and 18.71 ns |

The four pipelines with the request crossbar, in the wrapper of the park register section (default placer, router1, seed 1), reach 98.37 MHz at commit 3808e80, against 63.21 MHz before. Commit 7bdd890 changes neither unit. Their worst path now runs from a pair slice's state through the pair's grant and a pipeline's stage enable to the clock enable of a select register:

```
clk-to-q  0.40  0.40 Source request_switch.pair[3].slice[8]...Q
routing   1.77  6.56 Net request_switch.pair_move_... (54,30) -> (37,17)
setup     0.00 10.17 Source group[3].pipeline.select_type_TRELLIS_FF_Q.CE
1.65 ns logic, 8.51 ns routing
Info: Max frequency for clock 'clk': 98.37 MHz (PASS at 66.70 MHz)
```

The return crossbar and the pipelines' load enables no longer appear on the engine's worst path, but the engine as a whole lost 3.5 to 5 MHz on the bank 7 path. The cause is not settled. The change adds about 3,800 LUT4 around the banks, and the commit before it was placed on seed 1 only. The next step is the bank's acceptance logic itself, either a register between the bank input register and the hazard compare or a floorplan region that keeps each bank's logic beside its block RAMs.

### Not done or not checked

- The full image has not been placed or routed with this change, so its congestion and the engine clock in the image are not known.
- The engine alone misses 66.7 MHz on every seed run, and the commit before the change ran on one seed only.
- The pipeline wrapper ran on seed 1 only, and hold timing was not checked (out-of-context runs have no I/O).
- The ASIC side was simulated only. The keep attribute was checked in the Yosys netlist through the fanout report, not in any other tool.
