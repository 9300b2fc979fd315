Shell status registers
----------------------

The shell status block answers at ``0x4000`` to ``0x40FF`` on the register
bus. It runs on ``clk_eng`` and is reset by the device reset only
(``cfg_rst_n``), so its registers keep their values through every domain
reset. Every access is acknowledged in the cycle after the select. Bits of
the reset registers are numbered as the domains: 0 engine, 1 SDRAM, 2 USB,
3 transmit, 4 to 7 receive sides 0 to 3.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0x5348454C
     - constant
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0 PLL locked, bit 1 engine ready (bank clear finished), bits 7:4
       receive clock p lost
   * - 0x08
     - ``RESET_STATE``
     - R
     -
     - bit d set while domain d is in reset
   * - 0x0C
     - ``RESET_HOLD``
     - RW
     - 0
     - bit d holds domain d in reset while set. Bits 0 and 2 always read 0
   * - 0x10
     - ``RESET_PULSE``
     - W
     - 0
     - writing 1 to bit d resets domain d for 64 ``clk_eng`` cycles (1.28 us).
       A write during a pulse adds its bits and starts the 64 cycles again.
       Reads 0
   * - 0x14
     - ``PINS``
     - R
     - 0xF
     - bits 3:0 level of the MDIO pin of PHY 0 to 3
   * - 0x20 + 4p
     - ``LOSS_COUNT[p]``
     - R
     - 0
     - number of times receive clock p was flagged lost since the device
       reset
   * - others
     -
     - R
     - 0
     - reserved

The engine and USB domains cannot be held, because either would cut the
host off the register bus, so only a pulse reaches them. A write that
pulses the engine domain gets no response, since the host bridge's engine
side is reset with it. The same holds for a USB pulse, which flushes the
bridge's USB side before the response can leave. The host must resynchronize
its framing after either.

Every status input but the engine ready bit, which is on ``clk_eng``
already, crosses into ``clk_eng`` through a two-flop synchronizer, so such a
bit follows its source two or three cycles late. A loss is counted on
the rising edge of the synchronized flag, which stays set for at least
20 us. ``RESET_STATE`` reads back the released reset of each domain, so a bit
clears only once the domain's own synchronizer has released it.
