# Event strobes: units placed alone

The event counters take a registered one-bit strobe out of each bank, hash pipeline and crossbar. Before the strobes go in, we placed and routed the units they touch on their own, so that the same runs after the change can be compared with these. The rule for the change is that the bank's accept path and forwarding path must not get longer, and that no path inside a bank, hash pipeline or request crossbar may get longer than one flop on a strobe. The "after" columns come from the same sixteen runs on the RTL with the strobes and the counter block (main at 5190d80, `make ooc-units`, 4 jobs, beside other work on the machine).

Every unit meets 66.7 MHz on both seeds. The plain bank runs are limited at 12.65 to 13.09 ns by paths from a block RAM output. The accept path lies at 9.35 to 10.20 ns and the forwarding path at 7.77 to 8.97 ns.

## Runs

RTL of 9ea5e8d, scripts of eeb5a36, Yosys 0.69+post, nextpnr-0.11.1. All sixteen runs went through `make ooc-units`, four at a time with one nextpnr thread each, in 5 min 5 s. The same sixteen runs made twice before with earlier forms of the scripts gave the same figures to the last digit, so a run depends on the seed and not on what runs beside it.

```
make ooc-units                      # OOC_UNITS, OOC_SEEDS, OOC_FORMS and OOC_JOBS narrow or widen it
flow/ooc_units.sh <unit> <seed> [alone|ring]
```

For each unit and seed the script runs these steps into `build/ooc/<unit>/seed<S>/` (the ring form into `ring/` below it):

```
yosys -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS -G<parameter> --top <module> <packages> rtl/lib/*.sv <rtl/engine/*.sv> build/cells/ecp5_blackboxes.v; hierarchy -top <module>; synth_ecp5 -nowidelut -top <module> -json <unit>.json; tee -q -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 66.7 --seed S --threads 1 --json <unit>.json --report report.json --sdf routed.sdf --log pnr.log
python3 flow/ooc_paths.py summary ...
python3 flow/ooc_paths.py paths ...
```

| Unit | Module | Parameter |
|---|---|---|
| bank0 | `bank_controller` | `BANK=0` (with the walker) |
| bank1 | `bank_controller` | `BANK=1` |
| hash | `hash_pipeline` | `GROUP=0` |
| request_crossbar | `request_crossbar` | none |

Out of context, nextpnr times no path that starts or ends at a port of the unit. A bank's `in_call` and a crossbar's `in_call` and `in_pair` come from registers in the engine, so the accept cycle's key input and most of the crossbar are invisible to the plain run. The ring form therefore puts a flop on every port but `clk` (a wrapper that `flow/ooc_paths.py ring` writes from the unit's own netlist) and places and routes that. The ring flops are placed freely next to the logic they serve, and the logic on the far side of each port is missing, so the port legs of the ring form are optimistic. Utilization is always the unit's own, without the ring.

### How the paths are named

`flow/ooc_paths.py` reads the maximum delays of the routed SDF and finds the longest path through a set of cells, from clock-to-output to setup. Its unfiltered longest path must match nextpnr's critical path within 0.02 ns, or the run fails. It matched on all sixteen runs, with the same start and end pins on fourteen. On the two runs of the hash pipeline's seed 2 it ended at another flop of the same reset net, at the same delay.

- Accept path: the longest path through one of the eight LUT4 that drive the kept `entry_part` bits (`entry_part_LUT4_Z`, `entry_part_LUT4_Z_1` to `_7`). This is the tail's key read from the call table and compared with the new call's key in the accept cycle.
- Forwarding path: the longest path that starts at a `wb_view` flop and passes through the `current_select` multiplexer (`current_select.bit_slice[i].low_select` and `high_select`, 128 LUT4). That multiplexer is where a follower takes the write-back register's value as the ALU's current value.
- Input and output legs (ring form only): the longest path starting at a ring input flop, and the longest ending at a ring output flop.

The cell names are those that Yosys gives after `autoname`. The script fails when the accept pattern does not match exactly 8 cells or the forwarding pattern exactly 128, so a renamed net stops the comparison instead of measuring something else. The forwarding figure leaves out the other fields of the forwarded view (hit, way and valid bits), which reach the ALU without passing `current_select`. Cell arcs in the script's output count every arc, the zero-delay carry arcs of a CCU2C included, so they are not LUT levels.

## Bank 0

