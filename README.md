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
| `make ci` | lint, the check of the elaborated image for unknown constants, pin check, documents, model tests, engine tests, the engine lockstep check, unit tests, host and trace tests, sequencer tests, top-level tests, four-state runs of the RTL and of the elaborated netlist, synthesis and pack, planted bugs, the checks of the place-and-route report on small blocks |
| `make engine-rates` | full-length engine rate runs (1,000,000 calls each) |
| `make engine-equiv` | ASIC against FPGA wrapper sides, cycle for cycle |
| `make engine-lockstep`, `make engine-lockstep-new-codes` | the engine against the RTL of a reference commit (`REF`, default 48bdf20, release 2.0), every output field in every cycle, the second with codes 9 to 15 mixed in (both in CI) |
| `make alu-proof`, `make alu-proof-planted` | the SymbiYosys proof of `bank_alu` against the specification, and the same proof on six planted faults (in CI) |
| `make coverage` | line coverage of the RTL over the CI simulations |
| `make top-full` | longer top-level runs |
| `make model` | Murphi protocol models (needs Debian's `rumur`, which `make deps` installs) |
| `make netlist-smoke` | the top-level smoke test on the synthesized netlist through the pins (about 25 minutes, outside CI) |
| `make tx-equiv`, `make tx-ooc` | the transmitter against an earlier revision, and alone at 166 MHz |
| `make pnr SEED=n`, `make pnr-all` | place and route of the whole image on one or four seeds (router1, at most four hours a seed) |
| `make full` | every full-size result from committed files |
| `make netlist-xcheck` | four-state run from power-up of the design as Yosys elaborates it for synthesis, checked at the pins (in CI, about 3 minutes) |

| `make host` | the bench program `build/host/mapbench` (`doc/bench_guide.rst`) |
| `make host-prog-test`, `make host-e2e` | the bench program's unit tests, and its end-to-end scenarios through the simulation server (both in CI) |
| `make host-e2e-long` | the long check run: 100,000 minimum frames over four ports with a receive clock loss of 700 frames and an SDRAM-domain reset, checked against the model (outside CI, in `make full`) |
| `make ooc-units` | the bank, hash pipeline and request crossbar placed and routed alone at 66.7 MHz |

The test command for CI is `bash .ci/run`.

`flow/retime.sh` and `flow/ripup_globals.py` stay in the tree outside the
build and CI. They time a routed design again for the report sections that
`flow/pnr.sh` did not yet write when it was routed; they ran at 09f1632 on
the seed 4 image of 2da8496 (`runs/routed_checks.md`). A layout made by
today's `flow/pnr.sh` does not need them. The project has no ECO or other
patch of a routed design.

## Status

The bench kit (marker records, frame number source and transmit
identification, PHY management, build identification, event counters, and
the bench program `mapbench` with its simulation server and guide) is on
main, but release 3.0 is not cut. Release 2.0 remains the last release.

Six faults of the bench kit image are mended (`runs/fault_mends.md`): a stop
launch kept the field of the frame on the line, `LOSS_COUNT` counted the
flag that leaves the device reset, the trace handshake invented a transfer
after a reset of its source alone and the status copies did not follow an
SDRAM reset, a readout of the small store did not wrap, a soft reset
rippled through asynchronous clears into registers outside its reset, and
the RGMII budget had no check on the routed image. Every soft reset now
acts at a clock edge, and only the device reset and a receive clock's loss
clear flops asynchronously. The RGMII receive delay is 4 steps.

The trace handshake's request toggle and held word had their start value
only from a simulation-only initial block, so a four-state run of the
synthesized logic left every SDRAM command pin unknown from the end of the
power-up wait. They are now cleared by the device reset of their source
domain and still kept through a soft reset (37b955b), and the held copy of
`reset_stage` lost its simulation-only start value too
(`runs/handshake_device_reset.md`). `make netlist-xcheck` (in CI) runs the
design as Yosys elaborates it for synthesis, every flop starting unknown,
from power-up through a trace run and a readout, and checks the pins: it
passes at 49d6050 and fails with the RTL of 9048f62 (SDRAM commands unknown
from 201.9 us).

The image was laid out once after this mend (`make pnr-all` on the netlist
of 37b955b, `BUILD_ID` 0x380262C5, started 08:51 UTC on 2026-12-24; the
later commits change benches, documents and records only), and it does not
route within the flow's limit. It placed at 657,134 to 670,959 on the four
seeds (fedd020: 713,239 to 721,839). Every seed was stopped by the 14,400 s
limit (exit 124): seeds 4, 2 and 5 with 51,571, 46,527 and 46,153 arcs
still to route at 13,704, 13,776 and 13,638 s of routing, seed 3 with
194,801 at 13,401 s after it stalled from about 1,300 s on. RESULT FAIL on
all four; no routed check ran and no bitstream was made
(`runs/handshake_device_reset.md`).

The layout before this mend: the image was placed and routed once after the
fault mends, on the netlist of fedd020 (`make pnr-all`, started 02:27 UTC on 2026-12-24), and it does not
route within the flow's limit. Its placed wire is 713,239 to 721,839 on the
four seeds, more than at 9bfeb8a (651,739 to 692,225), and the counter
block's spread accounts for about half of the growth. Every seed was
stopped by the 14,400 s limit with 58,747 to 77,584 arcs still to route
(13,488 to 13,702 s into routing). No routed check has run on the image, no bitstream was made, and
release 3.0's aims have no figures.

The runs of the fault mends and of the handshake mend:

| Run | Commit | Result |
|---|---|---|
| `bash .ci/run`, clean clone, empty HOME | 49d6050 | 293 passed, 0 failed (with `netlist-xcheck`), about 14 min beside place and route |
| `make netlist-xcheck` | 49d6050; rtl/ of 9048f62 | pass; FAIL with the old RTL (SDRAM commands unknown from 201.9 us) |
| `make synth`, clean clone | 49d6050 | 64,491 LUT, 49,551 FF, 185 EBR, `BUILD_ID` 0x380262C5 |
| `make pnr-all` | 37b955b | FAIL: every seed stopped by the 14,400 s limit, 46,153 to 51,571 arcs left on seeds 4, 2, 5 and 194,801 on seed 3 (`runs/handshake_device_reset.md`) |
| `make engine-equiv top-xcheck top-full host-e2e-long coverage netlist-smoke`, clean clone | 49d6050 | pass but `rx_control_release` (listed); host-e2e-long 100,000 frames, 0 mismatches; coverage 99.0 % (3,229 of 3,262); netlist-smoke 99 host calls, 84 records, 12 rows |
| `bash .ci/run`, clean clone, empty HOME | fedd020 | 286 passed, 4 failed (`top-xcheck` and `host-registers`, mended in 27c528b), about 12 min |
| `bash .ci/run`, clean clone, empty HOME | 34b5843 | 290 passed, 0 failed, 11 min |
| `make reset-paths` | fedd020 | pass: no flop below a reset synchronizer has a soft reset on its asynchronous reset (a06504f: 13,319 such flops, `runs/fault_mends.md`) |
| crossing check, netlist half | fedd020 | 162 rows, 1,127 crossing inputs, 0 failures |
| `make model alu-proof alu-proof-planted synth`, clean clone | 27c528b | pass |
| `make engine-rates`, clean clone | 27c528b | 2.063 calls a cycle uniform, 1.784 with a hot key |
| `make engine-equiv`, `make top-xcheck`, clean clone | 27c528b | pass (14,941, 14,968 and 10,795 cycles identical) |
| `make top-full`, clean clone | 27c528b | every run passes but `rx_control_release` (listed below) |
| `make host-e2e-long`, clean clone | 27c528b | pass, 100,000 frames, 97,506 paired, 0 mismatches, 377 s |
| `make netlist-smoke`, clean clone | 27c528b | pass, `BUILD_ID` 0xA22FB2CC, 3 management frames |
| `make coverage` | 34b5843 (working tree) | 99.0 % of the lines (3,226 of 3,259); every line of `bank_alu`, `event_counters`, `engine_regs`, `trace_store` and `trace_handshake` |
| `make pnr-all` | fedd020 | FAIL: every seed stopped by the 14,400 s limit with 58,747 to 77,584 arcs left (`runs/fault_mends.md`) |
| `bash .ci/run`, clean clone, empty HOME | 1b42f7f | 291 passed, 0 failed (with `ring_store`) |

The runs of the bench kit, each in a clean clone with an empty `build/`:

| Run | Commit | Result |
|---|---|---|
| `bash .ci/run`, empty HOME | 94f1400, 0b03022, 14de12a | 261 passed, 0 failed each, about 14 min |
| `make model alu-proof alu-proof-planted synth` | a277ecc | pass; `top.json` identical to 55413e8's, `BUILD_ID` 0xC2167545 |
| `make engine-rates` | a277ecc | 2.060 calls a cycle uniform, 1.782 with a hot key |
| `make engine-equiv`, `make top-xcheck` | a277ecc | pass (14,969 and 10,799 cycles identical) |
| `make top-full` | a277ecc | 51 passed, 1 failed (`rx_control_release`, listed below), small store 2 passed |
| `make coverage` | ae0beae | 98.9 % of the lines (3,130 of 3,165); every line of `bank_alu` (its own check) and of `event_counters`, `mdio_master` and `trace_store` |
| `make netlist-smoke` | ae0beae | pass, `BUILD_ID` 0xC2167545, 3 management frames |
| `make host-e2e-long` | 2ffda4a | pass, 100,000 frames, 97,507 paired, 0 mismatches, 598 s |
| `make pnr-all` | 55413e8 | FAIL: every seed stopped by the 14,400 s limit with 45,000 to 101,000 arcs left (`runs/bench_kit_pnr.md`) |
| `bash .ci/run`, empty HOME | 9bfeb8a | 263 passed, 0 failed (counts in block RAM, `counter_corners`, counter region check) |
| `make coverage` | cf00bcb (working tree) | 99.0 % of the lines (3,199 of 3,232); `event_counters` 101 of 101, `engine_regs` 42 of 42 |
| `make engine-counter-plants` | d2a8bc2 | every planted counter fault fails, including a slow turn and a snapshot during a copy |
| `make ooc-units OOC_UNITS=counters` | d2a8bc2 | 133.2 MHz alone, worst path 7.40 to 7.51 ns |
| `make pnr-all` | 9bfeb8a | stopped by hand about 5,500 s into routing, 38,000 to 59,000 arcs left; no result |

The rows above 9bfeb8a's were run on the flip-flop form of the counter
block and have not been repeated on the block RAM form: `engine-rates`,
`engine-equiv`, `top-xcheck`, `top-full`, `netlist-smoke` and
`host-e2e-long`.

Release 2.0 is tag v2.0 (`runs/release_2.0.md`). It adds codes 9 to 15 to the bank ALUs and
a bounded wait for every request port. `make full` ran at 90198ba in a
clean clone with an empty `build/` and an empty HOME, started at 21:18 UTC
on 2026-12-22, and every target passed. All four seeds placed and routed
within the flow's limit of 14,400 s a seed (routing 6,873 to 9,483 s), all
four meet every clock with hold and every section of the report, clk_eng is
61.14 to 63.48 MHz (61.23 on the committed seed 4), and the bitstream packs
from seed 4. The commits after 90198ba up to the release change documents
only. `bash .ci/run` passes at 90198ba (206 passed, 0 failed).

Release 1.0 is commit de4fbfb, tag v1.0 (`runs/release_1.0.md`). `make full` ran
there in a clean clone with an empty `build/`, started at 01:41 UTC on
2026-12-22. All four seeds placed and routed within the flow's limit of
14,400 s a seed, the committed seed 4 and seeds 5 and 2 meet every clock
with hold, seed 3 misses clk_eng at 48.66 MHz, and the bitstream packs from
seed 4. Its RTL, constraints and flow scripts are those of d002551, and it
gave the same netlist, placements and reports as the `make full` of d002551
(`runs/fifth_pnr.md`). `bash .ci/run` passes at 8aa8683, after which only
documents changed up to that release.

The figures below give both releases where they differ. A row's run names
its commit.

### Second release

The second release adds and, or, xor, fetch-and, fetch-or, fetch-xor and
exchange (codes 9 to 15) to the bank ALUs, and gives every request port a
bounded wait. What release 2.0 adds to release 1.0:

- The codes follow the BPF Instruction Set Architecture (ISA) standard,
  section 5.3 (Atomic Operations), as `doc/specification.rst` (*Atomic
  codes*) sets out. The reference model has them, and its unit tests check
  every code on every map type against typed-in values (`make model-test`,
  33 tests).
- The bank's execute decisions are in `bank_alu`, a combinational block. The
  logic codes take one LUT level beside the adder, and the forwarding loop is
  9 and 8 LUT levels on banks 0 and 1 against 12 at release 1.0
  (`runs/bank_alu.md`). `make alu-proof` proves it equal to a function
  written from the specification for every code and every 64-bit operand, at
  depth 1, which is complete because the block has no state. The same proof
  fails on each of six planted faults (`make alu-proof-planted`).
- The Murphi bank pipeline model has every code kind on two-bit values and
  covers all 49 pairs of a predecessor in write-back and a follower. With the
  forwarding of codes 9 to 15 switched off it gives a counterexample, which
  the engine test `murphi_bank_code_forward` replays.
- Right after the ALU change (99ad672) `make engine-lockstep` against
  de4fbfb passed on six seeds with a stimulus that holds none of codes 9 to
  15, so every existing code kept its cycle timing. The lockstep stimulus now
  programs all sixteen maps, rewrites map 7 and compares every output field
  in every cycle.
- A packet port wins its pipeline at most three times in a row while a
  sequencer port of its group waits. From a port's first offer to its
  acceptance the other ports of its group get at most 2 calls accepted
  (packet port) or 12 (sequencer port), which `port_wait` checks with one port
  of each kind offering into a saturated bank (`runs/port_wait.md`). This
  changes cycles on purpose, so the lockstep reference moved to 653b284.
- The engine tests, `make top-test` and `make top-full` run every new code:
  sequencer programs, host calls through the bridge, the trace window's rows,
  and contention from all sixteen ports on one entry with commit-order replay
  (`contention_codes` in the engine bench, `hot_flow_atomics` through the
  pins). The netlist smoke test makes 12 host calls of the new codes and reads
  their window rows. New tests also cover the trace backlog behind a hot
  key, a sequencer launch that meets a frame, the window's arm and disarm
  boundaries, and the trace ring and reset rules of review rows F3 and F4.
- The RGMII receive delay is 6 steps, the balance point for the routed
  data-pin delay (`doc/spec/packet_path.rst`), and each speed bridge's block
  RAMs are fixed at the end of RAM row 46 beside the port's pins
  (`runs/bridge_sites.md`).
- The bank's accept cycle and its key compare on arrival are shorter,
  cycle for cycle as before, with the bank pipeline model brought to the
  same follower states (`runs/engine_alone.md`).
- Review rows J1 to J5 (`doc/design_review.rst`) cover the new codes.
- The image closes at full size again on the same pins: `make full` at
  90198ba routed all four seeds, each meeting every clock, with clk_eng at
  61.14 to 63.48 MHz and routing times of 6,873 to 9,483 s
  (`runs/release_2.0.md`).

### Targets of the requirements

| Target | Measured | Run | Met |
|---|---|---|---|
| Uniform hash keys, 30 % atomics, at least 0.9 calls a cycle | 2.065 calls a cycle at release 1.0. With the atomics spread over all nine atomic codes and the bounded port wait, 2.063 | `make engine-rates` (1,000,000 calls) in `make full` at de4fbfb and at 90198ba | yes, in simulation |
| A quarter of all calls on one key, at least 0.5 calls a cycle | 1.800 calls a cycle at release 1.0. With the nine atomic codes mixed on the hot key and the bounded port wait, 1.784 | `make engine-rates` (1,000,000 calls) in `make full` at de4fbfb and at 90198ba | yes, in simulation |
| Uncontended lookup within 24 cycles | hash miss 17, four-level LPM 20 cycles from the first offer (15 and 18 from `req_ready`), at both commits | `make engine-test` (`r1_latency`) in `make full` at de4fbfb and at 90198ba | yes, in simulation |
| Results in issue order, bit for bit against the model | release 1.0: no mismatch in the engine runs, the 28 top-level runs of CI and the 29 longer runs. Second release: no mismatch in the 32 engine runs and 37 top-level runs of CI and the 38 longer top-level runs, every new code included | `make engine-test top-full` in `make full` at de4fbfb, `make top-test` in `bash .ci/run` at d002551; `bash .ci/run` at c122c50 and 90198ba, `make top-full` in `make full` at 90198ba | yes, in simulation |
| No frame dropped at minimum size | 1.488 Mframe/s a port on four ports, no bridge drop, at both releases' RTL | `make top-test` (`min_rate`) in `bash .ci/run` at d002551 and at c122c50 | yes, in simulation |
| Every packet-path call in the trace | 900 of 900 records after an engine reset in mid-traffic, none dropped, at both releases' RTL | `make top-test` (`trace_lossless`) in `bash .ci/run` at d002551 and at c122c50 | yes, in simulation |
| About 55,000 LUTs and 142 block RAMs | 58,908 LUTs and 183 block RAMs at release 1.0, 60,106 LUTs and 183 block RAMs at release 2.0 | `make synth` in `make full` at de4fbfb and at 90198ba | over the estimates, see *Resources* |
| Closed at full size, every clock met on the committed seed and one other | Release 2.0: all four seeds routed within the flow's limit (6,873 to 9,483 s of routing) and pass every section of the report: clk_eng 61.23 MHz on the committed seed 4 and 61.14 to 63.48 on the others, clk_sdram 116.71 and up, clk_tx 162.05 and up, receive clocks 172.74 and up, usb_clkout 89.29 and up, hold met. The bitstream packs from seed 4. Release 1.0: all four seeds routed (7,802 to 12,754 s); seeds 4, 5 and 2 pass every section with clk_eng 51.13 to 51.46 MHz, and seed 3 misses clk_eng at 48.66 MHz | `make pnr-all` and `make bitstream` in `make full` at 90198ba, `runs/release_2.0.md`, and at de4fbfb, `runs/release_1.0.md` | yes at both releases, by the requirements' rule and the release rule |
| Line coverage of at least 90 % | 98.7 % (2,833 of 2,870 lines) at release 1.0, 98.7 % at release 2.0 with every line of `bank_alu` covered | `make coverage` in `make full` at de4fbfb and at 90198ba | yes |
| Smoke test on the synthesized netlist | 87 host calls and 84 trace records at release 1.0. With the new codes, 99 host calls (12 of codes 9 to 15), 84 trace records and 12 window rows through the pins match the model | `make netlist-smoke` in `make full` at de4fbfb and at 90198ba | yes |

`make pnr-all` at 90198ba routed all four seeds within the flow's limit of
14,400 s a seed. Every seed's report passes every section: every clock,
hold, the pin flops, every crossing instance (worst 6.55 to 7.12 ns against
8 ns) and the SDRAM and FT232H budgets. The worst clk_eng path of every seed
runs through the request crossbar into a pipeline's wait-limit counter
(15.75 to 16.36 ns), no longer in a bank (`runs/release_2.0.md`).

### What has run

- `make full` at 90198ba in a clean clone with an empty `build/` and an
  empty HOME, the run of release 2.0: `make model`, `make alu-proof`,
  `make alu-proof-planted`, `make synth`, `make pnr-all` (four seeds),
  `make engine-rates`, `make engine-equiv`, `make top-full` (38 passed, 0
  failed), `make top-xcheck`, `make coverage`, `make netlist-smoke` and
  `make bitstream`, all passing (`runs/release_2.0.md`). `bash .ci/run` in
  a fresh clone with an empty HOME at 90198ba after routing ended: 206
  passed, 0 failed, in about 9 minutes, and again at 48bdf20 (tag v2.0),
  206 passed, 0 failed.
- The four-state run of the elaborated netlist from power-up (`make
  netlist-xcheck`): passes at 49d6050, fails with the RTL of 9048f62
  (`runs/handshake_device_reset.md`).
- Lint of the whole design in Verilator (`-Wall`) and Icarus 13, elaboration
  in Yosys `read_slang`, and a check that the elaborated image uses no
  unknown constant outside a multiplexer arm (`make lint elab-xcheck`).
- The reference model's unit tests, with the sequencer rate rules checked
  against the model (`make model-test`).
- The engine testbench: random traffic on all sixteen ports with random
  back-pressure, commit-order replay after the acceptance-order checks, the
  directed tests and nine replays of Murphi traces (`make engine-test`), and
  the wrapper equivalence of the ASIC and FPGA sides (`make engine-equiv`).
- Unit tests of the async FIFO, a packet port with the receive reset swept
  over a frame's end, the host bridge with the FT232H flags rising in mid
  burst, the trace store with four-record bursts and the readout flush, and
  the request slice, and a sequencer with its rate rules for every `RATE`,
  every one- and two-bit result error and late results behind a slice, in
  generate and in host mode (`make unit-test host-test seq-test`).
- The top-level testbench through the pins (28 runs in CI): frames, minimum
  rate, clock stop, each reset alone, host calls, decoded transmit frames,
  the receive reset at a frame's end, the trace window read through the
  bridge, the lossless trace, same-key contention with the commit-order
  replay, the sequencer rate at the slice input and the signature, and the
  readout flush. A four-state Icarus run after reset (`make top-test
  top-xcheck`). The longer runs pass too (`make top-full` at de4fbfb, 29
  passed, 0 failed).
- Both Murphi models (`make model` at commit de4fbfb beside synthesis,
  `doc/spec/protocol_models.rst`). The message model passes in 86 s and
  the bank pipeline model, the bank as built, in 39 s, and each rule
  switched off gives its counterexample. With three threads the message
  model's passing run goes past five minutes.
- Line coverage over the CI simulations (`make coverage`, 98.7 %, 2,833 of
  2,870 lines, at de4fbfb).
- The netlist smoke test (`make netlist-smoke` at de4fbfb, 87 host calls
  and 84 trace records matched the model, `doc/spec/top_verification.rst`).
- Out-of-context timing of the transmitter, the trace store, the host
  bridge, a sequencer and the engine (`runs/tx_timing.md`,
  `runs/trace_ooc.md`, `runs/usb_pin_flops.md`,
  `runs/sequencer_rate_signature.md`, `runs/engine_ooc.md`,
  `runs/engine_floorplan.md`).
- The checks of the routed report (hold with evidence that the min-delay
  analysis ran, every crossing instance by name, the SDRAM and FT232H
  budgets, the I/O-cell registers) on small routed blocks with planted
  faults (`make flow-test`, in CI), on the routed seed 4 image of 2da8496
  (`runs/routed_checks.md`), and on all four seeds of de4fbfb in
  `make pnr-all`. The RGMII budget section has run on a routed block of
  the four ports only (`make flow-test`, `runs/rgmii_budget.md`).
- Place and route of the whole image (`runs/third_pnr.md`,
  `runs/fourth_pnr.md`, `runs/fifth_pnr.md`, and `runs/release_1.0.md`
  for release 1.0), and the bitstream from the committed seed (`make
  bitstream` at de4fbfb).
- The planted-bug table (`make planted-bugs`).
- `bash .ci/run` in a fresh clone with an empty HOME at 95a5bab, with the
  engine-alone changes of the bank and their model: 206 passed, 0 failed, in
  7 minutes.
- For the second release, at c122c50: `bash .ci/run` in a fresh clone with
  an empty HOME, 206 passed, 0 failed, in 11 minutes beside a
  place-and-route run; `make top-full`, 38 passed, 0 failed; `make
  coverage`; `make synth` and `make netlist-smoke`; `make engine-rates`
  (at 2f5ca62, same RTL). `make engine-lockstep` against de4fbfb at
  99ad672 (six seeds, 150,061 to 154,632 cycles). `make -k model` with two
  threads at dcba82a, whose models the head keeps: every bank pipeline run
  passes or gives its counterexample (the runs with every code take 117 and
  91 s), and the message model's passing run went past five minutes, as it
  does with fewer than all threads (`doc/spec/protocol_models.rst`). `make
  pnr-all` at 70b201d (`runs/sixth_pnr.md`).
- `bash .ci/run` in a fresh clone with an empty HOME at commit d002551:
  171 passed, 0 failed, in 16 minutes on this machine beside the
  synthesis and simulations of a `make full`, and again at 8aa8683, after
  which only documents changed: 171 passed, 0 failed. At f165d18, the
  record of release 1.0: 171 passed, 0 failed. At d330994, with the
  commits after the release and the lockstep check: 179 passed, 0 failed,
  in about 16 minutes.

### Resources

From `make synth` in the `make full` runs of release 2.0 (90198ba) and
release 1.0 (d002551, the RTL of de4fbfb), Yosys `synth_ecp5 -nowidelut`
in a clean clone. LUT
counts a carry cell as two LUTs and a distributed RAM as six, as the packer
does. The split by unit follows the names of the cells' output nets, so a
unit's figure moves by up to several hundred LUTs between runs, and by
more where a unit's names changed (the sequencers and the host bridge
between the releases). The total and the figures of units synthesized
alone are the reliable ones. The LUT and block RAM figures of the
requirements are estimates, and no function was cut to meet them. The
image packs into 61,328 of 83,640 logic cells (73.3 %) at release 2.0 and
60,130 (72 %) at release 1.0.

