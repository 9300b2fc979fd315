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
| `make ci` | lint, pin check, documents, model tests, engine tests, unit tests, host and trace tests, sequencer tests, top-level tests, four-state run, synthesis and pack, planted bugs |
| `make engine-rates` | full-length engine rate runs (1,000,000 calls each) |
| `make engine-equiv` | ASIC against FPGA wrapper sides, cycle for cycle |
| `make top-full` | longer top-level runs |
| `make model` | Murphi protocol models (needs Debian's `rumur`) |
| `make pnr SEED=n`, `make pnr-all` | place and route of the whole image on one or four seeds |
| `make full` | every full-size result from committed files |

The test command for CI is `bash .ci/run`.

## Status

Figures below come from commit `403e63f` unless a row names another run.
The full-size place-and-route record is in `runs/first_pnr.md`.

### Targets of the requirements

| Target | Measured | Run | Met |
|---|---|---|---|
| Uniform hash keys, 30 % atomics, at least 0.9 calls a cycle | 2.480 calls a cycle | `make engine-rates` (1,000,000 calls) | yes, in simulation |
| A quarter of all calls on one key, at least 0.5 calls a cycle | 1.846 calls a cycle | `make engine-rates` (1,000,000 calls) | yes, in simulation |
| Uncontended lookup within 24 cycles | hash miss 17, four-level LPM 20 | `make engine-test` (R1) | yes, in simulation |
| Results in issue order, bit for bit against the model | no mismatch in 22 engine runs and 13 top-level runs at commit ad38e6c | `make engine-test`, `make top-test` | yes, in simulation |
| No frame dropped at minimum size | 1.488 Mframe/s a port on four ports, senders 100 ppm fast, no bridge drop | `make top-test`, `make top-full` (2,000 frames a port) | yes, in simulation |
| Closed at full size on the device, every clock met | the image packs at 87 % of the logic cells, but no placement finished | `make pnr SEED=1`, `runs/first_pnr.md` | no |

### What has run

- Lint of the whole design in Verilator (`-Wall`) and Icarus 13, and
  elaboration in Yosys `read_slang` (`make lint`).
- The reference model's 30 unit tests, written from the specification
  (`make model-test`).
- The engine testbench: random traffic on all sixteen ports with random
  back-pressure, commit-order replay after the acceptance-order checks, and
  the directed tests R1, R3, R6, R7, bucket full, engine reset,
  `packet_priority` and `reader_wait` (`make engine-test`); the wrapper equivalence of the ASIC and FPGA sides
  (`make engine-equiv`).
- Unit tests of the async FIFO and a packet port, the host bridge and trace
  store, and a sequencer (`make unit-test host-test seq-test`).
- The top-level testbench through the pins, and a four-state Icarus run
  after reset (`make top-test top-xcheck`).
- Both Murphi models with every rule on and each rule switched off
  (`make model`, about six minutes).
- Synthesis of the whole image and packing for the device (`make synth pack`).
- Out-of-context timing at 66.7 MHz of a bank (`runs/bank_ooc.md`), the
  crossbars with the reorder buffers and a hash pipeline
  (`runs/engine_ooc.md`) and a sequencer (`runs/sequencer_area.md`).
- The planted-bug table (`make planted-bugs`, `tests/cases/planted_bugs.tsv`):
  a pin constraint, the async FIFO's reset handshake and the hash
  pipeline's arbitration are each caught by the check named in their row.
  A fault drawn into the reorder buffer's release pointer is equivalent
  (the pointer then steps the other way) and stays listed.
- `bash .ci/run` in a fresh clone with an empty HOME at commit ad38e6c:
  101 passed, 0 failed, in about nine minutes on this machine.

### Resources

From `make synth` and `make pack` at commit 403e63f (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--pack-only`). Logic counts a carry cell as two
LUTs and a distributed RAM as six, as the packer does.

| Unit | LUT | Budget | FF | Block RAM | Budget |
|---|---|---|---|---|---|
| Bank controllers (8) | 35,369 | 17,600 | 18,202 | 120 | 96 |
| Rest of the engine | 12,017 | 15,600 | 22,757 | 8 | 8 |
| Packet ports (4) | 6,055 | 8,800 | 5,014 | 16 | 16 |
| Sequencers (12) | 12,628 | 8,400 | 11,380 | 12 | 12 |
| Trace store | 3,002 | 3,000 | 1,925 | 16 | 16 |
| Host bridge | 2,420 | 1,500 | 1,551 | 2 | 2 |
| Top and shell status | 557 | | 464 | 0 | |
| Total | 72,048 | 55,000 | 61,293 | 174 | 150 |

After packing the image takes 73,462 of 83,640 logic cells (87 %), 61,173
flip-flops (73 %), 174 of 208 block RAMs and all 134 pins. The 24 block RAMs
over the plan hold the banks' output queues, which were moved out of LUT RAM
to save logic.

## Known issues

Each item is a missed target, a part not built, a check not run, or a
weakness found by a test, a model or by reading. The reason is given with
each.

### Closure and size

- The image is not closed. It synthesizes and packs at 87 % of the logic
  cells and 73 % of the flip-flops, but no placement of it finished: the
  static placer stays in strict legalization and the default placer with a
  limit of 10,000 attempts a cell finds no site for a flop of the request
  crossbar's holding registers (`runs/first_pnr.md`). A copy with stand-in
  sequencers at 72 % failed the same way on the hash pipeline's port select
  registers. Both are the OR-merge structures that replaced wide selects to
  save area. They put about 5,800 more flops into the engine's front end,
  which already copies each call through several register stages, and the
  legalizer finds no free flop sites near them. They need a design with far
  fewer flops, and the image needs to come down to about 75 % of the logic
  cells. So no clock has a routed Fmax,
  hold and the crossing bounds are unchecked on the routed design, and no
  bitstream exists.
- The image is well over the requirement's size of about 55,000 LUTs. The
  banks are about 4,600 logic cells each (bank 0 with its walker about
  5,300) against 2,200, mostly in the capture compares, the follower and
  call-table read ports and the walker. The sequencers are about 1,030 each
  against 700, and the host bridge about 1,950 against 1,500, mostly its
  host-result select.
- Bank 0 meets 66.7 MHz out of context by as little as 0.01 ns on one of
  four seeds, and the four hash pipelines placed together with the request
  crossbar reach 66.47 MHz against the 66.7 MHz unit goal.
- The four-seed release runs, line coverage, the netlist smoke test and the
  bitstream of a routed image have not run, because no image has routed.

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
- The FPGA side of the wrapper equivalence test runs on behavioural models
  of DP16KD and PDPW16KD written for the testbench, because Yosys ships
  both only as black boxes.

### Shell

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
- The readout FIFO is not flushed between trace readouts, so a timed-out
  readout leaves words for the next one.
- The sequencer signature folds each 67-bit result to 32 bits before the
  signature register, so some two-bit errors within one result cancel.
- A sequencer issues at most one generated call every four cycles, and its
  rate credit is capped at 256, so the issue period is ceil(256 / RATE)
  cycles: RATE 51 gives 42.7 calls per 256 cycles rather than 51 (review
  row C3).
- Parking a blocked sequencer call in each hash pipeline lets one sequencer
  call per pipeline be in flight, which caps the twelve sequencers at one
  call a cycle in all and cost 3.5 % of the uniform rate.
- In a packet port, a receive reset asserted while the clock runs can meet a
  bridge write asynchronously, and a reset in a frame's last cycle can count
  that frame as partial.
- The crossing check uses the worst routed path of each clock pair. It does
  not check that every synchronizer's first flop is fed by a register.

### Verification

- The top-level testbench counts the transmit pins' activity but does not
  decode the frames, does not read the trace window, and does not replay the
  engine's commit events (results are exact there because no two ports write
  one entry).
- The Murphi message model holds one hash call per port (two ran past five
  minutes), merges execute and write-back, and reads two trie levels. The
  pipeline model has no liveness property, because rumur's liveness check
  did not finish in five minutes even at three slots.
- The pipeline model's reader serves calls in queue order and frees a slot
  at the end of write-back, while the RTL picks the oldest waiting call and
  frees the slot at execute. Both are allowed, but the model does not check
  the RTL's choice.
- No line coverage has been measured.
