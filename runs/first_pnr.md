# First full-size place and route

## Result

At commit 403e63f the whole image synthesizes and packs for the LFE5U-85F, but no placement of it finished in the time we had, so there is no routed image and no Fmax, hold or crossing figure from one. The placer's legalizer is where it stops. The command is `make synth pack` followed by `make pnr SEED=1` (`--placer static`) and the same netlist with the default placer on other seeds, run by hand with the same options.

```
Info:     Total LUT4s:     72048/83640    86%
Info: 	              DP16KD:     174/    208    83%
Info: 	          TRELLIS_FF:   61173/  83640    73%
Info: 	        TRELLIS_COMB:   73462/  83640    87%
Info: 	        TRELLIS_RAMW:    1083/  10455    10%
```

Eight runs of this netlist were started side by side (static and HeAP placers, seeds 1 to 4, one static run without timing-driven placement). None had finished placement when this record was written, about 15 minutes in for the later ones and 60 for the first.

## Runs that decided something

| Netlist | LUT cells | Placer and router | Outcome |
|---|---|---|---|
| uncommitted tree of 14:56, before the area work | 86,563 (103 %) | static | larger than the device, stopped in strict legalization |
| reduced: stand-in banks and sequencers, old crossbar | 35,285 (42 %) | static or HeAP, router1 or router2 | placed in about 8 minutes; router1 still had 107,742 of 171,552 arcs after 24 minutes; router2 went from 60,198 to 27,719 overused wires in five iterations; stopped |
| commit bb9a5be, after the first bank area round | 73,111 (87 %) | static, HeAP, static without timing, HeAP with router2 | static in strict legalization for over 60 minutes; HeAP without a first iteration after 60 minutes |
| same | same | HeAP, 10,000 attempts a cell | `ERROR: Unable to find legal placement for cell 'sequencer[9].seq.random_low_TRELLIS_FF_Q_4'` |
| commit 403e63f | 73,462 (87 %) | HeAP, 10,000 attempts a cell | `ERROR: Unable to find legal placement for cell 'engine.request_switch.pair[1].held_call_TRELLIS_FF_Q_784'` |
| same | same | static and HeAP on seeds 1 to 4 | no placement finished (see above) |
| stand-in sequencers, real banks | 60,329 (72 %) | HeAP, 10,000 attempts a cell | `ERROR: Unable to find legal placement for cell 'engine.group[1].pipeline.chosen_call_TRELLIS_FF_Q_310'` |
| commit 403e63f with the OR merges gated in LUTs, no clears | 76,941 (91 %) | HeAP, 10,000 attempts a cell | `ERROR: Unable to find legal placement for cell 'engine.group[0].pipeline.chosen_call_TRELLIS_FF_Q_472'` |

## Causes and fixes

The reduced design would not route because of the request crossbar as it was then. Router2's congestion report put the select nets of its 4-to-1 multiplexers (`engine.request_switch.bank_column[0].selected...`) at the top of the congested nets, just behind the engine reset. The crossbar has since been rebuilt from cleared holding registers whose outputs are merged by OR, which took it from 7,523 to 1,435 logic cells (`runs/engine_ooc.md`).

The full image then stopped in legalization. The first limited run named a sequencer flop: each sequencer masked its random index with a separate synchronous clear on each of 32 flops, so the twelve sequencers brought 384 flops that could share a slice with nothing. We mask in logic now, and single-flop control sets fell from 658 to 278 (1,897 to 1,543 control sets in all, counted by `flow/control_sets.py`). The next limited run named a flop of the crossbar's holding registers. Each of the sixteen holding registers is one control set of 305 flops, loaded from the pipelines and read at the banks, and at 87 % of the logic cells the legalizer did not find room for all of them near the middle of the die.

| | Control sets | Single-flop sets | Flip-flops | Logic cells |
|---|---|---|---|---|
| commit bb9a5be | 1,897 | 658 | 59,133 | 73,111 |
| commit 403e63f | 1,543 | 278 | 61,293 | 73,462 |

The arithmetic of the slice rules explains why 87 % is too full for this netlist. In an ECP5 logic tile the two flops of a slice share clock, reset and clock enable, and two slices share the clock and reset lines, so a group of flops with its own reset takes whole half-tiles (two slices, four LUTs, four flops). Grouping the 61,293 flops of commit 403e63f by clock and reset (173 groups) and then by clock enable needs at least 31,028 slices, or 15,556 of the device's 20,910 half-tiles (74 %), while the 73,462 logic cells need 18,366 half-tiles (88 %). Both fit on their own, but a flop fed by a LUT of its own slice ties that LUT's site to the flop's group, and with 12 % of the half-tiles free the legalizer runs out of sites that satisfy both. The counts come from `python3 flow/control_sets.py build/synth/top.json` after `make synth` at that commit.

Utilization is not the whole story. A copy of the image with stand-in sequencers (60,329 logic cells, 72 %) failed the same way under the same 10,000-attempt limit, on `engine.group[1].pipeline.chosen_call_TRELLIS_FF_Q_310`. Both flops that the legalizer could not place belong to the two structures that merge calls by OR: the hash pipeline's per-port select registers and the crossbar's holding registers. Each is a group of 264 or 305 flops loaded together and read together. To test whether their synchronous clears were the cause, we built a copy of commit 403e63f in which both structures load without a clear and gate the OR in LUTs instead (an experiment, not committed). It packed at 76,941 logic cells (91 %) with 141 clock and reset groups instead of 173, and failed the same way on `engine.group[0].pipeline.chosen_call_TRELLIS_FF_Q_472`. So the clear is not the cause. The front end of the engine carries each 264-bit call through a port register, four select registers, the mix and route registers, sixteen holding registers and the bank input registers, about 22,600 flops in all against about 12,000 LUTs, and the analytic placer puts them close to the ports. The legalizer then has no free flop sites near them. The OR merge traded about 9,000 LUTs for about 5,800 flops in exactly that region, so these two structures need a design with fewer flops (one shared select register per pipeline, and one holding register per pair) rather than a flag.

We also timed the first HeAP iteration on two part-stubbed copies of the image, one with stand-in banks (44 % of the logic cells) and one with stand-in sequencers. They took 379 s and 264 s, against 7 s for the reduced design of the same size with the old crossbar, so the legalizer's trouble does not come from one unit alone.

## Not done or not checked

- No routed image, so `flow/timing_report.py`, the crossing check and the SDRAM pad check have not run on this design, no bitstream was packed, and the four-seed release runs were not made.
- The placement picture of the reduced design was `runs/reduced_placement.png` up to commit 874909c. It is not of the full image.
- The next step is to redesign the two OR-merge structures (hash pipeline port selects and crossbar holding registers) with far fewer flops, and to bring the image to about 75 % of the logic cells or less (the banks are still about twice their budget), before another full run.