| Unit | LUT, 2.0 | LUT, 1.0 | Estimate | FF, 2.0 | Block RAM | Estimate |
|---|---|---|---|---|---|---|
| Bank controllers (8) with both LPM walkers and the bank stages | 22,410 | 21,244 | 17,600 + 3,000 | 11,253 | 120 | 96 |
| Rest of the engine | 18,364 | 18,152 | 9,000 + 3,600 | 16,708 | 8 | 8 |
| Packet ports (4) | 6,269 | 6,293 | 8,800 | 5,077 | 16 | 16 |
| Sequencers (12) with their request slices | 7,557 | 8,663 | 8,400 | 9,327 | 12 | 12 |
| Trace store | 2,700 | 2,741 | 3,000 | 2,168 | 25 | 8 |
| Host bridge | 2,283 | 1,291 | 1,500 | 1,194 | 2 | 2 |
| Top and shell status | 523 | 524 | | 850 | 0 | |
| Total | 60,106 | 58,908 | 55,000 | 46,577 | 183 | 142 |

The 41 block RAMs over the estimate are:

- 24 in the banks, whose output queues (three a bank) moved from LUT RAM to
  block RAM to save logic: 8 x (12 + 3) = 120 against 8 x 12 = 96.
- 17 in the trace store: the window takes 11 (four 96-bit lane results a
  cycle), the four per-port record FIFOs 12 (96 bits by 512 each, sized for
  the largest burst without a drop) and the readout FIFO 2, so 25 against 8.

