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
   * - 0x18
     - ``BUILD_ID``
     - R
     - build
     - digest of the design files that built the image (*Build
       identification*)
   * - 0x20 + 4p
     - ``LOSS_COUNT[p]``
     - R
     - 0
     - number of times receive clock p was flagged lost since the device
       reset
   * - 0x30
     - ``MDIO_COMMAND``
     - RW
     - 0
     - bits 15:0 write data, 20:16 register, 25:21 PHY address, 29:28 port
       ``p`` whose ``phy<p>_mdc`` and ``phy<p>_mdio`` pins carry the frame,
       31 write (0 read). A write starts a management frame unless it is
       refused (*PHY management*). Reads give the last command accepted
   * - 0x34
     - ``MDIO_STATUS``
     - R
     - 0
     - bit 0 busy, bit 1 last command refused because a frame was in
       progress, bit 2 last command refused because the PHY is held in
       reset, bits 31:16 data of the last read that finished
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

PHY management
~~~~~~~~~~~~~~

The status block holds one clause 22 management master, shared by the four
PHYs. ``MDC`` is ``clk_eng`` divided by 32 (1.5625 MHz), made with a clock
enable and driven from a flop. Each MDC period starts with a rising edge and
has 16 cycles high and 16 low. Only the pins of the chosen port move, and the
other ports' ``MDC`` stay low and their ``MDIO`` released. Between frames
``MDC`` is low and ``MDIO`` is released to its pull-up.

A frame is 64 MDC periods (40.96 us): 32 ones of preamble, start ``01``,
opcode (``10`` read, ``01`` write), five bits of PHY address and five of
register, two turnaround bits and 16 data bits, every field most significant
bit first. The master changes ``MDIO`` in the cycle that starts the low half
of a period, half a period after the rising edge, so every bit it drives is
stable from 320 ns before to 320 ns after the rising edge that the PHY
samples it on. In a write it drives ``10`` in the turnaround. In a read it
releases ``MDIO`` for the turnaround and the data, and samples each data bit
in the last cycle before the rising edge that follows the one that launched
it, 620 ns after the launching edge. ``MDIO`` is released at the end of the
low half of the last period, and ``busy`` clears in the next cycle.

A write to ``MDIO_COMMAND`` is acknowledged in the cycle after the select,
like every access to this block. It starts a frame only if the master is
idle and the chosen port's PHY is out of reset (``PHY_CONTROL`` bit 0 of the
packet port clear). Otherwise the command is dropped and bit 1 (a frame in progress), bit 2
(PHY held in reset) or both are set in ``MDIO_STATUS``, so a write while a frame is in progress never
changes that frame. Both bits clear at the next command that is accepted.
The first period of an accepted frame starts in the cycle after the write
is acknowledged, and ``busy`` reads 1 from then until the frame has ended.
The read data bits keep their value until the next read finishes. A read
from a port with no PHY answering gives 0xFFFF, because the pull-up holds the
line high.

The master is reset by the device reset only. An engine, SDRAM, USB,
transmit or receive reset never cuts a frame short, because a PHY that has
taken part of a write would complete it with the ones of the next preamble.
The host can still lose the response to its own status read during a USB or
engine pulse, and then reads ``MDIO_STATUS`` again after it resynchronizes.

Build identification
~~~~~~~~~~~~~~~~~~~~

``BUILD_ID`` is a constant of the package ``build_id_pkg``, which the flow
generates before synthesis and before every simulation build. It is the
first four bytes, taken big-endian, of the SHA-256 digest of the design
files listed below, and depends on their content only, never on a commit, a
date or a path outside the checkout. The files are taken in byte order of
their paths relative to the checkout, and each adds its path, a zero byte,
its length in bytes as a decimal string, a zero byte and its content to the
digested stream.

- ``rtl/**/*.sv`` (every SystemVerilog file under ``rtl``)
- ``constraints/top.lpf``
- ``flow/synth.ys``, ``flow/synth.sh``, ``flow/pnr.sh``, ``flow/seed.txt``
  and ``flow/floorplan.py``

A change to a document or a test leaves the value, and the netlist, as they
are.
