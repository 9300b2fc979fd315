# Bounded wait of the request ports

## Cause

Each hash pipeline gave its packet port the win whenever the port offered an eligible call. In a held pipeline the packet port is ineligible only at the advance after its own win, so a packet port that offers in every cycle takes every second slot. The other slots go to a sequencer port only while the sequencer gate is open, and the gate stays closed while the group's one sequencer call waits in the park register. A parked call returns only in a cycle in which the mix stage is empty. Behind a held packet call the mix stage empties only for a single cycle after each crossbar grant, and in that cycle the route register holds the next packet call, which is usually still waiting for the same saturated pair. The parked call then stays where it is, the gate stays closed, and the three sequencer ports of the group see no grant at all.

The new `port_wait` test shows this. Packet port 0 (group 0) and sequencer port 1 (engine port 5, group 1) offer hash lookups for bank pair 0 in every cycle, and the other ports of both groups offer lookups on all banks. Every port of groups 2 and 3 offers four-level walks on walker 0, which keeps bank 0 saturated. For every port the test measures each wait from the first cycle in which the call is offered to the arbitration (fewer than 16 calls outstanding, `taken` low) to its acceptance, and counts the calls that the other ports of the group had accepted in that time. It fails when a count passes the bound of the specification (2 for a packet port, 12 for a sequencer port) or when a port has no call accepted in the window.

On the RTL before the change (main at 70b201d) the run stops at cycle 8,256, because the parked call of sequencer port 6 was granted by `req_ready` and not accepted by a bank within the testbench's 6,000 cycles. With that timeout raised (`--timeout 1000000`), nine of the twelve sequencer ports had no call accepted in the 20,000-cycle window, while their packet ports had 2,360 calls each accepted. These are the three sequencer ports of group 0 and those of groups 2 and 3, whose packet ports also offer in every cycle into the saturated bank. In group 1 the sequencer ports waited for up to 53 calls and 201 cycles.

## Fix

- The packet port still wins first, but only three times in a row while a sequencer port of its group is eligible. It is then masked until a sequencer port wins. With the packet port masked and the sequencer gate closed, no call enters the pipeline, so the mix stage empties and a parked call returns to the route register and waits there for its pair. A run of three lets the three calls of a minimum-size frame through together.
- The run count, the limit, the packet mask and one-hot flags of the port whose call is in the select stage are flops loaded with the select stage. Every port's eligibility is then one gate after its `port_valid`. Before the change a sequencer port's eligibility decoded the select stage's winner register.
- The run count is written without a hold term of its own, so synthesis keeps the stage enable alone on its clock enable (see below).
- The sequencer gate, the park register and its return rule are unchanged, so a parked call still never meets a full park register and a port's calls still stay in order. An idle pipeline behaves as before, so latency is unchanged.
- In simulation every pipeline counts, for each port, the calls of the other ports accepted during its wait and reports with `$error` when the count passes the bound. It also checks the wait in cycles (1 for the packet port, 15 for a sequencer port) where the route register has not waited for the crossbar during the wait nor in the 16 cycles before it, and compares the selected flags with the select stage.

The specification and the data path section give the bound and its derivation.

## Results

Both columns were run with the same testbench, after merging main at 70b201d, which brings codes 9 to 15 into the bank. The before column is the RTL of 70b201d, and the after column changes only `hash_pipeline.sv`.

```
build/engine_tb/asic/Vmap_engine port_wait 1 20000
build/engine_tb/asic/Vmap_engine packet_priority 1 20000
build/engine_tb/asic/Vmap_engine packet_priority S 200000
build/engine_tb/asic/Vmap_engine r1_latency 1 0
make engine-rates
```

`S` is 1, 2 and 3.