The rest of the engine is 18,364 LUTs (18,152 at release 1.0) against 12,600 because the return
queues, the select copies of the crossbars and pipelines and the slices of
the crossbar added about 3,800 LUT4 and 3,350 flip-flops to bound the
fanout of the select nets (`runs/engine_ooc.md`). The bank stages add 2,424
flip-flops and the request slices about 2,460, both without logic. The
descriptor copies of the hash pipelines take 20 distributed RAMs and 64
flip-flops and save 369 LUTs against the broadcast they replace
(`runs/descriptor_copy.md`).

## Known issues

- The bench kit image does not route within the flow's limit. After the
  handshake mend it places at 657,134 to 670,959 on the four seeds (fedd020
  713,239 to 721,839, 9bfeb8a 651,739 to 692,225, release 2.0 590,095 to
  606,007), and `make pnr-all` on the netlist of 37b955b stopped every seed
  at the 14,400 s limit with 46,153 to 51,571 arcs still to route on three
  seeds and 194,801 on seed 3, whose router stalled (fedd020: 58,747 to
  77,584 on all four).
  No routed check has run on it, so the routed RGMII, SDRAM and FT232H
  budget checks, hold, the crossing bounds and the pin flops have no
  figures for this netlist. The counter block's accumulators spread over the die
  and their bits run to the turn select; on seed 4 the block's placed wire
  went from 36,307 at 9bfeb8a to 67,048 with one line of its RTL changed,
  about half of the image's growth. A region for the block
  (`FLOORPLAN_COUNTER_REGION=1`) leaves the static placer's strict
  legalisation running for more than 40 minutes (stopped at its 2,700 s
  timeout at fedd020) and is off. The trace window
  and host bridge nets also grew. Release 3.0 is not cut.
