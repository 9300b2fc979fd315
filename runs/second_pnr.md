# Second full-size place and route

## Result

The whole image went through place and route for the first time. At commit 2da8496 it synthesizes to 55,262 LUTs and packs into 56,484 of 83,640 logic cells (67 %). With the static placer and router1, seed 4 routed after 5,690 s of routing (1 h 50 min in all, 2.1 GB), and its bitstream packs with `ecppack --compress`. The engine clock meets 50 MHz, but clk_tx and clk_sdram miss theirs, so the image is not closed. Seeds 1 to 3 had not finished routing when the session's runs were stopped, and router2 stalled on every seed.

```
clock               Fmax MHz  target  result
clk_osc               280.19    25.0  PASS
clk_tx                112.32   125.0  FAIL
clk_sdram              94.79   100.0  FAIL
clk_eng                55.24    50.0  PASS
rgmii0_rxc            163.40   125.0  PASS
rgmii1_rxc            162.18   125.0  PASS
rgmii2_rxc            177.21   125.0  PASS
rgmii3_rxc            175.72   125.0  PASS
usb_clkout             87.22    60.0  PASS
```

nextpnr reported no hold violation. Every crossing between related clocks is inside its bound (the largest is 4.73 ns from clk_eng to clk_tx against 8 ns), all 56 SDRAM pins have their flops in the I/O cell and CLKOS3 lags CLKOS by 5.75 ns, as `flow/timing_report.py` checks. The worst paths by clock:

| Clock | Delay | From | To |
|---|---|---|---|
| clk_eng | 18.10 ns | `engine.return_switch.bank_queue[6].head` | `engine.return_switch.bank_queue[7].second` |
| clk_sdram | 10.55 ns | `trace.store_full` | `trace.cdc_write_fifo.cdc_flush_request` |
| clk_tx | 8.90 ns | `packet[2].port.mac_tx.field_enable` | `packet[2].port.mac_tx.phase` |
| usb_clkout | 11.47 ns | `bridge.cdc_response_fifo.storage` | `bridge.framer.symbol_start` |

The engine clock's worst path is the return crossbar's lane arbitration, the same path that limits the engine placed alone with its banks' block RAMs fixed (below). The clk_sdram path runs from the trace store's full flag into the flush request of its write FIFO, and the clk_tx path is the transmit generator's phase count behind its field enable.

## Runs

Each netlist was made with `make synth` (Yosys `synth_ecp5 -nowidelut`) and placed with nextpnr-ecp5 0.11 `--placer static` unless the row says otherwise. Utilization is the packer's `TRELLIS_COMB` count. The estimate column gives nextpnr's Fmax after placement, before routing. Overuse is router2's count of overused wires at the iteration named, and router1 counts the arcs it has left to route. A placement takes about 15 minutes and 2.3 GB on this machine, and the routed engine took 44 minutes and 1.6 GB in all.

