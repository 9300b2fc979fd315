# Fifth full-size place and route

## Result

The descriptor copies and fixed sites for the reorder stores cut the placed
wirelength of the image by 6 to 8 % on all four seeds. `make pnr-all` at
d002551 routed the committed seed 4 in 11,348 s and seed 5 in 10,214 s,
within the flow's limit, against 16,466 and 16,231 s for the same seeds of
8c7772b. Both reports pass every section:

```
clock               seed 4 (committed)   seed 5     target
clk_osc               263.71             251.13      25.0
clk_tx                184.30             165.37     125.0
clk_sdram             119.36             130.45     100.0
clk_eng                51.46              51.13      50.0
rgmii0_rxc            184.23             183.08     125.0
rgmii1_rxc            171.64             191.98     125.0
rgmii2_rxc            158.83             162.92     125.0
rgmii3_rxc            150.56             146.67     125.0
usb_clkout             92.96              90.06      60.0
hold: min-delay analysis on 138,473 same-clock inputs, no violation
crossings: worst instance 4.82 ns (seed 4) and 4.89 ns (seed 5) against 8 ns
SDRAM and FT232H budgets: PASS
RESULT PASS on both
```

The worst clk_eng path on both is inside bank 2, from its stage register to
its free-slot flop (19.43 and 19.56 ns), so the engine clock keeps 2 to 3 %
of margin. The descriptor write port of the copies is a clk_eng path like any
other and meets 20 ns on both seeds.

Seed 3 routed within the limit too, after 12,307 s. Every section of its
report passes except clk_eng, 48.66 MHz against 50: the same bank 2 path,
20.55 ns. Its other clocks are clk_sdram 134.81, clk_tx 175.99, receive
clocks 136.33 to 170.27 and usb_clkout 89.60 MHz, hold met, worst crossing
instance 5.62 ns against 8 ns.

Seed 2 did not route within the limit. It lost about 1,000 s early on, in
two batches of 1,000 arcs that took 196 and 792 s, and had 18,716 arcs left
after 13,113 s of routing. Its `timeout` process was ended at 00:25 UTC,
280 s before the limit, so that nextpnr would go on outside the flow for
information. The flow's report of seed 2 fails for want of a routed design,
as it would have at the limit.

```
seed 4: PASS
seed 2: FAIL
seed 3: FAIL
seed 5: PASS
RESULT PASS: committed seed 4 meets timing, 1 of 3 other seeds meet it
PASS pnr seed 4
ecppack --compress build/pnr/seed4/top.config build/bitstream/top.bit
```

For information, nextpnr of seed 2 finished routing outside the flow after
15,686 s, and `flow/timing_report.py` at d002551, run by hand on what it
wrote, passes every section: clk_eng 51.19, clk_sdram 139.28, clk_tx
176.40, receive clocks 125.33 (rgmii3_rxc) to 176.74 and usb_clkout
99.73 MHz, hold on 138,473 inputs, worst crossing instance 5.28 ns against
8 ns. This counts for nothing in the release rule.

So the committed seed and one other meet every clock with hold inside the
limit, all four seeds are reported and the bitstream packs from seed 4
(1,778,231 bytes). The release rule also asks that all four seeds route
within the limit, and seed 2 does not.

## Where the router spent its time

The four seeds of 8c7772b (`runs/fourth_pnr.md`) needed 16,231 to 19,787 s
of router1, and nextpnr's own wirelength after placement ranks them in nearly
the same order, from 612,957 on seed 5, the quickest, to 633,656 on seed 3,
the slowest. `flow/wire_usage.py` on the routed seed 4 of that run counts
506,301 general routing wires, a mean of 42.3 of the 64 that start in a
tile, and 852 tiles with 58 or more (`--depth 3`, rows picked from its list):

```
general wires 506301, 11689 tiles used, mean 42.3 of 64 a tile, 90th percentile 57, hot tiles (>= 58) 852
   wires  share  in hot  share  unit
  115375  22.8%   15039  29.7%  engine.bank[].controller
   29822   5.9%    3890   7.7%  engine.group[].pipeline
   33104   6.5%    3191   6.3%  engine.request_switch.pair[]
   28172   5.6%    2764   5.5%  engine.lane[].reorder
    8250   1.6%    1312   2.6%  engine.descriptors[]
```

The hot tiles lie along RAM rows 22, 46 and 70 and in the band between rows
40 and 50 across the middle of the die. Bank 2, whose run of block RAMs is in
the middle of row 46, has half of its 16,984 wires in them, against a tenth
or less for most other banks. Two causes were plain in the placement:

- The static placer had put the reorder stores of all four lanes (two block
  RAMs each) on row 22 under the top edge, between the trace store's RAMs,
  with the two RAMs of one lane up to 31 columns apart. The reorder logic
  followed them to rows 15 to 30, while the return crossbar's lanes sat
  around row 46.
- The sixteen descriptors went from `engine_regs` to four pipelines spread
  over the die, 320 used bits to each.

## Fixes

- Each hash pipeline keeps its own distributed-RAM copy of the descriptor
  fields, written from a port of 25 nets at the register's own edge
  (`runs/descriptor_copy.md`, merged at 258a66e). Synthesis gives 58,908
  LUTs, 369 fewer.
- `flow/floorplan.py` fixes each lane's reorder store to a pair of free sites
  between the bank runs: lane 0 on row 46, lane 1 on row 70, lanes 2 and 3
  on row 82 (d002551).

## Placement runs

Each row was placed with the options of `flow/pnr.sh` and a copy of
`flow/floorplan.py` changed as the row says. The wirelength is nextpnr's own
figure at the end of placement. The Fmax figures (MHz) are its estimates
after placement, which the routed designs of 8c7772b beat by 16 to 33 %.