- Event counter reads of the counter page and SNAPSHOT writes wait up to
  80 cycles while a copy goes round (register page); the host bus timeout is
  4,096 cycles.

Each item is a missed target, a part not built, a check not run, or a
weakness found by a test, a model or by reading. The reason is given with
each.

### Closure and size

- The routed wire in the middle of the die is hardly less than at release
  1.0. At 90198ba it averages 41.2 to 41.9 of 64 general wires a tile on
  the four routed seeds (42.3 at 8c7772b, `flow/wire_usage.py`), with 903
  to 1,050 tiles at 58 or more, and the bank controllers hold about a
  quarter of it. Carrying a handle instead of the whole call through the
  request crossbar and the bank stage was not built: it would add wire,
  because the bank reads the key in its accept cycle and a follower's
  operand one cycle later. A compare beat for compare-exchange with the
  digest kept beside the lanes would take out about 4 % of the placed
  half-perimeter (`runs/handle_plan.md`, not built). Where the pipelines
  are placed against the banks they feed looks as large a lever and has
  not been tried. Release 2.0 meets its routing time aim without these.
- The routing times of release 2.0 (6,873 to 9,483 s, `runs/release_2.0.md`)
  were taken on a machine that ran nothing else during routing. Seed 4's
  whole nextpnr run, placement included, took about 10,010 s. At 70b201d,
  whose netlist lacked the bounded port wait and the engine-alone changes,
  three of four seeds missed the 14,400 s limit on a shared machine
  (`runs/sixth_pnr.md`), and how much of the difference comes from the
  netlist and how much from the load has not been measured. Router1
  needed 6,001 s (b69b241) and about 11,000 s (475ff13) of routing for
  earlier netlists, 16,231 to 19,787 s for that of 8c7772b and 7,802 to
  12,754 s for that of de4fbfb (10,214 to 15,686 s for the same routes on
  a shared machine). router2 stalls at about 26,000 overused wires on every
  netlist so far (`runs/fifth_pnr.md`).