| Figure | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| Fmax | 78.43 MHz | 80.95 MHz | 76.38 MHz | 75.46 MHz |
| Worst path | 12.75 ns (6.19 logic, 6.56 routing), block RAM to walker `queue_head` | 12.35 ns (2.94 logic, 9.42 routing) | 13.09 ns (6.37 logic, 6.72 routing), block RAM to `call_head` | 13.25 ns (6.19 logic, 7.06 routing) |
| Accept path | 9.35 ns | 9.13 ns (9 arcs) | 9.46 ns | 8.63 ns (9 arcs) |
| Forwarding path | 8.68 ns | 8.33 ns (7 arcs) | 8.63 ns | 7.80 ns (7 arcs) |
| Ring form Fmax | 79.13 MHz | 77.21 MHz | 79.56 MHz | 79.97 MHz |
| Ring form worst path | 12.64 ns, block RAM to output queue data | 12.95 ns (6.19 logic, 6.76 routing) | 12.57 ns, block RAM to `call_head` | 12.50 ns (5.54 logic, 6.97 routing) |
| Ring form accept path | 10.20 ns | 9.79 ns (10 arcs) | 10.01 ns | 10.23 ns (10 arcs) |
| Ring form forwarding path | 7.94 ns | 8.32 ns (7 arcs) | 7.77 ns | 8.36 ns (7 arcs) |
| Input leg | 9.26 ns | 9.17 ns (9 arcs) | 9.12 ns | 9.25 ns (9 arcs) |
| Output leg | 10.13 ns | 10.79 ns (9 arcs) | 9.42 ns | 9.28 ns (8 arcs) |

The worst paths start at a block RAM output. On seed 1 the path ends in the walker's queue head. On seed 2 it runs through the walker's key slot, `commit_valid` and `chain_next` into a `call_head` register:

```
Info:   clk-to-q  4.26  4.26 Source g_macro[1].macro.g_ebr[3].ebr.DOB9
Info:      logic  0.18  9.66 Source commit_valid_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18 11.73 Source chain_next_LUT4_Z_2_D_LUT4_Z_C_LUT4_Z.F
Info:      setup  0.00 13.09 Source call_head.0.1_DO_1_LUT4_Z_1_D_TRELLIS_FF_Q_1.DI
Info: 6.37 ns logic, 6.72 ns routing
Info: Max frequency for clock 'clk': 76.38 MHz (PASS at 66.70 MHz)
```

On every bank run the accept path starts at a `tail` flop, reads the tail's key from the call table, and runs through an `entry_part` bit, the kind and map compare of the entry copy, `entry_same` and `follow_next` into `follow_any` (9 or 10 cell arcs, about 2 ns of it logic). The output leg of 9.42 to 10.13 ns runs from a block RAM output to a ring output flop.

## Bank 1

| Figure | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| Fmax | 78.38 MHz | 78.41 MHz | 79.03 MHz | 79.83 MHz |
| Worst path | 12.76 ns (6.17 logic, 6.59 routing), block RAM to `capture_hit` reset | 12.75 ns (6.17 logic, 6.58 routing) | 12.65 ns (6.17 logic, 6.48 routing), the same | 12.53 ns (6.19 logic, 6.34 routing) |
| Accept path | 9.56 ns | 9.51 ns (10 arcs) | 9.52 ns | 9.02 ns (10 arcs) |
| Forwarding path | 8.46 ns | 8.55 ns (9 arcs) | 8.70 ns | 8.41 ns (8 arcs) |
| Ring form Fmax | 81.57 MHz | 80.73 MHz | 79.85 MHz | 85.54 MHz |
| Ring form worst path | 12.26 ns, block RAM to `capture_word` | 12.39 ns (5.54 logic, 6.85 routing) | 12.52 ns, `commit_slot` to `wb_view` enable | 11.69 ns (5.54 logic, 6.15 routing) |
| Ring form accept path | 9.73 ns | 9.77 ns (9 arcs) | 9.99 ns | 9.40 ns (9 arcs) |
| Ring form forwarding path | 8.69 ns | 8.11 ns (7 arcs) | 8.97 ns | 7.71 ns (7 arcs) |
| Input leg | 9.08 ns | 8.84 ns (8 arcs) | 9.81 ns | 8.34 ns (8 arcs) |
| Output leg | 6.09 ns | 6.65 ns (1 arcs) | 6.74 ns | 6.70 ns (1 arcs) |

