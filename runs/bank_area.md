# Bank controller area

One `bank_controller` was about 6,100 nextpnr logic cells (bank 1) and 6,850 with the trie walker (bank 0), against 3,500 and 3,900 that we aim for. We measured where the logic went, rebuilt the read and capture path, and took the entry compare of a chained call out of the accept cycle. Both banks now meet 66.7 MHz out of context on several seeds, but the area goal is not reached. Bank 1 is at 4,617 cells and bank 0 at 5,258.

Commands (Yosys with read_slang, nextpnr-ecp5, `B` is the bank, `S` the seed):

```
yosys -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS -GBANK=B --top bank_controller rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_dp_1024x72.sv rtl/engine/lpm_walker.sv rtl/engine/bank_controller.sv build/cells/ecp5_blackboxes.v; hierarchy -top bank_controller; synth_ecp5 -nowidelut -top bank_controller -json bankB.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json bankB.json --freq 66.7 --seed S --report pnrB.json --log pnrB.log
```

Logic cells are the `TRELLIS_COMB` count of nextpnr after packing. A `TRELLIS_DPR16X4` takes six of them, four for the RAM and two for its write port.

## Where the logic went

We synthesized bank 1 of the previous RTL with one structure stubbed out at a time and read the LUT4 and LUT-RAM counts (5,033 LUT4 and 162 `TRELLIS_DPR16X4` unstubbed).

| Structure stubbed | LUT4 saved | DPR16X4 saved |
|---|---|---|
| four 216-bit capture words, four way compares, value and array word select | 2,036 | 0 |
| follower fields (second read port of op, lane, operand, compare, and their select) | 176 | 32 |
| view select between write-back and select register | 185 | 0 |
| zero select on port A write data for the clear | 132 | 0 |
| hazard key compares (tail key read and compare, follower compare) | 118 | 32 |
| walker with its start rule and port B share (bank 0 against bank 1) | 683 | 8 |

The capture words were by far the largest item. Each of the four 216-bit registers could be loaded from either port, and the four compares, the way select and the array word select sat behind them. The call table in LUT-RAM is cheap per read port (1.5 cells a bit) compared with a flip-flop table and an 8-to-1 select (about five LUTs a bit), so we kept it in LUT-RAM and cut read ports instead.

## Changes

- Words are compared with the call's map and key as they leave the macros, two compares instead of four. Capture keeps one view (valid and spare bits of each way, hit and way, one word) instead of four words.
- A hash view holds the call's key and map in the word's own fields, so the key reaches execute and write-back without its own path and the execute key select is gone. A hash write sets only the value, the valid bit and the target way's spare bits.
- The reader registers the call's key and fields when it starts the call. They move with it into capture and select, so the capture slot no longer reads the table.
- Op, lane, operand and compare have one table read port, shared by the next follower and the reader. The reader starts no call while a parked call of the executing call exists.
- A chained call is parked as new and sorted into park same or park other in the next cycle, from a registered copy of its fields and a table read at the registered predecessor. The old follow state is merged into pipe to make room for the new state.
- The write-back register is reset, so the clear writes zero through it without a select on the write data.
- The value bits of the capture view are the only ones whose enable waits for the compare.
- Port B's read address assumes that the reader issues, so the start rule reaches only the macro's enable.

## Results

| RTL | Bank | LUT4 | CCU2C | DPR16X4 | FF | Logic cells | Seed 1 |
|---|---|---|---|---|---|---|---|
| previous | 0 | 5,716 | 46 | 170 | 2,592 | 6,850 | 59.21 MHz |
| previous | 1 | 5,033 | 43 | 162 | 2,347 | 6,109 | 70.19 MHz |
| compare on arrival, one capture view, park new | 0 | 4,377 | 46 | 170 | 2,055 | 5,511 | 66.90 MHz |
| compare on arrival, one capture view, park new | 1 | 3,837 | 43 | 162 | 1,810 | 4,913 | 64.35 MHz |
| key port also shared by the entry compare and the reader | 0 | 4,460 | 46 | 106 | 2,337 | 5,210 | 55.69 MHz |
| key port also shared by the entry compare and the reader | 1 | 3,690 | 43 | 98 | 2,092 | 4,382 | 61.00 MHz |
| key port split again, field port shared | 0 | 4,153 | 46 | 138 | 2,340 | 5,095 | 66.15 MHz |
| key port split again, field port shared | 1 | 3,666 | 43 | 130 | 2,095 | 4,550 | 66.11 MHz |
| upper view bits loaded without the compare | 0 | 4,288 | 46 | 138 | 2,340 | 5,230 | 67.72 MHz |
| upper view bits loaded without the compare | 1 | 3,678 | 43 | 130 | 2,095 | 4,562 | 70.91 MHz |
| capture fields as plain registers for Icarus | 0 | 4,169 | 46 | 138 | 2,340 | 5,111 | 64.00 MHz |
| capture fields as plain registers for Icarus | 1 | 3,781 | 43 | 130 | 2,095 | 4,665 | 70.32 MHz |
| port B address off the start rule (committed) | 0 | 4,316 | 46 | 138 | 2,340 | 5,258 | 67.77 MHz |
| port B address off the start rule (committed) | 1 | 3,733 | 43 | 130 | 2,095 | 4,617 | 75.49 MHz |

