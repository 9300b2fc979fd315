## Trace handshake cleared by the device reset, one layout

### The fault

`trace_handshake` kept its request toggle and held word through a reset of
the source side by giving them no reset at all. Their only start value was
an initial block under `ifndef SYNTHESIS`, which the synthesized logic does
not have. In a four-state run of the logic as Yosys elaborates it for
synthesis, the toggles of `cdc_readout_request` and `cdc_status` stay
unknown (a toggle of an unknown value is unknown). The SDRAM side primes its
acknowledge from an unknown request, takes an unknown readout request, and
from the end of the power-up wait its command choice and every SDRAM
command pin are unknown. The engine side's status copies are unknown too.
`make top-xcheck` did not see it, because it compiles the RTL with that
initial block.

### The mend (37b955b)

- The toggle and the held word are cleared synchronously by the device reset
  of the source domain (new port `source_device_rst_n`: `cfg_rst_n` for the
  readout request, `sdram_device_rst_n` for the status). The device reset
  also resets the destination, which primes from the cleared toggle. A soft
  reset of the source side still leaves both alone, so a source reset alone
  neither repeats nor invents a transfer.
- The other simulation-only initial blocks in `rtl/` were read one by one:
  - `reset_stage`: the held copy had no reset and took 0 only in
    simulation. Its output is the AND with the source reset, so the initial
    block is removed; simulation now starts it unknown as the synthesized
    logic does. `bash .ci/run` passes with the change.
  - `top.sv`: the engine, SDRAM, USB and transmit domain reset flops and the
    receive domain reset flops start asserted in simulation, and the device
    reset (with a receive clock's loss) clears each of them asynchronously,
    so the synthesized logic has the same state once the reset is applied.
    Kept.
  - `return_crossbar` (`reset_seen`), `map_engine` (`copy_check_armed`) and
    the three SRAM wrappers (`checks_on`): state of simulation-only checks,
    with no synthesized flop. Kept.
  - `host_ft245` sets its behavioural pad flops in the branch without
    `FPGA_MACROS`, which is not under `ifndef SYNTHESIS`, and
    `pll_main` is the behavioural PLL. Neither is a simulation-only start
    value of a synthesized flop.

### The new check

`make netlist-xcheck` (in CI): Yosys `read_slang -DFPGA_MACROS` (which also
defines `SYNTHESIS`), `proc`, `flatten`, `bwmuxmap`, `write_verilog`; the
target fails if the written netlist holds an initial block. Icarus runs it
with I/O cell flop models without a power-up value, so every flop starts
unknown. The bench drives only the pins (`doc/spec/top_verification.rst`).

| RTL | Result |
|---|---|
| 37b955b | PASS in 2 min 43 s: 23,505 SDRAM clock edges checked, 12 refreshes, 36 records stored, 104 words written, 24 of 24 read back, no unknown pin |
| 9048f62 (rtl/ of that commit with the bench of 49d6050) | FAIL: SDRAM commands unknown at 179,806 edges from 201.856 us (the end of the 200 us power-up wait after the button's release and the PLL's lock) to the 2,000 us limit, SDRAM data at 179,804; USB data unknown from 8.092 us (the status copies), USB strobes from 346.419 us; trace STATUS read 0x0000000x for 185 reads, RECORD_COUNT and WRITE_POINTER unknown |

The 9048f62 run: `git checkout 9048f62 -- rtl` in a worktree of 49d6050,
then `make netlist-xcheck`.

### Layout

`make pnr-all` on the netlist of 37b955b (`BUILD_ID` 0x380262C5; the later
commits change benches, documents and records only), started 08:51 UTC on
2026-12-24, seeds 4, 2, 3 and 5 side by side.

| Seed | Placed wire | fedd020 |
|---|---|---|
| 4 | 664,497 | 721,839 |
| 2 | 660,555 | 713,239 |
| 3 | 670,959 | 716,487 |
| 5 | 657,134 | 716,296 |

Placement of seed 4: `handshake_device_reset_placement.png`.

Arcs left to route at about 2,000 s of routing: 109,829 / 109,006 / 209,939
/ 107,389 (fedd020: 137,686 / 133,508 / 108,580 / 140,105).

Every seed was stopped by the 14,400 s limit (nextpnr exit status 124):

| Seed | Arcs left | At routing time | fedd020, arcs left at the limit |
|---|---|---|---|
| 4 | 51,571 | 13,704 s | 76,818 |
| 2 | 46,527 | 13,776 s | 77,719 |
| 3 | 194,801 | 13,401 s | 58,804 |
| 5 | 46,153 | 13,638 s | 76,182 |

Seeds 4, 2 and 5 took off about 3,000 to 4,000 arcs per 1,000 s in their
last hours, so at that pace none would have finished within the limit.
Seed 3's router stalled from about 1,300 s of routing on, near 195,000
arcs, at up to 790 s per 1,000 iterations. `timing_report.py` gives RESULT
FAIL on all four (no routed design), so no routed check ran, and no
bitstream was made. The image therefore still does not route within the
flow's limit; the counter block's spread and the growth of bank 3, the
request crossbar and the trace window named in `fault_mends.md` were not
worked on here.

### Other runs

In a clean clone of 49d6050 with an empty `build/`: `make -k -j3 top-full
netlist-smoke host-e2e-long coverage engine-equiv top-xcheck`, beside the
place-and-route runs.

| Run | Result |
|---|---|
| `make synth` (for `netlist-smoke`) | 64,491 LUT, 49,551 FF, 185 EBR, `BUILD_ID` 0x380262C5, the same as the netlist being laid out |
| `make engine-equiv` | pass, 14,941, 14,968 and 10,795 cycles identical |
| `make top-xcheck` | pass |
| `make top-full` | 55 passed, 1 failed (`rx_control_release`, a listed miss); small store 3 passed |
| `make host-e2e-long` | pass: 100,000 frames, 97,506 paired, 0 mismatches, 403 s |
| `make coverage` | 99.0 % (3,229 of 3,262 lines); `trace_handshake` 27 of 27, `reset_stage` 2 of 2 |
| `make netlist-smoke` | pass: 99 host calls, 84 trace records and 12 window rows matched the model |

### CI

`bash .ci/run` in fresh clones with an empty HOME: 37b955b 291 passed, 0
failed; 49d6050 (with `netlist-xcheck`) 293 passed, 0 failed, about 14 min
beside the four place-and-route runs.
