# Bank ALU with codes 9 to 15

## Cause

The specification defines codes 9 to 15 (and, or, xor, fetch-and, fetch-or, fetch-xor, exchange) on hash and array maps, and the reference model executes them. The RTL of de4fbfb and of d2829fd answered them with bad call in two places: `op_ok` of the hash pipeline and the call kind of the bank's accept cycle. At d2829fd the engine tests `badcall` and `mixed` therefore fail at the first such call, for example

```
FAIL badcall: port 0 call 2 (fetch_xor map 0 key 73d720d82c2e2de32cc895466285cb7c operand 1 compare 0) accepted at bank 0, routed to 4 (cycle 620)
```

The new codes sit on the bank's forwarding loop (write-back register, lane select, ALU, write-back register), which a follower runs in one cycle, so they must not lengthen it.

## Change

- `rtl/engine/bank_alu.sv` holds the execute decisions, with the ports of the `bank_alu` table in the bank specification. The bank keeps the lane select in front of it and the write-back register behind it.
- The logic codes are one LUT4 a bit (current bit, operand bit, two select bits) in front of the two-way select with the sum. The selects (sum or logic result, and which logic function) are decoded from `op` alone.
- The first form of the block kept the decision logic of d2829fd as it was. It synthesized to the same loop depth as d2829fd (11 and 10 LUT levels on banks 0 and 1), and on seeds 1 and 2 its worst path into the write-back register was 0.4 to 0.9 ns longer than that of d2829fd, with the same LUT depth and longer routes. The loop's longest path is not the adder. It runs from the write-back lanes through the lane select, the 64-bit compare of compare-exchange, `take_new` and the lane enables back into the register.
- In the committed form every decision is made for both outcomes of the compare, and the compare picks one of the two last. The compare is kept in 2-bit pairs (`equal_pair`), which came out about 30 LUT4 smaller on bank 1 than the compare left whole. The loop is now 9 and 8 LUT levels on banks 0 and 1, against 11 and 10 at d2829fd and 12 and 12 at de4fbfb (LUT4, `PFUMX` and LUT-RAM reads counted, carry cells not).
- The bank accepts codes 9 to 15 as hash and array calls, and `op_ok` of the hash pipeline does the same. Both compare the op against 7, 8 and, for arrays, 4 instead of against 6, which is a function of the same four bits.
- The comment of the call codes in `engine_pkg.sv` no longer says that codes 9 to 15 answer bad call.

## Cycle for cycle

`make engine-lockstep REF=de4fbfb` fails on all six seeds, for example

```
FAIL lockstep seed 2: cycle 535, port accept_valid[1]: reference 0x0, working 0x1 (burst 1, 527 cycles after the last reset release)
FAIL lockstep seed 5: cycle 1025, port accept_event[0]: reference 0x03fc00, working 0x03fc0c (burst 1, 1017 cycles after the last reset release)
```

Its stimulus is not free of the new codes. One bad call in six of `Traffic::bad_call` is a code 9 to 15 on any open map, hash and array maps included, and de4fbfb answers these with bad call. We ran the same target with a copy of `tb/lockstep/traffic.cpp` in which that case picks only LPM maps and maps of type none, where both trees answer bad call (`make -j2 engine-lockstep REF=de4fbfb LOCKSTEP=build/lockstep_scratch LOCKSTEP_SOURCES="..."`). All six seeds then pass, 150,212 to 154,243 cycles identical each, in 1 min 31 s. The copy is not committed, and the committed target stays failing until its stimulus is changed in this way.

| Check | Result |
|---|---|
| `make lint` | PASS |
| `make elab-xcheck` | PASS |
| `make docs` | PASS |
| `make engine-test` | PASS, 34 PASS lines, no FAIL, 1 min 2 s |
| R1 (`r1_latency`) | hash miss 17 and four-level walk 20 cycles from the first offer, bound 24, the specification's figures |
| `make engine-lockstep REF=de4fbfb` | FAIL on six of six seeds |
| the same with codes 9 to 15 only on LPM and none maps | PASS, six seeds |
| `make engine-rates` | PASS, 1,000,000 calls in 484,225 cycles uniform (2.065 a cycle) and 555,635 hot-key (1.800), the cycle counts of de4fbfb in the bank accept record |
| `make engine-equiv` | PASS, ASIC and FPGA forms identical over 14,843 (`mixed`) and 10,757 (`reset`) cycles |
| `make top-test` | PASS, 28 passed, 0 failed, 3 min 16 s |
| `make planted-bugs` | PASS, rows 1, 2 and 4 caught, row 3 listed as equivalent |
| `make top-xcheck` | PASS |

