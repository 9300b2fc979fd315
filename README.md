# buriram-ebpf

A pre-silicon prototype of an eBPF map engine on the LFE5U-85F (speed grade 8,
CABGA381). The engine serves hash, array and LPM-trie map calls from sixteen
request ports at 50 MHz and is written in ASIC style, with SRAM macros, clock
gates and a clock divider instantiated through wrappers that map to block RAM
and clock enables on the FPGA. An FPGA shell feeds it real traffic from four
RGMII ports, drives twelve host-programmed sequencers, streams a trace of every
packet-path call into a 32-bit SDR SDRAM and talks to a host over an FT232H
synchronous FIFO.

## Layout

| Path | Contents |
|---|---|
| `rtl/engine/` | the engine: `engine_pkg`, request ports, hash pipelines, crossbars, bank controllers, LPM walkers, reorder buffers, register block |
| `rtl/lib/` | SRAM, clock-gate and divider wrappers (ASIC model, and FPGA side under `FPGA_MACROS`) |
| `rtl/shell/`, `rtl/top.sv` | packet ports, sequencers, host bridge, trace store, clock-crossing library, PLL, shell status |
| `constraints/top.lpf` | pins, I/O standards and clocks |
| `model/` | C++ reference model, trie builder, sequencer model; Murphi protocol models in `model/murphi/` |
| `tb/`, `tests/` | testbenches, unit tests, test cases and the planted-bug table |
| `flow/`, `verif/` | synthesis, place and route, reports, pin check, planted bugs |
| `doc/` | specification, interfaces, design review, pin plan, clock and reset plan, floorplan |
| `runs/` | short records of the runs that decided something |

## Building and testing

The tools are those of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, Verilator 5.046, Icarus Verilog 13, g++ 12 and Python 3.
`build/` holds every product and is not committed.