- The worst clk_eng path of release 2.0 runs from a hash pipeline's select
  register through the request crossbar's pair move and a port's accept
  into another pipeline's wait-limit counter of the bounded port wait, 15.75
  to 16.36 ns with about 13 ns of routing. clk_eng has about 20 % of room
  at 61.14 MHz and more.
- The tightest crossing of release 2.0 is the device reset from the
  `clk_osc` domain into the reset synchronizer of receive port 0 or 1, 6.55
  to 7.12 ns against its bound of 8 ns (4.82 to 5.62 ns was the worst
  crossing at release 1.0). It passes on every seed with 0.88 ns of room
  at least.
- The engine placed alone out of context misses its unit goal of 66.7 MHz.
  At 70b201d, with the new bank ALU, it reaches 64.13 and 64.42 MHz on seeds
  1 and 2 (57.22 MHz on seed 1 at 7310dd0), limited by bank 1's key compare
  as words leave the block RAM, no longer by the accept cycle. Three
  attempts (`runs/engine_alone.md`) shortened the accept and arrival paths
  and gave 66.22 MHz at best on one seed and 63.47 to 63.74 MHz on the
  others, where the return crossbar's lane round robin (about 13.5 ns of
  routing) or bank 0's walker path set the limit. Their RTL is in release
  2.0, cycle for cycle as before (`make engine-lockstep` against 653b284).
  The capture enable change of the third attempt was timed out of context
  in bank 1 alone only. The next step is the return crossbar's grant.
- The shell regions of the floorplan (`FLOORPLAN_SHELL_REGIONS=1`), which
  keep the sequencers, trace store, bridge and packet ports near their pins,
  stalled the static placer's strict legalisation for more than fifteen
  minutes on two tries and are off by default. The bank regions
  (`FLOORPLAN_BANK_REGIONS=1`) raised the engine's placement estimate but
  routed more slowly, and are off too. Cells with a fixed site are left
  out of every region (review row I5). `make flow-test` runs
  `flow/floorplan.py` on a design with the image's block RAM names only, so
  the regions and the crossbar cell ownership are not exercised by a test.
