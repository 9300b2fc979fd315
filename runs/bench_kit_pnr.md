# Bench kit image placed and routed

We placed and routed the image with the whole bench kit (marker records,
frame number source and transmit identification, management master, build
identification and event counters) as the candidate for release 3.0.
`make synth` and `make pnr-all` ran at 55413e8 in a clean clone with an
empty `build/` and an empty HOME, started at 04:57 UTC on 2026-12-23, with
nextpnr at a raised priority (`nice -n -5`) beside other work on the
machine. The RTL, constraints and flow settings of 55413e8 are those of
every later commit of this session: `make synth` in a second clean clone at
a277ecc gave a `top.json` with the same SHA-256 and `BUILD_ID` 0xC2167545.

No seed finished routing. The flow's limit of 14,400 s a seed, placement
included, ended all four nextpnr runs (exit status 124) with 45,000 to
101,000 arcs still to route, and `make pnr-all` reported every seed as
failed:

```
nextpnr exit status 124
RESULT FAIL: committed seed 4 misses timing, 0 of 3 other seeds meet it
make: *** [Makefile:109: pnr-all] Error 1
```

The release rule of four routed seeds is therefore not met, and release
3.0 is not cut. The bitstream step did not run.

## Size

| Figure | Release 2.0 (90198ba) | 55413e8 |
|---|---|---|
| LUTs (synthesis report) | 60,106 | 66,754 |
| Flip-flops | 46,577 | 52,999 |
| Block RAMs | 183 | 183 |
| `TRELLIS_COMB` after packing | 61,328 (73.3 %) | 68,344 (81.7 %) |
| `TRELLIS_FF` after packing | | 52,845 (63 %) |

The plan put the image at about 78 % of the logic cells with the counters.
The counters alone gave 65,749 cells (78.6 %), and the trace store's
markers (about 1,500 LUTs and 860 flip-flops), the packet ports' frame
number source, identification and clock-loss marker, and the management
master bring it to 81.7 %.

## Placement

| Seed | Placed wirelength, release 2.0 | Placed wirelength, 55413e8 | clk_eng estimate |
|---|---|---|---|
| 4 (committed) | 597,075 | 736,548 | 46.60 MHz |
| 2 | 597,710 | 733,493 | 41.88 MHz |
| 3 | 590,095 | 694,783 | 46.69 MHz |
| 5 | 606,007 | 701,439 | 46.55 MHz |

The placed wirelength rose by 16 to 23 %. The clock estimates after
placement are close to release 2.0's (43.67 to 45.18 MHz for clk_eng), which
routed at 61 to 63 MHz.

A half-perimeter sum over the nets of seed 4, split by the unit that drives
each net (a scratch script over `placed.json` and `top.json`, not
committed), puts 62,335 of the rise of about 134,000 in the event counter
block's own 6,647 nets, an average of 9.4 tiles a net. The block's 7,834
cells are spread over the top band of the die, from column 2 to 114 and
row 2 to 81, most of them above row 20 beside the sequencers and the trace
store. The trace store adds about 16,000 (its FIFO write side with the
marker skid registers), and most banks about 2,000 each (bank 3 about
12,000), pushed apart by the added cells, while the request crossbar's nets
shrank by about 8,700.

`runs/bench_kit_placement.png` is seed 4's placement, drawn by
`flow/placement_png.py` from its `placed.json` in this run (banks in shades
from red to blue, the rest of the engine, the counter block included, in
grey, packet ports pink, sequencers light green, trace store brown, host
bridge cyan).

## Routing

Arcs still to route at a given router time (thousands, from the router's
progress lines):

| Run | 1,000 s | 2,000 s | 3,000 s | 4,000 s | 5,000 s | last line before the limit |
|---|---|---|---|---|---|---|
| release 2.0, seed 4 | 83 | 55 | 44 | 35 | 30 | routed at 9,483 s |
| 55413e8, seed 4 | 244 | 232 | 199 | 199 | | 100.5 at 13,552 s |
| 55413e8, seed 2 | 253 | 222 | 156 | 131 | | 57.2 at 13,494 s |
| 55413e8, seed 3 | 133 | 100 | 87 | 75 | 68 | 45.4 at 13,617 s |
| 55413e8, seed 5 | 140 | 103 | 88 | 74 | 66 | 54.8 at 13,732 s |

Seeds 3 and 5 route at about half the pace of release 2.0. Seeds 2 and 4 are
slower again, because router1 spends hundreds of seconds on single batches
of 1,000 arcs. On seed 4, 12 batches took more than 100 s each and 3,374 s
together in the first 4,444 s of routing, the longest 939 s, and the router
stood at 329,000 arcs routed with 199,573 to go. Release 2.0's seed 4 had
26 batches over 30 s in its whole run, the longest 80 s.

A congestion estimate (RUDY, the same scratch script) puts the hottest
tiles of every seed on RAM row 22 at columns 87 to 98 and on row 45 and 46,
with seed 4 the hottest of the four (281 against 233 to 238). Row 22 holds
the trace store's port FIFOs, and the cells there are the FIFOs, the new
write side with its skid registers, the packet ports and reorder lane
logic. We take the slow batches to be arcs into that corner, but router1
names no net in its progress, so this is not shown.

## The counter block's share