| Netlist | Block RAM sites fixed beyond the banks | Seed | Wirelength | clk_eng | rgmii2_rxc | rgmii3_rxc |
|---|---|---|---|---|---|---|
| 8c7772b | none (as committed) | 4 | 624,926 | 39.83 | 120.37 | 117.83 |
| | | 3 | 633,656 | 41.88 | 105.42 | 108.05 |
| 8c7772b | none, bank 2 moved to the left end of row 46 | 4 | 626,604 | 47.03 | 140.04 | 118.44 |
| | | 3 | 647,831 | 45.56 | 134.32 | 125.93 |
| 8c7772b | lanes on rows 46 and 70, sites 33 to 36 | 4 | 600,392 | 41.58 | 119.42 | 84.10 |
| | | 3 | 605,233 | 41.46 | 136.69 | 86.30 |
| 8c7772b | lanes as above, packet ports' RAMs near their pins | 4 | 633,412 (iteration 15, stopped) | | | |
| | | 3 | 643,961 (iteration 15, stopped) | | | |
| 8c7772b | every memory in a run of adjacent sites | 4 | 624,286 (iteration 26, stopped) | | | |
| 258a66e (copies) | none | 4 | 610,870 | 43.72 | 150.65 | 109.52 |
| | | 3 | 604,790 | 47.87 | 144.01 | 106.11 |
| 258a66e | lanes on rows 46 and 70, sites 33 to 36 | 4 | 584,353 | 42.58 | 121.27 | 108.05 |
| | | 3 | 580,055 | 44.20 | 118.60 | 90.72 |
| 258a66e | lanes as committed at d002551 | 4 | 573,769 | 40.23 | 119.47 | 122.96 |
| | | 3 | 581,662 | 38.41 | 96.48 | 111.32 |
| 258a66e | all four lanes on row 22, sites 33 to 40 | 4 | 608,407 (iteration 15) | | | |
| 258a66e | lanes 0 and 1 on row 46, 2 and 3 on row 22 | 4 | 596,831 (iteration 15) | | | |

The shell regions (`FLOORPLAN_SHELL_REGIONS=1`) were tried once more on
8c7772b and were still in strict legalisation after 40 minutes, so they were
stopped. With the lanes on sites 33 to 36 of rows 46 and 70, packet port 3's
speed bridge lost the sites it had taken there, its block RAMs went to three
rows 40 to 55 columns from its pins, and the estimate of rgmii3_rxc fell to
84 to 91 MHz. The committed plan leaves sites 33 and 34 of those rows free.

## Runs

`make full` ran in a clean clone of d002551 with an empty `build/`, started
at 20:18 UTC. The netlist is byte for byte the one placed in the table above
(58,908 LUTs, 46,453 flip-flops, 183 block RAMs). Placement took about
17 minutes a seed, with these results:

| Seed | Wirelength | clk_eng | clk_sdram | clk_tx | rgmii2_rxc | rgmii3_rxc | usb_clkout |
|---|---|---|---|---|---|---|---|
| 4 | 573,769 | 40.23 | 91.80 | 121.27 | 119.47 | 122.96 | 95.19 |
| 2 | 582,102 | 39.26 | 106.19 | 130.07 | 119.47 | 98.47 | 100.75 |
| 3 | 581,662 | 38.41 | 114.64 | 127.00 | 96.48 | 111.32 | 90.85 |
| 5 | 580,342 | 41.26 | 99.75 | 133.30 | 131.13 | 110.63 | 78.65 |

Arcs left in router1's queue by routing time, against the same seeds of
8c7772b:

| Seed | Netlist | 2,000 s | 4,000 s | 6,000 s | 8,000 s |
|---|---|---|---|---|---|
| 4 | 8c7772b | 106,482 | 65,000 | 51,812 | 41,026 |
| | d002551 | 105,814 | 60,018 | 43,991 | 28,388 |
| 2 | 8c7772b | 120,685 | 81,719 | 57,486 | 46,278 |
| | d002551 | 162,776 | 88,390 | 59,622 | 45,069 |
| 3 | 8c7772b | 111,988 | 75,561 | 53,096 | 43,430 |
| | d002551 | 104,652 | 60,913 | 48,008 | 32,466 |
| 5 | 8c7772b | 115,830 | 67,935 | 52,959 | 41,268 |
| | d002551 | 83,130 | 51,537 | 36,788 | 23,737 |

The runs of 8c7772b shared the machine with a second `make full` for their
first 6,000 s. These shared it with the rest of `make full`, a CI run, a
router2 run with six threads and four placement experiments at various times,
so the times are not strictly comparable. Counted in routed arcs, which do
not depend on the machine's load, the new netlist had 7 to 23 % fewer arcs
left after 300,000 and 400,000 of them.

Seed 2 lost about 1,000 s early on, in two batches of 1,000 arcs that took
196 and 792 s, and has been behind its 8c7772b run since.

## Router2 on the new netlist

Router2 with six threads, on the same placement of seed 4 (wirelength
573,769), brought the overused wires from
100,908 at iteration 1 to 27,310 at iteration 6 and then stalled at 25,739 to
26,337 through iteration 9, as it did on earlier netlists, so it was stopped.
Its congestion map puts nearly all the overuse in one band from column 24 to
105 and row 15 to 75. The nets it names first are the constant-zero net of
the packer, bank 2's free-slot and execute-valid nets, the request
crossbar's bank input valid logic and the return crossbar's grants.

## Not run

- Seed 2 has no routed report within the flow; its report above was run by
  hand after the limit.
- The experiments that were stopped in placement and the shell regions give
  no wirelength at the end of placement.
