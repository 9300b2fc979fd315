# Hash pipeline area

One `hash_pipeline` was 1,596 logic cells, and the four of them about 6,380 against the 3,600 LUTs of the resource table. We aim for about 900 cells a pipeline. We measured where the logic went, then took the key mask into the port select, narrowed the descriptor read and moved the word address into the second hash stage. Every step keeps the pipeline cycle for cycle as before. The pipeline is now 1,330 cells, and the goal is not reached.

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
| key mask in the key select | 1,374 | 34 | 268 | 0 | 978 | 1,442 | | | |
| 20-bit descriptor read through `mux8` | 1,283 | 34 | 348 | 40 | 978 | 1,351 | | | |
| word address in the second hash stage | 1,284 | 34 | 348 | 40 | 968 | 1,352 | 1,366 | 103.04 MHz | 103.61 MHz |
| descriptor read through `mux16` | 1,263 | 34 | 348 | 60 | 968 | 1,331 | 1,345 | 106.51 MHz | 109.90 MHz |
| key length registered, byte enables decoded in the first hash stage | 1,262 | 34 | 348 | 60 | 957 | 1,330 | 1,344 | 116.44 MHz | 115.19 MHz |

The four pipelines fall from 6,384 to 5,320 logic cells and from 3,912 to 3,828 flip-flops. The worst path after routing stays in the arbitration cycle, from the select winner through the eligibility, the winner's map and the descriptor read into the select registers. It is 8.59 ns (2.32 ns logic) against 10.93 ns (2.56 ns logic) for the committed RTL, which ended in the byte enables:

```
Info:   clk-to-q  0.40  0.40 Source select_winner_TRELLIS_FF_Q.Q
Info:      logic  0.18  6.21 Source descriptor_select.select_LUT4_Z.F
Info:      logic  0.18  7.65 Source descriptor_select.bit_slice[5].first_level[5].pair_lut.OFX
Info:      setup  0.00  8.59 Source select_key_length_TRELLIS_FF_Q_3.M
Info: Max frequency for clock 'clk': 116.44 MHz (PASS at 66.70 MHz)
```

## Four pipelines with the request crossbar

We also placed the four pipelines with the request crossbar, from a wrapper that registers the banks' ready inputs and brings every other signal to a port (`pipes_ooc_top`, in the build folder and not committed). The commands are those above with `--top pipes_ooc_top` and `rtl/engine/request_crossbar.sv` and the wrapper added to the file list.

| Wrapper | Committed (1703409) | Final |
|---|---|---|
| LUT4 | 9,859 | 8,854 |
| TRELLIS_FF | 8,840 | 8,756 |
| TRELLIS_COMB | 10,181 | 9,176 |
| Fmax, seed 1 | 81.39 MHz | 98.25 MHz |
| Fmax, seed 2 | 77.39 MHz | 94.38 MHz |

On seed 1 the worst path of the final RTL is the arbitration cycle of pipeline 1 (10.18 ns, 7.86 ns routing). On seed 2 it runs from a route register through the crossbar's grant to the route register enable of another pipeline (10.60 ns, 8.94 ns routing), the path that the packet priority run record describes. These runs used `--placer static`, as the earlier runs of the pipelines with the crossbar did not, and the two sets of figures should not be compared.

## Whole image

`make synth` gives 64,936 LUT (the report's count) and 40,400 flip-flops at 1703409, and 63,859 LUT and 40,360 flip-flops with the first two steps above (266331a). The units of the report move by several hundred LUT each between these runs, also where no file changed, because the netlist is flat and the LUTs are assigned to units by name. Only the total is a fair comparison.

## Checks

Each step passed `make lint`, `make engine-test` (24 PASS lines), `make engine-equiv` and `make unit-test`. `engine-equiv` found `mixed` (14,075 cycles) and `reset` (10,533 cycles) identical between the ASIC and FPGA builds, and the FPGA build runs the LUT4, PFUMX and L6MUX21 of the new wrappers on the testbench's own primitive models. We also ran fifteen engine tests with `--dump` on the committed RTL and on every step (`mixed` on seeds 6 and 16, `reset`, `hotkey`, `uniform`, `array`, `lpm`, `badcall`, `reader_wait`, `r6_forward` with 40 calls, `packet_priority`, `rate_hotkey` at 20,000 calls, `r1_latency`, `r7_write_lookup` and `r3_reuse`), and `compare` found every dump identical. Latencies and rates are therefore those of the committed RTL.

With the clear left out of the upper LUT of `mux4_masked` (ports 2 and 3 unmasked on the FPGA side only), `engine-equiv` fails both tests, first at cycle 4,457 of `mixed` with a call routed to the wrong bank, so the equivalence run sees a broken wrapper.

Not checked here: hold timing, the four pipelines placed with the request crossbar, and the whole image.
