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

- No top-level test of the rate rules was written here. The top-level runs use `RATE` 16, 32 and 64, which divide 256, so their timing is unchanged.
- Three-bit errors in one result can cancel (35 patterns), which the earlier fold never allowed. Columns of odd weight would exclude them at about 35 more fold inputs.
- The full image was not synthesized or placed with the new sequencers.
