# Transmit clock, byte select ahead of the CRC

## Cause

The routed full image missed clk_tx at 112.32 MHz. Its worst path was reported as `packet[2].port.mac_tx.field_enable` to `packet[2].port.mac_tx.phase`, but both names are nets that the packer reused. The `src` attributes of the two flops in `routed.json` place the start in the frame sequencer's register block and the end in the line-byte and CRC register (`rgmii_tx.sv` lines 97 and 189 at commit 5f533af). The path is ten LUTs deep: the 11-bit compare of the byte position with the field offsets, the four-way template lane select, the field override and the CRC-32 byte update, all in the cycle that loads the CRC.

```
clk-to-q  0.40  0.40 Source packet[2].port.mac_tx.field_enable_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_Z_B_TRELLIS_FF_Q_1.Q
...
setup     0.00  8.90 Source packet[2].port.mac_tx.phase_TRELLIS_FF_Q_DI_..._LUT4_Z_14_C_TRELLIS_FF_Q.DI
2.38 ns logic, 6.53 ns routing
```

Placed alone, the transmitter's worst path ended at the same register and started at the byte-stage register (line 167), through the same compare, select and CRC.

## Fix

The byte source is now decoded one cycle ahead, from `position`, when the byte stage registers it. The byte stage keeps one-hot selects (`take_template` for the four lanes, `take_field_high`, `take_field_low`), so the data byte in front of the CRC is an AND-OR of registered selects with the template word and the field value. The field value is still read in the byte cycle, because a launch can reload it in the middle of a frame and the bytes on the line must not change. `byte_position` is gone.

Every byte and every half cycle on the pins is unchanged. `make tx-equiv` runs the new transmitter in lockstep with the one of commit 5f533af under 400 random launches (lengths up to 2,047, gaps, counts, continuous mode, field on and off, template rewrites, resets, and a quarter of the launches timed to land on the field bytes of a running frame) and compares TXD, TX_CTL, TX_CLK, busy, the template address and the launch acknowledge at every clock edge:

```
290210 half cycles compared, 183155 with TX_CTL high, 0 mismatches
PASS
```

## Out-of-context runs