| Run | Before | After |
|---|---|---|
| `port_wait` 20,000, worst wait of a packet port | 1 call, 17 cycles | 1 call, 38 cycles |
| `port_wait` 20,000, worst wait of a sequencer port | no acceptance in 20,000 cycles (9 ports) | 11 calls, 122 cycles |
| `port_wait` 20,000, seeds 2 to 5 | fail at cycle 8,256 | worst 1 and 11 calls, 129 cycles |
| `port_wait` 20,000, calls accepted at the least served port | 0 | 199 |
| `packet_priority` 20,000, worst backlog over four ports | 3 calls | 3 calls |
| `packet_priority` 20,000, lowest packet port rate | 0.0893 | 0.0893 |
| `packet_priority` 200,000, worst backlog, three seeds | 3 calls | 4 calls |
| `packet_priority` 200,000, lowest packet port rate, three seeds | 0.0893 | 0.0893 |
| `packet_priority`, sequencer ports together | 0.246 calls a cycle | 0.246 calls a cycle |
| `r1_latency`, four-way hash miss and four-level walk from the first offer | 17 and 20 | 17 and 20 |
| `rate_uniform`, 1,000,000 calls | 2.065 | 2.063 |
| `rate_hotkey`, 1,000,000 calls | 1.796 | 1.784 |

The run limit does act in `packet_priority`. A build with counters added to the simulation checks (in the build folder, RTL otherwise unchanged, before the merge of main) counted 1,235 limits set over the four pipelines in the 20,000-cycle run, and the packet ports still keep their rate and a backlog of at most four calls. The hot-key rate drops by 0.7 %, and both rates stay far above their targets of 0.9 and 0.5.

The cycle check found no wait over its limit in `make engine-test`. With the same counters, `rate_uniform` and `rate_hotkey` (100,000 calls each), `uniform` and `hotkey` (200,000) had 3,858 sequencer waits in a free pipeline, the longest of 12 cycles against the limit of 15, and 22,729 packet waits there, each of 1 cycle. Over all their waits the most calls of other ports accepted were 1 for a packet port and 11 for a sequencer port, against 2 and 12.

`make engine-test` prints 37 PASS lines and no FAIL after the change. The same list on the RTL of 70b201d gives 36 PASS lines and fails `port_wait`. Before the merge of main, the change passed 28 runs and failed the 7 runs with calls of codes 9 to 15 that main failed as well at d2829fd.

## Checks seen to fail

- `port_wait` on the RTL at d2829fd and at 70b201d fails as described above, at cycle 8,256 with the default timeout and on the bound with the timeout raised.
- With the limit tied off in a copy of `hash_pipeline.sv` under the build folder (`limit_next` held low), the wait check stops `port_wait` with `$error`.
- With the sequencer cycle limit lowered from 15 to 11 in another copy, the cycle check stops `rate_uniform` (a wait of 12 cycles).
- With the selected flag of port 3 never set in a third copy, the flag check stops `uniform`.

## Area and timing

The area and timing runs compare the RTL at d2829fd with the change before the merge of main (1264371), so they differ in nothing else. Units alone, read with `read_slang -DFPGA_MACROS -DSYNTHESIS` together with `build/cells/ecp5_blackboxes.v` and synthesized with `synth_ecp5 -nowidelut`:

| Unit | Before | After |
|---|---|---|
| hash_pipeline LUT4, each of four | 1,170 | 1,179 |
| hash_pipeline TRELLIS_FF, each of four | 1,010 | 1,017 |
| request_crossbar LUT4 | 4,839 | 4,839 |
| request_crossbar TRELLIS_FF | 5,248 | 5,248 |

The four pipelines and the request crossbar were placed together out of context at 66.7 MHz, with the bank ready signals registered in the wrapper (`build/ooc/pipes_ooc_top.sv`, not committed), one thread each:

```
yosys -p "read_slang -DFPGA_MACROS -DSYNTHESIS --top pipes_ooc_top build/cells/ecp5_blackboxes.v rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/lib/mux4.sv rtl/lib/mux4_masked.sv rtl/engine/descriptor_copy.sv rtl/engine/hash_pipeline.sv rtl/engine/request_crossbar.sv pipes_ooc_top.sv; synth_ecp5 -nowidelut -top pipes_ooc_top -json top.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json top.json --freq 66.7 --seed N --threads 1 --report report.json --log pnr.log
```