| Netlist | LUT (synthesis) | Logic cells | Placer, router | Estimate clk_eng / clk_sdram / clk_tx | Router outcome |
|---|---|---|---|---|---|
| commit 1703409 | 64,936 | 66,206 (79 %) | static seed 1, router2 | 38.22 / 77.59 / 93.83 MHz | 114,237 at iteration 1, 42,591 at 6, 46,240 at 9, stopped |
| same | | | static seeds 2 and 3, router2 | 33.32 and 38.38 MHz (clk_eng) | 55,988 and 53,047 at iteration 5, stopped |
| same | | | HeAP with `--placer-heap-beta 0.75`, seed 4, router2 | 35.73 / 70.77 / 75.40 MHz | 85,312 at iteration 3, stopped |
| commit 1703409 with sequencers 6 to 11 left out (experiment) | 58,771 | 59,801 (71 %) | static seed 1, router2 | 37.73 / 91.18 / 112.87 MHz | 92,792 at iteration 1, 12,453 at 12, 13,407 at 15, stopped |
| same | | | static seed 1 without timing-driven placement, router2 | 34.51 MHz (clk_eng) | 19,201 at iteration 8, stopped |
| same | | | HeAP with `--placer-heap-beta 0.7`, router2 | 42.14 MHz (clk_eng) | 65,136 at iteration 4, stopped |
| same | | | static seed 1, router2 `--router2-alt-weights` | | 16,178 at iteration 18, stopped |
| same | | | static seed 1, router1 | | 126,792 arcs left after 464 s of routing, stopped |
| map_engine alone, out of context, at commit f8d1e74 | 42,437 | 42,727 (51 %) | static seed 1 at 66.7 MHz, router2 | 40.07 MHz | 64,303 at iteration 1, 4,020 at 23, stopped |
| commit 2da8496 | 55,262 | 56,484 (67 %) | static seed 1, router2 with 4 threads (`make pnr SEED=1`) | 33.67 / 79.89 / 94.38 MHz | 94,444 at iteration 1, 27,554 at 8, 34,934 at 13, stopped |
| same | | | static seeds 2 and 3, router2 | 30.82 / 82.34 / 99.01 and 36.89 / 101.51 / 110.55 MHz | 36,781 and 40,103 at iteration 9, stopped |
| same | | | static seed 1, router2 `--router2-alt-weights` | | 24,365 at iteration 30, stopped |
| same | | | same | | | static seeds 1 to 3, router1 | 33.67, 30.82 and 36.89 MHz (clk_eng) | 67,917, 97,641 and 75,850 arcs left after 8,418, 6,463 and 8,469 s of routing, stopped |
| same | | | static seed 4, router1 | 38.90 MHz (clk_eng) | routed in 5,690 s: clk_eng 55.24, clk_sdram 94.79, clk_tx 112.32 MHz |
| map_engine alone at commit f8d1e74 | 42,437 | 42,727 (51 %) | static seed 1 at 66.7 MHz, router1 | 40.07 MHz | routed in 1,974 s, 55.14 MHz |
| commit 2da8496 with `flow/floorplan.py` | 55,262 | 56,484 (67 %) | static seeds 1 and 3, router1 | 37.28 / 85.54 / 112.47 and 38.40 / 77.59 / 112.32 MHz | 33,005 and 35,105 arcs left after 5,918 and 5,942 s, stopped |
| map_engine alone at commit f8d1e74 with `flow/floorplan.py` | 42,437 | 42,727 (51 %) | static seed 1 at 66.7 MHz, router1 | 45.63 MHz | routed in 3,153 s, 61.49 MHz |

The commands were `make synth`, then `flow/pnr.sh SEED constraints/top.lpf` for the committed flow and the same nextpnr command with the options of each row for the others. The experiment without sequencers 6 to 11 tied their request ports idle in a copy of `rtl/top.sv`, which also let synthesis remove part of those ports' engine logic.

## Where the congestion is

router2 writes a congestion map with `--router2-heatmap`. On commit 1703409 (seed 3, iteration 4) the most congested nets were the request crossbar's pair winner selects, the hash pipelines' route and park load enables and the return crossbar's lane winner selects. Summed by unit, nets inside the banks took 30 % of the congestion, the sequencers 15 %, the trace store 8 % and the engine's crossbars, lanes and pipelines together about 25 %. The congestion was spread over most of the die.

With six sequencers left out the router cleared most of the die within a few iterations. What remained at iteration 15 sat in one area in the upper middle of the die, where the engine core meets the trace store, and its most congested nets were again the return crossbar's lane winner selects, the request crossbar's pair winner selects and the trace store's drain select.

```
engine.return_switch.lane[1].winner[0],90
engine.return_switch.lane[3].winner[0],78
engine.return_switch.lane[0].winner[0],77
trace.drain_port[0],64
engine.group[0].pipeline.route_load,61
engine.request_switch.pair[2].winner[0],57
```

The engine alone, at about half of the device and with the static placer, stopped the same way under router2, with about 4,000 overused wires after 23 iterations, but router1 routed it. The engine's front and back ends are wide selects (a 305-bit four-way select for each crossbar pair, a 99-bit eight-way select for each return lane) whose select nets each reach several hundred LUTs, and the static placer packs them into one dense band. On the whole image, the two worst areas at router2's iteration 11 (seed 1, commit 2da8496) were around the trace store, where 59 % of the cells in the 200 most congested tiles belong to the trace store and 17 % to the engine's return lanes, and along RAM row 46, where 52 % belong to banks 2 and 3 and 25 % to the sequencers beside them. The trace window taps all four lane results, which pulls the return lanes up to the trace store under the top edge.

## Cause and fix

Since the first record the image has come down from 73,462 to 56,484 logic cells and from 61,173 to 37,242 flip-flops. The front end carries one copy of each call, the banks, sequencers, hash pipelines and host bridge were cut in area rounds (`runs/bank_area.md`, `runs/sequencer_area.md`, `runs/hash_area.md`, `runs/shell_area.md`), and only sequencer 0 keeps host mode. That removed the legalization failure of the first record: every seed now places.

