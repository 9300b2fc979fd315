# Release 2.0

Release 2.0 adds codes 9 to 15 to the bank ALUs and gives every request port
a bounded wait (`doc/specification.rst`). `make full` ran at commit 90198ba
in a clean clone with an empty `build/` and an empty HOME, started at
21:18 UTC on 2026-12-22, and every target passed. All four seeds placed and
routed within the flow's limit of 14,400 s a seed, every seed meets every
clock with hold and every section of its report, and the bitstream packs
from the committed seed 4. This meets the release rule and the three aims
of the release.

The commits after 90198ba up to the release change documents and run
records only. The RTL, constraints, flow scripts and tests of 90198ba are
those of 9225a37, whose `make full` was cut off during routing when the
machine was replaced. That run placed every seed to the same wirelength
as this one. The LOCATE and IOBUF lines of `constraints/top.lpf`, and the
rest of the file, are those of v1.0 (`git diff v1.0 90198ba --
constraints/top.lpf` is empty). No allow-fail or allow-unconstrained option
is used, and the limit is the flow's own.

The machine ran nothing but this `make full` until routing ended. The
simulations of `make full` ran beside placement and the first hour of
routing, at a lower priority. `flow/wire_usage.py` ran on the routed seeds
2 and 3 while seeds 4 and 5 were still routing.

## Place and route

`make pnr-all` (static placer, router1, limit 14,400 s a seed including
placement, which took 486 to 599 s):

| Seed | Placed wirelength | Routing time | Whole run | clk_eng | clk_sdram | clk_tx | rgmii0 | rgmii1 | rgmii2 | rgmii3 | usb_clkout | clk_osc | Worst crossing | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 597,075 | 9,483 s | about 10,010 s | 61.23 | 126.50 | 162.05 | 187.34 | 180.12 | 172.74 | 181.26 | 91.43 | 201.29 | 6.67 ns | PASS |
| 2 | 597,710 | 7,876 s | about 8,380 s | 62.76 | 116.71 | 166.58 | 191.98 | 195.12 | 178.35 | 182.22 | 91.53 | 196.12 | 7.12 ns | PASS |
| 3 | 590,095 | 6,873 s | about 7,420 s | 61.14 | 125.63 | 162.18 | 186.05 | 189.75 | 187.20 | 203.96 | 89.29 | 214.68 | 6.55 ns | PASS |
| 5 | 606,007 | 8,392 s | about 9,010 s | 63.48 | 132.84 | 169.18 | 188.43 | 207.08 | 173.01 | 183.15 | 95.13 | 186.78 | 7.02 ns | PASS |

Release 1.0 (de4fbfb) for comparison:

| Seed | Placed wirelength | Routing time | clk_eng | clk_sdram | clk_tx | rgmii0 | rgmii1 | rgmii2 | rgmii3 | usb_clkout | clk_osc | Worst crossing | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 573,769 | 9,194 s | 51.46 | 119.36 | 184.30 | 184.23 | 171.64 | 158.83 | 150.56 | 92.96 | 263.71 | 4.82 ns | PASS |
| 2 | 582,102 | 12,754 s | 51.19 | 139.28 | 176.40 | 171.61 | 176.74 | 153.05 | 125.33 | 99.73 | 254.13 | 5.28 ns | PASS |
| 3 | 581,662 | 9,960 s | 48.66 | 134.81 | 175.99 | 170.27 | 163.91 | 144.38 | 136.33 | 89.60 | 275.63 | 5.62 ns | FAIL (clk_eng) |
| 5 | 580,342 | 7,802 s | 51.13 | 130.45 | 165.37 | 183.08 | 191.98 | 162.92 | 146.67 | 90.06 | 251.13 | 4.89 ns | PASS |