| Wrapper of four pipelines and the request crossbar | Before | After |
|---|---|---|
| TRELLIS_COMB | 9,899 | 9,929 |
| TRELLIS_FF | 9,296 | 9,324 |
| Fmax, seed 1 | 90.56 MHz | 89.14 MHz |
| Fmax, seed 2 | 84.61 MHz | 76.78 MHz |
| Fmax, seed 3 | 86.24 MHz | 82.26 MHz |
| Fmax, seed 4 | 88.42 MHz | 88.74 MHz |
| Fmax, seed 5 | 90.88 MHz | 90.79 MHz |

Every run passes 66.7 MHz and leaves at least 6.9 ns of slack at the 50 MHz engine clock. The mean over five seeds falls from 88.1 to 85.5 MHz, mostly through seeds 2 and 3, and the median rises from 88.42 to 88.74 MHz. Before the change, the worst path of seeds 1 to 4 ran from the select stage through the winner logic and the descriptor read to the synchronous reset of a select register, 11 LUT levels and 8.4 to 9.2 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source group[3].pipeline.select_slice[8].winner_copy_TRELLIS_FF_Q.Q
Info:    routing  0.72  5.16 Net group[3].pipeline.winner[1] (25,26) -> (26,26)
Info:      setup  0.29 11.82 Source group[3].pipeline.select_type_TRELLIS_FF_Q_1.LSR
Info: 2.66 ns logic, 9.16 ns routing
```

Seed 5 before the change, and seeds 1 to 4 after it, end instead on a clock enable in a pipeline after the crossbar grant (`sequencer_busy` in seeds 2 and 3, a park register slice in seed 1, a route register slice in seed 4). The flops and the logic in front of them are unchanged, and the loss is routing, 2.77 ns on the single net from the crossbar to the far pipeline in seed 2. Seed 5 after the change ends on the synchronous reset of a select register, reached from the crossbar grant (11.01 ns).

```
Info:   clk-to-q  0.40  0.40 Source request_switch.pair[1].slice[7].take.Q
Info:    routing  2.77  8.27 Net request_switch.pair_move_..._Z[1] (56,23) -> (9,15)
Info:      setup  0.00 13.02 Source group[1].pipeline.<sequencer_busy flop>.CE
Info: 2.38 ns logic, 10.65 ns routing
```

Counted on the synthesized wrapper (every LUT4, PFUMX and CCU2C one level), the deepest clock enable cone has 11 levels before and after (`sequencer_busy` in both), the new flops have 9, and the deepest synchronous reset cone stays at 11. Two intermediate versions were placed as well. Without the selected flags the wrapper reached 85.24 and 84.88 MHz (seeds 1 and 2), with its worst path still in the winner logic. With the flags and a run count that held its value through its own enable term, synthesis merged the winner logic into that enable, and the worst path ended at a flop of the run limit (81.99 MHz, seed 2). The final run count has no hold term.

In this wrapper synthesis merges the written masks of the four descriptor copies, which share one write port, so the worst paths before the change reach one pipeline's select registers through another pipeline's copy. We did not check whether the whole engine is synthesized the same way.

## Lockstep against release 1.0

`make -j2 engine-lockstep` (reference de4fbfb, six seeds) fails on every seed after the change, as expected, so the CI check `engine-lockstep` fails until its reference moves past the change. Each seed first differs at a packet port's `req_ready`, which the reference raises and the changed RTL does not, between cycles 594 and 2,329:

```
FAIL lockstep seed 1: cycle 631, port req_ready[1]: reference 0x1, working 0x0 (burst 1, 623 cycles after the last reset release)
FAIL lockstep seed 6: cycle 2253, port req_ready[0]: reference 0x1, working 0x0 (burst 2, 2141 cycles after the last reset release)
```

The RTL of 70b201d, run the same way with `LOCKSTEP_RTL` pointing at a copy of it, passes all six seeds, as did the RTL of d2829fd before the merge (seed 1 151,777 cycles identical).

## Not checked

- The full engine was not placed and routed, and hold timing was not checked. The timing loss in the wrapper is not recovered.
- The bound in cycles is derived for a pipeline whose route register never waits. Under a saturated bank the wait in cycles follows the bank, and the test only reports it (up to 122 cycles for a sequencer port above).
