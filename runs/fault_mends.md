## Six faults mended, one layout

We mended six faults found in the bench kit image and laid the image out
once after all of them. Each fault has a test that failed on the RTL of
a06504f and passes after its mend.

### The faults

- **Stop launch.** `rgmii_tx` reloaded the stepping field from the launch
  on every restart, also when the launch had run clear, so a stop launch
  wrote V into the frame on the line (0x2828 where 0x282A was due). The
  field is now loaded only with run set, as the identification already was.
  Test `transmit_stop` (top-level, transmit pins).
- **LOSS_COUNT after the device reset.** The lost flag leaves the device
  reset set, but its synchronizer in `shell_status` and `lost_last` reset to
  0, so the first sample counted a loss (LOSS_COUNT 1 1 1 1). Both now reset
  to 1. Test `loss_count_reset`.
- **Trace handshake and status copies.** A reset of the source side alone
  cleared the request toggle and the held word, so after an odd number of
  transfers the destination took a zero word as a new transfer. For the
  readout request that is a readout of length 0, which replaced the running
  readout (rounds 0 and 3 of `readout_engine_reset` returned 0 of 540
  words). The toggle and held word are now kept through a source reset and
  the source waits three cycles before it loads again. The engine side also
  takes the SDRAM reset through its own `sync_bit` and holds the status
  copies at 0 while it lasts, since the SDRAM side sends nothing while held
  (`sdram_hold_status`: 4 of 16 holds read STATUS 1 before, 0 after; with
  the handshake mend alone all 16 failed).
- **Small-store readout.** The readout burst counter was 21 bits for every
  store size. It is now `STORE_WORDS_LOG2 - 3` bits, so a readout over the
  end of a 4,096-word store wraps to word 0 (`store_wrap_readout`, small
  store image).
- **Soft reset ripple.** A soft reset cleared the units of its domain
  through their asynchronous resets. The change then ran through logic into
  registers that the reset does not clear (the speed bridges' FIFO read
  pointers, the counter accumulators, `calls_pending`, the packet-port and
  descriptor registers) with no timing arc from a flop's reset to its
  output. Every domain reset is now a flop that the device reset clears
  through the domain's `reset_sync` and that otherwise takes the
  synchronized soft-reset bit. Every flop below it takes its reset
  synchronously, the SDRAM and FT232H pad flops are the IX/JX flavours, and
  every port between units closes with the domain reset flop in the cycle
  before the units take it. Test `make reset-paths` (netlist check, in CI).
- **RGMII budget on the routed image.** The timing report now has an RGMII
  section read from each routed image (`runs/rgmii_budget.md`). Reading both
  routed legs of the data path gave r_data 0.15 ns rather than 0.10 ns, so
  the receive delay is 4 steps instead of 6.

### Reset path check

`make reset-paths`, on the synthesized netlist:

| Soft reset | a06504f: flops below the synchronizers with it on their asynchronous reset | fedd020 |
|---|---|---|
| engine | 10,965 | 0 |
| SDRAM | 1,170 (with the I/O cell flops) | 0 |
| USB | 292 | 0 |
| transmit | 892 | 0 |
| receive 0 to 3 | 0 (their `reset_sync` took the bit asynchronously) | 0 |

```
bit domain     entry    async below clock pins   kept  no reset  memory  other clock
0   engine     clocked            0          0      0         0       0            0
RESULT PASS reset paths (0 faults, 0 errors)
```

### Benches brought to resets taken at an edge

The engine testbench leaves the outputs unchecked in the cycle before the
units' first reset edge. The counter monitor adds the strobe in flight at
the reset, which the flops now count. The lockstep check against 48bdf20
compares only the port handshakes in the cycle that `rst_n` falls and, from
the first engine reset on, data outputs under their valid only. The FIFO
reset rules count the far side's cycles from the edge at which it takes its
reset. The SDRAM model sees the controller reset as the pad flops do.

### Place and route

`make pnr-all` on the netlist synthesized from fedd020 (`BUILD_ID`
0x02AC0A37; the later commits up to the record change simulation-only code,
tests and documents), started 02:27 UTC, seeds 4, 2, 3 and 5, limit
14,400 s a seed.

