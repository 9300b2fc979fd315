# Engine floorplan with bank regions

## Cause

The engine placed alone with each bank's block RAMs fixed to a run of sites, and no other constraint, reached 51.76 MHz against 66.7 MHz. Its worst path ran from the request crossbar's bank input register to the accept-cycle logic of bank 7:

```
clk-to-q  0.40  0.40 Source request_switch.input_call_TRELLIS_FF_Q_723.Q
routing   1.95  2.35 Net accept_event[155] (53,59) -> (53,27)
routing   2.41 10.07 Net bank[7].controller.tail[1] (57,36) -> (56,74)
routing   2.42 18.03 Net bank[7].controller.tail_LUT4_Z_1_D_LUT4_C_Z[3] (58,65) -> (50,23)
setup     0.00 19.32 Source bank[7].controller.follow_any_TRELLIS_FF_Q.DI
3.28 ns logic, 16.05 ns routing
```

The same run on the netlist of this commit, without regions, routed at 52.19 MHz with the same path (bank 7, 19.16 ns, 15.89 ns routing).

The bank input register sat with the crossbar, and it pulled half of bank 7's accept logic up to rows 23 to 36, while the bank's call table and block RAMs stayed around row 70. The path went up and down the die three times.

## Fix

`flow/floorplan.py` now gives every bank a region around its run of block RAM sites, four columns wider than the run on each side, over the logic rows next to its RAM row. The region holds the bank controller with its LPM walker (banks 0 and 4), the request crossbar's bank input register and the return crossbar's bank stage of that bank. These crossbar registers have flattened names without a bank index, so the script assigns a crossbar cell to a bank when its nets reach the cells of exactly one bank. The long wires are then between the pair holding registers and the bank input registers, and between the bank stages and the return queues, both register to register. Only `TRELLIS_COMB`, `TRELLIS_FF`, `TRELLIS_RAMW` and `DP16KD` cells are constrained. The cell patterns accept both `bank[b].` (engine alone) and `engine.bank[b].` (whole image). The shell and lane regions of the whole image match nothing when the engine is placed alone, and the script skips them only when no cell carries the `engine.` prefix.

## Runs

Netlist: `map_engine` of this commit, synthesized alone (33,095 LUT4, 25,869 TRELLIS_FF, 40,157 TRELLIS_COMB after packing, 96 DP16KD and 32 PDPW16KD). All runs use seed 1.

```
yosys -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS --top map_engine build/cells/ecp5_blackboxes.v rtl/engine/engine_pkg.sv rtl/lib/*.sv <rtl/engine/*.sv without engine_pkg.sv>; hierarchy -top map_engine; synth_ecp5 -nowidelut -top map_engine -json engine.json; tee -q -o engine.stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json engine.json --freq 66.7 --placer static --router router1 --pre-place <floorplan variant> --seed 1 --report <variant>.report.json --log <variant>.log
```

The estimate is nextpnr's Fmax after placement. The first row uses only the block RAM part of the previous floorplan, on the same netlist.

| Variant | Estimate after placement | After routing | Outcome |
|---|---|---|---|
| block RAM sites only | 43.97 MHz | 52.19 MHz | routed in 2,538 s, same worst path as above (19.16 ns, 15.89 ns routing) |
| bank regions (committed) | 51.69 MHz | not finished | 22,883 arcs left after 3,531 s of routing |
| narrower bank regions (two columns of margin, rows 77 to 90, 62 to 76, 39 to 54) | 50.29 MHz | not reached | stopped with 94,858 arcs left after 940 s of routing, to free a core for the checks |
| bank regions and core region | none | not reached | strict legalisation unfinished after 12 minutes, stopped |
| narrower bank regions and core region | none | not reached | placer spreading stuck at 24 % overlap, stopped after 13 minutes |

