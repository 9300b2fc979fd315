# Third full-size place and route

## Result

The image is not closed. At commit 475ff13 the committed seed 4 routed with every clock met but the engine clock: clk_tx 125.44 MHz, clk_sdram 111.97, the receive clocks 129.12 to 171.32 and usb_clkout 86.73, with the min-delay analysis run and no hold violation. clk_eng fell to 41.49 MHz against 50. Seed 2 routed with clk_eng at 44.47 MHz and clk_tx at 124.05. Both seeds needed about three hours of routing (router1, 10,935 and 11,127 s).

```
clock               Fmax MHz  target  result      (seed 4, commit 475ff13)
clk_osc               241.55    25.0  PASS
clk_tx                125.44   125.0  PASS
clk_sdram             111.97   100.0  PASS
clk_eng                41.49    50.0  FAIL
rgmii0_rxc            159.74   125.0  PASS
rgmii1_rxc            164.91   125.0  PASS
rgmii2_rxc            171.32   125.0  PASS
rgmii3_rxc            129.12   125.0  PASS
usb_clkout             86.73    60.0  PASS
PASS hold
```

The two clocks that missed in the second record are now met with the fixes of `runs/tx_timing.md` and `runs/trace_ooc.md`, and the return crossbar's lane arbitration is gone from the worst paths. The engine clock now fails on a new path, the handshake between a hash pipeline and a sequencer.

## Runs

All runs used nextpnr-ecp5 0.11 with the options of `flow/pnr.sh` (static placer, router1, the bank block RAM sites of `flow/floorplan.py`), each on a netlist of `make synth`. The estimate is nextpnr's Fmax after placement. Several runs were stopped to free cores for the later netlists.

| Netlist | Seeds | Estimate clk_eng / clk_sdram / clk_tx (MHz) | Outcome |
|---|---|---|---|
| commit 5f533af (RTL of 2da8496, bank block RAM sites fixed) | 3 | 38.40 / 77.59 / 112.32 | routed after 10,423 s: clk_eng 51.06, clk_sdram 91.92, clk_tx 108.10 MHz, receive clocks 139.98 to 173.58, usb_clkout 75.64 |
| same | 2, 4, 5 | 37.90 to 39.46 (clk_eng) | 88,350 to 94,228 arcs left after about 2,770 s, stopped |
| commit 475ff13 (transmit byte select, trace store fixes, receive reset, return queues beside the lanes, select copies) | 4 | 29.54 / 75.76 / 102.15 | routed after 11,127 s, table above |
| same | 2 | 30.26 / 70.16 / 109.05 | routed after 10,935 s: clk_eng 44.47, clk_sdram 101.77, clk_tx 124.05 MHz, receive clocks 129.85 to 163.61, usb_clkout 94.17 |
| same with the shell regions (`FLOORPLAN_SHELL_REGIONS=1`) | 4, 2 | none | strict legalisation still running after 15 minutes on two tries, stopped |
| commit b69b241 (FT232H pins in the I/O cells, exact sequencer rate) | 2 | 33.54 (clk_eng) | routed after 6,001 s: clk_eng 47.78, clk_sdram 103.09, clk_tx 124.55 MHz, receive clocks 127.50 to 189.83, usb_clkout 87.46; every other section of the report passes |
| same | 4 | 34.89 (clk_eng) | 97,936 arcs left after 4,394 s, stopped |
| same with the bank regions (`FLOORPLAN_BANK_REGIONS=1`) | 3, 5 | none | stopped in legalisation when review row G1 was found |
| commit bcec14d, `make pnr-all` in a clean clone | 4, 2, 3, 5 | 35.29 / 72.69 / 108.32 (seed 4) | 47,016, 63,401, 48,698 and 25,350 arcs left after about 3,950 s, still routing when this record was written |

At commit 475ff13 the image packs into 60,344 of 83,640 logic cells (72.1 %), 41,298 flip-flops and 183 of 208 block RAMs.