Placed wire (the placer's final line) went up, not down:

| Run | seed 4 | seed 2 | seed 3 | seed 5 |
|---|---|---|---|---|
| 9bfeb8a | 651,739 | 692,225 | 687,784 | 663,576 |
| fedd020 | 721,839 | 713,239 | 716,487 | 716,296 |

Half-perimeter wire by driving unit on seed 4, 9bfeb8a placed again here
against fedd020 (placement only, `--write`): 659,569 against 722,450. The
counter block alone went from 36,307 to 67,048, bank 3 from 22,014 to
29,858, the request crossbar from 70,660 to 74,468, and the trace window
from 18,548 to 21,630. The counter block's RTL changed by one reset line, so
we take its growth to be the static placer's spread of the 76 accumulators
over the die, which moves by tens of thousands from one netlist to the
next.

Arcs still to route (thousands, from the router's progress lines; seconds
of routing):

| Run | 1,000 s | 2,000 s | 4,000 s | 6,000 s | 8,000 s | 10,000 s | 10,600 s |
|---|---|---|---|---|---|---|---|
| fedd020, seed 4 | 171.8 | 137.7 | 109.4 | 97.0 | 89.1 | 83.4 | 81.0 |
| fedd020, seed 2 | 166.9 | 133.5 | 108.5 | 99.9 | 89.9 | 86.7 | 84.4 |
| fedd020, seed 3 | 141.9 | 108.6 | 84.9 | 74.7 | 66.6 | 63.2 | 60.9 |
| fedd020, seed 5 | 172.4 | 140.1 | 110.4 | 97.2 | 91.2 | 86.1 | 84.0 |
| 9bfeb8a, seeds 4 / 2 / 3 / 5 | | | 48 / 64 / 64 / 61 | 38 / 59 / 57 / 55 at 5,500 s | | | |
| release 2.0, seed 4 | 83 | 55 | 35 | 30 at 5,500 s | | routed at 9,483 s | |

Every seed was stopped by the 14,400 s limit (nextpnr exit status 124).
Last progress lines:

```
seed 4: 1167000 |   412145     749876 |  412   588 |     75297|      10.92   13661.54|
seed 2: 1027000 |   350182     671923 |  410   590 |     77584|      21.20   13636.51|
seed 3: 1337000 |   498079     833531 |  597   403 |     58747|      27.25   13488.51|
seed 5: 1179000 |   426571     747465 |  583   417 |     75854|      42.92   13702.76|
RESULT FAIL: committed seed 4 misses timing, 0 of 3 other seeds meet it
```

Between 8,000 s and the limit the seeds took off only 7,900 to 15,400
arcs each. The image therefore does not route within the flow's limit, no routed check (timing, hold,
crossings, pin flops, the SDRAM, FT232H and RGMII budgets) has run on it,
and no bitstream was made. The RGMII routed figures check has run only on
the routed blocks of `make flow-test`.

A placement of seed 4 with the counter region (`FLOORPLAN_COUNTER_REGION=1`)
ran beside the routing runs to time its strict legalisation again. It was
still legalising 79,766 cells when its 2,700 s timeout stopped it, as at
9bfeb8a, so the region stays off.

Next steps: the counter block has to stop spreading over the die, by a read
of the accumulators whose links stay short (a chain ordered by where the
events arise) or by a region that the static placer can legalise, and the
growth of bank 3, the request crossbar and the trace window nets has to be
taken back before the image can be laid out again.

Placement picture of seed 4: `runs/fault_mends_placement.png`.

### Ring-mode readout of the small store

With the readout wrapping at the store's end, a wrapped ring-mode store of
the small-store image reads back word for word. On the trace store of
a06504f the last 1,304 of 4,095 words read were the SDRAM model's fill
pattern, starting exactly where the readout should have wrapped to word 0.
Without `--store-records` the bench program asked for 2^24 words and timed
out (195 s) after the image had delivered the 4,095 it keeps, so it now
reads the store size back from `READOUT_ADDRESS`. The `ring_store`
end-to-end scenario passes here and fails 3 of its 6 checks on a server
built with the old trace store.

### Not run or not checked

- `make tx-equiv` fails against 5f533af (66 of 326,954 half cycles), whose
  resets are asynchronous and whose stop launch reloads the field. The
  mismatches were not examined one by one.
- `sdram_hold_status` finds the old fault only in one phase of the status
  handshake (28 of 112 trials over five seeds on a06504f).
