# Engine placed alone

## Cause

We placed and routed `map_engine` alone at 70b201d on seeds 1 and 2, one core each, side by side. Neither seed meets 66.7 MHz, and the accept cycle no longer sets the Fmax. Both runs are limited by bank 1's compare on arrival, from a block RAM output through the 16-bit key parts and the hit logic into the clock enable of the capture value bits. Seed 1:

```
Info:   clk-to-q  4.10  4.10 Source bank[1].controller.g_macro[1].macro.g_ebr[0].ebr.DOA9
Info:    routing  1.02  5.12 Net bank[1].controller.rdata_a[81] (98,70) -> (98,72)
Info:      logic  0.18  7.53 Source bank[1].controller.key_part_a_LUT4_Z_3.F
Info:    routing  1.26 11.42 Net bank[1].controller.arrive_valid_..._Z[1] (107,69) -> (122,65)
Info:    routing  1.45 14.42 Net bank[1].controller.capture_hit_LUT4_C_Z[2] (122,66) -> (95,71)
Info:      setup  0.00 15.59 Source bank[1].controller.capture_word_TRELLIS_FF_Q_28.CE
Info: 6.08 ns logic, 9.52 ns routing
ERROR: Max frequency for clock 'clk': 64.13 MHz (FAIL at 66.70 MHz)
```

The path has 11 LUT levels, four in the key part and seven behind it. It stays inside bank 1's patch around its RAM run on row 70 (columns 92 to 122), but runs out to the right edge and back. The hit enters the logic of the enable near its bottom, although the block RAM output arrives 4.1 ns after the register outputs that the same logic takes. We take this to be synthesis treating every input of a cone as arriving at once. Seed 2 gives the same path at 15.52 ns (64.42 MHz).

To compare path families we wrote a longest-path script over the maximum delays of each run's SDF (`--sdf` added). It reproduces nextpnr's worst path on all six engine runs and six bank runs of this record and stays in the build folder. The accept path is the longest path through a kept `entry_part` cell, the arrival path the longest through a kept `key_part` cell, and the walker path the longest through a cell of an LPM walker. At 70b201d the accept path is 14.26 and 14.76 ns (bank 1, through 15 to 16 LUT levels into a bank register), the walker path 14.77 and 14.16 ns, and no path through a crossbar cell is longer than 13.86 ns.

## Changes

Three RTL changes went in, each cycle for cycle equal to 70b201d at the engine's ports, and a floorplan option.

- Compare on arrival (e4e3c7f). The key parts of each port are joined in two kept halves, and the valid bit and map compare form a term of their own, so each hit (kept) is two LUT levels behind the parts.
- Accept cycle (e4e3c7f). The tail's slot number and a hit flag are registered beside `chain_match`, from the same next value, so the read of the entry copy starts at a flop and the OR of the one-hot bits leaves the path. A follower accepted at once is written as park new instead of pipe, so the entry compare drives only `follow_any` and `pending_same` and no slot state. Park new is read only for slots whose predecessor executes, and in the follower's own execute cycle that is never its predecessor.
- Capture enable (31fb187). On the engine netlist of e4e3c7f the hits still went through four LUT levels to the enable, so the enable's other terms (bank enable, `arrive_valid`, the array case and the first-hit rule) now sit in two kept nets. With the kept nets alone synthesis still spent three levels on the LUT4 function behind the hits, so the FPGA form instantiates it (INIT `EEEA`). The enable is then three levels behind the parts.
- Floorplan. `FLOORPLAN_BANK_REGIONS=alone` gives each bank of the engine placed alone a region that holds only the bank's own cells (controller and bank stage), in bands three rows wider on each side than those of `FLOORPLAN_BANK_REGIONS=1`, four columns beyond its RAM run. The fullest region holds 3,244 `TRELLIS_COMB` cells in 6,080 sites (bank 4). The setting does nothing in the whole image, and the default stays off.

## Runs

Netlist: `map_engine` synthesized alone, as in the engine floorplan record. Each pair ran side by side with `--threads 1`.

```
yosys -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS --top map_engine build/cells/ecp5_blackboxes.v rtl/engine/engine_pkg.sv rtl/lib/*.sv <rtl/engine/*.sv without engine_pkg.sv>; hierarchy -top map_engine; synth_ecp5 -nowidelut -top map_engine -json engine.json; tee -q -o engine.stat.txt stat"
FLOORPLAN_BANK_REGIONS=<0 or alone> nextpnr-ecp5 --threads 1 --85k --package CABGA381 --speed 8 --out-of-context --json engine.json --freq 66.7 --placer static --router router1 --pre-place flow/floorplan.py --seed S --report sS.report.json --sdf sS.sdf --log sS.log
```