| | Commit 403e63f (first record) | Commit 2da8496 |
|---|---|---|
| LUTs (synthesis) | 72,048 | 55,262 |
| Logic cells after packing | 73,462 (87 %) | 56,484 (67 %) |
| Flip-flops | 61,173 | 37,242 |
| Block RAMs | 174 | 174 |
| Placement | no legal placement | legal on seeds 1 to 4, about 15 minutes |
| Routing | not reached | routed on seed 4 with router1 in 5,690 s, clk_eng 55.24 MHz, clk_tx and clk_sdram missed |

For routing, the flow changed twice. `flow/pnr.sh` first moved to router2 with four threads, because router1 had made no headway on the larger image, and then back to router1 when router2 diverged on every seed of this one while router1 routed the engine alone. The script now writes the placement before routing (`flow/dump_placement.py`), so a run that does not route still gives its picture (seed 1, kept as `runs/second_placement.png` up to commit 874909c), and `flow/timing_report.py` lists the placement estimates and the router's last count for it and fails every section that needs a routed design:

```
PLACEMENT ESTIMATES (NOT A TIMING RESULT)
clk_eng                33.67    50.0
clk_sdram              79.89   100.0
clk_tx                 94.38   125.0
rgmii2_rxc             94.38   125.0
router2 iteration 13: 34934 of 1298654 wires overused
...
RESULT FAIL (8 failures)
```

The worst path of the routed engine points at the first fix. A bank's fifteen block RAMs land anywhere along a RAM row, so its arrival compare spans the die. `flow/floorplan.py` fixes each bank's RAMs to a run of fifteen sites before placement. With it the routed engine alone went from 55.14 to 61.49 MHz, and the whole image's estimates from 33.67 to 37.28 MHz on seed 1 and from 36.89 to 38.40 MHz on seed 3. It is not yet part of `flow/pnr.sh`. On the whole image it left about half as many arcs unrouted as the same seeds without it after 98 minutes of routing (33,005 against 67,917 on seed 1), but neither finished.

The engine's worst path then moved to the return crossbar. It starts at the head register of one bank's return queue, runs through the eight-step round-robin of a lane, its winner and the pop, and ends at the enable of another bank's queue register, 16.26 ns with 13.71 ns of routing:

```
clk-to-q  0.40  0.40 Source return_switch.bank_queue[5].head_TRELLIS_FF_Q.Q
routing   2.33  2.72 Net return_switch.queue_head[590] (43,78) -> (84,75)
...
2.56 ns logic, 13.71 ns routing
setup     0.00 16.26 ... return_switch.bank_queue[4].second_TRELLIS_FF_Q_74.CE
```

The lane arbitration and the queue pops form one combinational loop through all eight banks' queues, which sit at the banks. It needs a register between the lane's choice and the queues, or queues kept together next to the lanes. The other fixes we judge next are a register stage or a narrower record on the trace window's tap of the lane results, so that the return lanes stay with the engine, and registered copies of the crossbar's pair and lane winner selects, so that no select net reaches several hundred LUTs.

## Not done or not checked

- Only seed 4 routed. The release rule asks for every clock met on the committed seed and on one of three others, and clk_tx and clk_sdram miss on the one routed seed. `flow/seed.txt` is now 4, the seed that routed, so `make pnr` repeats this run; seeds 1 to 3 were stopped after about two hours of routing.
- The routed run gave nextpnr the options of `flow/pnr.sh` by hand, without `-q`, the time limit and the pre-route dump, and the timing report and `ecppack` were then run on its outputs. `make pnr SEED=4` itself was not run to its end.
- The bitstream packs but was not loaded on a board. The netlist smoke test was not run.
- The engine alone was placed and routed at commit f8d1e74, before the fourth bank round. The banks of commit 2da8496 were timed alone (`runs/bank_area.md`), but not inside the engine.
- The congestion figures come from seed 1 (and seed 3 of commit 1703409) only. A copy with the trace window's lane tap tied off (seed 4, not routed to the end) had 42,827 arcs left after 2,469 s of routing, against 42,463 after 2,844 s for the real image, so the tap is not the main cause.
- The placement picture of seed 1, which did not route, was `runs/second_placement.png` up to commit 874909c. It is not of the routed seed 4.