Clock figures are Fmax in MHz against the targets clk_eng 50, clk_sdram
100, clk_tx 125, receive clocks 125, usb_clkout 60 and clk_osc 25 MHz. The
routing time is nextpnr's `Router1 time`. The whole run is the time from
the start of `make pnr-all` to the seed's `routed.json`, read from file
times, so it holds placement, routing and the post-route dump. The
worst crossing is the one with the least room under its bound: on every
seed it is the device reset from the `clk_osc` domain into the reset
synchronizer of receive port 0 or 1 (`rx_reset[0].sync` or
`rx_reset[1].sync`), against 8 ns. On every seed the hold section found the min-delay analysis
on 138,653 same-clock inputs with no violation, all 56 SDRAM pins and all 18
FT232H and PHY reset pins have their flops in the I/O cell, the crossing
section passes (1,050 crossing inputs in the netlist, 155 crossings listed), and the SDRAM and FT232H budgets pass.

```
seed 4: PASS
seed 2: PASS
seed 3: PASS
seed 5: PASS
RESULT PASS: committed seed 4 meets timing, 3 of 3 other seeds meet it
PASS pnr seed 4
ecppack --compress build/pnr/seed4/top.config build/bitstream/top.bit
```

The bitstream is 1,797,369 bytes and is not kept. The placement picture
of the committed seed is `runs/release_2.0_placement.png`, drawn by
`flow/placement_png.py` from seed 4's `placed.json` in this run.

### Aims of the release

| Aim | Figure | Met |
|---|---|---|
| All four seeds meet every clock | 4 of 4 | yes |
| clk_eng at 52.5 MHz or more on the committed seed | 61.23 MHz on seed 4 | yes |
| Each seed routes in under 10,000 s | routing 6,873 to 9,483 s. Seed 4's whole nextpnr run, placement included, took about 10,010 s | yes for the routing time. With placement counted, seed 4 is about 10 s over |

### Worst paths

The worst clk_eng path is no longer in a bank. On every seed it runs from
a hash pipeline's select register through the request crossbar's pair move,
a pipeline's park and route load and a port's accept into another
pipeline's wait-limit counter, the bounded port wait (15.75 to 16.36 ns). On
seed 4:

```
Info:   clk-to-q  0.40  0.40 Source engine.group[1].pipeline.select_valid_...
Info:    routing  3.99  4.38 Net engine.request_switch.pair_move_...
Info:    routing  1.56 14.61 Net engine.port_grant[3] (76,52) -> (80,35)
Info:      setup  0.00 16.33 Source engine.group[3].pipeline.limit_next_..._TRELLIS_FF_Q.DI
Info: 3.11 ns logic, 13.22 ns routing
```

The tightest other clocks are usb_clkout (89.29 MHz on seed 3, 60 MHz
target) and clk_sdram (116.71 MHz on seed 2), each with more room than
release 1.0's tightest (clk_eng 51.13 MHz, rgmii3_rxc 125.33 MHz). The
lowest receive clock is 172.74 MHz (rgmii2_rxc, seed 4), against 125.33
at release 1.0, with the speed bridges' block RAMs fixed beside their pins
(`runs/bridge_sites.md`).

### Routing

router1's arcs left, read every five minutes from the logs (time is
nextpnr's routing time):

| Seed | about 2,500 s | about 4,300 s | about 6,100 s | about 7,900 s | routed |
|---|---|---|---|---|---|
| 4 | 48,481 | 34,297 | 21,947 | 13,330 | 9,483 s |
| 2 | 48,292 | 27,721 | 17,348 | done | 7,876 s |
| 3 | 48,063 | 27,231 | 13,034 | done | 6,873 s |
| 5 | 51,628 | 34,545 | 18,289 | 6,036 | 8,392 s |

`flow/wire_usage.py` on the routed seeds:

```
python3 flow/wire_usage.py build/pnr/seed4/routed.json
```

| Seed | General wires | Mean of 64 a tile | Tiles at 58 or more |
|---|---|---|---|
| 4 | 500,506 | 41.8 | 1,050 |
| 2 | 500,590 | 41.8 | 984 |
| 3 | 496,539 | 41.2 | 903 |
| 5 | 501,337 | 41.9 | 1,027 |

