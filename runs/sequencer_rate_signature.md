# Sequencer rate and signature

The rate credit was capped at one call, so the issue period was `ceil(256 / RATE)` cycles and `RATE` 51 gave 42.7 calls in 256 cycles. The credit now keeps its fraction when it reaches a whole call and stops growing while that call waits. The fraction at every issue is then below `RATE`, which bounds any 256 cycles at `RATE` calls, and without hold-offs call `n` comes `max(4n, ceil(256n / RATE))` cycles after the first. The RTL change is the removal of the clear of the fraction at a full call.

The signature folded each result as `value[31:0] ^ rotl(value[63:32], 8) ^ status`, so low bit `n` and high bit `n - 8` (and a status bit with a low or high bit) entered at the same signature bit, and 38 two-bit errors cancelled. The new fold gives each high bit a second position through the parity of its nibble, and each status bit two positions, so the 67 result bits enter at 67 distinct nonzero sets. We placed the eight nibble parities on bits without a CRC-32 tap, where the XOR still fits in one LUT4.

Commands (Yosys with read_slang, nextpnr-ecp5, seeds 1 to 3 run side by side):

```
make -f tb/seq/seq.mk seq-synth
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 66.7 --placer static --seed 1 --json build/seq/plain/port_sequencer.json
make seq-test
```

## Results

| Figure | Before, without / with host mode | After, without / with host mode |
|---|---|---|
| LUT4 | 547 / 706 | 549 / 714 |
| CCU2C | 75 / 75 | 75 / 75 |
| TRELLIS_FF | 522 / 588 | 522 / 588 |
| LUT4 + 2 x CCU2C + 6 x DPR16X4 | 703 / 862 | 705 / 870 |
| TRELLIS_COMB placed | 737 / 896 | 739 / 904 |
| Fmax, seeds 1 to 3 (MHz) | 127.3, 136.8, 122.8 / 125.0, 127.3, 126.3 | 127.8, 127.9, 132.3 / 123.2, 129.2, 127.5 |

```
Info: Max frequency for clock 'clk_eng': 127.84 MHz (PASS at 66.70 MHz)
Info:         TRELLIS_COMB:     739/  83640     0%
```

Each change synthesized alone gives the split below. ABC's mapping moves by a few LUTs from one netlist to the next, so the two do not add up exactly.

| Change alone | LUT4 without / with host mode |
|---|---|
| rate credit keeps its fraction | 545 / 701 |
| nibble-parity fold | 552 / 709 |
| fold with the whole high word added twice (`lo ^ hi ^ rotl(hi, 8)`, status at two bits), not kept | 557 / 714 |

The second fold is regular but puts a fifth input on every bit with a polynomial tap, so it cost about twice as much as the nibble parities. A parallel CRC-32 of the whole result was not tried again; the earlier measurement was 395 LUT4 more.

The signature check gives:

```
ok   step equals L s ^ M r on 200000 random states and results, 0 mismatches
ok   shift matrix L has rank 32 of 32
ok   67 one-bit and 2211 two-bit errors of one result, 0 leave the signature unchanged
info 35 of 47905 three-bit errors leave the signature unchanged
```

and on a copy of the model with the earlier fold:

```
error in result bits 0 and 56 leaves the signature unchanged
BAD  67 one-bit and 2211 two-bit errors of one result, 38 leave the signature unchanged
```