Both plain runs are limited by the compare on arrival, from a block RAM output through `key_part_b`, `key_half_b` and `hit_b` into the reset input of `capture_hit`. Seed 2 of the ring form is limited by the execute loop instead, from a `commit_slot` flop into the enable of `wb_view` (2.21 ns logic, 10.32 ns routing). Every forwarding path of bank 1 ends at a `wb_view` enable. On seed 1 it runs through the ALU's compare of the current value (`compare_equal`) and the write enable of the output queue. Those of bank 0 end at a `wb_view` enable or at the data input of the output queue's block RAM.

## Hash pipeline (group 0)

| Figure | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| Fmax | 117.18 MHz | 117.18 MHz | 114.81 MHz | 114.81 MHz |
| Worst path | 8.53 ns (3.17 logic, 5.36 routing), `select_type` to `mix_state` | 8.53 ns (3.17 logic, 5.36 routing) | 8.71 ns (2.48 logic, 6.23 routing), `limit_next` register to `select_base` reset | 8.71 ns (2.48 logic, 6.23 routing) |
| Ring form Fmax | 108.61 MHz | 108.61 MHz | 109.11 MHz | 109.11 MHz |
| Ring form worst path | 9.21 ns, `select_type` to `mix_state` | 9.21 ns (3.17 logic, 6.04 routing) | 9.17 ns, ring input to `select_type` reset | 9.17 ns (2.48 logic, 6.68 routing) |
| Input leg | 8.76 ns | 8.76 ns (10 arcs) | 9.16 ns | 9.16 ns (10 arcs) |
| Output leg | 3.59 ns | 3.59 ns (3 arcs) | 3.67 ns | 3.67 ns (3 arcs) |

Seed 1 runs from `select_type` through the key select and the carry chain of the mixer into `mix_state`. Seed 2 ends at the reset input of `select_base`, and in the ring form the worst path is the reset leg from the ring flop into `select_type`.

## Request crossbar

| Figure | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| Fmax | 192.79 MHz | 192.79 MHz | 209.91 MHz | 209.91 MHz |
| Worst path | 5.19 ns (1.12 logic, 4.07 routing), `out_valid` to `input_call` enable | 5.19 ns (1.12 logic, 4.07 routing) | 4.76 ns (1.12 logic, 3.65 routing), the same | 4.76 ns (1.12 logic, 3.65 routing) |
| Ring form Fmax | 164.39 MHz | 164.39 MHz | 163.83 MHz | 163.83 MHz |
| Ring form worst path | 6.08 ns, ring input to a pair 0 register | 6.08 ns (1.30 logic, 4.79 routing) | 6.10 ns, ring input to pair 3 `held_call` | 6.10 ns (1.24 logic, 4.86 routing) |
| Input leg | 6.08 ns | 6.08 ns (5 arcs) | 6.10 ns | 6.10 ns (4 arcs) |
| Output leg | 3.87 ns | 3.87 ns (3 arcs) | 3.74 ns | 3.74 ns (4 arcs) |

The plain runs see only the path from an `out_valid` flop into the enable of the `input_call` registers. With the ring, the worst path runs from an input flop into a register of pair 0's slice logic (seed 1) or pair 3's held call (seed 2). Placed alone the crossbar is compact, while in the engine it reaches the banks across the die. At earlier commits the engine placed alone gave 13.31 to 14.65 ns for paths through a request crossbar or hash pipeline cell (engine alone record), so these figures bound only the logic depth.

## Utilization

Synthesis does not depend on the seed, so one row serves both. `TRELLIS_COMB` is counted after packing in the plain run.

| Unit | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD | PDPW16KD | TRELLIS_COMB | After |
|---|---|---|---|---|---|---|---|---|
| bank0 | 2,411 | 49 | 127 | 1,197 | 12 | 3 | 3,297 | 2,420 LUT4, 1,202 FF |
| bank1 | 1,965 | 46 | 113 | 1,068 | 12 | 3 | 2,757 | 1,957 LUT4, 1,071 FF |
| hash | 1,178 | 34 | 5 | 1,017 | 0 | 0 | 1,290 | 1,178 LUT4, 1,017 FF |
| request_crossbar | 4,839 | 0 | 0 | 5,248 | 0 | 0 | 4,840 | 4,839 LUT4, 5,248 FF |

The three PDPW16KD of each bank are the output queue (`sram_1r1w_512x72` and `sram_1r1w_512x36`).

## After the strobes

