# Port sequencer area

One `port_sequencer` placed as 1,722 logic cells against a budget of about 700, and the image has twelve of them. We reworked it to build each generated call in place over four cycles. It now places as 1,090 cells, a cut of 37 %. This is short of the 800-cell goal, and the figures below show where the rest of the area sits.

Commands (Yosys 0.69 with read_slang, nextpnr-ecp5, seeds 1 to 3 run side by side):

```
make -f tb/seq/seq.mk seq-synth
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/seq/port_sequencer.json --freq 66.7 --seed 1
make -f tb/seq/seq.mk seq-test
```

The "before" design was synthesized from a copy of the committed `rtl/shell/port_sequencer.sv` with the same two commands.

## Results

| Figure | Before | After |
|---|---|---|
| LUT4 | 1,222 | 840 |
| CCU2C | 208 | 97 |
| LUT4 + 2 x CCU2C | 1,638 | 1,034 |
| TRELLIS_COMB in nextpnr | 1,722 | 1,090 |
| TRELLIS_FF | 878 | 915 |
| DP16KD | 1 | 1 |
| TRELLIS_DPR16X4 | 1 | 1 |
| Fmax after routing, seed 1 | 104.88 MHz | 120.82 MHz |
| Generated calls at full rate | 1 a cycle | 1 every 4 cycles |

Seeds 2 and 3 of the reworked design routed at 122.35 and 119.03 MHz. Its worst path at seed 1 runs from the table's EBR output through the key form decode and the byte swap into the index register:

```
Info:   clk-to-q  4.26  4.26 Source call_table.0.0.DOB7
Info:      setup  0.00  8.28 Source index_TRELLIS_FF_Q_24.DI
Info: 4.80 ns logic, 3.47 ns routing
Info: Max frequency for clock 'clk_eng': 120.82 MHz (PASS at 66.70 MHz)
```

`make -f tb/seq/seq.mk seq-test` passes: lint, Icarus, synthesis, three seeds with each clock gate model, and five planted faults. `make model-test` passes (30 passed, 0 failed).

## What changed

- The key is made one 32-bit word a cycle through one pair of adders and shifts into the top of the output register. The four parallel key lanes and the 128-bit key form multiplexer are gone. The plain key forms pass the index through the same path with the mixing steps turned off.
- The random draw takes one xorshift step a cycle, over the first two steps of each call.
- The host call loads the output register directly, and generated fields load into the same register on step 0. There is no 264-bit choice between a host call and a generated call.
- The counts, the signature and the rate credit clear through the flops' synchronous reset. A flag set by the reset holds the clock gate open, so they are cleared before the reset ends. Removing the clear multiplexers saved about 110 cells.
- `KEY_SPACE` becomes a mask that fills one bit a cycle after the write, and each bit of the masked draw has its own synchronous clear. The generator waits for the fill.
- `INDEX_BASE` is combined with the draw by exclusive or instead of being added. This only differs from the sum when the base is not aligned to the key space.
- The `COMPARE` setting is dropped, and generated calls carry compare 0. No test used another value, and it saved 78 cells.

The model (`SequencerStream`) follows the exclusive or and the zero compare. `SequencerSettings::compare` is still there, because the top-level testbench assigns it, but it is not used.

## Where the area is

We measured each share by taking one part out and synthesizing again, so the shares overlap a little.

| Part | Cells |
|---|---|
| host call multiplexer into the output register | about 170 |
| key path, two adders with bypass | about 125 |
| index draw, hot test, mask and byte swap | about 110 |
| counts, signature, result check and read multiplexer | about 350 |
| xorshift, run length compare, rate credit | about 110 |
| bus, settings, mode and port state | about 165 |

The host multiplexer is a floor for this port list. Every bit of `req_call` takes either a host bit or a generated bit, so it costs one LUT unless the generated value is a constant. The result side has also reached the point where each register costs about one cell a bit (counter, read multiplexer, clear). To go below 800 the design would need a cheaper result side (narrower `RESULTS` and `ERRORS` fields, or `RESULTS` derived from `ISSUED`) or fewer settings (one of `HOT_INDEX` and `INDEX_BASE`, or `RATE`). Each of these changes the register map that the top-level testbench uses, so we left them for a decision.

## Not checked

- The top-level testbench (`tb/top`) was not run. Its sequencer runs compare against the model, which follows the new behaviour, and its `RATE` settings (64 and 32) stay within the new limit.
- The full image was not placed with twelve sequencers.
- The per-bit synchronous clears of the masked draw put each flop on its own LSR net. In this unit that cost no logic cells, but in a full image it may spread the flops over more slices.