`make tx-ooc` synthesizes `rgmii_tx` with `-DFPGA_MACROS` and places it alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 166`. nextpnr places ODDRX1F only on a pad, so `tb/unit/oddr_ooc.v` stands in for it with two fabric flops. The template RAM of `packet_port` is not part of the run, and `template_word` arrives from an input port.

| RTL | Seed 1 | Seed 2 | Seed 3 | LUT4 | Flip-flops |
|---|---|---|---|---|---|
| commit 5f533af | 160.08 MHz | 154.58 MHz | 162.26 MHz | 307 | 210 |
| byte select ahead | 207.90 MHz | 204.29 MHz | 214.09 MHz | 320 | 205 |

The worst path is now inside the frame sequencer, register to register through five LUTs (the frame start decision into the phase and count registers):

```
Info: 1.29 ns logic, 3.52 ns routing
Info: Max frequency for clock 'clk_tx': 207.90 MHz (PASS at 166.00 MHz)
```

## Checks

- `make tx-equiv` failed as it should on two planted faults: the low field byte selected at the high byte's offset (1,893 mismatches) and the field value read a cycle early (57 mismatches). The second needed the launches timed to the field bytes, which the testbench now makes.
- `make tx-ooc` on the RTL of commit 5f533af stops with `ERROR: Max frequency for clock 'clk_tx': 160.08 MHz (FAIL at 166.00 MHz)`.
- `make lint`, `make unit-test`, `make top-test` (17 passed) and `make top-xcheck` pass.

## Not done

- The full image was not placed and routed again, so the routed clk_tx figure is still the 112.32 MHz of the earlier run.
- `tx-equiv` compares with an earlier revision, not with a frame model. It shows the change kept the behaviour, not that the behaviour is right.

# Transmit clock, frame start flags and a lagging CRC

## Cause

The routed full image of commit b69b241 (seed 2) missed clk_tx at 124.55 MHz, 8.03 ns against 8.00 ns over 17 steps. The report again names the path from `packet[2].port.mac_tx.field_enable` to `packet[2].port.mac_tx.phase`, which are nets reused by the packer. The `src` attributes of the two flops in that run's `routed.json` place the start in the byte-stage register block and the end in the line-byte and CRC register (`rgmii_tx.sv` lines 172 and 197 at b69b241). The seven LUTs between them carry no source line, but between those two registers the RTL has the AND-OR of the template lanes and field bytes, the CRC-32 byte update and the phase case.

```
clk_tx: 8.03 ns, 17 steps
Info: 1.65 ns logic, 6.37 ns routing
```

Placed alone, the transmitter of b69b241 has its worst path inside the frame sequencer instead (line 97 to line 97, five LUTs). That is the frame start decision, which read two wide compares (`frames_left != 0` over 32 bits and `remaining == 0` over 16 bits) and drove the loads of the phase, the byte count, the frame length and the field offsets.

## Fix

Both changes keep every byte and every half cycle on the pins.

- The frame start decision and the phase exits read registered flags. `remaining_zero` is loaded with `remaining`, from the load value or from `remaining == 1` on a decrement. `frames_pending` is loaded with `frames_left` at a restart and at each decrement. The data length is decoded when the frame starts (`frame_data_last`, `frame_empty`, `frame_single`), so the preamble exit no longer subtracts or compares.
- The CRC takes each data byte from `line_byte`, one cycle after the byte is selected. The first FCS byte folds in the last data byte on its way out (`crc_folded`). The template lane select is then no longer in front of the CRC update.

## Out-of-context runs

`make tx-ooc` as in the section above, seeds 1 to 3:

| RTL | Seed 1 | Seed 2 | Seed 3 | LUT4 | Flip-flops |
|---|---|---|---|---|---|
| commit 87383e4 | 207.90 MHz | 204.29 MHz | 214.09 MHz | 320 | 205 |
| frame start flags | 218.05 MHz | 207.17 MHz | 221.58 MHz | 333 | 209 |
| flags and lagging CRC | 255.56 MHz | 256.08 MHz | 234.36 MHz | 362 | 210 |

With the flags alone, the worst path moved out of the sequencer on every seed, to the byte-stage to CRC path on seeds 1 and 3 and to the field offset compare on seed 2. With the lagging CRC, it runs through four or five LUTs, inside the line-byte and CRC register on seeds 1 and 3 and inside the sequencer on seed 2:

```
Info: 1.12 ns logic, 2.80 ns routing
Info: Max frequency for clock 'clk_tx': 255.56 MHz (PASS at 166.00 MHz)
```

## Checks

`make tx-equiv` now also checks `remaining_zero` and `frames_pending` against their counters at every clock. A fault planted in the empty-frame exit passed the earlier stimulus, because no launch with a length of 0 ever started a frame. One launch in 16 now asks for a length of 0 or 1. On the final RTL:

```
326954 half cycles compared, 193479 with TX_CTL high, 0 mismatches, 0 flag errors
PASS
```

The testbench fails as it should on five planted faults, one at a time:

| Planted fault | Mismatches | Flag errors |
|---|---|---|
| `frames_pending` set at every restart | 8,869 | 50,074 |
| `frames_pending` cleared one decrement late | 71,167 | 40,180 |
| `remaining_zero` low after the preamble of a one-byte frame | 133,275 | 6 |
| first FCS byte without the last data byte | 920 | 0 |
| `frame_empty` never set | 4,445 | 0 |

`make unit-test`, `make lint`, `make top-test` (28 passed, 0 failed) and `make top-xcheck` pass on the final RTL.

## Not done

- The full image was not placed and routed again, so the routed clk_tx figure is still the 124.55 MHz of b69b241. The out-of-context runs suggest that the seven-LUT path is gone, but the routed result is open.
- The template RAM of `packet_port` is outside the out-of-context run, so the path from its read register through the lane select into `line_byte` is timed only in the full image.