The shared key port saved 32 `TRELLIS_DPR16X4` (about 190 cells) but failed timing. The reader's pick logic reached the entry compare through the shared address, and from there the follower flag, a path that never carries a real value but that nextpnr still times. We gave the entry compare its own key port again.

Icarus rejects a variable index into a member of a packed struct on the left of an assignment, so the capture view became plain registers. The logic is the same, but the new netlist put bank 0 at 64.00 MHz on seed 1 with its worst path into the port B address. That address waited for the start rule (and through it for `in_valid`), although it only matters when the reader issues. Taking it off the start rule gave the committed figures.

Across the eight banks the committed RTL comes to about 38,200 cells (two banks at 5,258 and six at 4,617), against about 50,400 by the same count before.

The engine testbench passes on the committed RTL. `make engine-test` passes all 22 checks with unchanged latencies (hash miss 17 cycles, four-level walk 20). `make engine-rates` gives 2.569 calls a cycle on uniform keys and 1.869 with a hot key (targets 0.9 and 0.5). `make engine-equiv` finds `mixed` (12,095 cycles) and `reset` (8,808 cycles) identical. The 100,000-call rate runs of the CI set moved from 2.580 to 2.571 (uniform) and from 1.900 to 1.864 (hot key), because the reader now waits while a parked call may follow and counts a call parked as new as a possible follower. We did not run the full-length rates on the previous RTL.

## Not reached

