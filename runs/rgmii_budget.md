# RGMII receive budget against the routed figures

The RGMII budget in `doc/spec/packet_path.rst` had no routed check. Its
`r_data` of 0.10 ns was read once with `flow/clock_insertion.py` from the
routed seeds 4 and 5 of d002551, on the net `rgmii<p>_rxd[0]$TRELLIS_IO_IN`.
Packing the image (`nextpnr-ecp5 --pack-only --write` on `make synth` of
a06504f) shows what that net is once the DELAYG is packed into the I/O
cell: the pad's own net goes to the IOLOGIC's `PADDI` and takes the name of
the delay line's output, and `$TRELLIS_IO_IN` runs from the line's output
`INDD` back into the IDDRX1F's input `DI`. The script therefore printed the
second leg of the data path only. The first leg is the one pip into the
`PADDI` wire, the only pip into it at each of the 20 receive sites.

```
RXPAD  port[0].mac_rx.pin_delayed[0]   rgmii0_rxd[0]$tr_io$IOL  PADDI route 0.050 ns  pips  1
RXDATA rgmii0_rxd[0]$TRELLIS_IO_IN     rgmii0_rxd[0]$tr_io$IOL  DI    route 0.100 ns  pips  2
```

(the routed test block below, with the `RXPAD` line added to the script)

The data path is 0.15 ns in nextpnr's figures. With 6 steps the clock's
lead over the delayed data runs from -0.05 to 0.05 ns, and the setup margin
is 0.05 ns under the one that the budget gave. The balance point is 4 steps,
which gives back the budget's margins.

| Steps | r_data (ns) | Setup (ns) | Hold (ns) |
|---|---|---|---|
| 6 (release 2.0), as budgeted | 0.10 | 0.545 | 0.553 |
| 6, both legs | 0.15 | 0.495 | 0.603 |
| 4, both legs | 0.15 | 0.545 | 0.553 |

## Check

`flow/dump_pads.py` now records for each I/O logic that reads a pad the
route delay of its delay line loop (`delay_loop`), and for each clock pin
the driver of its net and, at I/O logic, the pip sum of the branch.
`flow/timing_report.py` has an `RGMII budget` section that reads the
*RGMII routed figures* table, takes the pins from the constraint file and
fails on a missing table, pad or figure. It follows each IDDRX1F's clock
pin to its DCCA and that DCCA's pad, which must be the port's own RXC.

`make flow-test` places and routes the four ports' `rgmii_rx` and transmit
DDR cells at the image's sites (about 2 s a run) and reads it against the
document's table:

```
Clock after delayed data (s), smallest: 0.00 ns at rgmii0_rx_ctl, limit >= 0.00 ns  PASS
Clock after delayed data (s), largest: 0.10 ns at rgmii0_rx_ctl, limit <= 0.10 ns  PASS
Transmit pins against TXC, clock pin and pad routing: 0.00 ns at rgmii0_tx_ctl, limit <= 0.00 ns  PASS
```

Each fault case must fail with its own line. With the 6 steps of release
2.0 the block fails at `smallest: -0.05 ns`. A port clocked from the next
port's RXC, a transmit pin from a fabric flop, a data pin or an RXC longer
by one pip in a copy of `pads.json`, a pad left out, the table renamed or
missing, and a `pads.json` without the pip sums, without the loop figure or
with a figure that is not a number all fail as well.

## Not checked

No routed image has been read against the table. The 4 steps have not been
placed and routed in the image. The FT232H input rows add the delay line to
the pad's own net only, so their figures also leave out the 0.10 ns loop
(3.23 ns at d002551 against 3.33 ns with it, well inside both limits).