- The speed bridges' block RAMs are fixed beside their pins since 70b201d.
  On three placed seeds this raised every receive clock estimate to 144 MHz
  or more and the placed wirelength by 1.7 to 2.0 %. Taking the right end of
  RAM row 22 instead pushed the trace store away from the SDRAM pins
  (`runs/bridge_sites.md`). In release 2.0 the receive clocks are 172.74 MHz
  and up on all four seeds (125.33 MHz at worst at release 1.0). The receive
  delay is 4 steps on main (6 at release 2.0), the balance point for the
  0.15 ns of routing from a data pad through its delay line to the IDDRX1F
  (margins 0.545 ns setup and 0.553 ns hold, `doc/spec/packet_path.rst`).
  `flow/timing_report.py` checks those figures on every routed image
  against the RGMII routed figures, with no tolerance. That check has run
  on the small routed blocks of `make flow-test` only, not on a routed
  image.
- The image is 5,106 LUTs (3,908 at release 1.0) and 41 block RAMs over
  the requirements' estimates (*Resources*).

### Engine

- The descriptor copies of the hash pipelines (`runs/descriptor_copy.md`)
  cost the ASIC form 1,280 storage bits and 64 mask flops beside the
  register that the bus reads back, and save no logic there. Since release
  1.0 each copy has its own clock gate, opened by the write (review row
  I4). They take wire out of the FPGA image only.
- The copy check (review row I1) requires a known read index and known
  fields in four-state simulation in every cycle whose read the select
  registers keep. In other cycles the index follows idle ports, and an
  unknown index there is not reported.
- `make top-xcheck` now fails on any log line with the word "error" or
  "fatal" (review row I2), so a harmless message with either word will
  fail it too. Icarus 13 crashed on a waiting task that writes an element
  of a module array through an output argument, which the four-state
  bench avoids.
- `make engine-lockstep` compares every field of every output in every
  cycle on all sixteen maps, but runs the ASIC form only, from an all-zero
  start in CI (the random start, `LOCKSTEP_START=random`, is outside CI), and
  never pulses the device reset alone. Each map keeps its own words, so a
  fault in the map-id part of the hash entry compare is not seen. Its
  default stimulus holds none of codes 9 to 15 on hash or array maps, and
  `make engine-lockstep-new-codes` (`NEW_CODES=1`) mixes them in. Both run
  in CI against release 2.0 (`REF`, 48bdf20), which has the codes. The
  reference commit must be moved on when a change alters a cycle on
  purpose.
- The copies' write port is a single-cycle `clk_eng` path from the host
  bridge's bus registers through the decode in `engine_regs` to all four
  pipelines. It meets 20 ns on seeds 4, 5 and 2 of de4fbfb, where the worst
  `clk_eng` path lies inside bank 2, but the path has no margin of its own
  reported (review row I3).
- Yosys's `read_slang` reads a select by a negative constant, even inside a
  cast, as out of range and gives it the value x. This broke the request
  crossbar's and the return crossbar's round robins in the synthesized
  netlist (found by the netlist smoke test and review row G1), and an
  assignment in the reset branch alone made the SDRAM CKE flop unknown. The
  RTL now avoids both constructs and `make elab-xcheck` fails on an unknown
  constant outside a multiplexer arm. The check lets any constant through
  that is an argument of a parallel case, so an unresolved case select
  would pass it.
- The key hash depends on the key only through two 32-bit XOR folds, so
  structured key sets can collide (the all-ones key hashes like the all-zeros
  key). The model shares the hash, so results still match.
- The port wait bound is counted in calls of the other ports of a group. In
  cycles it is 1 (packet port) and 15 (sequencer port) only while the route
  register does not wait for the crossbar. Under a saturated bank the wait in
  cycles follows the bank, and `port_wait` prints it but does not bound it.
  The pipelines and request crossbar alone lost up to 7.8 MHz on one of five
  seeds out of context (84.61 to 76.78 MHz, still above 66.7,
  `runs/port_wait.md`).
- The engine test of node reuse without a fence does not fail on the RTL,
  because a walk reads its next level at once and the reused node is written
  at least a round trip after the unlink. The R3 hazard is shown in the
  Murphi model only.
- The engine takes a call at a port one cycle before it raises `req_ready`,
  from a flop, and ignores the port in the `req_ready` cycle, so a port takes
  one call every third cycle. The rate runs fell from 2.47 to 2.07 calls a
  cycle (uniform) and from 1.85 to 1.79 (hot key), still far above the
  targets (`make engine-test` rate runs of 100,000 calls). The fault of a
  missing mask is caught by the engine testbench's port contract check and
  by the hash pipeline's own hold check, in scratch builds only. It is not
  a row of the planted-bug table, whose rows come from its own operators.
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
- The select copies are compared with their originals by simulation checks
  only, and whether synthesis kept them was checked through the fanout of
  the nets (`flow/fanout_report.py`), since Yosys renames many flops. A
  pipeline's descriptor select still reaches 160 loads.
- The FPGA side of the wrapper equivalence test runs on behavioural models
  of DP16KD and PDPW16KD written for the testbench, because Yosys ships
  both only as black boxes.

### Shell

- Only sequencer 0 (request port 4) has host mode, and the host bridge
  answers a host call to any other port with reason 5. After an engine
  reset the host must put sequencer 0 back into host mode (review row E2,
  tested by `host_engine_reset`).
- At the top level each sequencer drives a one-call request slice, so its
  port sees no hold-off while the engine keeps up and `RATE` is exact up to
  64 calls per 256 cycles, the generator's own limit of one call every four
  cycles (`sequencer_rate`). The port holds its call while 16 calls are
  outstanding, so that the slice's extra call cannot overflow the issued-op
  table (review row H1). The rate rules hold only for runs in which that
  never happens, which needs results more than about 64 cycles after their
  calls. Host mode is held at 16 too, which only the sequencer unit test
  checks (planted fault `host_limit`). A `RATE` written during a run is
  not tested, and the rate bounds across two runs are argued, not
  simulated.
- The slice's `in_ready` is high while the slice is in reset. It shares the
  sequencer's reset, so no call is lost, but a caller on another reset
  would have to wait for the release. The unit test checks that `in_ready`
  never follows `in_valid` or `out_ready` by changing them between clock
  edges in simulation, with one random seed, not by a structural proof.
- The signature keeps every one- and two-bit error of one result, but 35 of
  the 47,905 three-bit errors of one result cancel, and errors spread over
  two results can cancel. Its linearity is checked on 200,000 random
  inputs, not proved.