The run that found the path above (block RAM sites only, the netlist before the return crossbar's one-hot selects were built from LUT4 macros, 33,582 LUT4) gave 44.94 MHz after placement and 51.76 MHz after routing.

Capacities printed by the script for the committed floorplan (cells / sites):

| Region | Box (x0, y0, x1, y1) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|
| bank 5 | 2, 77, 39, 93 | 2,547 / 4,864 | 1,463 / 4,864 | 113 / 608 | 15 / 16 |
| bank 6 | 40, 77, 82, 93 | 2,519 / 5,504 | 1,463 / 5,504 | 113 / 688 | 15 / 19 |
| bank 0 | 85, 77, 124, 93 | 3,108 / 5,120 | 1,592 / 5,120 | 127 / 640 | 15 / 16 |
| bank 4 | 2, 61, 39, 76 | 3,108 / 4,560 | 1,592 / 4,560 | 127 / 570 | 15 / 16 |
| bank 7 | 40, 61, 82, 76 | 2,525 / 5,160 | 1,463 / 5,160 | 113 / 645 | 15 / 19 |
| bank 1 | 85, 61, 124, 76 | 2,541 / 4,800 | 1,463 / 4,800 | 113 / 600 | 15 / 16 |
| bank 2 | 40, 37, 82, 55 | 2,512 / 6,192 | 1,463 / 6,192 | 113 / 774 | 15 / 19 |
| bank 3 | 85, 37, 124, 55 | 2,527 / 5,760 | 1,463 / 5,760 | 113 / 720 | 15 / 16 |
| all regions | | 21,387 / 41,960 | 11,962 / 41,960 | 932 / 5,245 | 120 / 137 |

Each bank region takes 1,061 flip-flops of the bank itself (1,190 with the walker) and 402 of the crossbars, of which 301 are the bank input register. 85 crossbar cells reach no bank cell and stay unconstrained: the load logic of the bank columns (53) and the lane bits of the return stage (32).

## Checks of the script

- With the committed script on the engine alone, every bank region and the union print the counts above, and the six regions of the whole image are reported as skipped.
- A copy of the engine netlist with every cell and net name prefixed `engine.` gives the same bank region counts, and then fails with `RuntimeError: floorplan: no cell matches region sequencers`, as the whole image must when a shell region is empty.
- With the bank 5 region cut to rows 77 to 80 (planted), the script fails with `RuntimeError: floorplan: region bank5 holds 2547 TRELLIS_COMB cells in 1216 sites`. The plant was removed.

## Core region

The second variant added a region (2, 34, 124, 74) for the hash pipelines, both crossbars, the reorder lanes and the registers (18,297 TRELLIS_COMB and 12,613 TRELLIS_FF in 36,408 sites), overlapping the bank regions of rows 46 and 70. All regions together then held 39,684 TRELLIS_COMB in 53,832 sites. The static placer's spreading stopped at about 20 % overlap of TRELLIS_COMB, and its strict legalisation of 45,971 cells had not finished after 12 minutes, when the run was stopped. The third variant, the same core region with narrower bank regions (two columns of margin, rows 77 to 90, 62 to 76 and 39 to 54), stayed at 24 % overlap after 1,720 spreading iterations (13 minutes) and was stopped as well. Neither reached routing, so a core region is not part of the floorplan. A larger core box, or one that does not overlap the bank regions, was not tried.

## Not done or not checked

- The committed floorplan had not finished routing when this record was written, so its gain is shown only by the placement estimate (43.97 to 51.69 MHz), and its routed Fmax and worst path are unknown. Routing with the bank regions runs much slower than without them (22,883 arcs left after 3,531 s, while the run without regions routed in 2,538 s). The likely reason is that each bank's logic now fills 41 to 68 % of its region's TRELLIS_COMB sites. On the whole image, where routing is already the longest step, this may cost more than the regions gain.
- The bank regions are now off unless `FLOORPLAN_BANK_REGIONS=1` is set, and the shell regions unless `FLOORPLAN_SHELL_REGIONS=1`, so the default flow fixes the block RAM sites only. Both settings were run up to the script's own output on the whole image's netlist.
- One seed per variant. The whole image was not placed with the new regions, so the bank regions have not been checked against the shell regions they overlap (banks 2 and 3 with the host bridge and packet ports 2 and 3).
- The capacity check compares each region, and all regions together, with the sites inside them. Overlapping regions are not checked area by area.
- Hold timing is not checked out of context.

## Bank stage

The engine now has a stage of plain flops in front of each bank controller (commit 76fd3c8), so that the crossbar's bank input register and the bank's accept logic can each be placed beside their own logic. We placed the engine alone again on the netlist of commit 2fb6f04, with the same commands and the default floorplan (block RAM sites only), on three seeds side by side.

| Seed | Estimate after placement | After routing | Router1 time | Worst path |
|---|---|---|---|---|
| 1 | 40.13 MHz | 49.17 MHz | 3,289 s | 20.34 ns, 17.42 ns routing |
| 2 | 43.83 MHz | 52.48 MHz | 2,954 s | 19.06 ns, 15.96 ns routing |
| 3 | 39.15 MHz | 50.23 MHz | 2,932 s | 19.91 ns, 16.99 ns routing |

The netlist has 33,397 LUT4, 28,309 flip-flops, 932 TRELLIS_DPR16X4, 96 DP16KD and 32 PDPW16KD. The stage did not raise the engine's Fmax alone: the crossbar no longer appears in the worst path, but the path now starts at bank 7's stage register and stays inside bank 7. It runs through the accept cycle's bucket compare and tail select, the read of the call table's key copy (LUT RAM) at the tail, the 16-bit key part compares and the follow decision, into the bank's enables, in 31 to 33 steps:

```
routing   2.30  bank[7].stage_call -> bank[7].controller.tail logic
routing   3.23  bank[7].controller.tail -> bank[7].controller.call_key LUT RAM
routing   1.24  bank[7].controller.entry_part -> call_entry read
routing   2.60  call_entry read -> bank[7].controller.commit_slot logic
setup           bank[7].controller.bank_enable ... TRELLIS_FF.DI   (seed 2, 19.06 ns)
```

Only 2.5 to 2.7 ns of each path is logic. The bank's accept logic and its 32 LUT RAM cells of key copy are spread over the area around its block RAM run, and the hazard compare of the accept cycle crosses it several times. The unit goal of 66.7 MHz is missed by about a quarter. A shorter accept cycle needs the compare split over two cycles with a bypass for the call accepted in between, which was not done. Not checked here: the bank regions with the stage, and hold (no I/O out of context).