Every unit still meets 66.7 MHz on both seeds and both forms. The hash pipeline and the request crossbar give the same figures to the last digit, because their port strobes are registered in `map_engine` and neither netlist changed. In the banks the accept path still starts at a `tail` flop and ends at `follow_any` through 9 or 10 cell arcs with 2.01 or 2.19 ns of logic, as before, and the forwarding path still runs from a `wb_view` flop through `current_select` in 7 to 9 arcs. The totals moved by -0.83 to +0.22 ns on the accept path and by -0.83 to +0.59 ns on the forwarding path (bank 0 ring form, seed 2: 7.77 to 8.36 ns), with the arc counts and the logic delay unchanged, which is the placement noise described below. No strobe added a cell to either path. Bank 0's worst plain path on seed 1 moved from a block RAM output to the walker's `queue_head` flop into a block RAM clock enable (12.35 ns, 9.42 of it routing), and on seed 2 it is the same block RAM to walker path as before at 13.25 ns against 13.09 ns.

Bank 0 gained 9 LUT4 and 5 flip-flops and bank 1 gained 3 flip-flops and lost 8 LUT4, which is the three strobe flops of a bank (two more in bank 0 for its walker) and synthesis noise around them.

## Comparing with the run after the change

In the plain form the worst path of one unit moves by 0.11 to 0.43 ns between the two seeds, and the accept path of bank 0 on seed 1 differs by 0.85 ns between the plain and ring forms. A figure after the change should therefore be compared with the same unit, seed and form, and a difference of a few tenths of a nanosecond is placement noise unless the path's cell arcs or its start and end change with it. A strobe that adds logic to a path shows up as more cell arcs on the same path, and a strobe that only loads a net can show up as more routing on an unchanged arc count.

## Checks of the scripts

Each case was run on a bad input, the cases of `flow/ooc_paths.py` again with the final scripts, and each gave FAIL with a nonzero exit:

| Bad input | Result |
|---|---|
| unit `bank9` | `FAIL ooc bank9: unknown unit`, exit 2 |
| seed `x`, form `wrapped` | `FAIL ... seed must be a number`, `FAIL ... form must be alone or ring`, exit 2 |
| `make ooc-units OOC_UNITS="hash bank9"` | hash passes, then `FAIL ooc bank9` and `FAIL ooc-units`, make exits 2 |
| missing semicolon in a scratch copy of `bank_controller.sv` | `FAIL ooc bank1 seed 1 alone: synthesis` |
| nextpnr stopped by `timeout 15` during placement | `FAIL ooc hash seed 1 alone: nextpnr` |
| log without the Fmax lines | `FAIL ...: no Fmax line for clock clk after routing` |
| log cut before "Routing complete" (placement estimate only) | the same |
| log Fmax changed from 78.38 to 88.38 MHz | `FAIL ...: Fmax 78.376... differs from the log's 88.38 MHz` |
| `stat` output without its cell count | `FAIL ...: no cell count` |
| SDF with 0.5 ns added to one net of the worst path | `FAIL SDF worst path 13.259 ns differs from the report's 12.759 ns` |
| accept pattern `^entry_part_` (10 cells) | `FAIL Accept path: 10 cells match /^entry_part_/, expected 8` |
| forwarding pattern that matches nothing | `FAIL Forwarding path: no cell matches ...` |
| SDF line with a delay outside parentheses | `FAIL ...: unparsed IOPATH` |
| SDF with a `(PORT` statement added | `FAIL ...: SDF statement this script does not read` |
| SDF with a net from `hit_b` back into `key_half_b` | `FAIL combinational loop in the SDF` |

A timing miss is a figure and not a failure. In a scratch copy set to 130 MHz, the hash pipeline reported `117.18 MHz (misses 130.00 MHz)` and passed, because nextpnr's exit status 1 is accepted only from a run that routed, finished normally and ended with the Fmax line at the script's own frequency.

## Not run or not checked

- Seeds 3 and 4, and the other hash pipeline groups (1 to 3) and banks (2 to 7). Bank 4 carries a walker like bank 0.
- The return crossbar, reorder lanes and walker on their own. The walker is measured only inside bank 0.
- Hold. The script reads setup checks only.
- The ring form's port legs leave out the logic on the far side of each port, and the placer puts the ring flops where it likes. Neither form replaces a run of the engine or the whole image.
- The accept and forwarding paths depend on Yosys's cell names. A change of Yosys version or of the nets' names can move them, which the cell counts catch only when the count changes.