## Cause of the engine clock miss

The worst path of both seeds runs from the request crossbar's pair acceptance through a hash pipeline's stage advance and port grant to a sequencer, where the grant is the port's ready and loads the sequencer's rate credit and output register:

```
clk_eng: 24.10 ns, 31 steps (seed 4)
    from engine.request_switch.pair_move...
    to   sequencer[5].seq.credit_full..._TRELLIS_FF_CE_1
2.92 ns logic, 21.19 ns routing
route 4.26 engine.request_switch.pair_move... (25,56) -> (82,91)
route 1.62 req_ready[9] (21,43) -> (21,15)
route 2.28 sequencer[5].seq.credit_full... (16,52) -> (19,18)
```

A request port has no register of its own, so `req_ready` is the pipeline's grant, and the grant depends on the crossbar taking the pipeline's route register in the same cycle. The sequencers sit at the top of the die and the crossbar between the bank rows, so the path crosses the die three times. It was there before, shorter than the return crossbar's loop. The fix we judge next is a registered grant to the sequencer ports: the engine masks a port's request in the cycle after its grant and the sequencer advances on the registered grant. A sequencer then issues at most one call every six cycles, so it needs a second output register to keep `RATE` exact up to 51 and reach 64. Keeping the sequencers beside the hash pipelines in the floorplan is the other way, and needs no RTL.

## The nearest image to the design as it stands

Seed 2 of commit b69b241 differs from the RTL of bcec14d only in the return
crossbar's round-robin index (review row G1). Its report passes every
section but two clocks:

```
clk_tx                124.55   125.0  FAIL
clk_sdram             103.09   100.0  PASS
clk_eng                47.78    50.0  FAIL
min-delay analysis ran on 127815 same-clock inputs
PASS hold
PASS pin flops
PASS crossings
PASS sdram budget
Pad to input flop with the delay line, shortest: 3.23 ns at usb_data[0], limit >= 2.50 ns  PASS
PASS ft232h budget
RESULT FAIL (2 failures)
```

Its clk_eng worst path is of the same kind, 20.93 ns with 18.55 ns of
routing, from the request crossbar's pair acceptance through pipeline 1's
park load and `req_ready[9]` into sequencer 5. clk_tx misses by 0.45 MHz.

## Netlists with unknown selects

The netlist smoke test and review row G1 showed that Yosys's `read_slang` gives a select by a negative constant the value x, even inside a cast. Synthesis then dropped those terms from the request crossbar's and the return crossbar's round robins, and the SDRAM CKE flop, assigned only in its reset branch, became unknown. The netlists of commits 5f533af, 475ff13 and b69b241 carry some of these faults (b69b241 only G1), so their timing is for slightly different logic than the RTL. Commit bcec14d removes the constructs and `make elab-xcheck` now fails on them in CI. Its netlist passes `make netlist-smoke`.

## Checks of the routed report

With the crossing list and checker of commit bcec14d, the routed seed 2 of commit 475ff13 gives:

```
1046 crossing endpoints in the netlist, 155 crossings listed
390 synchronizer first flops checked for a direct feed from their source
PASS crossings
PASS hold
PASS sdram budget
```

The FT232H budget and the pin flop section fail on that netlist, because its USB pins and PHY resets are not yet in the I/O cells (they are from commit d323aab on).

## Not done or not checked

- No seed of the design as it stands (bcec14d) had finished routing when this record was written. Its four seeds run under `make pnr-all` in a clean clone.
- The release rule is not met: the committed seed misses clk_eng, and no seed meets every clock.
- Router1 takes about three hours a seed, close to the flow's four-hour limit.
- The placement picture of the committed seed 4 of commit 475ff13, routed, was `runs/third_placement.png` up to commit 874909c. It is not of the design as it stands.
- The bitstream of these runs was not packed, and none was loaded on a board.
