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
