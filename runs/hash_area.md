# Hash pipeline area

One `hash_pipeline` was 1,596 logic cells, and the four of them about 6,380 against the 3,600 LUTs of the resource table. We aim for about 900 cells a pipeline. We measured where the logic went, then took the key mask into the port select, narrowed the descriptor read, registered the key length instead of the byte enables and moved the word address into the second hash stage. Every step keeps the pipeline cycle for cycle as before. The pipeline is now 1,330 cells, and the goal is not reached.

Commands (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, `S` is the seed):

```
yosys -p "read_slang -DFPGA_MACROS -DSYNTHESIS --top hash_pipeline build/cells/ecp5_blackboxes.v rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/lib/mux4.sv rtl/lib/mux4_masked.sv rtl/lib/mux8.sv rtl/lib/mux16.sv rtl/engine/hash_pipeline.sv; hierarchy -top hash_pipeline; synth_ecp5 -nowidelut -top hash_pipeline -json hash_pipeline.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json hash_pipeline.json --freq 66.7 --seed S --placer static --report report.json --log pnr.log
```

Logic cells are LUT4 plus two for each CCU2C, as in the synthesis report of the whole image. PFUMX and L6MUX21 sit in the slices beside their LUTs and are not counted. `TRELLIS_COMB` is the count of nextpnr after packing.

## Where the logic went

We synthesized the committed RTL (1703409) with one structure stubbed at a time. The port select is counted from the netlist instead, because its LUT4 are instantiated and survive a constant select.

| Structure | Logic cells |
|---|---|
| port select of the call and slot (268 bits, `mux4`) | 536 |
| route register source select (mix stage or park register) | 312 |
| descriptor read, a sixteen-way select by the winner's map | 289 |
| key hash, both halves | 256 |
| key mask to the key length | 213 |
| word address adder at the output | 51 |
| bad-call check | 44 |
| array range check | 19 |

The rows overlap, since a stub lets Yosys drop logic that two structures share. The port select and the route source select are 2 and 1 LUT4 a bit of the call and cannot shrink while a call is taken from four ports and can be parked. The mask was a LUT4 a key bit in front of the hash, and the descriptor read spent about 14 LUT4 a bit on 20 bits.

## Changes

- The key select is a new wrapper, `mux4_masked`, which uses the fourth LUT input that `mux4` ties low to clear a bit. The mask then costs no LUT of its own.
- Only the type, key length, size and base fields (20 of 32 bits) are read from the descriptors. A first version used two `mux8` and a two-way select on map bit 3 (nine LUT4 a bit). A new `mux16` wrapper then joins the two halves with a third L6MUX21, as a seven-input LUT does, and takes eight LUT4 a bit.
- The key length is registered in the select stage instead of the sixteen byte enables, which are now decoded in front of the key select. This takes one LUT level out of the arbitration cycle and eleven flip-flops out of the pipeline.
- The word address is added in the second hash stage. The route register and the park register hold the final address, the separate offset register is gone, and the adder no longer lies between the route register and the crossbar's holding registers.

## Results

| RTL | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | Logic cells | TRELLIS_COMB | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| committed (1703409) | 1,528 | 34 | 268 | 0 | 978 | 1,596 | 1,610 | 91.48 MHz | 98.07 MHz |
| key mask in the key select (step within 6561314) | 1,374 | 34 | 268 | 0 | 978 | 1,442 | | | |
| 20-bit descriptor read through `mux8` (step within 6561314) | 1,283 | 34 | 348 | 40 | 978 | 1,351 | | | |
| word address in the second hash stage (6561314) | 1,284 | 34 | 348 | 40 | 968 | 1,352 | 1,366 | 103.04 MHz | 103.61 MHz |
| descriptor read through `mux16` (266331a) | 1,263 | 34 | 348 | 60 | 968 | 1,331 | 1,345 | 106.51 MHz | 109.90 MHz |
| key length registered, byte enables decoded in the first hash stage (d661c7d) | 1,262 | 34 | 348 | 60 | 957 | 1,330 | 1,344 | 116.44 MHz | 115.19 MHz |

