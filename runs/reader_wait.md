# Reader wait behind a same-key chain

The bank's reader starts no call while a parked follower of the executing call exists, because the follower and the reader share the call table's field port. Fetch-adds on one key that arrive one a cycle keep such a follower behind every executing call, so a call of another bucket can sit in read wait until the slots fill. `in_ready` only fell for a waiting select register, so nothing stopped the chain.

We added a reader wait limit to `bank_controller`. The bank counts the cycles in which a slot is in read wait and the reader has not started a call (`reader_wait_count`). After eight such cycles `reader_overdue` is set and `in_ready` falls until the reader has started a call. The chain drains one follower a cycle and the reader takes the oldest waiting call. The count is cleared by `arrive_first`, the registered start, so the reader's pick logic does not reach it, and `in_ready` gains a single flop input.

We chose eight cycles because a bucket read takes four cycles when port B is taken by write-back or the walker, and the start rule can add one or two. The limit therefore stays quiet under ordinary load, and it is small against the 24-cycle bound. A waiting call is started within 17 cycles of entering read wait: eight for the count, one for the flag, one for the late clear and seven for the followers that drain ahead of it.

## Test

`reader_wait` keeps bank 5 busy with back-to-back fetch-adds on one hash key from the eleven sequencer ports other than port 9. A single port cannot keep the chain fed, because it stops at 16 outstanding calls. Port 9 issues a lookup to another bucket of the same bank every 40 cycles, with half of the lookup keys present. The test checks two bounds and the final value of the hot entry.

| Measure | Uncontended | Added by the limit | Bound |
|---|---|---|---|
| port request to first `rsp_valid` | 17 (24 with arbitration against the stream) | 8 + 1 + 1 + 7 | 41 |
| bank acceptance to first `rsp_valid` | 11 | 8 + 1 + 1 + 7 | 28 |

Commands (the first binary was built from the committed `bank_controller.sv`, the second from the fixed one):

```
make ENGINE_TB=build/f1/before build/f1/before/asic/Vmap_engine
build/f1/before/asic/Vmap_engine reader_wait 1 200
make ENGINE_TB=build/f1/engine_tb engine-test engine-equiv engine-rates
```

```
READER fetch_adds=7692 lookups=200 worst_wait=227 bound=41 from_bank=218 bound=28
FAIL reader_wait: READER fetch_adds=7692 lookups=200 worst_wait=227 bound=41 from_bank=218 bound=28 (cycle 8856)
READER fetch_adds=6919 lookups=200 worst_wait=36 bound=41 from_bank=23 bound=28
PASS reader_wait (7125 calls, 8848 cycles)
```

| Figure | Before | After |
|---|---|---|
| worst lookup wait from the port | 227 cycles | 36 cycles |
| worst lookup wait from bank acceptance | 218 cycles | 23 cycles |
| fetch-adds in the run | 7,692 | 6,919 |
| `rate_hotkey`, 1,000,000 calls | 1.869 a cycle | 1.846 a cycle |
| `rate_uniform`, 1,000,000 calls | 2.480 a cycle | 2.480 a cycle |
| hash and LPM latency (`r1_latency`) | 17 and 20 | 17 and 20 |

The uniform run takes exactly the same number of cycles (403,342), so the limit never acted there. The hot-key run loses about one percent. Every run of `engine-test`, `engine-equiv` and `engine-rates` passes.

## Timing

Out-of-context runs use the commands of the bank out-of-context record, seeds 1 to 4 side by side. The committed RTL was run again for bank 0 and gave the same figures as that record.

| RTL | Bank | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| committed | 0 | 70.02 MHz | 71.32 MHz | 66.84 MHz | 66.62 MHz |
| count cleared by the start itself | 0 | 66.01 MHz | 68.83 MHz | 65.70 MHz | 68.63 MHz |
| count cleared by the start itself | 1 | 69.85 MHz | 67.87 MHz | 73.55 MHz | 76.69 MHz |
| count cleared by `arrive_first` | 0 | 65.44 MHz | 62.23 MHz | 64.97 MHz | 67.60 MHz |
| count cleared by `arrive_first` | 1 | 72.68 MHz | 72.75 MHz | 77.65 MHz | 70.72 MHz |
| same, with the port rows of the start rule (final) | 0 | 67.70 MHz | 69.45 MHz | 71.25 MHz | 70.35 MHz |
| same, with the port rows of the start rule (final) | 1 | 74.68 MHz | 68.10 MHz | 74.67 MHz | 73.80 MHz |

The two intermediate forms failed bank 0 on a path that the limit does not touch. It runs from the walker's head slot through the start rule, the walker's first address and its forwarding compare into the port B clock enable:

```
Info:   clk-to-q  0.40  0.40 Source g_walker.head_slot_..._TRELLIS_FF_Q.Q
Info:      setup  0.26 15.28 Source g_macro[2].macro.g_ebr[3].ebr.CEB
ERROR: Max frequency for clock 'clk': 65.44 MHz (FAIL at 66.70 MHz)
```

We shortened that path. The start rule used to select the head's port and compare it with the port of every older slot. Each slot now keeps a row of the older slots of its own port (`slot_port_older`), written at acceptance next to `slot_older`, so the rule is a row select and an AND with `used`. The port compares moved into the accept cycle, where they only load flops. The walker runs give the same cycle counts as before (`lpm`, `r3_reuse`, `r7_write_lookup`).

The final RTL meets 66.7 MHz on all four seeds of both banks. Seed 1 of both banks is limited by an EBR output through the compare on arrival into the capture word enable:

```
Info:   clk-to-q  4.10  4.10 Source g_macro[1].macro.g_ebr[3].ebr.DOA3
Info:      setup  0.00 14.77 Source capture_word_TRELLIS_FF_Q_60.CE
Info: 6.26 ns logic, 8.51 ns routing
Info: Max frequency for clock 'clk': 67.70 MHz (PASS at 66.70 MHz)
```

| Bank | Logic cells before | Logic cells after | Flops before | Flops after |
|---|---|---|---|---|
| 0 | 4,852 | 4,983 | 2,417 | 2,486 |
| 1 | 4,456 | 4,408 | not run | 2,197 |

The bank 1 figure before is the one of the bank out-of-context record. Bank 0 grows by 131 cells and 69 flops, most of them the 64 bits of the port rows.

## Not checked

- The limit counts cycles since the last start of any call, not the age of each waiting call. A call can still be passed by an older call that leaves park other later, so the 17-cycle figure holds for the oldest waiting call only.
- The test covers a hash chain on one bank. An array chain, and a chain together with walker traffic on bank 0 or 4, were not run on their own.
- Only the out-of-context bank runs were repeated. The full-chip place and route was not run.