The mean was 42.3 at 8c7772b and 41.9 on seed 5 of 70b201d, so the wire in
the middle of the die fell by 1 to 3 % only. The bank controllers hold
24.7 % of seed 4's wire, the request crossbar's pairs 6.5 % and the hash
pipelines 6.0 %. The handle of the call through the request crossbar and
the bank stage was not built (`runs/handle_plan.md`).

Against the run of 70b201d (`runs/sixth_pnr.md`), where one seed routed
within the limit on a shared machine, this run has the bounded port wait,
the shorter accept cycle and key compare of the bank
(`runs/engine_alone.md`), the speed bridge RAMs at the committed row 46
sites (`runs/bridge_sites.md`), and a machine that ran nothing else during
routing. The placed wirelength is 0.9 to 1.8 % shorter than at 70b201d on
seeds 4, 2 and 3 and 0.3 % longer on seed 5. We have not separated how much
of the shorter routing time comes from the netlist and how much from the
quiet machine.

## Other results

From the same `make full`:

| Target | Release 2.0 | Release 1.0 |
|---|---|---|
| `make synth` | 60,106 LUTs, 46,577 flip-flops, 183 block RAMs, 1,066 distributed RAMs; packed 61,328 of 83,640 logic cells (73.3 %) | 58,908 LUTs, 46,453 flip-flops, 183 block RAMs; 60,130 logic cells (72 %) |
| `make engine-rates` (1,000,000 calls) | uniform 2.063 calls a cycle (484,812 cycles), hot key 1.784 (560,719 cycles), with the atomics spread over the nine atomic codes | 2.065 (484,225), 1.800 (555,635) |
| `make engine-test` in `make coverage` | R1 from the first offer 17 (hash miss) and 20 (four-level LPM) cycles against 24 | 17 and 20 |
| `make engine-equiv` | ASIC and FPGA forms identical over 14,942 and 14,969 (`mixed`) and 10,799 (`reset`) cycles | 15,041 and 10,790 |
| `make top-full` | 38 passed, 0 failed | 29 passed, 0 failed |
| `make top-xcheck` | PASS, no unknown control output after reset | PASS |
| `make coverage` | 98.7 % of the RTL lines (minimum 90 %), every line of `rtl/engine/bank_alu.sv` (83) covered | 98.7 % |
| `make netlist-smoke` | 99 host calls (12 of codes 9 to 15), 84 trace records and 12 window rows matched the model (404.8 us simulated) | 87 host calls and 84 trace records (354.8 us) |
| `make model` | message model pass, 32,050,511 states in 59 s; bank pipeline model pass, 2,097,960 states in 26 s; with every code kind, 2,182,176 states in 19 s and on one key 858,740 in 14 s; every rule switched off, the forwarding of codes 9 to 15 among them, gives its counterexample | message model 32,050,511 states in 86 s; bank pipeline 2,087,400 in 39 s |
| `make alu-proof` and `make alu-proof-planted` | `bank_alu` equals the specification's function for every input (prove, depth 1, complete for a block without state); each of the 6 planted faults is caught | not in release 1.0 |

## Not run or open

- The handle of the call through the request crossbar and the bank stage
  was not built, and no other change took out as much routed wire as it
  was meant to. The mean fell from 42.3 to 41.2 to 41.9 of 64 wires a
  tile. The routing time aim is met without it.
- Seed 4's whole nextpnr run, placement included, took about 10,010 s.
  Its routing took 9,483 s.
- The engine placed alone out of context reaches 66.22 MHz at best on one
  seed, against its unit goal of 66.7 MHz (`runs/engine_alone.md`). In the
  whole image clk_eng is 61.14 to 63.48 MHz against 50.
- The routing times are those of a quiet machine. The same netlist has not
  been routed beside other work.
- `bash .ci/run` ran at 90198ba in a fresh clone with an empty HOME after
  routing ended: 206 passed, 0 failed, in about 9 minutes. The commits
  after it change documents only. At 48bdf20, the commit of this record
  and of tag v2.0: 206 passed, 0 failed, in about 9 minutes.