- Bank 1 is 1,117 cells above 3,500 and bank 0 is 1,358 above 3,900. Stubs on the intermediate RTL with the shared key port (bank 1, 3,690 LUT4) put the remaining large items at 361 LUT4 for the two compares on arrival, 300 for the follower and entry key compares, 298 for the call field select in front of execute, 249 for the view select, 221 for the capture word's port select and 291 for the adder path of the ALU. The walker alone is 473 LUT4. The LUT-RAM is 130 `TRELLIS_DPR16X4` (780 cells), 25 of them for the output queue.
- Steps we judged next but did not try: reading array words on port A only (about 150 LUT4, but it changes the reader's port use), the output queue in block RAM with a read one entry ahead (150 cells a bank, 3 more EBR a bank), and fewer result selects in the walker.

## Second round

We took three further steps and measured each with the commands above, with `rtl/lib/sram_1r1w_512x72.sv` and `rtl/lib/sram_1r1w_512x36.sv` added to the file list. Logic cells are again the `TRELLIS_COMB` count of nextpnr.

- The output queue moved from LUT-RAM into block RAM, one `sram_1r1w_512x72` for result bits 71:0 and a new `sram_1r1w_512x36` for bits 98:72 (three PDPW16KD a bank). The store is read one entry ahead. A result pushed into an empty queue is not readable from the store in the next cycle, so it also goes into a bypass register that drives `out_result` while it is the head. The bank latency is unchanged.
- Write-back now takes port B whenever the walker leaves it, and port A only while port B is held for the walker. A single free port slot is then always port A, so an array word and the first word of a bucket read always arrive on port A and the capture view loses its port select above the value bits. The reader still takes whatever the write-back and the walker leave, so the specified port rules hold.
- The walker keeps the position, forwarded flag and forwarded entry of the word in flight once instead of once per walk, because at most one walk waits for data in a cycle.

| RTL | Bank | LUT4 | CCU2C | DPR16X4 | FF | PDPW16KD | Logic cells |
|---|---|---|---|---|---|---|---|
| committed before this round | 0 | 4,316 | 46 | 138 | 2,340 | 0 | 5,258 |
| committed before this round | 1 | 3,733 | 43 | 130 | 2,095 | 0 | 4,617 |
| output queue in block RAM | 0 | 4,301 | 49 | 113 | 2,440 | 3 | 5,103 |
| output queue in block RAM | 1 | 3,830 | 46 | 105 | 2,195 | 3 | 4,574 |
| array words on port A, write-back on B for an array read | 0 | 4,238 | 49 | 113 | 2,440 | 3 | 5,040 |
| array words on port A, write-back on B for an array read | 1 | 3,674 | 46 | 105 | 2,195 | 3 | 4,418 |
| walker wait registers shared | 0 | 4,141 | 49 | 113 | 2,420 | 3 | 4,943 |
| write-back on B whenever the walker leaves it (final) | 0 | 4,050 | 49 | 113 | 2,417 | 3 | 4,852 |
| write-back on B whenever the walker leaves it (final) | 1 | 3,712 | 46 | 105 | 2,192 | 3 | 4,456 |

The queue saved 25 `TRELLIS_DPR16X4` (150 cells) but the bypass select costs one LUT4 a result bit, so bank 1 gained only 43 cells. The first form of the port change moved write-back to port B only when the reader's next call was an array. That put the reader's pick logic on the port A address, and bank 0 failed seeds 2 and 3 (65.60 and 65.38 MHz) with its worst path ending at `ADA6` of an EBR. Giving write-back port B on every cycle that the walker leaves it takes the decision from registers only, and it also removed the port select of the first word. The walker step is measured on bank 0 only, since bank 1 has no walker. The same logic moves by about 40 cells from one netlist to the next (bank 1 went from 4,418 to 4,456 in the final step, which does not touch its logic), so single steps below that size are not resolved.

The final RTL is 406 cells smaller on bank 0 and 161 on bank 1. Across the eight banks that is about 36,440 cells against 38,200, for 24 more block RAMs (34 of the 58 spare are left). The goal of about 600 cells a bank is not reached.

The engine testbench passes on the final RTL. `make ENGINE_TB=build/bank_area2/engine_tb engine-test` passes all 22 checks with the same latencies (hash miss 17 cycles, four-level walk 20) and the same 100,000-call rates (2.571 uniform, 1.864 hot key). `engine-equiv` finds `mixed` (12,095 cycles) and `reset` (8,808 cycles) identical, and `engine-rates` gives 2.569 and 1.869 calls a cycle, the figures of the previous RTL. With the bypass register disabled the testbench fails `r1_latency` and `mixed` (lane event for a slot that holds no call), so the checks see a broken queue.

Items we did not reach:

- Bank 1 is still about 960 cells above 3,500 and bank 0 about 950 above 3,900.
- The walker result selects themselves (route and status of a held walk against the decoding walk, and the walk value select in front of the output queue) were not changed. Deriving the status from the route would save a few flops and at most a few LUT4.
- The 99-bit bypass select in front of `out_result` remains and is the largest single cost of the new queue.

## Third round

The whole image packs but does not place, and a netlist of it showed the bank's flip-flops in copies of the same fields. The key and the call fields were registered by the reader and carried through capture, select and the follower register, and the pending key of the entry compare was a fifth copy. The call table in LUT-RAM already holds all of them. We took seven steps, each measured with the commands above (with the two output queue macros in the file list), and each checked cycle for cycle against the committed RTL.

We first measured the committed RTL again. Bank 0 came out at 4,181 LUT4, 2,486 flip-flops and 4,983 cells, and bank 1 at 3,664, 2,197 and 4,408. These differ from the last row of the second round by up to 131 cells, and they are the reference below.

- Execute reads op, lane, operand and compare from the call table at the executing slot, which comes from registers only. The field port moves from the follower and reader to execute, so the LUT-RAM count is unchanged. Kind, map and word (16 bits) still move with the view, and the follower register takes them from the call in execute.
- The reader no longer registers the key. The arrival compare and the capture word read `call_key` at `arrive_slot`, which is a register, so the reader's port moves from the issue cycle to the arrival cycles.
- The view no longer carries the spare bits (215:200 and 71:69) of every way. A hash write sets them to zero. The clear zeroes them and no write of either format sets them, so the words in the macros are the same as before.
- The result value is zero outside execute, so the walker route needs only a 15-bit select. Without a walker the commit reads use the execute slot, which shares the op read with execute and takes one `TRELLIS_DPR16X4` away from bank 1.
- The walker reads its address octet from the call table at the walk's slot (or the head's) instead of keeping a 32-bit copy in each walk. The octet and node select follow the reading walk, so the start rule reaches only the read enable. In the same step the reader's follower check takes the bucket from the registered execute word rather than from the slot table.
- The entry compare of a chained array call and the array follow check compare word bits 1:0 only, since the bucket bits match by the chain rule.
- The ALU picks the new lane value with two select bits (operand or sum) instead of assigning a value in every case branch.
- The walker's port rows are written once at acceptance and masked with the age row at the start rule, so no column is cleared in them.

