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

## Second round

The image packs at 87 % of the logic cells and 73 % of the flip-flops, and no placement of it legalizes. The twelve sequencers brought about 11,000 of those flops, 915 each, against a budget of 700 LUTs a sequencer. This round cut flops first, without adding LUTs, and kept the output register, the register map and one generated call every four cycles.

Commands, run before and after each step (the "before" column is the committed design at the start of this round, which has 859 LUT4 rather than the 840 above because the masked draw moved into logic after the first round):

```
make -f tb/seq/seq.mk seq-synth
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/seq/port_sequencer.json --freq 66.7 --seed 1
python3 flow/control_sets.py build/seq/port_sequencer.json
make -f tb/seq/seq.mk seq-test
make model-test
```

Seeds 2 and 3 were run side by side with seed 1.

### Results

| Figure | Before | After |
|---|---|---|
| LUT4 | 859 | 777 |
| CCU2C | 97 | 99 |
| LUT4 + 2 x CCU2C | 1,053 | 975 |
| TRELLIS_COMB in nextpnr | 1,109 | 1,031 |
| TRELLIS_FF | 915 | 607 |
| slices needed by the flops | 463 | 309 |
| DP16KD | 1 | 1 |
| TRELLIS_DPR16X4 | 1 | 1 |
| Fmax after routing, seeds 1, 2, 3 | 120.41, 124.44, 121.04 MHz | 117.91, 120.71, 117.14 MHz |
| Generated calls at full rate | 1 every 4 cycles | 1 every 4 cycles |
| First call after the START access | 9 cycles | 10 cycles |

The worst path at seed 1 runs into the key word register, as it did at the start of this round:

```
Info:   clk-to-q  0.40  0.40 Source req_ready_LUT4_C_Z_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.48 Source call_key_top_TRELLIS_FF_Q_20.DI
Info: 3.59 ns logic, 4.89 ns routing
Info: Max frequency for clock 'clk_eng': 117.91 MHz (PASS at 66.70 MHz)
```

`make -f tb/seq/seq.mk seq-test` passes from an empty `build/seq` in 85 s (lint, Icarus, synthesis, three seeds with each clock gate model, eleven planted faults). `make model-test` passes (30 passed, 0 failed). With the new sequencer `make top-test` passes (13 passed, 0 failed, `host_sequencer/9/1500` matching the model on both runs) and so does `make top-xcheck`.

### Steps

| Step | LUT4 | CCU2C | FF |
|---|---|---|---|
| before | 859 | 97 | 915 |
| settings store, draw copies, read data and `RESULTS` | 839 | 97 | 607 |
| `ISSUED` and `RESULTS` read through one subtractor | 819 | 97 | 607 |
| error counts saturate on their incrementer's carry | 807 | 99 | 607 |
| key-space mask closed by a synchronous set | 777 | 99 | 607 |

The first step is where the flops went:

- The call table's block RAM was 64 words of 9 bits in an 18 Kbit EBR. It is now 128 words of 32 bits and also holds `SEED`, `INDEX_BASE`, `HOT_INDEX` and both operand words (160 flops). The generator reads one word a step, `OPERAND_HI`, then `HOT_INDEX` or `INDEX_BASE` as the hot test picks, then the table slot, then `OPERAND_LO`. With the hot choice made by the read address, the index multiplexer is gone as well.
- The draw holds its index draw in the xorshift state for one more step, so the masked copy (`random_low`, 32 flops) is gone. The next index is cleared in step 3 unless the entry asks for the index in the operand, and then serves as the operand index (32 flops).
- Read data is formed from the registers in the acknowledge cycle, with the address still held, instead of in a register (32 flops).
- `RESULTS` is read as `ISSUED` less the generated calls outstanding (32 flops). A result with no call outstanding now counts only in `ERRORS`.

The first synthesis of the store gave 680 flops. Yosys kept the store's read and write ports coherent for a read and a write of one word in one cycle, with 73 flops and a 32-bit multiplexer of collision logic. That case only arises when the host writes a setting that a run is reading, so the store now carries `no_rw_check`, and the flops went to 607.

The last step found 30 LUTs in the key-space mask. Its flops had an asynchronous reset, so the load of all ones at a `KEY_SPACE` write could not use the flops' one set/reset input and took a LUT a bit. The mask now closes through a synchronous set, at the write and while `clear_counts` is high after a reset.

`CALL_COUNT` stays in flops. Every step's read slot is taken, and a fifth slot would need a fifth step and a rate of one call in five cycles. `KEY_SPACE`, `RATE`, `HOT_SHARE` and `MAPS` stay for the same reason.

### Where the area is

Each share was measured by taking one part out and synthesizing again, so the shares overlap a little.

| Part | Cells |
|---|---|
| host multiplexer into the output register | 166 |
| key path | 122 |
| result check with its order count | 71 |
| two saturating error counts | 57 |
| xorshift | 44 |
| signature | 41 |
| rate credit | 37 |
| other register reads | 36 |
| `ISSUED` subtractor for `RESULTS` | 35 |
| `CALL_COUNT` and its compare | 34 |
| byte swap of an address key | 33 |
| index draw with the mask | 32 |

Four smaller changes were tried and dropped: a rate credit saturated on its top two bits (no change), read data gated on `bus_ack` alone (no change), the rate cap applied through a synchronous set (4 LUTs more) and the seed loaded by exclusive or into a cleared state (2 LUTs less, not worth the obscurity). Dropping the test of `CALL_COUNT` against zero saves 15 cells but turns a run without a count into one of 2^32 calls, so it was left out. The logic cells stay at about 1,030, far above 700. Most of the rest sits in parts that the register map, the key function and the host path fix, and going further needs a decision on those, for example a result check without the value test or narrower error counts.

### Not checked

- The full image was not synthesized or placed with the new sequencer. The read data path from a sequencer's registers through its read multiplexer to the host bridge's read register is now one engine cycle across the die, and only the full image can time it.
- The saturation of the order error count is not simulated. It uses the same carry as the unexpected count, which is.
- The top-level testbench writes every setting before each run and reads `RESULTS` only after a run is done, so it does not exercise the settings kept through a reset or `RESULTS` during a run. The unit test does.
- In a four-state simulation the five settings in the store read as unknown until first written.