To size the counter block's part, we synthesized a copy of the tree in
which `event_counters` returns zero for every read, so that synthesis drops
the block and the strobe flops, and placed it on seed 4 alone with the
flow's options and `--no-route` (not committed, run at 07:13 UTC beside the
routing). It packs 63,884 logic cells (76.4 %, synthesis report 62,606 LUTs
and 47,865 flip-flops) and places at a wirelength of 619,053, against
736,548 with the block and 597,075 at release 2.0. The counter block is
therefore about 117,000 of the 139,000 rise on seed 4, far more than the
62,000 of its own nets, because it pushes the rest apart. The other
additions of the bench kit account for about 22,000.

## What failed and what comes next

Every seed ran into the limit with tens of thousands of arcs left, and in
their last 1,600 to 2,000 s seeds 2, 3 and 5 took off only 1,500 to 5,200
arcs each, so a longer limit would not have saved the run even if it were
allowed. Because no seed routed, the aims of the release (clk_eng at 55 MHz
or more, routing under 10,000 s) and the routed checks (hold, crossings,
I/O budgets) have no figures for this image.

Next:
- Rebuild the counter block much smaller. Each counter steps at most once a
  cycle, so a few bits of flops a counter, folded in turn into 32-bit
  counts held in a block RAM (25 of the 208 are free), with the snapshot
  taken from both, would keep the register page's rules at a fraction of
  the 5,059 flip-flops and 2,700 LUTs. A narrower read path alone saves
  only the read select.
- Register the port records ahead of the trace FIFO's marker select, or
  move the skid register to the packet port side, to take wire out of row
  22's corner.
- Place and route again on four seeds before any release.

Not run: `flow/wire_usage.py` on a routed seed, and any place and route of a
narrower counter block.

## Counts in block RAM

The counter block was rebuilt at d2a8bc2 with the 76 event counts in two
block RAMs beside 7-bit accumulators (`doc/spec/counters.rst`). Alone it
takes 1,730 LUTs, 1,501 flip-flops and two block RAMs against 4,005 and
5,059, and the image synthesizes to 64,443 LUTs and 49,441 flip-flops and
packs 66,057 logic cells (79.0 %). The netlist of d2a8bc2 was placed with
the flow's options and `--no-route` on each seed, one core each, and seed 4
of release 2.0 (`make synth` in a clone of 48bdf20) beside it:

| Seed | Release 2.0 | 55413e8 (counts in flip-flops) | d2a8bc2 (counts in block RAM) | clk_eng estimate, d2a8bc2 |
|---|---|---|---|---|
| 4 | 597,075 (reproduced here) | 736,548 | 651,739 | 46.74 MHz |
| 2 | 597,710 | 733,493 | 692,225 | 47.37 MHz |
| 3 | 590,095 | 694,783 | 687,784 | 49.65 MHz |
| 5 | 606,007 | 701,439 | 663,576 | 47.79 MHz |

Seed 4 came down by 85,000 and seed 3 by only 7,000, so the placed wire is
still 9 to 16 % over release 2.0. A half-perimeter sum by the unit that
drives each net (a scratch script over the placed netlists written with
`--write`, not committed; its totals equal the placer's figures) puts the
largest rises of seed 4 in the counter block itself (29,254 over 3,018
nets), the trace window (21,149 against 16,881), the host bridge's command
executor (22,638 against 21,526) and the hash groups, while the request
crossbar fell by 5,100:

| Nets driven by | Release 2.0, seed 4 | d2a8bc2, seed 4 |
|---|---|---|
| `engine.request_switch` | 76,227 | 71,116 |
| `engine.return_switch` | 64,993 | 63,490 |
| `engine.counters` | | 29,254 |
| `bridge.executor` | 21,526 | 22,638 |
| `trace.window` | 16,881 | 21,149 |
| all nets | 597,075 | 651,739 |

Inside the counter block, 13,455 of its wire is the 532 accumulator bits
and 10,252 the 608 bits of snapshot parts and pending flags, each running
to the turn select across a spread of about 40 by 40 tiles (columns 18 to
57, rows 3 to 43), while its two block RAMs sat at X53 and X58 of row 22.
A region of 27 by 21 tiles around those sites for the block's cells
(`FLOORPLAN_COUNTER_REGION=1`) was tried on seeds 4 and 2: the static
placer's strict legalisation of the image had not finished after more than
20 minutes, while the whole placement without it took 16 to 20 minutes, so
the region is off by default and its wirelength is not known.

## Place and route with the counts in block RAM

`make pnr-all` ran in a clean clone of 9bfeb8a (counter region off) with an
empty `build/` and an empty HOME, started at 13:11 UTC on 2026-12-23 beside
CI, coverage and placement runs. It was stopped by hand at 15:00 UTC, about
5,500 s into routing, before the session ended, so no seed has a result and
none of the routed checks ran. Arcs still to route (thousands, from the
router's progress lines):

| Run | about 4,000 s | about 5,500 s |
|---|---|---|
| release 2.0, seed 4 | 35 | 30 (routed at 9,483 s) |
| 55413e8, seed 4 / 2 / 3 / 5 | 199 / 131 / 75 / 74 | |
| 9bfeb8a, seed 4 | 48.4 | 38.2 |
| 9bfeb8a, seed 2 | 63.7 | 59.0 |
| 9bfeb8a, seed 3 | 64.2 | 57.1 |
| 9bfeb8a, seed 5 | 60.5 | 55.4 |

Every seed routes faster than at 55413e8, and seed 4 is close to release
2.0's pace, but seeds 2, 3 and 5 took off only 4,700 to 7,100 arcs in their
last 1,500 s. At that pace they would not finish within the limit, and the
release rule of four routed seeds would not be met. The placed wire has to
come down further: the counter block's own spread (a region needs a faster
legaliser or a chained read of the accumulators that keeps each link short),
and the growth of the trace window and host bridge nets.
