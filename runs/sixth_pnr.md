# Sixth place and route: the image with the second release's bank ALU

## What ran

`make pnr-all` in a clean clone of 70b201d with an empty `build/` and an empty HOME, started at 13:41 UTC. Its RTL has the bank ALU with codes 9 to 15 (`runs/bank_alu.md`), the registered chain match, 6 receive delay steps and the speed bridge block RAMs fixed beside their pins (`runs/bridge_sites.md`). The bounded port wait (653b284) and the engine-alone changes of the bank's accept cycle and capture enable (`runs/engine_alone.md`) came later and are not in it. The machine ran simulations, out-of-context runs and two CI runs beside it, at a load of 8 to 11 on 15 cores, so the routing times are those of a shared machine. An earlier run of 941828c (the release's floorplan and the registered chain match, without the ALU change) was stopped during routing to free the cores for this one.

## Synthesis and placement

| | Release 1.0 (de4fbfb) | 941828c | 70b201d |
|---|---|---|---|
| LUTs (`make synth`) | 58,908 | 59,254 | 60,107 |
| Flip-flops | 46,453 | 46,517 | 46,517 |
| Placed wirelength, seeds 4 / 2 / 3 / 5 | 573,769 to 582,102 | 582,044 / 573,014 / 576,738 / 572,084 | 602,268 / 608,023 / 600,748 / 604,111 |
| clk_eng estimate after placement, seeds 4 / 2 / 3 / 5 (MHz) | 38.41 to 40.23 on seeds 3 and 4 | 44.03 / 46.03 / 47.76 / 43.32 | 46.52 / 48.81 / 43.20 / 44.68 |
| Receive clock estimates, lowest of four (MHz) | | 105.37 to 125.87 | 161.47 to 164.93 |

The placed wirelength grew by 3.5 to 6.1 % against 941828c. `flow/net_length.py` on the seed 4 placements of 941828c and 70b201d splits the half-perimeter of the main units (tiles, and the part in nets above 30 tiles):

```
python3 flow/net_length.py build/synth/top.json build/pnr/seed4/placed.json --nets 'banks=engine\.bank\[.*' \
  --nets 'xbar=engine\.request_switch\..*' --nets 'ret=engine\.return_switch\..*' --nets 'pipes=engine\.group\[.*' \
  --nets 'lanes=engine\.lane\[.*' --nets 'seq=sequencer\[.*' --nets 'bridges=packet\[[0-3]\]\.port\.bridge\..*'
```

| Unit | 941828c | 70b201d | Long part, 941828c | Long part, 70b201d |
|---|---|---|---|---|
| banks | 132,475 | 140,279 | 27,289 | 29,981 |
| request crossbar | 103,938 | 100,107 | 44,548 | 38,692 |
| return crossbar | 58,018 | 66,084 | 33,582 | 42,120 |
| hash pipelines | 47,886 | 53,631 | 13,884 | 17,219 |
| reorder lanes | 52,189 | 58,373 | 24,058 | 32,101 |
| sequencers | 77,898 | 75,015 | 22,240 | 19,331 |
| speed bridges | 20,179 | 26,046 | 6,659 | 12,198 |
| whole design | 575,214 | 596,643 | 198,964 | 217,415 |

The banks grew with the ALU (+7,804 tiles). The return path (return crossbar and reorder lanes) grew most, by 14,250 tiles and 16,581 in long nets. We have not traced which of its nets grew. The likely cause is the new floorplan, which moved banks 2 and 3 and lane 0's store left on row 46 to free its ends for the bridges. The bridges themselves added 5,867 tiles, because their engine-side reads now cross from the die's edges.

## Routing

router1 slowed down between 30,000 and 40,000 arcs on every seed. Arcs left:

| Seed | 3,100 s | 5,300 s | 7,300 s | 9,400 s | last line before the limit |
|---|---|---|---|---|---|
| 4 | 61,073 | 44,361 | 35,323 | 27,049 | 12,420 at 13,769 s |
| 2 | 66,880 | 48,559 | 40,218 | 34,948 | 22,341 at 13,800 s |
| 3 | 131,526 | 70,995 | 67,246 | 60,911 | 31,515 at 13,838 s |
| 5 | 57,332 | 41,005 | 31,145 | 23,245 | routed after 13,490 s |

Release 1.0's seeds routed in 7,802 to 12,754 s on a quiet machine. Seed 3 spent two batches of 724 and 1,292 s on a few hundred arcs.

## Result

Seed 5 routed after 13,490 s of routing, inside the flow's limit of 14,400 s for the whole nextpnr run, and its report passes every section. Seeds 4, 2 and 3 reached the limit unrouted (`nextpnr exit status 124`), so their reports fail. The flow's summary:

```
seed 4: FAIL
seed 2: FAIL
seed 3: FAIL
seed 5: PASS
RESULT FAIL: committed seed 4 misses timing, 1 of 3 other seeds meet it
```

| Clock (MHz) | Release 1.0, seed 5 | 70b201d, seed 5 |
|---|---|---|
| clk_eng | 51.13 | 59.54 |
| clk_sdram | 130.45 | 127.42 |
| clk_tx | 165.37 | 156.15 |
| rgmii0 to rgmii3_rxc | 146.67 and up | 177.71, 195.43, 185.77, 197.75 |
| usb_clkout | 90.06 | 89.64 |

Hold ran on 138,533 same-clock inputs with no violation, the pin flops, every crossing (worst 7.25 ns of 8, `clk_osc` to `rgmii0_rxc`) and the SDRAM and FT232H budgets pass. The worst `clk_eng` path is no longer in a bank. It is the host bridge's register write into packet port 3's counter RAM:

```
Info:   clk-to-q  0.40  0.40 Source bridge.executor.bus_addr_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  16.80 Source packet[3].port.counter_ram.0.7$DPRAM_COMB1.WD
Info: 3.66 ns logic, 13.14 ns routing
```

`flow/wire_usage.py` on the routed seed 5 gives 501,585 general wires, 41.9 of 64 a tile on average and 983 tiles at 58 or more (42.3 a tile at 8c7772b). The bank controllers hold 24.5 % of the wire, the request crossbar's pairs 6.4 % and the hash pipelines 6.2 %.

So the bank ALU and the registered chain match took the engine clock from 51.13 to 59.54 MHz on the one seed that routed, but the routing time got worse, and only one seed of four routed within the limit on this shared machine. The release rule and the aims of the second release (all four seeds, clk_eng 52.5 MHz on the committed seed, each seed under 10,000 s) are not met by this run.

## Next

- Put banks 2 and 3 and lane 0 back on their release sites, and find bridge sites for ports 2 and 3 that neither push the trace store from row 22 nor pull the return path apart, or keep the bridge RAMs free and bound the receive-side logic instead.
- The return crossbar's stages and the lanes are now the largest growth in long wire. The handle plan (`runs/handle_plan.md`) does not touch them.
- Route on a quiet machine, since this run shared its cores throughout.
