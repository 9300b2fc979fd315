# Sixth place and route: the image with the second release's bank ALU

## What ran

`make pnr-all` in a clean clone of 70b201d with an empty `build/` and an empty HOME, started at 13:41 UTC. Its RTL has the bank ALU with codes 9 to 15 (`runs/bank_alu.md`), the registered chain match, 6 receive delay steps and the speed bridge block RAMs fixed beside their pins (`runs/bridge_sites.md`). The bounded port wait (653b284) came later and is not in it. The machine ran simulations, out-of-context runs and two CI runs beside it, at a load of 8 to 11 on 15 cores, so the routing times are those of a shared machine. An earlier run of 941828c (the release's floorplan and the registered chain match, without the ALU change) was stopped during routing to free the cores for this one.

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

| Seed | 3,100 s | 5,300 s | 7,300 s | 9,400 s |
|---|---|---|---|---|
| 4 | 61,073 | 44,361 | 35,323 | 27,049 |
| 2 | 66,880 | 48,559 | 40,218 | 34,948 |
| 3 | 131,526 | 70,995 | 67,246 | 60,911 |
| 5 | 57,332 | 41,005 | 31,145 | 23,245 |

Release 1.0's seeds routed in 7,802 to 12,754 s on a quiet machine. Seed 3 spent two batches of 724 and 1,292 s on a few hundred arcs.

## Result

RESULT_PLACEHOLDER

## Next

- Put banks 2 and 3 and lane 0 back on their release sites, and find bridge sites for ports 2 and 3 that neither push the trace store from row 22 nor pull the return path apart, or keep the bridge RAMs free and bound the receive-side logic instead.
- The return crossbar's stages and the lanes are now the largest growth in long wire. The handle plan (`runs/handle_plan.md`) does not touch them.
- Route on a quiet machine, since this run shared its cores throughout.