No engine test expects bad call for codes 9 to 15 on hash or array maps any more, so none fails. `badcall` and `mixed` compare these calls with the model and pass now.

The committed tests send codes 9 to 15 only to hash maps and only as the bad-call share. We also ran a scratch copy of the engine tests in which 8 % of hash calls and 8 of 17 array calls use codes 9 to 15, with random operands and compare fields, and which counts them at commit. All ten runs pass: `uniform`, `hotkey` on two seeds, `array` on two seeds, `mixed` on two seeds, `badcall`, `reset` and `rate_hotkey`. `hotkey` seed 2 executes 16,030 of these calls on hash maps, 3,456 of them forwarded and 284 forwarded behind another code 9 to 15. `array` seed 3 executes 22,946 on array words, 950 forwarded.

## Planted fault

In a scratch copy of the RTL, `bank_alu` decoded or and fetch-or as and. Not committed. Built with the committed engine tests, `badcall` and both `mixed` seeds fail (for example `exchange map 0 ... lane result ok 0, expected ok 7`), while `regs`, `hash_vectors`, `uniform`, `hotkey` and `array` pass, because they send no code 9 to 15. The scratch tests above fail in `hotkey`, `array` and `mixed`.

## Area

Commands of the bank accept record, Yosys 0.69, with `rtl/engine/bank_alu.sv` added to the file list after the walker:

```
yosys -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS -GBANK=B --top bank_controller rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_dp_1024x72.sv rtl/lib/sram_1r1w_512x72.sv rtl/lib/sram_1r1w_512x36.sv rtl/lib/mux4.sv rtl/lib/mux8.sv rtl/engine/lpm_walker.sv rtl/engine/bank_alu.sv rtl/engine/bank_controller.sv build/cells/ecp5_blackboxes.v; hierarchy -top bank_controller; synth_ecp5 -nowidelut -top bank_controller -json bankB.json; stat"
```

| RTL | Bank | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF |
|---|---|---|---|---|---|
| de4fbfb | 0 (walker) | 2,246 | 49 | 127 | 1,185 |
| de4fbfb | 1 | 1,754 | 46 | 113 | 1,056 |
| d2829fd | 0 (walker) | 2,279 | 49 | 127 | 1,193 |
| d2829fd | 1 | 1,839 | 46 | 113 | 1,064 |
| fa7bb3d | 0 (walker) | 2,420 | 49 | 127 | 1,193 |
| fa7bb3d | 1 | 1,944 | 46 | 113 | 1,064 |

The de4fbfb figures are those of the bank accept record, and d2829fd gives those of 7310dd0 there. Against the bank's share of 17,600 / 8 = 2,200 LUTs:

| Growth | Bank 0 | Bank 1 | Eight banks (two with walker) |
|---|---|---|---|
| from de4fbfb | +174 LUT4, 7.9 % | +190 LUT4, 8.6 % | +1,488, 8.5 % of 17,600 |
| from d2829fd | +141 LUT4, 6.4 % | +105 LUT4, 4.8 % | +912, 5.2 % of 17,600 |

Both are under a tenth. The growth from de4fbfb includes 33 and 85 LUT4 and eight flip-flops of the registered chain match. The ALU adds no flip-flop, carry cell or LUT-RAM. Renaming the arguments of one function and reordering its declarations moved bank 0 by 15 LUT4 and bank 1 by 1, so single figures carry that much noise.

## Timing out of context

Commands of the bank accept record, nextpnr 0.11.1, seeds 1 to 4, two runs side by side with `--threads 1`, each 26 to 84 s. `--sdf` was added, which the accept record found to leave every Fmax unchanged:

