Pin and bank plan
=================

The image uses 134 of the 205 user pins of the LFE5U-85F in the CABGA381
package. The board fixes the sides: two PHYs at 2.5 V on the left, two PHYs
at 2.5 V and the USB bridge at 3.3 V on the right, and the SDRAM along the top
at 3.3 V. Each interface therefore has its own bank, and the I/O standard
follows the bank's VCCIO (LVCMOS25 on banks 2, 6 and 7, LVCMOS33 on banks 0,
1 and 3). Banks 4 and 5 have no balls in this package, and bank 8 holds the
configuration pins, which we leave alone.

The second release keeps every site, I/O standard and pull of release 1.0
(``constraints/top.lpf`` has not changed since commit de4fbfb). Only the
delay lines of the RGMII receive data and control pins changed, from 8 to 6
steps, and those are set in the RTL. Since then they have been brought to
4 steps.

Clock pins
----------

Every clock that comes from outside enters on a pin with a dedicated path to
the clock network, so that no receive clock crosses general routing before
its first flop.

.. list-table::
   :header-rows: 1

   * - Clock
     - Site
     - Pin function
     - Reason
   * - ``clk_osc``
     - A6
     - ULC_GPLL1T_IN
     - dedicated input of the upper-left PLL, which nextpnr then places at
       ``EHXPLL_UL``
   * - ``rgmii0_rxc``
     - F2
     - PCLKT7_0
     - primary clock input of bank 7, beside PHY 0's receive pins
   * - ``rgmii1_rxc``
     - H2
     - PCLKT6_0
     - primary clock input of bank 6
   * - ``rgmii2_rxc``
     - J20
     - PCLKT2_0
     - primary clock input of bank 2
   * - ``rgmii3_rxc``
     - J19
     - PCLKT2_1
     - second primary clock input of bank 2
   * - ``usb_clkout``
     - L19
     - PCLKT3_0
     - primary clock input of bank 3, next to the bridge's data pins

Within a bank we keep each interface's pins together in neighbouring pads
(the RGMII receive group around its RXC, the transmit group next to it) so
that the DDR cells of one port share a corner of the die. The SDRAM data
bytes 0 and 1 sit in bank 0 with the command pins, and the address, bytes 2
and 3 in bank 1. The one free pin of banks 0 and 1 is A19, the second PLL
input on the top edge, which a later board could use for a second reference.

I/O cells
---------

Every pin that carries data at speed has its register in the pad's own I/O
cell, so its timing does not depend on placement. The cells are instantiated
directly in the RTL, because flops inferred by Yosys stay in the fabric. The
``OFS1P3*`` and ``IFS1P3*`` flops carry ``syn_useioff``, which makes nextpnr
pack each into the pad's ``IOLOGIC`` or ``SIOLOGIC``. The preset flavour
(``*BX``) is used wherever the pin must sit high while its domain is in reset.

.. list-table::
   :header-rows: 1

   * - Pins
     - Cells
     - Clock
     - In reset
     - Input delay
   * - ``rgmii<p>_rxd[3:0]``, ``rgmii<p>_rx_ctl``
     - ``IDDRX1F`` in ``rgmii_rx``
     - ``rgmii<p>_rxc``
     - not reset
     - ``DELAYG``, 4 steps
   * - ``rgmii<p>_txd[3:0]``, ``rgmii<p>_tx_ctl``
     - ``ODDRX1F`` in ``rgmii_tx``
     - ``clk_tx``
     - low within two ``clk_tx`` cycles of the transmit reset
     -
   * - ``rgmii<p>_txc``
     - ``ODDRX1F`` with D0 = 1, D1 = 0
     - ``clk_tx``
     - keeps toggling
     -
   * - ``phy<p>_reset_n``
     - ``OFS1P3DX`` in ``packet_port``
     - ``clk_eng``
     - low, cleared by the device reset
     -
   * - ``sdram_a``, ``sdram_ba``, ``sdram_cke``
     - ``OFS1P3DX`` in ``top``
     - ``clk_sdram``
     - low
     -
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
       ``sdram_dqm``
     - ``OFS1P3BX``
     - ``clk_sdram``
     - high (deselect, masked)
     -
   * - ``sdram_dq``
     - ``OFS1P3DX`` data, ``OFS1P3BX`` output enable, ``IFS1P3DX`` input,
       ``BB``
     - ``clk_sdram``
     - released
     - none
   * - ``sdram_clk``
     - ``ODDRX1F`` with D0 = 1, D1 = 0
     - ``clk_sdram_shift``
     - keeps toggling
     -
   * - ``usb_data``
     - ``OFS1P3DX`` data, ``OFS1P3BX`` output enable, ``IFS1P3DX`` input,
       ``BB``, in ``host_ft245`` and ``top``
     - ``usb_clkout``
     - released
     - ``DELAYG``, 127 steps
   * - ``usb_rxf_n``, ``usb_txe_n``
     - ``IFS1P3BX``
     - ``usb_clkout``
     - read as high
     - ``DELAYG``, 127 steps
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - ``OFS1P3BX``
     - ``usb_clkout``
     - high
     -