The four pipelines fall from 6,384 to 5,320 logic cells and from 3,912 to 3,828 flip-flops. Seeds 3 and 4 give 94.04 and 94.28 MHz for the committed RTL and 119.29 and 113.73 MHz for the last step. With nextpnr's default placer instead of `--placer static`, seed 1 gives 91.70 MHz for the committed RTL and 120.82 MHz for the last step. The worst path after routing stays in the arbitration cycle, from the select winner through the eligibility, the winner's map and the descriptor read into the select registers. It is 8.59 ns (2.32 ns logic) against 10.93 ns (2.56 ns logic) for the committed RTL, which ended in the byte enables:

```
Info:   clk-to-q  0.40  0.40 Source select_winner_TRELLIS_FF_Q.Q
Info:      logic  0.18  6.21 Source descriptor_select.select_LUT4_Z.F
Info:      logic  0.18  7.65 Source descriptor_select.bit_slice[5].first_level[5].pair_lut.OFX
Info:      setup  0.00  8.59 Source select_key_length_TRELLIS_FF_Q_3.M
Info: Max frequency for clock 'clk': 116.44 MHz (PASS at 66.70 MHz)
```

## Four pipelines with the request crossbar

We also placed the four pipelines with the request crossbar, from a wrapper that registers the banks' ready inputs and brings every other signal to a port (`pipes_ooc_top`, in the build folder and not committed). The commands are those above with `--top pipes_ooc_top` and `rtl/engine/request_crossbar.sv` and the wrapper added to the file list.

| Wrapper | Committed (1703409) | Final (d661c7d) |
|---|---|---|
| LUT4 | 9,859 | 8,854 |
| TRELLIS_FF | 8,840 | 8,756 |
| TRELLIS_COMB | 10,181 | 9,176 |
| Fmax, seed 1 | 81.39 MHz | 98.25 MHz |
| Fmax, seed 2 | 77.39 MHz | 94.38 MHz |
| Fmax, seed 3 | 80.47 MHz | 96.95 MHz |

On seed 1 the worst path of the final RTL is the arbitration cycle of pipeline 1 (10.18 ns, 7.86 ns routing). On seed 2 it runs from a route register through the crossbar's grant to the route register enable of another pipeline (10.60 ns, 8.94 ns routing), the path that the packet priority run record describes. These runs used `--placer static`, as the earlier runs of the pipelines with the crossbar did not, and the two sets of figures should not be compared.

## Whole image