- The trace drops and counts records while the SDRAM side is in reset and
  in its 200 us power-up wait after it, when the port FIFOs fill in about
  115 us at line rate. An engine reset ends the trace run, so the host
  enables tracing again within the 512-cycle bank clear to keep the burst
  that follows. A run started while the port FIFOs still hold records of
  the last run takes them.
- A hot key alone builds no trace backlog. With sequencers 1 to 11 at full
  rate on the packet counters, packet results took at most 26 cycles and no
  port FIFO held more than 3 records, because a packet call wins its
  pipeline. `hot_backlog` makes the sized backlog by holding the packet
  results for 900 cycles through a probe, which no traffic can do. The FIFOs
  then peak at 48 records against the specification's 108.
- The fix that clears the SDRAM side's drop count when a run starts has no
  test, which would need a full stop-mode store (5.6 million records).
- The RGMII budgets rest on nextpnr's clock network model, which gives the
  global network no delay and every pip a flat 0.05 ns, and on assumed
  figures: the DELAYG step (25 ps) with no fixed delay, the PHY's setup and
  hold of 1.0 ns, internal delay on both PHY clocks set by straps, and jitter
  and skew of 0.1 ns each. A PHY whose delay mode must be set by a register
  write can be set up through the management master (`mapbench phy`).
- The FT232H pins have their flops in the I/O cells with a 127-step delay
  line on every input. The hold margin of 0.7 ns rests on the 25 ps step
  and an assumed clock insertion of 3.5 ns, and the replay of refused bytes
  assumes TXE# stays high for at least two edges. A host call takes two
  more `clk_usb` cycles than before (717 against 683 ns for an echo).
- The receive reset rule (a frame whose last byte was sampled three edges
  before the reset counts as good, two or fewer as partial) is checked with
  the simulation's capture model. In the device the boundary can move by
  one edge. A receive clock that restarts within a fraction of a nanosecond
  of the clock-loss flag can count a cut frame as a runt or bad FCS (review
  row F6).
- The SDRAM pad check tests only that each I/O cell is in its registered
  mode. The FT232H and PHY reset pins are checked by their flop connections.
