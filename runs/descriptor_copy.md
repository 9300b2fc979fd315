# Descriptor copies in the hash pipelines

## Cause and fix

The sixteen map descriptors were flops in `engine_regs`, and every hash pipeline read the 20 used bits of the winner's descriptor through its own sixteen-way select of the whole bus. The four pipelines are placed far apart, so the 320 bits of the bus had to reach four places on the die. These wires sit in the area where routing is slowest.

Each pipeline now keeps its own copy of the 16 x 20 field bits in distributed RAM (`descriptor_copy`), read in the same cycle as the winner's map, as the select was. `engine_regs` keeps its register for the bus read-back and exports a write port of 25 nets (strobe, map id, 20 field bits). The strobe is the register's write condition qualified with `bus_phase`, so every copy is written on `clk_eng` at the edge where the divided clock loads the register. A 16-bit written mask per copy, cleared by `cfg_rst_n`, reads an entry as zero until it is written after a device reset. No cycle was added.

## Synthesis of the whole image

`make synth` at fd041f4 (the cached netlist of that commit, whose synthesis inputs hash to the same `build/synth/inputs.sha`) and at 698ccdf:

| Figure | fd041f4 | 698ccdf | Change |
|---|---|---|---|
| LUTs (report total) | 59,277 | 58,908 | -369 |
| LUT4 | 48,169 | 47,680 | -489 |
| PFUMX | 3,288 | 2,968 | -320 |
| L6MUX21 | 320 | 80 | -240 |
| TRELLIS_DPR16X4 | 1,046 | 1,066 | +20 |
| TRELLIS_FF | 46,389 | 46,453 | +64 |
| EBR (DP16KD + PDPW16KD) | 183 | 183 | 0 |

```
engine datapath      18152   15600   17010     8       8
sequencers            8663    8400    9101    12      12
total                58908   55000   46453   183     150
```

`make pack` at 698ccdf packs the netlist into 60,130 of 83,640 logic cells, against 60,499 for the same synthesis totals at 8c7772b (`runs/fourth_pnr.md`).

The 20 new DPR16X4 are the five of each copy, and the netlist holds 384 flip-flops enabled from the descriptor strobe, which are the 320 register bits and the four written masks of 16. Synthesis of the whole image moves other units as well (the sequencers by +545 LUTs, the engine data path by -939), so only the hash pipeline figures below belong to this change alone.

## Hash pipeline alone

`read_slang -DFPGA_MACROS -DSYNTHESIS --top hash_pipeline` with `build/cells/ecp5_blackboxes.v`, `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 66.7 --placer static` on seeds 1 and 2:

| Figure | fd041f4 | 698ccdf |
|---|---|---|
| LUT4 | 1,292 | 1,175 |
| PFUMX | 348 | 268 |
| L6MUX21 | 60 | 0 |
| TRELLIS_DPR16X4 | 0 | 5 |
| TRELLIS_FF | 994 | 1,010 |
| TRELLIS_COMB after packing | 1,374 | 1,287 |
| Fmax seed 1 / seed 2 (MHz) | 110.28 / 111.58 | 112.99 / 115.05 |

The worst path of the copy build no longer passes the descriptor read. It runs from a winner copy of the select stage into the winner logic, 2.48 ns logic and 6.37 ns routing.

## Checks

These passed at 698ccdf:

- `make lint`, `make elab-xcheck` and `make docs`
- `make engine-test`, every run PASS and both initialization compares identical
- `make engine-equiv`, with `mixed` (15,041 cycles) and `reset` (10,790 cycles) identical between the ASIC and FPGA builds
- `make top-test`, 28 passed and 0 failed
- `make top-xcheck`, the Icarus four-state run, with no copy error in its log
- `make pack`
- `flow/cdc_check.py` on the synthesized netlist, 155 crossings listed and no failure

The copy check was seen to fail on two scratch builds of the engine testbench, each made from a changed copy of one file and never committed. In the first, pipeline 2 wrote its copy at the map id with bit 0 inverted. The `regs` run stopped at cycle 536 with "descriptor copy of pipeline 2 reads 00000 for map 0, the register holds da3d8". In the second, the strobe was left without `bus_phase`, so every copy was written one `clk_eng` cycle ahead of the register. The `regs` run stopped at cycle 535 with "descriptor copy of pipeline 0 reads da3d8 for map 0, the register holds 00000", and the same for pipelines 1, 2 and 3.

## Not run

- Place and route of the whole image with the copies, so the effect on long wires and routing time is not measured.
- The out-of-context run of the whole engine, coverage and the netlist smoke test.
- `make unit-test`, `host-test`, `seq-test`, `model-test` and `flow-test`, whose sources do not include the changed files.
- `make top-xcheck` passes on its own PASS line and does not search its log for `$error` messages, so the log was searched for the copy message by hand.