`make synth` gives 64,936 LUT (the report's count) and 40,400 flip-flops at 1703409, and 63,869 LUT and 40,316 flip-flops at d661c7d, 1,067 LUT fewer. The four pipelines account for 1,064 of them. The units of the report move by up to about 800 LUT between these runs, also where no file changed, because the netlist is flat and its LUTs are assigned to units by name. Only the total is a fair comparison. `make pack` passes on both, with 66,206 `TRELLIS_COMB` (79 % of the device) at 1703409 and 65,139 (77 %) at d661c7d.

## Tried and dropped

- Packet calls in the route register and sequencer calls always in the park register, with the crossbar offered the route register whenever it holds a call. By the stage rules the offered call would be the same in every cycle (we did not simulate it), but the select between the two registers only moves to the output. The pipeline gained 8 LUT4 and lost 4 flip-flops, and the change was dropped.
- The mix stage carrying decoded type flags (hash, array, trie) instead of decoding the two type bits in the second hash stage. It came out 6 LUT4 larger.
- The two carry chains of the hash with their XOR inputs folded into the carry cells. A CCU2C computes its propagate with a four-input LUT, and its generate is the same LUT with the upper two inputs low, so `(x0 ^ x1) + (y0 ^ y1)` fits one cell a bit when the generate input pair is one operand. For `a + rotl(b, 5)` the two key words of `b` take inputs A and B, with the constant in the LUT contents, and `a` takes input C. For `d + (d << 7)` the four words of `c` that make up both operands take all four inputs. Synthesized from a copy of 266331a in the build folder, the pipeline came out at 1,183 LUT4 and 53 CCU2C, 1,289 logic cells against 1,331, and placed at 102.97 MHz on seed 1. The adder of the map then becomes a carry chain of its own. An Icarus run of 20,000 random words against `(x0 ^ x1 ^ K) + (y0 ^ y1)` with the CCU2C model of Yosys passed, and failed with the generate nibble changed. It was not committed, because the cell declarations that lint and synthesis read have no CCU2C, and the FPGA build of the engine testbench has no model of it.

## What is left

The pipeline is 1,330 cells against the aim of about 900. Most of it moves a call rather than computes on it:

| Part | Logic cells |
|---|---|
| port select of the call (268 bits, two LUT4 a bit) | 536 |
| route register source select (mix stage or park register, about 305 bits) | about 305 |
| descriptor read (20 bits, eight LUT4 a bit) | 160 |
| first hash half with the map added | 127 |
| second hash half, bucket, word address, range and bad-call checks | about 100 |
| arbitration, stage control, byte enables | about 100 |

The first three rows are counted from the netlist, the hash half from the unit alone, and the last two rows are estimates. The first two rows alone are 841 cells. The port select is fixed by the rule that the caller holds its call and the pipeline pops it at mix load. The source select is fixed by the park register, because any pipeline that lets a packet call pass a waiting sequencer call needs two places for a call in front of the crossbar and a select in front of or behind one of them. We found no form inside this unit that removes either. The next cuts lie outside it:

- A descriptor copy in LUT RAM in each pipeline, written by the register block, would read the 20 bits with five TRELLIS_DPR16X4 (30 cells) instead of 160. It needs a write port from `engine_regs`.
- The carry-cell hash adders above save 42 cells a pipeline once CCU2C is declared for lint and synthesis and modelled for the FPGA testbench.

## Checks

Each step passed `make lint`, `make engine-test` (24 PASS lines), `make engine-equiv` and `make unit-test`. `engine-equiv` found `mixed` (14,075 cycles) and `reset` (10,533 cycles) identical between the ASIC and FPGA builds, and the FPGA build runs the LUT4, PFUMX and L6MUX21 of the new wrappers on the testbench's own primitive models. We also ran fifteen engine tests with `--dump` on the committed RTL and on every step (`mixed` on seeds 6 and 16, `reset`, `hotkey`, `uniform`, `array`, `lpm`, `badcall`, `reader_wait`, `r6_forward` with 40 calls, `packet_priority`, `rate_hotkey` at 20,000 calls, `r1_latency`, `r7_write_lookup` and `r3_reuse`), and `compare` found every dump identical. Latencies and rates are therefore those of the committed RTL.

With the clear left out of the upper LUT of `mux4_masked` (ports 2 and 3 unmasked on the FPGA side only), `engine-equiv` fails both tests, first at cycle 4,457 of `mixed` with a call routed to the wrong bank, so the equivalence run sees a broken wrapper.

On the final RTL (d661c7d) `make engine-rates` gives 1,100,073 calls in 445,584 cycles on uniform keys (2.469 calls a cycle) and 1,100,055 calls in 597,094 cycles with the hot key (1.842), the same cycle counts as the committed RTL. `make top-test` passes all 13 runs on 266331a and on d661c7d. `verif/plant.py run --only 4` still finds its line in the pipeline and catches the planted fault with `make engine-test`.

Not checked here: hold timing, seeds past 4 (past 3 for the wrapper), the request crossbar with the pipelines in the whole image placed and routed, and the netlist smoke and four-state runs.