| RTL | Bank | LUT4 | CCU2C | DPR16X4 | FF | Logic cells | Seed 1 |
|---|---|---|---|---|---|---|---|
| committed before this round | 0 | 4,181 | 49 | 113 | 2,486 | 4,983 | 67.70 MHz |
| committed before this round | 1 | 3,664 | 46 | 105 | 2,197 | 4,408 | 74.68 MHz |
| call fields read in execute, key read on arrival | 0 | 3,945 | 49 | 113 | 1,826 | 4,747 | 68.01 MHz |
| call fields read in execute, key read on arrival | 1 | 3,456 | 46 | 105 | 1,537 | 4,200 | 69.69 MHz |
| no spare bits in the view | 0 | 3,751 | 49 | 113 | 1,598 | 4,553 | 68.89 MHz |
| no spare bits in the view | 1 | 3,222 | 46 | 105 | 1,309 | 3,966 | 72.20 MHz |
| value zero outside execute, commit reads at the execute slot | 0 | 3,756 | 49 | 113 | 1,598 | 4,558 | 69.07 MHz |
| value zero outside execute, commit reads at the execute slot | 1 | 3,196 | 46 | 104 | 1,309 | 3,934 | 75.92 MHz |
| walker octet from the call table | 0 | 3,708 | 49 | 113 | 1,534 | 4,510 | 73.91 MHz |
| walker octet from the call table | 1 | 3,176 | 46 | 104 | 1,309 | 3,914 | 70.80 MHz |
| array entry compare on bits 1:0 | 0 | 3,767 | 49 | 113 | 1,526 | 4,569 | 70.42 MHz |
| array entry compare on bits 1:0 | 1 | 3,136 | 46 | 104 | 1,301 | 3,874 | 69.14 MHz |
| new lane value from two select bits | 0 | 3,356 | 49 | 113 | 1,526 | 4,158 | 74.96 MHz |
| new lane value from two select bits | 1 | 2,574 | 46 | 104 | 1,301 | 3,312 | 74.22 MHz |
| port rows masked by the age row (final) | 0 | 3,219 | 49 | 113 | 1,526 | 4,021 | 75.27 MHz |
| port rows masked by the age row (final) | 1 | 2,548 | 46 | 104 | 1,301 | 3,286 | 77.18 MHz |

The final RTL meets 66.7 MHz out of context on seeds 1, 2 and 3 for both banks (bank 0 at 75.27, 71.03 and 70.57 MHz, bank 1 at 77.18, 73.22 and 73.28 MHz). On both banks the worst path is still the arrival compare, from an EBR output through the key compare to the enable of the capture value bits. The committed RTL gave 67.70, 69.45 and 71.25 MHz on bank 0 and 74.68, 68.10 and 74.67 MHz on bank 1 on the same seeds.

The flip-flops fall by 960 on bank 0 (39 %) and 896 on bank 1 (41 %). Logic cells fall by 962 on bank 0 (19 %) and 1,122 on bank 1 (25 %). Across the eight banks that is about 27,760 cells and 10,860 flip-flops, against 36,410 and 18,150 before.

The select-bit step saved far more than its size suggests. With the new value assigned in every case branch, ABC folded the op decode and the compare-and-swap result into the logic of each lane bit, and about 1,000 LUT4 of bank 1 carried names of the write-back view. With two select bits the lane logic is a few LUT4 a bit. Because the step is so large, we checked it formally as well. Yosys read both versions of bank 1 (`proc; flatten; memory -nomap; memory_map`, macro outputs cut to inputs and macro inputs exposed), then ran `equiv_make`, `equiv_simple -seq 1`, `equiv_induct -seq 1` and `equiv_status`. Every register and output was proven equal, and only the 64 bits of the internal `new_value`, whose meaning the step changes, were left unproven.

Single steps move the count by up to about 60 cells in either direction for reasons outside the step. The entry compare on bits 1:0 removes logic, yet bank 0 grew by 59 cells. Port rows masked by the age row changed nothing on their own (3,756 LUT4 on bank 0 before and after), but saved 137 LUT4 on top of the select-bit step. Taken together with the walker octet step, before the select-bit step, they cost 91 LUT4, so we measured the two steps apart and applied the port rows last.