- The IDDRX1F and ODDRX1F edge order, the FT232H protocol details (the
  SIWU# pulse in particular) and the PLL fine-phase direction are taken from
  our reading of the documentation and were not checked on hardware or a
  vendor model.
- The trace store's 25 block RAMs share RAM row 22 with the sequencers, the
  reorder lanes and the bridge FIFOs, and nothing keeps them beside the
  trace logic. On seed 2 of commit b69b241 the worst clk_sdram path ended at
  the read address of a port FIFO RAM 70 columns from its logic (9.70 ns
  against 10). A FIFO read gap that drives those pins from a flop was tried
  and held back, because it changes the drop count seen in stop mode
  (`runs/io_margin.md`). The worst rgmii2_rxc path of that run is a frame
  parser split across the die, not changed.
- Parking a blocked sequencer call in each hash pipeline lets one sequencer
  call per pipeline be in flight, which caps the twelve sequencers at one
  call a cycle in all and cost 3.5 % of the uniform rate.
- The crossing check compares a FIFO memory's two clocks as a set, so a FIFO
  row with its direction swapped passes and only its synchronizer rows catch
  it. It ties flops to rows by name prefixes, and a new crossing inside a
  packet port would be absorbed by that port's handshake row. Synchronizers
  fed from a pad or the PLL lock have no routed bound. nextpnr gives every
  pin on the global clock network 0 ns, so the clock insertion and skew
  figures of the budgets pass by default.
- The 13 synchronizers that carry a domain's reset state take it through
  the inverter LUT behind a `reset_sync`, whose output is the inverse of its
  active-high flop. The crossing check accepts a first flop fed through one
  LUT that depends on a single register and rejects any LUT with two live
  inputs (`make flow-test`, cases `crossings_clean` and `crossings_gate`).
  The LUT is argued to be glitch-free from its table, not from a timing
  model, and the placer may put it away from both flops, which only the
  routed bound of each row limits.

### Bench kit

- The top-level run `rx_control_release` fails on every run and stays in
  the full set as a listed miss. No host command reaches a packet port in
  the first cycle after an engine reset, because the engine reset discards
  the command bytes waiting in the bridge and the earliest select comes 27
  cycles after the ports' reset ends. The packet port testbench checks the
  rule instead (a write held over the reset is acknowledged two edges after
  it ends, and a copy that takes it in the first cycle fails).
- The management interface's timing budget (`doc/spec/host_bridge.rst`) is
  arithmetic with assumed FPGA and board figures. It is not checked against
  the routed pad delays, as the RGMII, SDRAM and FT232H budgets are. Read
  hold is the tight side at 16 ns.
- The engine counter monitor derives the bank and walker counts from the
  same internal signals that the strobes are taken from, so a fault in
  those signals would not be seen. The port and result counts are derived
  from the port signals and the reorder buffer's inputs independently.
- The trace store is 4,188 LUTs against its 3,000 share, about 1,500 of them
  the skid registers and selects of the markers. Under sustained overload
  a freed FIFO place goes to a marker, so markers can follow each other
  with no record between them. A clock-loss marker refused by a full store
  in stop mode leaves no store-full marker, because it carries no count.
- A device reset between two counter snapshots is not visible to `perf`
  once the cycle count has passed its earlier value again (review row K3).
- `BUILD_ID` digests `flow/seed.txt`, so a `SEED` given on the make command
  line builds a different image with the same identification (review row
  K6), and changing the committed seed changes the netlist of every seed.
- The FT232H transport of `mapbench` was never run: there is no board or
  FT232H here. Only the simulation transport was run.
- The top-level testbench's SDRAM model keeps 2^18 words (87,381 records).
  The simulation server fails its run when a readout returns a word that a
  later write aliased, and the long check run builds its own server with a
  model of 2^20 words.

### Bench program

- The bench program's guide was followed on the simulation server as a new
  user would. It found eight defects, and seven are fixed. A wrapped
  ring-mode store of the small-store image is read back word for word with
  or without `--store-records`: the readout burst counter now wraps at the
  store's end, and the program takes the store size from the
  `READOUT_ADDRESS` bits that the image keeps. `check --wrapped` pairs such a
  trace with 0 mismatches (`ring_store` in `make host-e2e`, which fails on a
  server built with the trace store of a06504f). Still open: an LPM
  map's node count of 33 is refused as "not a number from 0 to 32",
  although 0 is refused as well.
- The store-size probe of `trace read` (it writes 0xFFFFFF to
  `READOUT_ADDRESS` and reads back the bits the image keeps) is tested only
  end to end, and `ring_store` has no planted-fault entry in
  `host-e2e-planted`. `mapbench selftest` writes 0xFFFFFF to
  `READOUT_ADDRESS` as a scratch pattern and would report a mismatch on the
  small-store image; it was not run there.
- `check` assumes that a trace that starts without a marker starts the run
  (unless `--wrapped` is given),
  that nothing else was in the banks (`load --reset`), and that no engine
  reset happened in the run. Its memory grows with the frames, about 500 MB
  for a full store. Sequencer signatures match the model only when each
  sequencer runs alone on its entries after a bank clear.
- A response cut by a USB pulse is found by an echo probe after one
  twentieth of the time-out, which is in wall-clock time and was not tried
  on a board.

### Verification

- `make netlist-xcheck` starts every flop unknown but starts the block RAM
  contents at zero, as the device's configuration leaves them; an SRAM
  macro would start unknown, and no run starts them so. The I/O DDR and PLL
  models are the behavioural ones of the netlist benches. The run covers
  one power-up, one trace run and one readout of 24 words, not a soft reset
  or a receive clock's loss, and the receive pins carry only twelve frames
  before and twelve after the SDRAM is ready. `make top-xcheck` still runs
  the RTL with its simulation-only initial blocks (the domain reset flops
  of `top.sv` start asserted; the device reset clears them in the
  synthesized logic).
- Every flop that a soft reset clears takes it at a clock edge, one edge
  after the domain reset flop changes, and the ports close with that flop in
  the cycle between. The engine testbench therefore leaves the engine's
  outputs unchecked in the cycle before the units' first reset edge, and the
  lockstep check against 48bdf20, whose resets were asynchronous, compares
  only the port handshakes in the cycle that `rst_n` falls and, from the
  first engine reset of a run on, a data output only while its valid is
  high (flops without reset may load once more at that edge). Before the
  first reset it still compares every output in every cycle.
- `make tx-equiv` (outside CI and `make full`) fails against its reference
  5f533af with 66 mismatching half cycles out of 326,954. The reference has
  asynchronous resets and reloads the stepping field on a stop launch, both
  changed on purpose here. The mismatches were not examined one by one.
- `make reset-paths` recognises reset synchronizers, reset copies and the
  domain reset flops by their source files and shapes, and lists flops whose
  names synthesis dropped by their `always_ff` line. A reset mixed with
  other logic before a flop is not followed, and the registers without
  reset that it lists are for information only.
- `sdram_hold_status` finds a left-over status copy only when the hold
  lands with the status handshake in one phase. On the RTL before the mend
  28 of 112 trials over five seeds found it, and every seed failed, but 16
  trials cannot make a failure certain on every seed.

- The tests that use the engine probe (`tb/top/engine_probe.sv`) replay the
  engine's commit events. The older top-level tests are exact because no
  two ports write one entry. The probe depends on hierarchical names inside
  the engine, and its planted fault in `contention` is also caught by
  `min_rate` and `host_sequencer`.
- The trace window test compares idle lanes by their valid bit and stamps
  by their steps. The trace specification first gave lane cycle `t - 1` for
  the last row after a disarm in cycle `t`. The design gives `t - 3`,
  because the disarm takes priority over the row counter in its own cycle,
  and the specification now says so (`window_disarm`, review row F5).
- `launch_frame` was seen to fail on a generic fault (a sequencer seed bit),
  not on one that only a launch meeting a frame would show. No such fault
  was found.
- `rx_reset_end` times the receive reset from the host link against a
  measured latency, so where inside a receive cycle it lands is not
  controlled. `readout_flush` and the host-call tests hold the readout
  stream and port 4's results through probes that force signals inside the
  design, because no host traffic can hold them. The readout probe now
  changes its hold at the falling clock edge. At the rising edge it lost
  one word between the readout FIFO and the framer in Verilator, which is
  why the timed-out read reported 287 valid words against 288 counted. The
  host-call probe's result hold was moved to the falling edge in the same
  way.
- `make tx-equiv` compares the transmitter with an earlier revision of
  itself (commit 5f533af) in lockstep under one fixed random seed, not with
  a frame model. It sent no frame of length 0 until the frame start flags
  were added. The top-level `transmit` test decodes the frames on the pins.
- The transmitter is not tested for a launch that meets a frame on the
  line, a transmit reset during the launch handshake, or a launch in the
  first cycle after a reset pulse. The bound of eight byte times after the
  reset in `transmit_reset` equals the measured latency.
- The Murphi pipeline model runs at three or four slots where the RTL has
  eight, with two-bit values and fixed operands, and leaves out inserts,
  deletes, updates, a full bucket, misses, array calls and the walker's
  internals. The runs with every code offer two keys at three slots without
  the walker, or one key at four slots with it. The start-rule and wait-limit
  cases are reached with fetch-add and lookup only. Neither model has a
  liveness property. The message model's passing run takes 86 to 98 s with
  every hardware thread and runs past five minutes with two or three.
- The netlist smoke test checks function only, in two-state Verilator, on
  behavioural models of the block RAMs, PLL, DDR cells and delay lines
  written for the testbench. It covers short frames, host calls and a trace
  readout, not the transmit pins, MDIO, the trace window, sequencers in
  generate mode or any reset but the button.
- The engine test `descriptor_window` fails and is left out of the CI set.
  It writes a descriptor while a call of the map is offered, which review
  row E3 forbids. It stays as the record of that case.
- The ALU proof covers `bank_alu` alone. The lane select in front of it,
  the write-back register behind it and how `found` and `hit_way` are chosen
  are covered by the engine tests and the Murphi model, not by a proof. Its
  way outputs are not checked on array calls, which the bank ignores. A
  fetch code that returns the new value cannot be planted in `bank_alu`,
  whose result is `current` or 0, so the nearest fault planted is a fetch
  code that returns 0.
- No test can see that an atomic code writes its entry when the value does
  not change, as the specification says it does. A sequencer's compare field
  is always zero, so its compare-exchanges almost always fail.
- The four packet ports' counter fetch-adds never land on one entry, because
  the counter index is four times the port plus the class and an array's
  bank comes from the index's low bits. The sixteen-port contention through
  the pins therefore runs on the flow entry that all four ports look up
  (`hot_flow_atomics`), where the packet calls are lookups.
- The bank ALU's own decision logic grows by much more than a tenth with the
  new codes. The requirements' figure of under a tenth is met on the bank
  controller with its ALU, the unit of their resource table: 6.2 and 5.7 %
  for the ALU change on banks 0 and 1 synthesized alone (`runs/bank_alu.md`,
  review row J3).
- The lines that no test runs are listed in `doc/spec/verification.rst`.
