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

## Host bridge with one host-mode port

Only sequencer 0 keeps host mode now (see `runs/sequencer_area.md`, fourth round), so the bridge carries host calls for request port 4 alone. The executor answers a host call to any other port with reason 5 (bad argument) before it raises `host_call_valid`. With one port the bridge lost:

- the one-hot select of the head entry's port over twelve results of 67 bits,
- the twelve five-bit late-result counts, now one,
- the port field of the order queue, which keeps only the tag of each call.

Commands, run at commit e703a01 against commit 1703409 before:

```
make host-synth
make host-pnr
make synth
make host-test
make host-test-verilator
```

`make host-pnr` now places `clk_usb` at 80 MHz instead of 60 MHz, so the USB side keeps a third of margin out of context, as the engine side does at 66.7 MHz.

### Results

| Figure | Before | After |
|---|---|---|
| LUT4 (`make host-synth`) | 1,849 | 1,174 |
| CCU2C | 136 | 100 |
| TRELLIS_DPR16X4 | 7 | 4 |
| TRELLIS_FF | 1,036 | 970 |
| LUT4 + 2 x CCU2C + 6 x DPR16X4 | 2,163 | 1,398 |
| `host bridge` in the whole image (`make synth`) | 2,530 | 1,268 |

The bridge is now inside its budget of 1,500 on both counts. The image figure was above the bridge alone before and is below it after. The report assigns each cell to a unit by the name of its output net, and logic at the bridge's inputs (the read-data OR, the host call and result wires) can be merged with the slaves' logic in the image, but we did not trace which cells moved.

### Checks

`make host-test` passes with 146 checks, and so does `make host-test-verilator`. The testbench now drives one call port for port 4, which answers in issue order after 10 to 87 cycles. It sends host calls to ports 5 and 15 between the calls to port 4 and expects reason 5 for each, with no call offered to the port. With the earlier port test (4 to 15) in a copy of `host_command` under `build/host_bad`, the run fails:

```
FAIL: call to port 5: code 83 tag 7a, expected e0 7a (payload 00 09)
FAIL: call to port 15: code 83 tag 7b, expected e0 7b (payload 00 09)
FAIL: refused calls never reach the port
host_bridge_tb: 146 checks, 5 failures, 1 frames failed their check byte, 62 send-immediate pulses
```

The stand-in port first moved its queue by blocking updates. That passed in Icarus but failed every call result under Verilator, because the bridge sampled the next entry's result when the stand-in's block ran first. The queue now moves by nonblocking updates.

Two cases of the earlier testbench could not be kept as they were. Calls pipelined to twelve ports with different latencies are now calls to one port with a latency drawn per call. The case of a port that never answers followed by a call to another port is now followed by a register read, because a later call to the same port would have its result dropped as the late result of the first.

### Response writer and receive count

Two smaller cuts followed. The response writer kept code, tag, length and a 72-bit payload in separate registers and picked each byte with a twelve-way select. It now loads header and payload into one 104-bit register and shifts it down a byte for each byte sent, so the response symbol is the register's low byte. The framer's receive count had 17 bits, but it is loaded only with lengths up to 64, so it now has 7.

| Step | LUT4 | CCU2C | FF | LUT4 + 2 x CCU2C + 6 x DPR16X4 |
|---|---|---|---|---|
| one host port (commit e703a01) | 1,174 | 100 | 970 | 1,398 |
| writer as a shift register | 1,139 | 100 | 970 | 1,363 |
| seven-bit receive count | 1,129 | 95 | 960 | 1,343 |

`make host-pnr` on the last step gives

```
Info:     Total LUT4s:      1343/83640     1%
Info: 	        TRELLIS_COMB:    1417/  83640     1%
Info: Max frequency for clock 'clk_usb': 93.31 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock 'clk_eng': 99.88 MHz (PASS at 66.70 MHz)
```

Two other tries were dropped. Comparing the payload count with a six-bit last index, or with the expected length of the code, instead of with the 16-bit length less one, gave 11 and 22 LUTs more. `make host-test` (146 checks), `make host-test-verilator`, `make top-test` (13 passed) and `make top-xcheck` pass on the last step. The whole image at commit 4f273dc synthesized to 62,331 LUTs against 62,320 at commit e703a01. A change of this size is below the run-to-run movement of the image count, as the fifth round in `runs/sequencer_area.md` shows.