| Run | RTL | Bank regions | Seed | Estimate after placement | After routing | Router1 time |
|---|---|---|---|---|---|---|
| before | 70b201d | off | 1 | 52.30 MHz | 64.13 MHz | 2,052 s |
| before | 70b201d | off | 2 | 51.30 MHz | 64.42 MHz | 2,049 s |
| attempt 1 | e4e3c7f | off | 1 | 49.72 MHz | **66.22 MHz** | 1,501 s |
| attempt 1 | e4e3c7f | off | 2 | 48.39 MHz | 63.74 MHz | 1,453 s |
| attempt 2 | e4e3c7f | alone | 1 | 45.08 MHz | 63.58 MHz | 2,208 s |
| attempt 2 | e4e3c7f | alone | 2 | 44.97 MHz | 63.47 MHz | 2,130 s |

Path families from the SDF of the same runs, in ns. The request side is every path through a request crossbar or hash pipeline cell, the return side every path through a return crossbar or reorder lane cell.

| Run | Seed | Worst path | Arrival | Accept | Walker | Any bank path | Request side | Return side |
|---|---|---|---|---|---|---|---|---|
| before | 1 | 15.59, bank 1 arrival | 15.59 | 14.26 | 14.77 | 15.59 | 13.86 | 13.30 |
| before | 2 | 15.52, bank 1 arrival | 15.52 | 14.76 | 14.16 | 15.52 | 13.31 | 13.21 |
| attempt 1 | 1 | 15.10, return round robin | 14.84 | 12.83 | 14.67 | 14.89 | 14.65 | 15.10 |
| attempt 1 | 2 | 15.69, bank 0 walker | 14.99 | 12.02 | 15.69 | 15.69 | 14.44 | 14.57 |
| attempt 2 | 1 | 15.73, return round robin | 14.76 | 10.96 | 14.46 | 15.26 | 13.58 | 15.73 |
| attempt 2 | 2 | 15.76, return round robin | 14.78 | 11.26 | 14.29 | 15.11 | 13.45 | 15.76 |

Attempt 1 takes 1.4 to 2.7 ns off the accept path, which now ends at `follow_any` after 8 to 10 LUT levels, and 0.5 to 0.8 ns off the arrival path. The router also finished about a quarter faster. On seed 2 the worst path moved to bank 0, from a block RAM output through the walker's entry select and the logic behind it into a bank register that the placer had put on row 53, 29 rows above the bank's RAM run:

```
Info:   clk-to-q  4.26  4.26 Source bank[0].controller.g_macro[1].macro.g_ebr[3].ebr.DOB9
Info:    routing  1.99 13.42 Net bank[0].controller.a_addr_..._LUT4_C_Z[2] (122,81) -> (121,53)
Info:      setup  0.00 15.69 Source bank[0].controller.call_head.0.1_DO_LUT4_Z_1_D_TRELLIS_FF_Q_2.DI
ERROR: Max frequency for clock 'clk': 63.74 MHz (FAIL at 66.70 MHz)
```

The bank regions of attempt 2 keep that logic beside its RAM run. The arrival, accept and walker paths are then 14.78 ns or shorter on both seeds, and the accept path is down to 11 ns. Bank 3's execute loop is not: from `follow_any` or the commit slot into the enable of the write-back register it takes 15.26 and 15.11 ns, 12.5 to 12.7 ns of it routing, in a region of 43 by 25 tiles on row 46. The return crossbar sets the Fmax. A lane's round robin reads the empty flags of all eight return queues and its grant pops one of them, and with the banks held to their rows the grant logic went to the far side of the die from both:

```
Info:   clk-to-q  0.40  0.40 Source return_switch.bank_queue[4].empty_TRELLIS_FF_Q_1.Q
Info:    routing  4.09  5.32 Net return_switch.grant_..._Z[1] (33,56) -> (120,47)
Info:    routing  4.86 12.66 Net return_switch.grant[28] (118,47) -> (39,75)
Info:    routing  1.55 14.39 Net return_switch.pop[4] (39,75) -> (33,57)
Info:      setup  0.00 15.73 Source return_switch.bank_queue[4].empty_TRELLIS_FF_Q.M
Info: 2.19 ns logic, 13.53 ns routing
ERROR: Max frequency for clock 'clk': 63.58 MHz (FAIL at 66.70 MHz)
```

The regions also made routing about 47 % slower than attempt 1 and gave a lower Fmax on both seeds. They are therefore committed as an option and not as the default.

### Bank alone

The capture enable change (31fb187) came after both engine pairs had started, and there was no time for a third pair. We placed bank 1 alone instead, with the commands of the bank accept record (`rtl/engine/bank_alu.sv` added), on seeds 1 and 2.

| RTL | Seed 1 | Seed 2 | Arrival path, seeds 1 and 2 | LUT levels into the capture enable |
|---|---|---|---|---|
| e4e3c7f | 77.21 MHz | 75.43 MHz | 12.95 and 13.26 ns | 9 |
| kept enable terms, no LUT4 instance | 77.72 MHz | 78.27 MHz | 12.87 and 12.78 ns | 9 |
| 31fb187 | 80.20 MHz | 77.95 MHz | 12.47 and 12.83 ns | 7 |

