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

## Third round

With the flops down, the image packs at 81 % of the logic cells but does not route. The twelve sequencers bring about 12,400 of those cells against 8,400 in the budget, so this round went after LUTs. We made three changes to the register map and the host interface: the result check keeps only its status test, the two error counts are 8 bits each, and a host call is loaded through the in-place build path a word a cycle. `CALL_COUNT` stays in flops. Moving it into the settings store needs a fifth step, and its compare with `ISSUED` would remain, so it would save flops only, and the flops are already within their budget.

Commands, run before and after each step (seeds 2 and 3 side by side with seed 1):

```
make -f tb/seq/seq.mk seq-synth
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/seq/port_sequencer.json --freq 66.7 --seed 1
make -f tb/seq/seq.mk seq-test
make model-test
make top-test
```

### Results

| Figure | Before | After |
|---|---|---|
| LUT4 | 777 | 703 |
| CCU2C | 99 | 75 |
| LUT4 + 2 x CCU2C | 975 | 853 |
| TRELLIS_COMB in nextpnr | 1,031 | 893 |
| TRELLIS_FF | 607 | 588 |
| DP16KD | 1 | 1 |
| TRELLIS_DPR16X4 | 1 | 1 |
| Fmax after routing, seeds 1, 2, 3 | 117.91, 120.71, 117.14 MHz | 122.74, 119.72, 114.89 MHz |
| Host call, valid to handshake on a free port | 1 cycle | 4 cycles |

The worst path at seed 1 now runs from the issue pointer through the outstanding count and the issue into the synchronous clear of the rate credit:

```
Info:   clk-to-q  0.40  0.40 Source issue_pointer_TRELLIS_FF_Q_2.Q
Info:      setup  0.29  8.15 Source credit_part_TRELLIS_FF_Q_3.LSR
Info: 2.59 ns logic, 5.56 ns routing
Info: Max frequency for clock 'clk_eng': 122.74 MHz (PASS at 66.70 MHz)
```

The sequencer is still over the 800 cells aimed for, by 53 in LUT4 + 2 x CCU2C and by 93 in nextpnr's count, and about 190 cells over the budget of 700. Twelve of them now take about 10,700 logic cells.

`make -f tb/seq/seq.mk seq-test` passes from an empty `build/seq` in 86 s (lint, Icarus, synthesis, three seeds with each clock gate model, sixteen planted faults). `make model-test` passes (30 passed, 0 failed). `make top-test` passes (13 passed, 0 failed, `host_sequencer/9/1500` matching the model on both runs) and so does `make top-xcheck`. The unit test now also drives the order count to saturation and compares every host call at the port with the call taken.

### Steps

| Step | LUT4 | CCU2C | FF | LUT4 + 2 x CCU2C | TRELLIS_COMB |
|---|---|---|---|---|---|
| before | 777 | 99 | 607 | 975 | 1,031 |
| result check on the status only | 754 | 99 | 607 | 952 | 1,008 |
| error counts of 8 bits | 744 | 91 | 591 | 926 | 982 |
| key path bypassed at its output | 734 | 91 | 591 | 916 | 972 |
| read data as an and-or of selects | 723 | 91 | 591 | 905 | not placed |
| rate credit as a full flag and a part | 709 | 91 | 591 | 891 | not placed |
| host key loaded a word a cycle | 687 | 91 | 591 | 869 | not placed |
| outstanding count from the pointers | 672 | 94 | 588 | 860 | not placed |
| host word chosen from a packed array (Icarus rejects the indexed part-select) | 677 | 94 | 588 | 865 | 925 |
| short counts through gates | 702 | 75 | 588 | 852 | 892 |
| gate held open for a partly loaded host key | 703 | 75 | 588 | 853 | 893 |

- The value test was a 64-bit zero test on every result. A status that the op may not return still counts as an order error, and the planted lookup answered "exists" is still caught.
- The plain key forms used to mask three mixing terms. They now take the index at the end of the path, so the second adder takes the shifted word straight from the first mixing step.
- The read data was a case on `bus_addr` gated by the acknowledge. As an and-or of one-hot selects, the acknowledge folds into the selects.
- The rate credit keeps the part below one call at zero while the full flag is set, so an issue starts it again at `RATE` without a select. A `RATE` write of 256 or more clears the low bits of the setting, so no clip is needed before the adder.
- The host key shifts in at the top of the key field as a generated key does, which removes the choice in the three lower words. The four-way choice of the host word in the top word takes back most of the gain, and this step saved 22 LUT4 where we expected about 32. Writing the choice as an and-or or forcing the LUT boundaries with `keep` gave 8 to 18 LUT4 more.
- The port keeps 5-bit issue and result pointers, and the outstanding count is their difference.
- nextpnr adds two carry cells at the ends of every carry chain, so a short count costs 4 cells more in placement than in synthesis. The table index, the two pointers and the two error counts now step through gates. This adds 25 LUT4 and removes 19 CCU2C, which is 13 cells in synthesis and 33 in placement.