The SDRAM flops are reset by the SDRAM domain reset and the FT232H flops by
the USB domain reset, so a reset of either domain alone puts its pins in the
state shown at once, without waiting for a clock edge. The RGMII DDR cells
take 44 sites, and the SDRAM (57 with the clock's ``ODDRX1F``), FT232H (14)
and PHY reset (4) cells 75, so 119 pins have I/O cell logic. The step
counts of the delay lines come from the RGMII and FT232H timing budgets in
the packet path and host bridge specifications. ``flow/timing_report.py``
checks in every routed design that the SDRAM, FT232H and PHY reset flops did
land in their pads, and the RGMII routed figures of the packet path
specification check the RGMII DDR cells. In ``make pnr-all`` at commit d002551 (run by ``make
full`` in a clean clone) the routed seeds 3, 4 and 5 all have the 56 SDRAM
pins other than the clock and the 18 FT232H and PHY reset pins with their
flops in the I/O cell. They use 134 I/O pads, 62 ``IOLOGIC`` and 57
``SIOLOGIC``, which are the 119 pins with I/O cell logic.

The other pins have no I/O cell logic:

- The receive clocks and ``usb_clkout`` go from their PCLK pins straight to
  the clock network, and ``clk_osc`` to the PLL.
- ``btn_reset_n`` feeds the oscillator domain's ``reset_sync``.
- The MDIO pins are ``BB`` cells whose output and output enable come from
  flops of the management master in the shell status block, and whose input
  levels are synchronized into that block.
- ``phy<p>_mdc`` is driven from a flop of the management master.

Pulls
-----

The constraints name a pull mode only where it matters. The 24 RGMII
receive pins have no pull (``PULLMODE=NONE``), so the PHY's strap resistors
set the levels on them while the PHY is in reset. The four MDIO pins and the
reset button have the weak pull-up. Every other pin has no ``PULLMODE`` in
the constraints and keeps the tool's default, shown as ``default`` in the
table below.

MDIO pins
---------

Every top-level port is driven by its unit. The four MDIO pins are driven
only during a management frame and are otherwise released to their weak
pull-up, and their levels can be read in the shell status register
``PINS``. The PHY mode (RGMII with internal delay on both clocks) comes from
the board's straps after a PHY reset, and the host can change it through
the management master.

Generated tables
----------------

The tables below are written by ``flow/check_pins.py`` (``make pins``) from
``constraints/top.lpf`` and the Trellis device database. They are not edited
by hand. The check behind them makes sure that every port of ``top`` has
exactly one site in the package, that the bank and the I/O standard match the
plan, that the RGMII receive pins have no pull and the MDIO pins and the
button a pull-up, that every clock is on its planned pin and carries a
``FREQUENCY`` constraint, that no site is used twice, and that each bank
holds the planned number of pins. The I/O cells above are not part of this
check, because they are read from the RTL.

.. BEGIN GENERATED PIN TABLES

Bank totals
~~~~~~~~~~~

====  ===============================  ====  =======  ====
Bank  Use                              Used  Planned  Pins
====  ===============================  ====  =======  ====
0, 1  SDRAM, oscillator, reset button  59    59       60
2     PHY 2 and 3                      30    30       34
3     USB FIFO bridge                  15    15       33
6     PHY 1                            15    15       33
7     PHY 0                            15    15       32
====  ===============================  ====  =======  ====

Signals
~~~~~~~

=================  ======  ====  ====  ============  =======  =============
Signal             Dir     Site  Bank  I/O standard  Pull     Pin function
=================  ======  ====  ====  ============  =======  =============
``clk_osc``        input   A6    0     LVCMOS33      default  ULC_GPLL1T_IN
``sdram_ba[0]``    output  A10   0     LVCMOS33      default  PCLKT0_1
``sdram_ba[1]``    output  A11   0     LVCMOS33      default  PCLKC0_1
``sdram_cas_n``    output  C10   0     LVCMOS33      default
``sdram_cke``      output  C11   0     LVCMOS33      default  PCLKC0_0
``sdram_clk``      output  B11   0     LVCMOS33      default  PCLKT0_0
``sdram_cs_n``     output  B10   0     LVCMOS33      default  GR_PCLK0_0
``sdram_dq[0]``    inout   B6    0     LVCMOS33      default  ULC_GPLL1C_IN
``sdram_dq[10]``   inout   A7    0     LVCMOS33      default
``sdram_dq[11]``   inout   A8    0     LVCMOS33      default
``sdram_dq[12]``   inout   D9    0     LVCMOS33      default
``sdram_dq[13]``   inout   E9    0     LVCMOS33      default
``sdram_dq[14]``   inout   C9    0     LVCMOS33      default
``sdram_dq[15]``   inout   D10   0     LVCMOS33      default
``sdram_dq[1]``    inout   E6    0     LVCMOS33      default
``sdram_dq[2]``    inout   D6    0     LVCMOS33      default
``sdram_dq[3]``    inout   E7    0     LVCMOS33      default
``sdram_dq[4]``    inout   D7    0     LVCMOS33      default
``sdram_dq[5]``    inout   C6    0     LVCMOS33      default
``sdram_dq[6]``    inout   C7    0     LVCMOS33      default
``sdram_dq[7]``    inout   E8    0     LVCMOS33      default
``sdram_dq[8]``    inout   C8    0     LVCMOS33      default
``sdram_dq[9]``    inout   B8    0     LVCMOS33      default
``sdram_dqm[0]``   output  D8    0     LVCMOS33      default
``sdram_dqm[1]``   output  E10   0     LVCMOS33      default
``sdram_ras_n``    output  A9    0     LVCMOS33      default  GR_PCLK0_1
``sdram_we_n``     output  B9    0     LVCMOS33      default
``btn_reset_n``    input   B20   1     LVCMOS33      UP       URC_GPLL1C_IN
``sdram_a[0]``     output  E11   1     LVCMOS33      default  PCLKC1_1
``sdram_a[10]``    output  D11   1     LVCMOS33      default  PCLKT1_1
``sdram_a[11]``    output  E13   1     LVCMOS33      default
``sdram_a[12]``    output  A14   1     LVCMOS33      default
``sdram_a[1]``     output  B12   1     LVCMOS33      default  PCLKT1_0
``sdram_a[2]``     output  C12   1     LVCMOS33      default  PCLKC1_0
``sdram_a[3]``     output  D12   1     LVCMOS33      default  GR_PCLK1_0
``sdram_a[4]``     output  E12   1     LVCMOS33      default  GR_PCLK1_1
``sdram_a[5]``     output  A12   1     LVCMOS33      default
``sdram_a[6]``     output  A13   1     LVCMOS33      default
``sdram_a[7]``     output  B13   1     LVCMOS33      default
``sdram_a[8]``     output  C13   1     LVCMOS33      default
``sdram_a[9]``     output  D13   1     LVCMOS33      default
``sdram_dq[16]``   inout   D14   1     LVCMOS33      default
``sdram_dq[17]``   inout   E14   1     LVCMOS33      default
``sdram_dq[18]``   inout   A15   1     LVCMOS33      default
``sdram_dq[19]``   inout   B15   1     LVCMOS33      default
``sdram_dq[20]``   inout   C15   1     LVCMOS33      default
``sdram_dq[21]``   inout   D15   1     LVCMOS33      default
``sdram_dq[22]``   inout   E15   1     LVCMOS33      default
``sdram_dq[23]``   inout   A16   1     LVCMOS33      default
``sdram_dq[24]``   inout   B16   1     LVCMOS33      default
``sdram_dq[25]``   inout   C16   1     LVCMOS33      default
``sdram_dq[26]``   inout   D16   1     LVCMOS33      default
``sdram_dq[27]``   inout   B17   1     LVCMOS33      default
``sdram_dq[28]``   inout   C17   1     LVCMOS33      default
``sdram_dq[29]``   inout   A17   1     LVCMOS33      default
``sdram_dq[30]``   inout   B18   1     LVCMOS33      default
``sdram_dq[31]``   inout   A18   1     LVCMOS33      default
``sdram_dqm[2]``   output  C14   1     LVCMOS33      default
``sdram_dqm[3]``   output  B19   1     LVCMOS33      default
``phy2_mdc``       output  E19   2     LVCMOS25      default
``phy2_mdio``      inout   K16   2     LVCMOS25      UP
``phy2_reset_n``   output  K17   2     LVCMOS25      default
``phy3_mdc``       output  E18   2     LVCMOS25      default
``phy3_mdio``      inout   F18   2     LVCMOS25      UP
``phy3_reset_n``   output  E16   2     LVCMOS25      default
``rgmii2_rx_ctl``  input   K20   2     LVCMOS25      NONE     PCLKC2_0
``rgmii2_rxc``     input   J20   2     LVCMOS25      NONE     PCLKT2_0
``rgmii2_rxd[0]``  input   G19   2     LVCMOS25      NONE     GR_PCLK2_1
``rgmii2_rxd[1]``  input   H20   2     LVCMOS25      NONE
``rgmii2_rxd[2]``  input   J18   2     LVCMOS25      NONE     GR_PCLK2_0
``rgmii2_rxd[3]``  input   K18   2     LVCMOS25      NONE
``rgmii2_tx_ctl``  output  F19   2     LVCMOS25      default
``rgmii2_txc``     output  E20   2     LVCMOS25      default
``rgmii2_txd[0]``  output  F20   2     LVCMOS25      default
``rgmii2_txd[1]``  output  G20   2     LVCMOS25      default
``rgmii2_txd[2]``  output  C20   2     LVCMOS25      default
``rgmii2_txd[3]``  output  D19   2     LVCMOS25      default
``rgmii3_rx_ctl``  input   K19   2     LVCMOS25      NONE     PCLKC2_1
``rgmii3_rxc``     input   J19   2     LVCMOS25      NONE     PCLKT2_1
``rgmii3_rxd[0]``  input   H18   2     LVCMOS25      NONE
``rgmii3_rxd[1]``  input   H17   2     LVCMOS25      NONE
``rgmii3_rxd[2]``  input   J17   2     LVCMOS25      NONE
``rgmii3_rxd[3]``  input   J16   2     LVCMOS25      NONE
``rgmii3_tx_ctl``  output  G18   2     LVCMOS25      default
``rgmii3_txc``     output  F17   2     LVCMOS25      default
``rgmii3_txd[0]``  output  G16   2     LVCMOS25      default
``rgmii3_txd[1]``  output  H16   2     LVCMOS25      default
``rgmii3_txd[2]``  output  D18   2     LVCMOS25      default
``rgmii3_txd[3]``  output  E17   2     LVCMOS25      default
``usb_clkout``     input   L19   3     LVCMOS33      default  PCLKT3_0
``usb_data[0]``    inout   L20   3     LVCMOS33      default  PCLKT3_1
``usb_data[1]``    inout   M20   3     LVCMOS33      default  PCLKC3_1
``usb_data[2]``    inout   M19   3     LVCMOS33      default  PCLKC3_0
``usb_data[3]``    inout   L16   3     LVCMOS33      default  GR_PCLK3_0
``usb_data[4]``    inout   L17   3     LVCMOS33      default
``usb_data[5]``    inout   L18   3     LVCMOS33      default  GR_PCLK3_1
``usb_data[6]``    inout   M18   3     LVCMOS33      default
``usb_data[7]``    inout   N16   3     LVCMOS33      default
``usb_oe_n``       output  R16   3     LVCMOS33      default
``usb_rd_n``       output  P17   3     LVCMOS33      default
``usb_rxf_n``      input   M17   3     LVCMOS33      default
``usb_siwu_n``     output  R17   3     LVCMOS33      default
``usb_txe_n``      input   N18   3     LVCMOS33      default
``usb_wr_n``       output  N17   3     LVCMOS33      default
``phy1_mdc``       output  K4    6     LVCMOS25      default
``phy1_mdio``      inout   L4    6     LVCMOS25      UP
``phy1_reset_n``   output  L5    6     LVCMOS25      default
``rgmii1_rx_ctl``  input   G1    6     LVCMOS25      NONE     PCLKC6_0
``rgmii1_rxc``     input   H2    6     LVCMOS25      NONE     PCLKT6_0
``rgmii1_rxd[0]``  input   G2    6     LVCMOS25      NONE     PCLKT6_1
``rgmii1_rxd[1]``  input   F1    6     LVCMOS25      NONE     PCLKC6_1
``rgmii1_rxd[2]``  input   J4    6     LVCMOS25      NONE     GR_PCLK6_0
``rgmii1_rxd[3]``  input   J5    6     LVCMOS25      NONE
``rgmii1_tx_ctl``  output  K3    6     LVCMOS25      default
``rgmii1_txc``     output  J3    6     LVCMOS25      default  GR_PCLK6_1
``rgmii1_txd[0]``  output  K2    6     LVCMOS25      default
``rgmii1_txd[1]``  output  J1    6     LVCMOS25      default
``rgmii1_txd[2]``  output  H1    6     LVCMOS25      default
``rgmii1_txd[3]``  output  K1    6     LVCMOS25      default
``phy0_mdc``       output  A2    7     LVCMOS25      default
``phy0_mdio``      inout   B1    7     LVCMOS25      UP
``phy0_reset_n``   output  C2    7     LVCMOS25      default
``rgmii0_rx_ctl``  input   E2    7     LVCMOS25      NONE     PCLKC7_0
``rgmii0_rxc``     input   F2    7     LVCMOS25      NONE     PCLKT7_0
``rgmii0_rxd[0]``  input   G3    7     LVCMOS25      NONE     PCLKT7_1
``rgmii0_rxd[1]``  input   F3    7     LVCMOS25      NONE     PCLKC7_1
``rgmii0_rxd[2]``  input   H4    7     LVCMOS25      NONE     GR_PCLK7_1
``rgmii0_rxd[3]``  input   G5    7     LVCMOS25      NONE
``rgmii0_tx_ctl``  output  H3    7     LVCMOS25      default
``rgmii0_txc``     output  H5    7     LVCMOS25      default  GR_PCLK7_0
``rgmii0_txd[0]``  output  C1    7     LVCMOS25      default
``rgmii0_txd[1]``  output  D1    7     LVCMOS25      default
``rgmii0_txd[2]``  output  D2    7     LVCMOS25      default
``rgmii0_txd[3]``  output  E1    7     LVCMOS25      default
=================  ======  ====  ====  ============  =======  =============

Spare sites
~~~~~~~~~~~

====  ==================================================================================================================================
Bank  Sites
====  ==================================================================================================================================
1     A19 (URC_GPLL1T_IN)
2     C18 (URC_GPLL0T_IN), D17 (URC_GPLL0C_IN), D20 (VREF1_2), F16
3     N19, N20, P16 (VREF1_3), P18, P19, P20, R18, R20, T16, T17 (LRC_GPLL0C_IN), T18, T19, T20, U16 (LRC_GPLL0T_IN), U17, U18, U19, U20
6     K5 (VREF1_6), L1, L2, L3, M1, M3, M4, M5, N1, N2, N3, N4, N5, P1, P2, P3 (LLC_GPLL0T_IN), P4 (LLC_GPLL0C_IN), P5
7     A3, A4 (ULC_GPLL0T_IN), A5 (ULC_GPLL0C_IN), B2 (VREF1_7), B3, B4, B5, C3, C4, C5, D3, D5, E3, E4, E5, F4, F5
====  ==================================================================================================================================

.. END GENERATED PIN TABLES