The engine testbench passes on the final RTL. `make engine-test` prints 24 PASS lines and no FAIL, with the same latencies (hash miss 17 cycles, four-level walk 20) and the same 100,000-call rates of the CI set (2.489 uniform, 1.842 hot key) as the committed RTL on this tree. `make engine-equiv` finds `mixed` (14,062 cycles) and `reset` (10,558 cycles) identical, and `make engine-rates` gives 2.480 calls a cycle on uniform keys and 1.846 with a hot key, in the same number of cycles as the committed RTL. We also ran eleven tests (`mixed` on two seeds, `reset`, `hotkey`, `uniform`, `array`, `lpm`, `badcall`, `reader_wait`, `r6_forward` and 20,000 calls of `rate_hotkey`) with `--dump` on the committed RTL and on every step, and the dumps were byte for byte the same. The same comparison reports a difference in nine of the eleven runs when the reader may start a call while a parked call of the executing call exists.

That rule no longer protects a shared port, and we kept it so that the behaviour stays cycle for cycle. Without it the 100,000-call hot-key rate rises to 1.896 and the worst reader wait in `reader_wait` falls from 36 to 30 cycles. We did not synthesize that variant.

Items we did not reach or did not check:

- Bank 1 is still 348 LUT4 above the budget of about 2,200. The two key read ports of the call table (64 `TRELLIS_DPR16X4`, 384 cells), the 128-bit pending key, the 99-bit bypass select in front of `out_result`, the view select in front of execute and the walker's forwarded entry select (bank 0 only, an 8-to-1 select of 16 bits) are the largest items left.
- The spare bits of a hash entry are now written as zero. No test can tell this apart from the old behaviour, since no call returns those bits, so the step rests on the argument that nothing ever sets them. A new writer of bank words must revisit it.
- We did not place the whole image with the new banks, so whether it now places is open.

## Fourth round

The whole image came to 64,936 LUTs by the synthesis report's count (LUT4, plus two for each `CCU2C` and six for each `TRELLIS_DPR16X4`), and the banks were the largest excess. We measured each bank with the commands of the first round plus the two output queue macros and the two select macros, and placed with `--placer static` as the flow does:

```
yosys -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS -DSYNTHESIS -GBANK=B --top bank_controller rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_dp_1024x72.sv rtl/lib/sram_1r1w_512x72.sv rtl/lib/sram_1r1w_512x36.sv rtl/lib/mux4.sv rtl/lib/mux8.sv rtl/engine/lpm_walker.sv rtl/engine/bank_controller.sv build/cells/ecp5_blackboxes.v; hierarchy -top bank_controller; synth_ecp5 -nowidelut -top bank_controller -json bankB.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json bankB.json --freq 66.7 --seed S --placer static --report pnrB.json --log pnrB.log
```

The count column below is LUT4 + 2 CCU2C + 6 DPR16X4, the unit of the requirements' table. Cells are the `TRELLIS_COMB` count of nextpnr. Every step was checked cycle for cycle (the ages step together with the copies step): sixteen engine tests (`mixed` on two seeds, `reset`, `hotkey`, `uniform`, `array`, `lpm`, `badcall`, `reader_wait`, `r6_forward`, 20,000 calls of `rate_hotkey`, `r1_latency`, `r7_write_lookup`, `r3_reuse`, `bucket_full`, `packet_priority`) were run with `--dump` on the committed RTL of commit 1703409 and on every step, and the dumps were byte for byte the same. The same comparison reports eight differing dumps, and the testbench eight failing tests, when the walk route flag of the output queue is dropped. On the final commit (eb6f662) 33 further runs on other seeds (`mixed` on ten, `hotkey`, `lpm`, `reset` and `array` on four each, and `badcall`, `r3_reuse`, `r7_write_lookup`, `reader_wait`, `r6_forward`, `bucket_full` and `uniform` once) also gave dumps identical to commit 1703409.

### What was left

Stubbing parts of bank 1 showed that the remaining cost sat less in the listed structures than in how they were built:

- Every field that a stage reads at one slot (kind, map and word for the reader, kind and map for the entry compare, map and bucket for the commit event, the walker's root base and port row) was a select across eight registers. With four-input LUTs and no wide multiplexers that is up to seven LUT4 a bit, against 1.5 for a LUT-RAM copy.
- The two arrival compares cost about 310 LUT4, not the 170 of two 128-bit compares. Synthesis folded each compare into the capture enable and the way select behind it.
- The age matrix was cleared by column at every acceptance.

The two key copies of the call table (64 `TRELLIS_DPR16X4`) and the execute copy (34) are needed for the behaviour that the specification fixes. The entry compare must be decided by the cycle after acceptance while the reader may compare arriving words in the same cycle, and a follower accepted behind the executing call must be known in the accept cycle. Sharing a key copy changes the park timing or needs a 128-bit select that costs nearly what it saves, so we kept all three.

### Changes

- Each user of a call field reads its own LUT-RAM copy at one slot: the reader (kind, map, word), the entry compare (kind, map, word bits 1:0), the commit path (map and bucket, added to the tag copy) and the walker's start rule (root base and port row). The slot registers keep only what the hazard check compares across all slots (state, predecessor, tail, bucket, port).
- The age of each pair of slots is one register bit. A new call is written as younger than every slot, so no column is cleared.
- The write-back register loads the word bits that a follower never changes (map, spare and bits 215:136) from the select register only. Hash spare bits are copied from the first word read, which is zero like every spare bit.
- The walker queue sits in LUT-RAM, and a register counts the calls not yet popped for `in_ready`.
- The result value enters the output queue unmasked with two flags. The output select applies them and the bypass register clears hidden bits with its reset, so the value mask needs no gate of its own.
- The 128-bit key compares are built from eight kept 16-bit parts (`(* keep *)`).
- An array write enables only the macro of its lane, so capture loads bits 199:144 from the call's key for both kinds.
- The key compare of a call accepted behind the executing call read the select register instead of the execute view select. A call is accepted only while the select register does not wait behind a follower, so a follower in an accept cycle runs with the select register still holding its chain's first view. A `$error` check stopped the testbench if the keys ever differed (seen to fire when its condition was inverted, never on the tests). The next step made the compare and the check unnecessary.
- The entry compare moved into the accept cycle. It reads the predecessor's kind, map and key from the entry copy at the tail that the bucket compare finds, and its result is registered for the cycle in which the call is parked as new, so the park states keep their timing. The same compare serves a call accepted behind the executing call, so the follower compare and the 128-bit pending key are gone.
- The bypass register loads in every cycle, because it is read only in the cycle after a push, and a walk's slot is freed by the last select of the slot state. Both keep the walker's decode, which starts at an EBR output, off long paths into the bypass register's reset and the slot states.
- The walker's two entry selects (8 to 1, 16 bits), its octet select and the start rule's age row use the project's `mux8` and `mux4`, which put the upper select levels into the slice multiplexers (`PFUMX`, `L6MUX21`) that synthesis does not use with `-nowidelut`. The ALU takes the addressed lane through a `mux4` of the write-back and select lanes, and the write-back register loads each lane from the new value or the select register and keeps a follower's other lane, so the execute view select is gone from the lanes.

### Results

| RTL | Bank | LUT4 | CCU2C | DPR16X4 | FF | Count | Cells | Seed 1 |
|---|---|---|---|---|---|---|---|---|
| committed before this round (1703409) | 0 | 3,219 | 49 | 113 | 1,526 | 3,995 | 4,021 | 70.66 MHz |
| committed before this round (1703409) | 1 | 2,548 | 46 | 104 | 1,301 | 3,264 | 3,286 | 76.66 MHz |
| ages per pair | 0 | 3,172 | 49 | 113 | 1,482 | 3,948 | | |
| ages per pair | 1 | 2,523 | 46 | 104 | 1,265 | 3,239 | | |
| LUT-RAM copies, bucket registers only | 0 | 2,863 | 49 | 126 | 1,362 | 3,717 | 3,743 | 66.94 MHz |
| LUT-RAM copies, bucket registers only | 1 | 2,236 | 46 | 113 | 1,201 | 3,006 | 3,028 | 72.10 MHz |
| write-back keeps follower bits (4031d88) | 0 | 2,819 | 49 | 126 | 1,362 | 3,673 | 3,699 | 71.37 MHz |
| write-back keeps follower bits (4031d88) | 1 | 2,261 | 46 | 113 | 1,201 | 3,031 | 3,053 | 73.79 MHz |
| walker queue in LUT-RAM, held count | 0 | 2,775 | 49 | 127 | 1,335 | 3,635 | | |
| walker queue in LUT-RAM, held count | 1 | 2,249 | 46 | 113 | 1,206 | 3,019 | | |
| value flags at the queue output | 0 | 2,773 | 49 | 127 | 1,335 | 3,633 | 3,659 | 66.16 MHz (fails) |
| value flags at the queue output | 1 | 2,204 | 46 | 113 | 1,206 | 2,974 | 2,996 | 71.83 MHz |
| arrival compares in kept parts | 0 | 2,628 | 49 | 127 | 1,335 | 3,488 | 3,514 | 69.78 MHz |
| arrival compares in kept parts | 1 | 2,062 | 46 | 113 | 1,206 | 2,832 | 2,854 | 71.28 MHz |
| entry and follower compares in kept parts (aceed5f) | 0 | 2,546 | 49 | 127 | 1,335 | 3,406 | 3,432 | 73.68 MHz |
| entry and follower compares in kept parts (aceed5f) | 1 | 2,012 | 46 | 113 | 1,206 | 2,782 | 2,804 | 71.22 MHz |
| array writes on their lane's macro | 0 | 2,523 | 49 | 127 | 1,338 | 3,383 | | |
| array writes on their lane's macro | 1 | 1,978 | 46 | 113 | 1,209 | 2,748 | | |
| follower key from select (a77d284) | 0 | 2,458 | 49 | 127 | 1,338 | 3,318 | 3,344 | 72.01 MHz |
| follower key from select (a77d284) | 1 | 1,918 | 46 | 113 | 1,209 | 2,688 | 2,710 | 70.77 MHz |
| entry compare in the accept cycle | 0 | 2,346 | 49 | 127 | 1,185 | 3,206 | 3,232 | 66.42 MHz (fails) |
| entry compare in the accept cycle | 1 | 1,818 | 46 | 113 | 1,056 | 2,588 | 2,610 | 72.05 MHz |
| bypass register loads every cycle | 0 | 2,357 | 49 | 127 | 1,185 | 3,217 | 3,243 | 68.75 MHz |
| bypass register loads every cycle | 1 | 1,826 | 46 | 113 | 1,056 | 2,596 | 2,618 | 69.66 MHz |
| walk slot freed last (d5da281) | 0 | 2,365 | 49 | 127 | 1,185 | 3,225 | 3,251 | 70.94 MHz |
| walk slot freed last (d5da281) | 1 | 1,828 | 46 | 113 | 1,056 | 2,598 | 2,620 | 70.49 MHz |
| walker selects in slice multiplexers | 0 | 2,285 | 49 | 127 | 1,185 | 3,145 | | |
| ALU lane through `mux4` (eb6f662) | 0 | 2,246 | 49 | 127 | 1,185 | 3,106 | 3,132 | 68.30 MHz |
| ALU lane through `mux4` (eb6f662) | 1 | 1,754 | 46 | 113 | 1,056 | 2,524 | 2,546 | 72.18 MHz |

Commit eb6f662 meets 66.7 MHz out of context on seeds 1, 2 and 3 for both banks (bank 0 at 68.30, 67.56 and 74.25 MHz, bank 1 at 72.18, 74.24 and 71.24 MHz). The `PFUMX` and `L6MUX21` cells (88 and 40 on bank 0) are packed with the LUT4s and do not add to the cell count. Commit d5da281 gave 70.94, 68.54 and 68.65 MHz on bank 0 and 70.49, 70.37 and 75.90 MHz on bank 1, commit a77d284 gave 72.01, 71.99 and 69.56 MHz on bank 0 and 70.77, 70.82 and 70.70 MHz on bank 1, and commit aceed5f 73.68, 72.46 and 70.94 MHz on bank 0 and 71.22, 69.80 and 72.06 MHz on bank 1. Across the eight banks the count falls from 27,574 to 21,356 (two banks with a walker and six without), 23 % less, against 20,600 for eight banks and two walkers in the requirements' table. Bank 0 is now 594 below its share of about 3,700, and bank 1 is 324 above its 2,200. The LUT-RAM grows by 9 `TRELLIS_DPR16X4` on bank 1 and 14 on bank 0, the flip-flops fall by 245 and 341, and the EBR use is unchanged at 15 a bank.

We also synthesized the whole image with `make synth` on commits d5da281 and eb6f662, and with the same flow on commit 1703409 with only the two bank files replaced. The report's bank line falls from 27,329 to 21,198 LUTs and the total from 64,936 to 58,742, with 174 EBR throughout. The other units moved as well (the host bridge from 2,530 to 3,470 and back to 2,610, the sequencers from 11,207 to 10,580 and 11,440) although their RTL is the same, so whole-image figures for one unit carry a noise of several hundred LUTs.

| Image | Banks | Total | FF | EBR |
|---|---|---|---|---|
| commit 1703409 | 27,329 | 64,936 | 40,400 | 174 |
| commit d5da281 | 21,799 | 59,404 | 38,248 | 174 |
| commit eb6f662 | 21,198 | 58,742 | 38,248 | 174 |

Two steps failed timing on bank 0 on their own. The value flags step failed seed 1 at 66.16 MHz. Its worst path was the known one, from an EBR output through the arrival key compare to the enable of the capture value bits, with seven LUTs in the compare alone:

```
Info:   clk-to-q  4.10  4.10 Source g_macro[1].macro.g_ebr[2].ebr.DOA5
Info:      setup  0.00  15.12 Source capture_word_TRELLIS_FF_Q_31.CE
Info: 6.08 ns logic, 9.04 ns routing
```

Keeping the compare in 16-bit parts cut both the depth and about 140 LUT4, and bank 0 rose to 69.78 MHz on the same seed. The entry compare step failed seed 1 at 66.42 MHz with a path from an EBR output through the walker's decode, the result push and the enable and reset of the bypass register. Loading the bypass register in every cycle passed seed 1 (68.75 MHz) but failed seed 2 at 65.42 MHz, now from the walker's decode through the walk's slot free into the slot states. Freeing the walk's slot in the last select of the slot state passed all three seeds. We take these paths to arise because synthesis treats every input of a cone as arriving at the clock edge, while an EBR output arrives 4.1 to 4.3 ns after it, so a late input can end up deep in a cone.

Single steps are hard to resolve. Adding one unused declaration to bank 1 moved it by up to 53 LUT4, and the step that moved the walker's port row into LUT-RAM, which leaves bank 1's logic as it was, moved bank 1 by 97. We therefore also synthesized each step with one such declaration added and took the mean of the two. On that measure the steps gave -48 and -78 (ages), -228 and -181 (copies and bucket registers), -51 and -24 (write-back), -61 and +18 (walker queue and held count), +20 and -60 (value flags), -232 and -192 (kept parts), -70 and -86 (array macro writes and follower key from select) -112 and -88 (entry compare, bypass and walk free) and -104 and -72 (slice multiplexers) on banks 0 and 1. The walker queue and held count step is not resolved on bank 1, and the value flags step not on bank 0.

Tried and dropped: the first form of the write-back step, which still wrote hash spare bits as zero, grew bank 1 by 12 LUT4. Keeping `hit_a` and `hit_b` whole, the ALU compare in 16-bit parts, and keeping `chain_match`, `successor_candidate`, `current`, the execute lanes, `new_value` or the walker's decoded entry each changed the count by less than the noise or raised it. So did four other encodings of the slot states (-7 to +26 on bank 1) and the write-back lane step without the four-way lane select (-3).

The engine testbench passes on commit eb6f662. `make engine-test` prints 24 PASS lines and no FAIL, with hash miss 15 cycles and four-level walk 18 from the port (R1), 127 of 128 fetch-adds forwarded (R6), and 100,000-call CI rates of 2.474 (uniform) and 1.834 (hot key), the figures of commit 1703409. `make engine-equiv` finds `mixed` (14,075 cycles) and `reset` (10,533 cycles) identical, which also runs the FPGA side of `mux4` and `mux8`. The two rate runs on commit 1703409 give the same rates in the same number of cycles. On commits d5da281 and eb6f662 `make engine-rates` gives 2.472 calls a cycle on uniform keys and 1.845 with a hot key over 1,000,000 calls, in 404,519 and 541,974 cycles, the same as commit 1703409. `make lint` and `make unit-test` pass, and so do `make top-test` (13 runs) and `make top-xcheck`, on commit eb6f662 as on d5da281.

Items we did not reach or did not check:

- Bank 1 is still 324 above its share. The key and execute copies of the call table are 98 `TRELLIS_DPR16X4` (588 of the count), and we estimate the ALU with its lane selects at about 330 LUT4 (five a value bit). Moving the digest, which only passes through the bank, to the reorder side would save four `TRELLIS_DPR16X4` a bank, and sharing a key copy would save 32 if the entry compare may take a second cycle. Both change other units or the specified timing and were not tried.
- The step that writes an array word only into its lane's macro rests on the argument that no other write reaches the word between its read and its write, as the chain rules ensure. The engine tests cannot tell a wrong macro content apart in words that no later call reads.
- We did not place the whole image, so whether it now converges is open.