The last step fixes a fault that the new host load brought. A host call withdrawn after some of its key words left the step count behind when the clock gate closed, and the next call then started at the wrong word. The ASIC gate model showed it in a planted-fault build whose timing differed. The gate now stays open while the count is away from 0 in host mode, and a directed test withdraws a call after two words with the port otherwise idle.

Tried and dropped: the byte swap moved into the key word (1 LUT4 less), the key-space fill count, the hot test and the outstanding difference through gates (no gain in placement, up to 2 cells more), and the `CALL_COUNT` zero test left out (4 LUT4 less, and a run without a count would end after 2^32 calls).

### Where the area is

Each share was measured on the final design by taking one part out and placing again (seed 1), so the shares overlap a little. The read multiplexer is counted instead, as the LUTs whose outputs reach only `bus_rdata`.

| Part | TRELLIS_COMB |
|---|---|
| host mode, measured by never entering it | 154 |
| key path | 124 |
| read multiplexer | 95 |
| xorshift | 61 |
| signature | 40 |
| `ISSUED` subtractor for `RESULTS` | 38 |
| `CALL_COUNT` compare | 32 |
| byte swap of an address key | 29 |
| result check with its order count | 29 |

Host mode is the largest share that the function does not need in every sequencer. The top-level testbench only sends host calls through sequencer 0, and one host-mode port is enough to build the LPM tries. Without host mode a sequencer places as 739 cells, so host mode in sequencer 0 alone would bring the twelve to about 9,000 cells. That changes the host protocol for ports 5 to 15, so we left it for a decision.

### Not checked

- The full image was not synthesized or placed with the new sequencer.
- A host call now waits four cycles for its handshake. The top-level testbench sends its host calls through the real host bridge and passes, but host-call throughput was not measured. The bridge sends one call per USB command, so four cycles should not show.
- The host load relies on the host bridge holding `host_call` stable while `host_call_valid` is high, which `host_command` does. A source that changed the call under a high valid would get a mixed key.
- The steps marked "not placed" were only synthesized.

## Fourth round: host mode in sequencer 0 only

After the third round the whole image synthesized to 64,936 LUTs, with the twelve sequencers at 11,207 against 8,400 and the host bridge at 2,530 against 1,500, and full-size routing did not converge. Host mode was the largest share of a sequencer that the function does not need twelve times, because one host-mode port is enough to build the LPM tries. We added the parameter `HOST_CALLS`. Sequencer 0 (request port 4) keeps host mode and the other eleven are built with `HOST_CALLS = 0`, in which the mode request is never stored. Synthesis then removes the host key load, the host word choice, the result routing and the mode change logic. The host bridge now carries host calls for port 4 only and answers a call to any other port with reason 5 (bad argument). Its side of the change is recorded in `runs/shell_area.md`.

Commands, run at commit e703a01 (the "before" column is commit 1703409, seeds 1 to 3 side by side):

```
make -f tb/seq/seq.mk seq-synth
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/seq/plain/port_sequencer.json --freq 66.7 --seed 1 --placer static
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json build/seq/port_sequencer.json --freq 66.7 --seed 1 --placer static
make synth
make -f tb/seq/seq.mk seq-test
```

### Results

| Figure | Before, each | After, sequencer 0 | After, sequencers 1 to 11 |
|---|---|---|---|
| LUT4 | 703 | 706 | 547 |
| CCU2C | 75 | 75 | 75 |
| TRELLIS_FF | 588 | 588 | 522 |
| LUT4 + 2 x CCU2C + 6 x DPR16X4 | 859 | 862 | 703 |
| TRELLIS_COMB in nextpnr | 893 | 896 | 737 |
| Fmax after routing, seeds 1, 2, 3 | 122.74, 119.72, 114.89 MHz | 125.00, 127.32, 126.26 MHz | 127.34, 136.76, 122.82 MHz |

Sequencer 0 is the same design as before. Its 3 extra LUT4 come from a different mapping by ABC, not from new logic. The Fmax figures before are those of the third round, which placed without `--placer static`.

In the whole image (`make synth`, `flow/synth_report.py`):

```
unit                   LUT  budget      FF   EBR  budget
sequencers            9101    8400    7377    12      12
host bridge           1268    1500     985     2       2
total                62320   55000   39608   174     150
```

| Unit | LUT before | LUT after | FF before | FF after |
|---|---|---|---|---|
| sequencers | 11,207 | 9,101 | 8,163 | 7,377 |
| host bridge | 2,530 | 1,268 | 1,085 | 985 |
| whole image | 64,936 | 62,320 | 40,400 | 39,608 |

Packed for the device (`make pack`), the image went from 66,206 to 63,542 logic cells (`TRELLIS_COMB`), or from 79 % to 75 % of the device. After the host bridge's later cuts (commit 4f273dc) the image synthesized to 62,331 LUTs and packed to 63,553 logic cells, the same within the noise described in the fifth round.

The report assigns each cell to a unit by the name of its output net, so cells on the boundary of two units can move between them from one run to the next. In this run the engine data path rose by 1,216 LUTs and the banks fell by 379 with no change to the engine, so only the total of 2,616 LUTs saved should be read as the gain. The sequencers still sit 701 LUTs over their budget.