```
nextpnr-ecp5 --threads 1 --85k --package CABGA381 --speed 8 --out-of-context --json bankB.json --freq 66.7 --seed S --report pnrB.json --sdf bankB.sdf --log pnrB.log
```

The paths come from a longest-path script over the maximum delays of the SDF, written for this run and not in the repository. It reproduces nextpnr's own worst path on all 24 runs. The accept path is the longest path through the kept `entry_part` compare, as in the accept record. The write-back paths end at any flop of the write-back register block (241 flops), the loop starts there too, and the adder path is the longest loop path through a carry cell into a data input.

| RTL | Bank | Fmax, seeds 1 to 4 (MHz) | Accept path | Into write-back | Loop | Loop through the adder |
|---|---|---|---|---|---|---|
| de4fbfb | 0 | 65.99, 69.28, 70.04, 69.92 | 13.53 to 15.15 | 12.75 to 13.80 | 9.83 to 10.36 | 7.30 to 7.51 |
| d2829fd | 0 | 70.67, 67.94, 67.86, 65.94 | 10.92 to 12.02 | 11.04 to 12.70 | 8.09 to 9.59 | 6.96 to 7.71 |
| fa7bb3d | 0 | 78.59, 76.80, 75.64, 78.69 | 10.44 to 11.04 | 11.01 to 11.99 | 8.00 to 8.81 | 7.05 to 7.47 |
| de4fbfb | 1 | 68.83, 70.05, 76.35, 75.74 | 12.54 to 14.14 | 12.06 to 12.99 | 8.96 to 10.14 | 6.99 to 7.46 |
| d2829fd | 1 | 74.98, 69.03, 67.76, 73.61 | 11.77 to 12.04 | 11.36 to 11.81 | 8.37 to 8.70 | 7.02 to 7.57 |
| fa7bb3d | 1 | 73.16, 74.11, 75.23, 76.30 | 11.22 to 11.87 | 11.27 to 11.86 | 7.87 to 8.50 | 7.04 to 7.26 |

Paths are in ns. Every run of fa7bb3d meets 66.7 MHz. Its worst path starts at a block RAM output on every run, through the compare on arrival into `capture_word` on five and through the walker's entry decode on three (into the slot states on two, into the output queue on one). On d2829fd all eight end at `capture_word`. Against de4fbfb every accept, write-back and loop path is shorter on every seed. The adder path alone is 0.18 ns longer on bank 1 seed 2 and 0.04 ns on bank 0 seed 4. It keeps its structure (lane select, carry chain, two LUTs into the register) and is 0.7 ns or more below the loop on every run. Against d2829fd the worst of the four seeds is shorter in every column except the path into the write-back register of bank 1 (11.86 against 11.81 ns). Seed by seed, seven of 32 figures are longer, by 0.01 to 0.52 ns (three of them on the adder path), while the netlist's loop is two LUT levels shallower on both banks. We take these to be placement, as one netlist spreads by up to 1.7 ns between seeds in these columns. The loop of bank 0 seed 4 at d2829fd and at fa7bb3d, with the cells between:

```
d2829fd 9.59 ns: wb_view, lane select, 4 compare LUTs, shown_low_..., call_lane.0.0_DO_..., exec_addr_... (2), wb_view CE
fa7bb3d 8.62 ns: wb_view, lane select (2), alu.equal_pair, 2 compare LUTs, alu.compare_equal (3), exec_addr_..., wb_view CE
```

## Not run or not checked

- `make engine-lockstep REF=de4fbfb` as committed fails, for the reason above. The pass comes from a scratch stimulus.
- The committed engine tests send codes 9 to 15 to hash maps only, as bad-call traffic. The array and forwarded cases were run only with the scratch tests.
- No formal proof of `bank_alu` against its port table was run here.
- Timing was run out of context only. Nextpnr does not time the bank's input ports there, so `op_ok` in the hash pipeline and the path from the bank stage into the accept cycle were not timed. In the synthesized netlists the longest path from `in_call` (op, map type and bad flag included) to a flop or RAM input is 10 and 9 LUT levels on banks 0 and 1, against 11 and 11 at d2829fd. Neither the engine alone nor the whole image was placed.
- `make unit-test` (other than through the planted-bug run), `make top-full`, coverage and the netlist smoke test were not run.