On seed 2 of 31fb187 the worst path ends at the reset input of `capture_hit` (12.83 ns), and the arrival path into the value enable is shorter. Bank 1 synthesizes to 1,970 LUT4 at e4e3c7f and 1,965 at 31fb187. The engine netlist has 34,082 LUT4 and 28,437 flip-flops at 70b201d, 34,013 and 28,469 at e4e3c7f and 34,090 and 28,469 at 31fb187. The 32 new flip-flops are the tail number and hit flag of each bank.

## Best figure and what limits it

The best engine figure is 66.22 MHz (seed 1 of attempt 1), 0.11 ns short of 66.7 MHz, and the lower seed of each pair gives 64.13, 63.74 and 63.47 MHz. The accept cycle now lies 2 to 4 ns inside the goal and the compare on arrival just inside it (14.76 to 14.99 ns), but no run meets 66.7 MHz. Three limits remain at about 15 to 15.8 ns: the return crossbar's lane round robin, the walker path of a walker bank placed away from its RAM row (attempt 1) and the execute loop of a bank spread over a wide region (attempt 2). The largest is the round robin, whose grant must reach the queues of all eight banks in one cycle, about 13.5 ns of it routing. `return_crossbar.sv` is outside this change. Either a region for the return crossbar between the bank rows, or a registered grant (at a cycle of latency, which the port's outstanding limit turns into rate), would be the next step. 31fb187 was not placed in the engine.

## Cycle for cycle

| Check | e4e3c7f | 31fb187 |
|---|---|---|
| `make engine-test` | PASS, 36 PASS lines, no FAIL | PASS, 36 PASS lines, no FAIL |
| `make engine-lockstep` (REF de4fbfb) | PASS, 6 seeds, 150,061 to 154,632 cycles each | PASS, 6 seeds |
| `make engine-rates` | PASS, 484,297 (uniform) and 556,927 (hot-key) cycles | the same |
| `make engine-equiv` | not run | PASS, 14,960 (`mixed`) and 10,763 (`reset`) cycles identical |
| dumps of 35 runs against 70b201d | byte for byte equal | byte for byte equal |

70b201d gives 484,297 and 556,927 cycles in its own folder with the same command. The dumps (`--dump`, every cycle's ready, responses, lanes and bank events) cover the CI set of `make engine-test`, the ten Murphi replays and further seeds of `hotkey`, `array`, `mixed` and `reset`. Twelve of them are shorter than the 1,000 cycles that the testbench's own compare demands, so they were compared with `cmp`.

An earlier form of the accept change seemed to change the rates (484,812 and 560,719 cycles). The reference there had been built from the head of the main line, which had moved on since 70b201d with a change of the hash pipeline's port arbitration. Built from 70b201d, the reference agrees.

## Planted faults

Each fault went into a scratch copy and was not committed.

| Fault | Check | Result |
|---|---|---|
| tail number registered from `chain_match` instead of its next value | six engine tests | `uniform`, `hotkey`, `array`, `mixed` and `r6_forward` stop at the check that two tails match the offered bucket (for example bank 3 at cycle 1,245), or at the SRAM model's check of a read and a write of one address. `murphi_bank_accept_follow` passes |
| second half of port B's key compare taken from port A's parts | six engine tests | `uniform`, `hotkey`, `mixed` and `bucket_full` fail with missed hits (for example `lookup ... lane result not_found 0, expected ok 6`). `hash_vectors` and `array` pass |
| value enable LUT4 with INIT `EEE2` (an array word is never taken) | `make engine-equiv` | both FPGA runs fail against the model (`fetch_add map 1 ... lane result ok 4, expected ok 0`), and both compares differ at lines 4,581 and 4,613 |

A first plant of the LUT4, INIT `EEE8`, changed only the case of an array arrival with the first-hit rule closed. That case cannot occur, because an array call has one arrival and it is the first, so `make engine-equiv` passed, as it should.

## Not run or not checked

- 31fb187 in the engine alone, and the bank regions with 31fb187. The record's engine figures are for e4e3c7f.
- The committed `flow/floorplan.py` differs from the copy that attempt 2 ran only in how the setting is read (the copy turned the regions on by default in the engine alone). On the netlist of e4e3c7f, the committed script with `FLOORPLAN_BANK_REGIONS=alone` prints the same regions and counts as that copy, and with `FLOORPLAN_BANK_REGIONS=0` it prints none. Both runs were stopped after the printout. The setting was not tried on the whole image.
- Seeds other than 1 and 2, the whole image, and hold (no I/O out of context).
- The Murphi bank pipeline model still writes a follower accepted at once as pipe, and its invariant that the follower's slot is in pipe does not hold for the RTL, which holds park new there for one cycle. The model was neither changed nor run.
- No formal equivalence check of the restructured compare. The evidence is the simulations above.
- `make top-test`, `make top-full`, coverage, `make planted-bugs`, the netlist smoke test and `make unit-test`.