`make -f tb/seq/seq.mk seq-test` passes (lint, Icarus, synthesis of both kinds, three seeds on each of three builds, seventeen planted faults). The new planted fault stores the mode request in a sequencer without host mode, and the test on that build fails with

```
    BAD  host mode request reads as zero
    BAD  host mode neither pending nor in force
PASS seq-plant host_absent
```

`make top-test` passes (13 passed, 0 failed) with a new check in `host_sequencer` that sequencer 3 reads a host mode request as zero and that a host call to port 7 is answered with reason 5. Built with a copy of `host_command` that still takes ports 4 to 15 (commit 4f273dc with the port test changed, `build/top_bad`), the top-level testbench fails that check:

```
FAIL host_sequencer/9/1500: host call to port 7 refused with reason 5
0 passed, 1 failed
```
 `make top-xcheck`, `make model-test`, `make lint`, `make docs` and `make pins` pass.

### Not checked

- The whole image was placed but not routed with these sequencers (see "Placement of the whole image" below).
- The model (`model/src/sequencer_model.cpp`) has no host mode, so it needed no change.

## Fifth round: tries after the host mode cut

With host mode gone, a sequencer without it is 703 LUTs in synthesis (LUT4 + 2 x CCU2C + 6 x DPR16X4), about the 700 aimed for. We looked for more on that build, since every LUT saved there counts eleven times. Commands: a copy of `rtl/shell/port_sequencer.sv` under `build/exp` for each try, synthesized as `seq-synth` does for the build without host mode (`read_slang -DFPGA_MACROS -G HOST_CALLS=0`, `synth_ecp5 -nowidelut`).

Three parts were measured by taking them out of a copy, none of which can go without a change of the register map or the key forms:

| Part taken out | LUT4 + 2 x CCU2C + 6 x DPR16X4 | Saved |
|---|---|---|
| none | 703 | |
| `ISSUED` subtractor for `RESULTS` | 667 | 36 |
| `CALL_COUNT` zero test and compare | 666 | 37 |
| byte swap of an address key | 669 | 34 |

`RESULTS` is the only one that the host could do without. At `done` it always equals `ISSUED`, and during a run `ISSUED` less the outstanding count in `STATUS` gives it, though not in one read. Removing it would save about 430 LUTs over the twelve sequencers, and it is left for a decision because the top-level testbench and the register map use it.

One change was tried and dropped. `CALL_COUNT` was tested for zero at its write, into a flag, in the hope that the zero test of `bus_wdata` would be merged across the twelve sequencers in the image. Alone the sequencer grew from 703 to 715. The image (`make synth`) with this change and the host bridge's shift-register writer gave 51,215 LUT4 against 51,070 at commit e703a01. Its unit split moved far more than the change could explain: the sequencers fell from 9,101 to 8,789 while the banks, which did not change, rose from 26,950 to 27,360. `flow/synth_report.py` assigns cells by the name of their output net, and after flattening ABC names many LUTs after nets of another unit. In that run 800 LUT4 and 195 CCU2C carried names of `sequencer[1].seq.start`, far more than sequencer 1 holds. Changes of a few hundred LUTs must therefore be judged on the unit alone or on the image total, not on the image's unit split.

### Not checked

- None of these tries was simulated, and none is committed.

## Placement of the whole image

The netlist of commit 4f273dc (`make synth`, 62,331 LUTs, packed to 63,553 logic cells or 75 %) was placed with `make pnr SEED=1` (static placer) and, by hand, with the default HeAP placer on seed 2 and otherwise the same options as `flow/pnr.sh`. Both placements finished, which no earlier image had done (`runs/first_pnr.md` records runs at 87 % that stopped in legalization).

| Run | Placement | Estimated Fmax after placement | Routing |
|---|---|---|---|
| static, seed 1 | finished, SA refinement 606 s | `clk_eng` 37.9 MHz, `clk_sdram` 66.3, `clk_tx` 109.1, `rgmii3_rxc` 87.2 (all FAIL) | router1 still had 80,353 of 308,348 arcs after 5,264 s and slowed to about ten arcs a second. Stopped |
| HeAP, seed 2 | finished in 866 s | `clk_eng` 37.3 MHz, `clk_sdram` 73.0, `clk_tx` 62.3, `rgmii2_rxc` 99.0, `rgmii3_rxc` 78.7 (all FAIL) | 243,627 arcs left after 1,781 s. Stopped |

```
Info: SA placement time 605.80s
Info: Max frequency for clock                  '$glbnet$clk_eng': 37.88 MHz (FAIL at 50.00 MHz)
Info: Routing 308348 arcs.
Info:     781000 |   210010     566985 |  409   591 |     80353|      34.80    5264.00|
```

The Fmax figures are nextpnr's estimates before routing, so they only show that the engine clock is far from closed. No critical path was reported, because nextpnr prints those after routing. We did not find which paths limit `clk_eng`.