| Command | What it runs |
|---|---|
| `bash .ci/run` | the CI set below, ending with `N passed, N failed` |
| `make ci` | lint, the check of the elaborated image for unknown constants, pin check, documents, model tests, engine tests, unit tests, host and trace tests, sequencer tests, top-level tests, four-state run, synthesis and pack, planted bugs, the checks of the place-and-route report on small blocks |
| `make engine-rates` | full-length engine rate runs (1,000,000 calls each) |
| `make engine-equiv` | ASIC against FPGA wrapper sides, cycle for cycle |
| `make coverage` | line coverage of the RTL over the CI simulations |
| `make top-full` | longer top-level runs |
| `make model` | Murphi protocol models (needs Debian's `rumur`, which `make deps` installs) |
| `make netlist-smoke` | the top-level smoke test on the synthesized netlist through the pins (about 25 minutes, outside CI) |
| `make tx-equiv`, `make tx-ooc` | the transmitter against an earlier revision, and alone at 166 MHz |
| `make pnr SEED=n`, `make pnr-all` | place and route of the whole image on one or four seeds (router1, at most four hours a seed) |
| `make full` | every full-size result from committed files |

The test command for CI is `bash .ci/run`.

## Status

The RTL figures below come from commit 2da8496 (the engine RTL is the same
as at 0894df1) unless a row names another run. The full-size place-and-route
records are `runs/first_pnr.md` and `runs/second_pnr.md`.

### Targets of the requirements

| Target | Measured | Run | Met |
|---|---|---|---|
| Uniform hash keys, 30 % atomics, at least 0.9 calls a cycle | 2.472 calls a cycle | `make engine-rates` (1,000,000 calls) at 7bdd890 | yes, in simulation |
| A quarter of all calls on one key, at least 0.5 calls a cycle | 1.845 calls a cycle | `make engine-rates` (1,000,000 calls) at 7bdd890 | yes, in simulation |
| Uncontended lookup within 24 cycles | hash miss 15, four-level LPM 18 cycles from acceptance (16 and 19 from the first offer) | `make engine-test` (R1) at 7bdd890 | yes, in simulation |
| Results in issue order, bit for bit against the model | no mismatch in the engine runs and 17 top-level runs | `make engine-test`, `make top-test` in the CI run at 8c5c15e | yes, in simulation |
| No frame dropped at minimum size | 1.488 Mframe/s a port on four ports, senders 100 ppm fast, no bridge drop | `make top-test` | yes, in simulation |
| About 55,000 LUTs and 142 block RAMs | 55,262 LUTs and 174 block RAMs | `make synth` | no, see the known issues |
| Closed at full size on the device, every clock met | routed on seed 4 at 67 % of the logic cells: clk_eng 55.24 MHz (50), clk_sdram 94.79 (100), clk_tx 112.32 (125), receive and USB clocks met, no hold violation, every crossing inside its bound; seeds 1 to 3 did not finish routing | place and route of commit 2da8496 with the options of `flow/pnr.sh`, seed 4, `runs/second_pnr.md` | no |
| Line coverage of at least 90 % | 98.0 % (2,582 of 2,634 lines) | `make coverage` | yes |

### What has run

- Lint of the whole design in Verilator (`-Wall`) and Icarus 13, and
  elaboration in Yosys `read_slang` (`make lint`).
- The reference model's 30 unit tests, written from the specification
  (`make model-test`).
- The engine testbench: random traffic on all sixteen ports with random
  back-pressure, commit-order replay after the acceptance-order checks, and
  the directed tests R1, R3, R6, R7, bucket full, engine reset,
  `packet_priority` and `reader_wait` (`make engine-test`); the wrapper
  equivalence of the ASIC and FPGA sides (`make engine-equiv`).
- Unit tests of the async FIFO and a packet port, the host bridge and trace
  store, and a sequencer with and without host mode (`make unit-test
  host-test seq-test`).
- The top-level testbench through the pins, and a four-state Icarus run
  after reset (`make top-test top-xcheck`).
- Both Murphi models with every rule on and each rule switched off
  (`make model`, seven minutes at commit 9928b18).
- Line coverage over the CI simulations (`make coverage`, 98.0 % at
  2da8496, `doc/spec/verification.rst`).
- Synthesis of the whole image and packing for the device (`make synth pack`).
- Out-of-context timing at 66.7 MHz of each bank, a hash pipeline, the four
  pipelines with the request crossbar, a sequencer with and without host
  mode and the host bridge (`runs/bank_area.md`, `runs/hash_area.md`,
  `runs/sequencer_area.md`, `runs/shell_area.md`), and of the whole engine
  with its block RAMs floorplanned (`runs/engine_ooc.md`).
- Placement of the whole image on four seeds, routing by router1 and
  router2, and a routed image on seed 4 with its timing report and packed
  bitstream (`runs/second_pnr.md`).
- The planted-bug table (`make planted-bugs`, `tests/cases/planted_bugs.tsv`):
  a pin constraint, the async FIFO's reset handshake and the hash
  pipeline's arbitration are each caught by the check named in their row.
  A fault drawn into the reorder buffer's release pointer is equivalent
  (the pointer then steps the other way) and stays listed.
- `bash .ci/run` in a fresh clone with an empty HOME at commit 8c5c15e:
  120 passed, 0 failed, in 10 minutes on this machine.

### Resources

From `make synth` at commit 2da8496 (Yosys `synth_ecp5 -nowidelut`). LUT
counts a carry cell as two LUTs and a distributed RAM as six, as the packer
does. The split by unit follows the names of the cells' output nets, and
cells at a unit's edge can carry a neighbour's name, so a unit's figure moves
by up to several hundred LUTs between runs of unchanged RTL. The total and
the figures of units synthesized alone are the reliable ones.

| Unit | LUT | Budget | FF | Block RAM | Budget |
|---|---|---|---|---|---|
| Bank controllers (8) with both LPM walkers | 21,301 | 17,600 + 3,000 | 8,734 | 120 | 96 |
| Rest of the engine | 14,490 | 12,600 | 12,913 | 8 | 8 |
| Packet ports (4) | 6,042 | 8,800 | 5,005 | 16 | 16 |
| Sequencers (12) | 8,672 | 8,400 | 7,317 | 12 | 12 |
| Trace store | 2,943 | 3,000 | 1,908 | 16 | 16 |
| Host bridge | 1,226 | 1,500 | 997 | 2 | 2 |
| Top and shell status | 588 | | 488 | 0 | |
| Total | 55,262 | 55,000 | 37,362 | 174 | 150 |

After packing the image takes 56,484 of 83,640 logic cells (67 %), 37,242
flip-flops (44 %), 174 of 208 block RAMs and all 134 pins. The 24 block RAMs
over the plan hold the banks' output queues, which were moved out of LUT RAM
to save logic.

## Known issues

Each item is a missed target, a part not built, a check not run, or a
weakness found by a test, a model or by reading. The reason is given with
each.

### Closure and size

- The image is not closed. At commit 2da8496 it routed on seed 4 (static
  placer, router1, 5,690 s of routing) and its bitstream packs, but clk_tx
  reaches 112.32 MHz against 125 and clk_sdram 94.79 against 100
  (`runs/second_pnr.md`). Their worst paths are the transmit generator's
  phase count and the trace store's full flag into its write FIFO's flush
  request. Seeds 1 to 3 had 68,000 to 98,000 arcs unrouted after about two
  hours and were stopped, and router2 stalls on every seed, so the release
  rule (the committed seed and one of three others) is not met.
  `flow/seed.txt` is now 4, the seed that routed.
- The engine clock meets 50 MHz at 55.24 MHz, short of the one-third margin
  that the unit goal (66.7 MHz) keeps. Its worst path is the return
  crossbar's lane arbitration, from one bank's return queue through the
  round-robin and the pop to another bank's queue. Placed alone, the engine
  reaches 55.14 MHz, and 61.49 MHz with `flow/floorplan.py`, which fixes
  each bank's block RAMs to a run of sites and halves the unrouted arcs of
  the whole image after 98 minutes. The script is not yet part of
  `flow/pnr.sh`. The return queues now sit beside the lanes behind a
  credit-paced stage register, and the wide selects and load enables of the
  crossbars and pipelines run on copies of their state flops, none above 69
  loads apart from a pipeline's descriptor select (160). The full image has
  not been placed with this change. Placed alone, the engine now misses
  66.7 MHz at 52.19 and 53.44 MHz (seeds 1 and 2), against 56.95 MHz on
  seed 1 before the change, and on all of these runs its worst path is bank
  7's acceptance logic, which the placer splits between the bank's RAM row
  and an area 40 rows away (`runs/engine_ooc.md`).
- The return queues and the select copies add about 3,800 LUT4 and 3,350
  flip-flops to the engine (`runs/engine_ooc.md`). The image figures above
  were taken before them.
- Routing congestion sits around the trace store and along RAM row 46
  around banks 2 and 3, and the wide selects of the crossbars are the most
  congested nets.
- The image is 262 LUTs over the requirement's size of about 55,000 LUTs
  and 32 block RAMs over its 142. The banks with their walkers are 21,301
  against 20,600 (bank 1 alone is 2,524 against about 2,200, held by the two
  key copies and the execute copy of its call table), the sequencers 8,672
  against 8,400 and the four hash pipelines about 5,320 logic cells against
  3,600. About 840 cells of each pipeline are the port select and the route
  and park select that the caller contract needs, so the rest of the engine
  is 14,490 against its 12,600.
- Bank 0 meets 66.7 MHz out of context on seed 1 by 2.4 % (68.30 MHz at
  commit eb6f662).
- The four-seed release runs and the netlist smoke test have not run, and
  the bitstream was not loaded on a board.

### Engine

- The key hash depends on the key only through two 32-bit XOR folds, so
  structured key sets can collide (the all-ones key hashes like the all-zeros
  key). The model shares the hash, so results still match.
- Packet ports win arbitration at their pipeline without a bound on the
  sequencers' wait. With a packet port offering every cycle into a saturated
  bank, its three sequencer ports saw no ready for 6,000 cycles. At line
  rate a packet port offers 0.09 calls a cycle, which the tests keep to.
- The engine test of node reuse without a fence does not fail on the RTL,
  because a walk reads its next level at once and the reused node is written
  at least a round trip after the unlink. The R3 hazard is shown in the
  Murphi model only.
- Pairing banks in the request crossbar lets a call held for one bank of a
  pair block the other. The rate runs fell from 2.80 to 2.57 calls a cycle
  (uniform) and from 2.03 to 1.87 (hot key), still far above the targets.
- An array write enables only the SRAM macro of its lane. This relies on the
  chain rules, which keep every other write away from the word between its
  read and its write. No test can make that case, so it rests on the
  argument in `doc/spec/bank.rst`.
- The spare bits of a hash entry are written as zero, and a hash write copies
  them from the first word read. No call returns them, so no test can tell
  this from keeping them. A new writer of bank words must revisit it.
- The FPGA side of the wrapper equivalence test runs on behavioural models
  of DP16KD and PDPW16KD written for the testbench, because Yosys ships
  both only as black boxes. The slice multiplexer wrappers (`mux4`,
  `mux4_masked`, `mux8`, `mux16`) are checked by that test and by placement
  alone, not on a routed image.

### Shell

- Only sequencer 0 (request port 4) has host mode, and the host bridge
  answers a host call to any other port with reason 5. One port is enough to
  build the LPM tries, but host calls can no longer run on several ports at
  once, and after a timed-out host call the response of the next one waits
  until the late result has been dropped. After an engine reset the host
  must put sequencer 0 back into host mode (review row E2, tested by
  `host_engine_reset`).
- The SDRAM interface timing budget rests on assumed device, board and I/O
  figures, with 0.65 ns of margin, and is not checked against a routed
  design.
- The IDDRX1F and ODDRX1F edge order, the FT232H protocol details (the
  SIWU# pulse in particular) and the PLL fine-phase direction are taken from
  our reading of the documentation and were not checked on hardware or a
  vendor model.
- The trace store drops (and counts) records when four records a cycle
  arrive for more than about 20 cycles, as after an engine reset when the
  bridges empty. A 100-cycle burst stored 163 and dropped 237.
- The sequencer signature folds each 67-bit result to 32 bits before the
  signature register, so some two-bit errors within one result cancel.
- A sequencer issues at most one generated call every four cycles, and its
  rate credit is capped at 256, so the issue period is ceil(256 / RATE)
  cycles: RATE 51 gives 42.7 calls per 256 cycles rather than 51 (review
  row C3).
- A host call waits four cycles for its handshake, since sequencer 0 loads
  the key a word a cycle. It relies on the bridge holding the call stable
  while its valid is high, which `host_command` does.
- Parking a blocked sequencer call in each hash pipeline lets one sequencer
  call per pipeline be in flight, which caps the twelve sequencers at one
  call a cycle in all and cost 3.5 % of the uniform rate.
- The crossing check uses the worst routed path of each clock pair. It does
  not check that every synchronizer's first flop is fed by a register.
- `make pack` straight after `make synth` once failed to parse
  `build/synth/top.json` ("unexpected end of input"). A second run passed
  and the failure was not seen again.

### Verification

- At commit 2cbd85d `make top-test` stops at 18 ns, because the return
  crossbar's simulation check that its head copies agree with the queue
  runs before the first reset, and the top-level testbench starts every
  flop at zero. With the check held off for the first 10 us (a copy of the
  RTL) all 28 top-level runs pass.
- The top-level testbench decodes the transmit frames only in `transmit`
  and `transmit_reset` (`reset_tx` counts them) and does not test a launch
  that meets a frame on the line. Only the tests that use the engine probe
  read the trace window and replay the engine's commit events. The others
  are exact because no two ports write one entry.
- `rx_reset_end` times the receive reset from the host link against a
  measured latency, so where inside a receive cycle it lands is not
  controlled. `readout_flush` holds the trace readout stream through a
  probe (`tb/top/readout_probe.sv`), as the host-call tests hold port 4
  results, because no host traffic keeps the readout back for 1.1 ms.
- The Murphi message model holds one hash call per port (two ran past five
  minutes), merges execute and write-back, and reads two trie levels. The
  pipeline model has no liveness property, because rumur's liveness check
  did not finish in five minutes even at three slots.
- The pipeline model has no park-new state and no entry compare in the
  accept cycle, which the bank's fourth area round added, so it models the
  chains as they were before that round.
- The pipeline model's reader serves calls in queue order and frees a slot
  at the end of write-back, while the RTL picks the oldest waiting call and
  frees the slot at execute. Both are allowed, but the model does not check
  the RTL's choice.
- The host-call tests (`host_port_rule`, `sequencer_no_host`,
  `host_pipeline`, `host_late_result`) hold port 4's results through a
  testbench probe (`tb/top/host_probe.sv`), because from the pins alone port
  4 answers too fast to show the ordering of error responses, and a
  65,536-cycle hold is out of reach. The engine's own limit of 16
  outstanding calls is hidden at port 4 behind the bridge's 16-entry queue,
  the response-order check of `host_pipeline` has not been seen to fail on a
  fault of its own, and that a host call never opens the clock gate of
  sequencers 1 to 11 cannot be seen at the top level.
- The engine test `descriptor_window` fails and is left out of the CI set.
  It writes a descriptor while a call of the map is offered, which the
  interface allowed until review row E3 and now forbids, because the
  pipeline reads the descriptor when it selects the call. It stays as the
  record of that case.
- The lines that no test runs are listed in `doc/spec/verification.rst`:
  the transmit generator's field insertion and frame count, a few registers
  that are never read, and some error paths of the host framing.