`make seq-test` passes with all 20 planted faults caught. Its unit testbench checks the four rate rules for every `RATE` from 1 to 256 (17,522 calls, every odd setting held off at random). With the old rate credit planted back (`credit_remainder`), 387 of 400 calls at `RATE` 37 are off their offsets and 57 of the 256 settings break a rule. `make model-test` (30 passed), `make lint`, `make docs` and `make top-test` (17 passed, sequencer signatures equal to the model's) pass.

## Not checked

- No top-level test of the rate rules was written here. The top-level runs use `RATE` 16, 32 and 64, which divide 256, so their timing is unchanged. The next section covers it.
- Three-bit errors in one result can cancel (35 patterns), which the earlier fold never allowed. Columns of odd weight would exclude them at about 35 more fold inputs.
- The full image was not synthesized or placed with the new sequencers.

# Sequencer rate at the top level

The credit above kept its fraction but stopped growing while a whole call waited at the port. The engine takes a call in the cycle after it is offered (the select stage of the hash pipeline grants it), so every generated call waited one cycle, and the top-level `sequencer_rate` run showed the rate of the earlier credit: `RATE` 37 gave 33 calls per 256 cycles, 51 gave 43, and 64 or more gave 52. The unit testbench never saw this, because its port stand-in takes a call in the cycle it is offered or at random.

The credit now goes on growing while a built call waits, except that a step which would carry it past 511 is not taken, so it stays below a second whole call. It still stops when it holds a whole call and no call is built, so the first call of a run is offered on exactly one call of credit and the rules without hold-offs are unchanged. A call can take `F = floor(256 / r) - 4` hold-offs (1 at `RATE` 51, 2 at 37) without moving any later offer. The bound on issued calls in a window rose by one after a hold-off, since a late call brings up to 511 of credit into the window that begins with it. The sequencer specification states the new rules and their derivation. The model gives every offer from the hold-offs (`sequencer_offer_offsets`), and `make model-test` checks the closed forms of the rules against it for `RATE` 0 to 300 and eight hold-off patterns (7,748,127 windows). That check fails on a copy of the model whose credit does not grow through hold-offs (710 failed checks, the first at `RATE` 1 with one hold-off a call) and on one whose credit may pass 511 (56, the first at `RATE` 1 with long hold-offs).

From `RATE` 52 on the limit is the generator. Its four-cycle round starts when the output register is emptied, so with the engine's cycle of hold-off a call leaves every five cycles. Building the next call beside a held one would need a second output register of about 200 flops in each sequencer, which was not done.

Commands (the top-level testbench built twice, from the new RTL and from a copy with the earlier credit update):

```
make seq-test
make model-test
build/top_after/obj/Vtop_harness sequencer_rate/55/300
build/top_plant/obj/Vtop_harness sequencer_rate/55/300
```

## Results

A 300-call run of array lookups, sequencer 1 alone, seen at the engine port. The first figure is the count in the 256 cycles from each call (the same for every call), the second the calls per 256 cycles from the first call to the last.

| `RATE` | Before | After |
|---|---|---|
| 37 | 33, 32.3 | 37, 37.0 |
| 51 | 43, 42.5 | 51, 51.0 |
| 64 | 52, 51.2 | 52, 51.2 |

Every call had exactly one hold-off in both runs. At `RATE` 64 the calls come every five cycles before and after.

```
RATE 51: 300 calls in 1502 cycles, 300 hold-offs, at most 1 a call, 51.00 calls per 256 cycles on average, at most 51
RATE 37: 300 calls in 2070 cycles, 300 hold-offs, at most 1 a call, 37.00 calls per 256 cycles on average, at most 37
RATE 64: 300 calls in 1496 cycles, 300 hold-offs, at most 1 a call, 52.00 calls per 256 cycles on average, at most 52
```

With the earlier credit update planted back into the new RTL (`(!credit_full || issue)`), the top-level test fails:

```
FAIL sequencer_rate/55/300: RATE 51: 299 calls off their offer time, first call 1 offered after 7 cycles, model 6, closed form 6 to 6 (and 7 more)
  RATE 51: 257 windows under the bound, first 43 offers in the 256 cycles from call 0 with 0 excess hold-offs
  RATE 51: 257 windows outside r - 1 to r + 1 calls, first 43 calls in the 256 cycles from call 0
  RATE 37: 267 windows outside r - 1 to r + 1 calls, first 33 calls in the 256 cycles from call 0
```

`port_sequencer` alone (`synth_ecp5 -nowidelut`, `FPGA_MACROS`):

| Cell | Before, without / with host mode | After, without / with host mode |
|---|---|---|
| LUT4 | 549 / 714 | 552 / 714 |
| CCU2C | 75 / 75 | 75 / 75 |
| TRELLIS_FF | 522 / 588 | 522 / 588 |

We first let the fraction saturate at 255 while a call waits. That puts an OR on each of the eight fraction bits after the adder and gave 563 / 718 LUT4. Dropping the step that would pass 511 only adds the adder's carry to the update enable, and the rules come out the same, because the steps it misses are at most the hold-offs beyond `F` either way. A difference of a few LUTs either side is the usual movement of ABC's mapping: the same logic written with a named saturation signal gave 542 / 710.

`make seq-test` passes with all 22 planted faults caught. With every call taken in the cycle after its offer, the unit testbench now sees 37, 51, and 51 or 52 calls in every 256 cycles at `RATE` 37, 51 and 64. Its check of every `RATE` from 1 to 256 (17,522 calls, 41,337 cycles held off) fails on each of the four planted credits:

| Planted credit | Settings that break a rule |
|---|---|
| stops growing while a call is held off (the credit before this change) | 48 of 256 |
| drops its fraction at a whole call | 57 |
| grows while no call is built | 62 |
| wraps past 511 | 14 |

```
BAD  rate 37 taken a cycle late: 300 calls, 300 cycles held off, 299 offers off the model, 299 outside the closed form
BAD  rate 51 taken a cycle late: 42 to 43 calls in 256 cycles, 300 hold-offs
BAD  RATE 1 to 256: 256 runs, 17522 calls, 41949 cycles held off, 405420 windows, 48 runs break a rate rule
```

`make model-test` (31 passed), `make top-test` (23 passed), `make lint` and `make docs` pass. The long top-level run `sequencer_rate/156/2000` passes alone, with the same counts as the CI run.

`make top-test` at this commit stops at the first clock edge on the head-state assertion of `return_crossbar`, which checks the return queues before their first reset. The top-level runs above were built with a copy of `return_crossbar.sv`, kept outside the repository, whose assertion waits for the first fall of its reset. Nothing else in it was changed.

## Not checked

- At the top level every call had exactly one hold-off, so the rules with longer or uneven hold-offs are checked only by the unit testbench and the model test.
- From `RATE` 52 on the top-level rate stays at 51.2 calls per 256 cycles, set by the generator round and the engine's cycle of hold-off, not by the credit.
- A write of `RATE` during a run is not tested, as before. The specification gives the rules from the second offer after the write.
- The update enable of the credit now takes the adder's carry. The sequencer was not placed and routed out of context again, and the area table in the specification keeps its figures from commit 23f34bd.
- `make top-full` was not run.
