# Packet ports against blocked sequencer calls

## Cause

A hash pipeline moved all its stages together, so a call waiting in the route register for a closed bank pair stopped the whole pipeline. With twelve sequencer ports issuing four-level LPM lookups on walker 0, bank 0 takes about 0.25 calls a cycle and each pipeline gets a pair 0 grant only every 16 cycles or so. Every sequencer call then held its pipeline, and the packet port of the group had to wait behind it although it wins the arbitration.

The new `packet_priority` test shows the fault. Each packet port takes three calls per 33.6 cycles into a queue of its own, and the test fails when a queue ever holds more than 96 calls or a port accepts fewer than 0.089 calls a cycle. The packet ports fell just short of their rate, and their queues reached 186 calls in 200,000-cycle runs. The deficit is smaller than a first estimate of 0.059 calls a cycle gave, and we did not trace why. One likely reason is that the sequencer ports spend much of the time at their limit of 16 outstanding calls and then offer nothing.

## Fix

- Each pipeline has a park register for one sequencer call. A sequencer call that is not granted while a call waits behind it moves there, and the call behind it takes the route register. The parked call returns to the route register in a cycle in which the mix stage is empty, so packet calls go first.
- The three sequencer ports of a group are not arbitrated while one of their calls is between the select stage and the crossbar. The parked call therefore never meets a full park register, and a port's next call cannot overtake it. Packet calls never park.
- The route register loads from the mix stage or the park register, selected by the registered mix valid, so the crossbar grant drives only its enable.
- Each bank pair of the request crossbar keeps registered copies of "a holding register is full" and "the held call is for the upper bank", and the round robin gives a one-hot grant straight from the requests and the pointer. The grant is now three LUT levels from the route registers, against eight before. The crossbar's cycle behaviour is unchanged (same rate run cycle counts).

Latency is unchanged at 17 cycles for a four-way hash miss and 20 for a four-level walk (`r1_latency`).

## Results

Simulation runs use the committed bank controller and trie walker (commit c207835), with only the two changed files swapped, so the before and after columns differ in nothing else.

```
build/f2/cmp_base/asic/Vmap_engine packet_priority 1 20000
build/f2/cmp_base/asic/Vmap_engine packet_priority S 200000
build/f2/cmp_base/asic/Vmap_engine rate_uniform 1 1000000
build/f2/cmp_base/asic/Vmap_engine rate_hotkey 1 1000000
```

`S` is 1, 2 and 3.

The same commands were run on `build/f2/cmp_new`.

| Run | Before | After |
|---|---|---|
| `packet_priority` 20,000, worst backlog over four ports | 36 calls | 2 calls |
| `packet_priority` 20,000, lowest packet port rate | 0.0882 | 0.0893 |
| `packet_priority` 200,000, worst backlog, three seeds | 186 calls | 2 calls |
| `packet_priority` 200,000, lowest packet port rate, three seeds | 0.0884 | 0.0893 |
| `packet_priority`, sequencer ports together | 0.246 calls a cycle | 0.246 calls a cycle |
| `rate_uniform`, 1,000,000 calls | 2.569 | 2.480 |
| `rate_hotkey`, 1,000,000 calls | 1.869 | 1.869 |

The uniform rate drops by 3.5 % because a pipeline now admits one sequencer call every fourth cycle at most. Both rates stay far above their targets of 0.9 and 0.5.

Two planted faults were run once each under `build/f2/` to show that the new simulation checks fire. With the sequencer gate removed, the pipeline reports a call parked over a full park register in `packet_priority` and `mixed`. With the pair's bank flag stuck at the lower bank, the crossbar reports that its flags differ from the holding registers in both tests.

## Area and timing

Units alone (`synth_ecp5 -nowidelut`, commands as in the engine's out-of-context run record):

| Unit | Before | After |
|---|---|---|
| hash_pipeline LUT4, each of four | 934 | 1,257 |
| hash_pipeline TRELLIS_FF, each of four | 1,741 | 2,050 |
| request_crossbar LUT4 | 1,435 | 1,413 |
| request_crossbar TRELLIS_FF | 7,352 | 7,368 |

Most of the added LUTs are the two-way multiplexer in front of each route register.

The four pipelines and the request crossbar were placed together out of context at 66.7 MHz, with the bank ready signals registered in the wrapper (`build/f2/ooc/pipes_ooc_top.sv`, not committed):

```
yosys -p "read_slang -DFPGA_MACROS -DSYNTHESIS --top pipes_ooc_top rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/engine/hash_pipeline.sv rtl/engine/request_crossbar.sv pipes_ooc_top.sv; synth_ecp5 -nowidelut -top pipes_ooc_top -json top.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json top.json --freq 66.7 --seed N --report report.json --log pnr.log
```

| Wrapper of four pipelines and the request crossbar | Before | After |
|---|---|---|
| TRELLIS_COMB | 5,471 | 6,711 |
| TRELLIS_FF | 14,304 | 15,576 |
| Fmax, seed 1 | 66.47 MHz | 63.21 MHz |
| Fmax, seed 2 | 67.90 MHz | 62.67 MHz |

The round robin no longer dominates the worst path. It now runs from a route register through the three-level grant and the pipeline's stage control to the enable of another pipeline's route register, and 14.0 of its 15.8 ns are routing:

```
Info: clk-to-q 0.40 0.40 Source group[0].pipeline.route_call_TRELLIS_FF_Q_40.Q
Info: logic 0.18 3.61 Source request_switch.grant_LUT4_Z_14.F
Info: logic 0.18 11.00 Source group[1].pipeline.route_load_LUT4_Z.F
Info: routing 4.82 15.82 Net group[1].pipeline.route_load (18,23) -> (98,52)
Info: setup 0.00 15.82 Source group[1].pipeline.route_call_TRELLIS_FF_Q_47.CE
```

The last net fans out to the 305 enables of a route register spread over the die by the wrapper's port count. An intermediate version that selected the route register's source with the grant itself reached 56.23 MHz with the old crossbar and 61.32 MHz with the new one (seed 1).

## Not checked

- The timing loss is not recovered. The stage enables of each pipeline still follow the crossbar grant in the same cycle, and taking the grant out of them would need a register stage or a second output slot per pipeline.
- The full engine was not placed and routed, and hold timing was not checked.
- The bank controller was being reworked during these runs. The make targets were run on the working tree at the end, and their hot-key rate differs from the table above for that reason.
