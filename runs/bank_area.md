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
