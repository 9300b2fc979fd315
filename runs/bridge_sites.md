# Speed bridge block RAM sites

## Cause

In release 1.0 the speed bridge RAMs of packet ports 2 and 3 were left to the placer. They went to the middle of RAM row 46 and to row 22, some 85 columns from the ports' pins at the right edge, and seed 2's `rgmii3_rxc` routed at 125.33 MHz against 125. The bridge is where a port's frames change from its receive clock to `clk_eng`, so its RAMs belong beside the pins.

## Runs

All runs place the synthesized netlist of 941828c (`build/synth/top.json` of a clean clone) with the flow's options and `--no-route`, one core each, on a machine that also ran simulations. The figures are the placer's final wirelength and its clock estimates, not routed results.

```
nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --lpf constraints/top.lpf --json top.json \
  --placer static --router router1 --seed N --pre-place <floorplan variant> --no-route --log place.log
```

| Variant | Bridge sites | Seed | Wirelength | rgmii0-3_rxc estimates (MHz) | clk_sdram | clk_eng |
|---|---|---|---|---|---|---|
| committed (941828c) | free | 4 | 582,044 | 151.95, 158.30, 126.01, 125.87 | 100.37 | 44.03 |
| | | 2 | 573,014 | 167.76, 156.37, 119.47, 105.37 | 107.10 | 46.03 |
| | | 3 | 576,738 | 137.57, 154.87, 122.19, 113.68 | 109.06 | 47.76 |
| all four ports, ports 2 and 3 at the right end of row 22 | row 46 sites 0-7, row 22 sites 44-51 | 4 | 614,065 | 164.93, 185.43, 152.32, 196.73 | 85.52 | 46.14 |
| | | 2 | 616,404 | 194.36, 153.78, 145.45, 171.79 | 100.43 | 45.51 |
| ports 2 and 3 only, row 22 sites 44-51 | | 4 | 616,419 | 156.23, 166.47, 140.39, 207.08 | 95.67 | 43.20 |
| ports 2 and 3 only, row 22 sites 40-47 | | 4 | 605,758 | 142.55, 158.30, 149.50, 200.08 | 91.80 | 44.15 |
| | | 2 | 614,079 | 150.53, 183.12, 153.07, 203.79 | 86.86 | 47.10 |
| | | 3 | 625,963 | 153.40, 161.47, 159.69, 181.46 | 76.55 | 46.83 |
| ports 2 and 3 at the right end of row 46, banks 2 and 3 moved left | row 46 sites 44-51 | 4 | 578,843 | 157.90, 111.89, 188.01, 188.01 | 113.68 | 44.15 |
| | | 2 | 587,122 | 152.32, 104.64, 148.13, 183.72 | 93.84 | 47.66 |
| all four ports at the ends of row 46 (committed) | row 46 sites 0-7 and 44-51 | 4 | 591,816 | 159.87, 175.16, 168.38, 181.46 | 97.99 | 44.25 |
| | | 2 | 584,315 | 199.12, 166.14, 185.08, 192.05 | 95.10 | 46.97 |
| | | 3 | 587,833 | 179.24, 194.36, 144.15, 169.98 | 106.33 | 44.99 |

The right end of row 22 is where the placer puts 22 of the trace store's 25 RAMs, under the SDRAM pins. Taking eight of those sites for the bridges pushed the trace store away and cost 5 to 9 % of wirelength and up to a quarter of the `clk_sdram` estimate. Moving banks 2 and 3 left on row 46 frees its right end beside the pins of ports 2 and 3 instead. Bank 2 then covers the left end, where ports 0 and 1 had their RAMs, and `rgmii1_rxc` fell to 104.64 MHz until those bridges were fixed at the left end too.

## Fix

`flow/floorplan.py` fixes each bridge's four RAMs at the end of row 46 beside its port's pins: port 1 on sites 0 to 3, port 0 on 4 to 7, port 2 on 44 to 47 and port 3 on 48 to 51. Bank 2 moves from sites 18-32 to 10-24, lane 0 from 35-36 to 25-26 and bank 3 from 37-51 to 27-41. On the three seeds placed, every receive clock estimate is 144 MHz or more, against 105 to 126 MHz before, at 1.7 to 2.0 % more wirelength. The `clk_eng` estimates move by -2.8 to +0.9 MHz, which is within the spread between seeds.

## Not checked

None of these placements was routed. The routed figures of this floorplan come from the next `make pnr-all`. Seed 5 was not placed.

## Row 46 at 7699888

The sixth place and route (`runs/sixth_pnr.md`) suggested that moving banks 2 and 3 and lane 0 left had pulled the return path apart. Two other layouts of row 46 were placed with the netlist of 7699888 (`make synth`), with the same command as above on a machine that ran nothing else:

| Variant | Row 46 sites | Wirelength, seeds 4 / 2 / 3 | clk_eng estimate (MHz) | clk_sdram | Lowest receive clock |
|---|---|---|---|---|---|
| committed | bank 2 10-24, lane 0 25-26, bank 3 27-41 | 597,075 / 597,710 / 590,095 | 44.74 / 45.00 / 45.18 | 92.81 / 94.54 / 99.20 | 163.11 / 171.79 / 159.69 |
| lane 0 to row 70 sites 33-34 | bank 2 11-25, bank 3 29-43 | 614,570 / 621,209 / 614,982 | 45.50 / 43.16 / 44.27 | 94.38 / 106.89 / 104.81 | 150.76 / 135.56 / 155.26 |
| all three two sites right | bank 2 12-26, lane 0 27-28, bank 3 29-43 | 612,058 / 609,460 / 607,492 | 46.55 / 46.35 / 46.04 | 105.70 / 101.00 / 105.70 | 166.47 / 146.78 / 155.11 |

Both other layouts cost 2.6 to 3.9 % of wirelength on every seed, so the committed sites stay. The committed layout places 1 to 2 % shorter at 7699888 than at 70b201d (602,268 / 608,023 / 600,748), with the same floorplan, so the RTL changes between the two (the bounded port wait and the engine-alone changes of the bank) make the difference. None of these placements was routed.
