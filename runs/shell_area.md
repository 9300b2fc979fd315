# Shell area: register read data and packet port counters

We cut the host bridge and the packet ports, the two shell units that the image could still give up without a change of registers or behaviour seen by the host.

## Register read data

Every register-bus slave now drives `bus_rdata` to zero in every cycle without `bus_ack`, so the bridge ORs the read data of all nineteen slaves instead of selecting it by `*_sel`. The engine register block, the sequencers, the packet ports, the trace store, the shell status block and both testbench stand-ins (`tb_bus_slave` and the engine stand-in in `host_bridge_tb`) follow the rule. A simulation-only check in `host_bridge` stops the run when a slave shows read data without its acknowledge. With the old `tb_bus_slave`, which holds its data after the acknowledge, the host testbench stops at once:

```
FATAL: rtl/shell/host_bridge.sv:157: host_bridge: sequencer 3 read data 10030001 without acknowledge
```

In the trace store and the packet port we kept the asynchronous reset on `bus_rdata`. Without it the clear was meant to fall on the flop's synchronous reset, but synthesis gave 18 LUT4 more in the trace store and 13 more in the packet port than with it.

The same change for the host results was not made. Calls to different sequencers are pipelined, so several ports can hold a result at once and a plain OR would mix them. Zeroing the results inside each sequencer also costs 59 LUT4 a port (840 to 899 LUT4, measured on a copy), 708 in all, against a smaller saving in the bridge. The bridge keeps its one-hot select of the head entry's port, and the reasoning is in the host bridge specification.

## Packet port counters

The ten 32-bit event counters were flops with one 32-bit adder each. They now sit in a 16-word LUT RAM with a single adder. Each cycle one counter with a pending step is read, its step added and the word written back. Receive events keep their Gray counts across the crossing, and `event_last` of an event moves only when its counter is updated, so nothing is lost while a step waits. Calls issued collect in a five-bit count and clock losses in a flag. Calls are served last, because they can come every cycle, while each receive event repeats at most once a frame.

- A bus read of a counter takes the RAM's only read port for its cycle and the update waits one cycle.
- A clear (COUNTER_CLEAR or the device reset) sets a ten-bit mask that reads the counters as zero until their next update, and drops the steps still pending. The register counters did the same with the step of the clear's own cycle.
- A count reaches its register one or two cycles later than before when several counters step together. No test depends on that.

## Figures

Each unit was synthesized alone with `read_slang -DFPGA_MACROS` and `synth_ecp5 -nowidelut` (script `build/shell_area/synth_units.sh`, the same commands as `make host-synth`, `make unit-synth` and `seq-synth`). Logic cells are LUT4 plus two per CCU2C.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | Logic cells | Count | Image change |
|---|---|---|---|---|---|---|---|
| host_bridge before | 1,964 | 100 | 7 | 976 | 2,164 | 1 | |
| host_bridge after | 1,748 | 100 | 7 | 976 | 1,948 | 1 | -216 |
| packet_port before | 1,275 | 263 | 16 | 1,592 | 1,801 | 4 | |
| packet_port after | 1,155 | 122 | 24 | 1,288 | 1,399 | 4 | -1,608 |
| port_sequencer before | 840 | 97 | 1 | 915 | 1,034 | 12 | |
| port_sequencer after | 833 | 97 | 1 | 915 | 1,027 | 12 | -84 |
| trace_store before | 1,819 | 231 | 112 | 1,937 | 2,281 | 1 | |
| trace_store after | 1,828 | 231 | 112 | 1,937 | 2,290 | 1 | +9 |
| shell_status before | 177 | 68 | 0 | 228 | 313 | 1 | |
| shell_status after | 184 | 68 | 0 | 228 | 320 | 1 | +7 |

The net change is about 1,890 logic cells, and each packet port also loses 304 flip-flops for 8 more DPR16X4. The packet ports alone give 85 % of it.

The bridge was also placed and routed out of context (`make build/shell_area/host/pnr_host_bridge.log HOST_BUILD=build/shell_area/host`, seed 1).

```
Info:     Total LUT4s:      1990/83640     2%
Info: Max frequency for clock 'clk_usb': 92.53 MHz (PASS at 60.00 MHz)
Info: Max frequency for clock 'clk_eng': 99.92 MHz (PASS at 66.70 MHz)
```

This is 2,206 before and 1,990 after, still about 490 over the 1,500 budget.

## Checks

All of these passed on the final sources, each with its own build folder under `build/shell_area/`.

| Command | Result |
|---|---|
| `make host-test` | 135 checks, no failure, trace store testbench passes |
| `make host-test-verilator` | both testbenches pass |
| `make unit-test` | FIFO pairs and packet port pass (330 calls, 330 traces, counters as expected) |
| `make seq-test` | lint, synthesis, six simulations and five planted faults pass |
| `make engine-test` | every CI run and both start-state comparisons pass |
| `make top-test` | 13 passed, 0 failed |

We did not measure the engine register block alone, because its synthesis outside the engine failed to elaborate, and we did not place and route the packet port or the whole image. The packet port unit testbench never writes COUNTER_CLEAR, so the clear path of the counter RAM is covered only by the device reset at the start of each run.
