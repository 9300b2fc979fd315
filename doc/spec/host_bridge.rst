Host bridge
-----------

The host bridge joins the FT232H to the register bus and to the host-mode
request port of sequencer 0. Its USB side runs on the chip's 60 MHz ``CLKOUT``
(``clk_usb``) and handles the pins and the framing. Its engine side runs on
``clk_eng`` and checks, executes and answers the commands. Two async FIFOs of
512 nine-bit symbols carry bytes between the sides, one EBR each. The frame
format and the commands are given in *Host protocol*.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Work
   * - ``host_ft245``
     - ``clk_usb``
     - FT232H pin flops, bus direction, four-byte receive skid buffer,
       four-byte transmit replay buffer
   * - ``host_usb_framer``
     - ``clk_usb``
     - finds command frames, builds response frames, adds trace readout
       words and the check byte
   * - ``host_command``
     - ``clk_eng``
     - parses and checks commands, register bus master and decoder, host
       call tag queue, response writer

FT232H pins
~~~~~~~~~~~

Every FT232H pin has its flops in its own I/O cell, all on ``clk_usb`` and
all cleared or preset by the USB reset. ``host_ft245`` instantiates them, and
``top`` adds the data buffers and the input delay lines.

.. list-table::
   :header-rows: 1

   * - Pin
     - I/O cell flops
     - After reset
   * - ``D[7:0]``
     - input behind a 127-tap delay line, output, output enable
     - released
   * - ``RXF#``, ``TXE#``
     - input behind a 127-tap delay line
     - high
   * - ``RD#``, ``WR#``, ``OE#``, ``SIWU#``
     - output
     - high

The bridge therefore learns of ``RXF#``, ``TXE#`` and ``D`` one cycle after
the edge at which the chip showed them. It keeps fabric copies of the strobes
it drove at that edge (``rd_seen``, ``wr_seen``) and counts a transfer from
the pair, as the FT232H datasheet's description of the FT245 synchronous FIFO
interface mode defines it. The chip moves a byte only at a rising edge of
``CLKOUT`` at which both its flag and the FPGA's strobe are low:

- a byte is read at an edge where ``RXF#`` and ``RD#`` were both low,
- a byte is written at an edge where ``TXE#`` and ``WR#`` were both low.

A strobe decided in one cycle reaches the pin at the next edge, so each
decision rests on the flags of the edge before the one it acts on.

Reading
^^^^^^^

``OE#`` goes low one cycle before ``RD#``, and ``RD#`` stays low while the
last ``RXF#`` seen was low and the skid buffer has two free entries after the
byte now arriving, because the bytes of the next two edges can still come.
``RD#`` low while ``RXF#`` has risen moves nothing, and that edge is not
counted. When ``RXF#`` is seen high the bus is released and opened again
once it is seen low.

::

   edge      1  2  3  4  5  6  7  8  9  10
   RXF#      L  L  L  H  H  L  L  L  L  L
   OE#       L  L  L  L  L  H  H  L  L  L
   RD#       L  L  L  L  L  H  H  H  L  L
   D         a  b  c  d  d  .  .  d  d  e
   taken     a  b  c  -  -  -  -  -  d  e

Writing
^^^^^^^

A byte taken from the framer waits in a four-entry replay buffer until an
edge has moved it. ``WR#`` is driven low for the next byte only while the
last ``TXE#`` seen was low. A byte offered at an edge where ``TXE#`` was high
is refused, and when the bridge sees the refusal it offers again from the
oldest byte not yet moved.

::

   edge      1  2  3  4  5  6  7  8  9
   TXE#      L  L  H  H  L  L  L  L  L
   WR#       L  L  L  L  H  H  L  L  L
   D         A  B  C  D  .  .  C  D  E
   taken     A  B  -  -  -  -  C  D  E

Byte ``D`` was put on the pins before ``C`` was seen refused. It can only be
refused too if ``TXE#``, once risen, stays high for the following edge, so
we assume that of the chip (``t_txe_high`` below). A single-edge ``TXE#``
pulse would let ``D`` through ahead of ``C`` and corrupt the frame, which the
host then sees as a failed check byte. The FT232H models keep ``TXE#`` high
for two edges and flag any byte taken ahead of a refused one.

Turnaround and send-immediate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``OE#`` is high and the data pins are released for at least one cycle
  between directions, so the chip and the FPGA never drive ``D`` together.
  A byte still waiting for its result when the bus turns is kept in the
  replay buffer and offered again if it was refused.
- A direction keeps the bus for at most 64 bytes while the other has work,
  and writing gives way at once when ``TXE#`` is high and a byte waits to be
  read.
- ``SIWU#`` is pulsed low for one cycle once the last byte of a response
  frame has been moved with nothing queued behind it, so short responses go
  out without waiting for the chip's latency timer.

Each flag seen a cycle late adds one ``clk_usb`` cycle to a command and one
to its response, so a host call takes two cycles (33 ns) longer than with
flags used straight from the pins. The host testbench run with ``+latency``
(``vvp -n build/host/host_bridge_tb.vvp +latency``, no random stalls) gives
717 ns for an echo from its first command byte to its last response byte,
against 683 ns with the same run patched into the bridge of commit
``5800774``.

Framing on the USB side
~~~~~~~~~~~~~~~~~~~~~~~

The receive framer drops bytes until ``0xA5``, then passes code, tag, length,
payload and check byte into the command FIFO, with bit 8 of the symbol set on
the code byte. It counts the payload from the length so that a ``0xA5``
inside a payload is never taken as a sync byte. A length over 64 passes only
the header. The engine side rejects it, and the framer goes back to hunting
for ``0xA5``.

The transmit framer waits for a symbol with bit 8 set, sends ``0x5A`` and the
header, then the payload from the response FIFO, and ends with the check
byte, which it computes itself. For a trace read response it takes the
payload from the readout stream of the trace store instead. When the engine side is reset under a
frame, the rest of that frame is lost with the response FIFO. The framer
sees this either from the engine reset, brought over by a synchronizer, or
from a symbol with bit 8 set inside the frame. It then sends the header
bytes not yet sent as zeros, pads the payload to the length that the header
then gives, and sends the inverted check byte, so the host never waits for
bytes that will not come (the host protocol's *Resets* table gives the case
of a cut between the sync byte and the code byte).

Engine side
~~~~~~~~~~~

The parser takes one symbol a cycle. A symbol with bit 8 set always starts a
frame, and one that arrives inside a frame ends that frame with reason 4
(truncated) before it is used. Payload bytes shift into a 34-byte register,
and the length and check byte are tested before anything runs. A command
then runs to completion before the next frame is parsed, except a host call,
which only waits until its sequencer port takes it.

Register bus
^^^^^^^^^^^^

The master drives ``bus_req``, ``bus_write``, ``bus_addr`` and ``bus_wdata``
from registers and raises exactly one select, decoded from the address when
the access starts. Selects and request drop in the cycle after the
acknowledge. The engine's acknowledge counts only in a cycle with
``engine_phase`` high, because the engine register block runs on the
divided clock. An unmapped address is acknowledged by the decoder in the
next cycle with ``0xDEADBEEF``. A slave that does not acknowledge within
4,096 cycles ends the access with an error response. The slave may still
finish the access later, so the host should treat the target register as
unknown after that error.

Every slave drives ``bus_rdata`` to zero in every cycle in which it does not
assert ``bus_ack``. The engine's read data is nonzero only while its own
``bus_ack`` is high, which covers the ``clk_eng`` cycle in which
``engine_phase`` samples it. The executor therefore merges the read data of
all nineteen slaves and the ``0xDEADBEEF`` of an unmapped access with a
plain OR and needs no select. A slave that breaks this rule corrupts the
read of another slave, so the bridge carries a simulation-only check (left
out under ``SYNTHESIS``) that stops the run when any slave presents nonzero
read data without its acknowledge.

.. list-table:: Decoder
   :header-rows: 1

   * - Address
     - Select
   * - ``0x0000`` to ``0x00FF``
     - ``engine_sel``
   * - ``0x1000`` to ``0x1BFF``
     - ``sequencer_sel[addr[11:8]]``
   * - ``0x2000`` to ``0x23FF``
     - ``packet_sel[addr[9:8]]``
   * - ``0x3000`` to ``0x30FF``
     - ``trace_sel``
   * - ``0x4000`` to ``0x40FF``
     - ``status_sel``
   * - others
     - none, read data ``0xDEADBEEF``

Host calls
^^^^^^^^^^

Host calls go to sequencer 0 only, on request port 4, because it is the one
sequencer built with host mode. A call whose port byte is not 4 is answered
with reason 5 (bad argument) in the execute step and never raises
``host_call_valid``. Giving up the other eleven ports removed the bridge's
per-port result select and late-result counts, and host mode from eleven
sequencers.

When the port takes a call, its tag enters a 16-entry queue. The port
answers in issue order, so the head tag always belongs to the next result,
and the response writer loads that result in the cycle it is taken and
streams it into the response FIFO. A sequencer's result fields are undefined
while its ``host_result_valid`` is low, and the writer samples them only in
the cycle of the handshake.

Two timeouts keep a call from blocking the bridge. A port that does not take
a call within 4,096 cycles, as sequencer 0 outside host mode never does,
ends the command with an error. A head entry whose result has not come after
65,536 cycles is answered with an error and dropped from the queue. Without
them a single call could hold back every later command, including the
register write that would put the sequencer into host mode.

The engine answers every call it accepts unless it is reset, so the result of
a call that timed out still comes, ahead of the result of any later call.
The bridge counts the results owed for timed-out calls (five bits, because
the port holds at most 16 calls). While the count is not zero, a result is
taken and dropped and the count falls by one, and the result does not
answer the head entry. The count is cleared by the engine reset, which also
ends every call in flight.

Resets
~~~~~~

``usb_rst_n`` and ``eng_rst_n`` reach the bridge already synchronized. Each
FIFO carries a reset of either side to the other through its handshake and
discards its contents, and neither port is ready while that runs. The effect
seen by the host is tabled in *Host protocol*. In short, a USB reset alone
never makes a command run again, because command bytes cross only once and a
partly received frame is rejected, and it leaves the engine side and the
register bus untouched. An engine reset alone drops every unanswered command
without a response.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Instance
     - Kind
   * - ``clk_usb``
     - ``clk_eng``
     - ``cdc_command_fifo``
     - ``async_fifo``, 9 bits, 512 deep
   * - ``clk_eng``
     - ``clk_usb``
     - ``cdc_response_fifo``
     - ``async_fifo``, 9 bits, 512 deep

   * - ``clk_eng``
     - ``clk_usb``
     - ``framer.cdc_engine_reset``
     - ``sync_bit`` of the engine reset, which cuts a response frame

The trace readout stream arrives in ``clk_usb`` from the trace store, so it
does not cross here. In the out-of-context run of ``make host-pnr`` the worst
cross-domain paths are 1.15 ns from ``clk_eng`` to ``clk_usb`` and 1.25 ns
the other way, far inside the 16.7 ns bound.

Pin timing
~~~~~~~~~~

Every pin flop runs on ``CLKOUT`` through the primary clock network, so the
FPGA's edge at a flop comes later than the edge at the ``CLKOUT`` pin by the
clock insertion. The insertion delays the capture of the inputs, which helps
setup and hurts hold, and it delays the launch of the outputs. The 60 MHz
period is 16.67 ns. The FT232H figures are assumed and not taken from a
checked device datasheet, and so are the FPGA figures that nextpnr does not
model (it gives 0 ns on the global clock network, has no pad buffer delay
and no delay inside the I/O cell).

.. list-table::
   :header-rows: 1

   * - Symbol
     - Figure
     - Meaning
     - Source
   * - t_chip_out
     - 1.0 to 7.2 ns
     - FT232H output valid after ``CLKOUT``
     - assumed
   * - t_chip_su, t_chip_h
     - 8.0 ns, 0 ns
     - FT232H input setup and hold to ``CLKOUT``
     - assumed
   * - t_txe_high
     - 2 periods at least
     - time ``TXE#`` stays high once it rises
     - assumed
   * - t_ins
     - 1.5 to 3.5 ns
     - ``CLKOUT`` pin to a flop's clock pin (input buffer, primary clock
       network)
     - assumed
   * - t_ibuf, t_obuf
     - 0.5 to 1.5 ns, 2.0 ns
     - input and output buffer
     - assumed
   * - t_co
     - 0.5 ns
     - I/O cell output flop, clock to output
     - assumed
   * - t_su, t_h
     - 0.5 ns, 0.5 ns
     - setup and hold of the I/O cell input flop
     - assumed
   * - t_tap
     - 25 ps
     - step of the input delay line, 127 steps set
     - assumed
   * - t_route_out, t_route_in
     - routed
     - routing between an I/O cell flop and its pad
     - nextpnr

Outputs must reach the chip ``t_chip_su`` before the next edge. The chip's
hold of 0 ns is met by any positive delay.

::

   t_ins(max) + t_co + t_route_out + t_obuf + t_chip_su <= 16.67
   ->  t_route_out <= 16.67 - 3.5 - 0.5 - 2.0 - 8.0 = 2.67 ns

Inputs must be stable ``t_su`` before the FPGA edge and ``t_h`` after it.
With ``t_in = t_route_in + 127 t_tap``:

::

   setup:  t_chip_out(max) + t_ibuf(max) + t_in + t_su <= 16.67 + t_ins(min)
           ->  t_in <= 16.67 + 1.5 - 7.2 - 1.5 - 0.5 = 8.97 ns
   hold:   t_chip_out(min) + t_ibuf(min) + t_in >= t_ins(max) + t_h
           ->  t_in >= 3.5 + 0.5 - 1.0 - 0.5 = 2.50 ns

The hold limit follows from the clock insertion, and the delay line meets
it. At 127 steps (3.18 ns) the hold margin is about 0.7 ns and the setup
margin about 5.7 ns, with the 0.05 ns of routing that nextpnr gives between
the pad and its I/O cell. If the delay line's step were smaller than
assumed, hold would be lost first, so the step is the figure to confirm
before the budget is relied on.

``flow/timing_report.py`` checks these rows on every place and route and
fails on a row whose figure breaks its limit or cannot be found. The I/O
cell row and the routing rows read the routed delays at each pad
(``pads.json``), and the input rows add the delay line setting of the I/O
cell that reads the pad. Its pins section also checks in the routed netlist
that every FT232H pin and PHY reset has its flops in the I/O cell at its
site, with the delay line set on each input and the reset values of the
table above.

.. csv-table:: FT232H routed figures
   :header: "Quantity", "Pins", "Clock", "Measure", "Reference", "Limit (ns)"

   "Registers in the I/O cells", "``usb_(data\[\d\]|rd_n|wr_n|oe_n|siwu_n|rxf_n|txe_n)``", "``usb_clkout``", "``io_register``", "", "-"
   "I/O cell flop to pad, routing", "``usb_(data\[\d\]|rd_n|wr_n|oe_n|siwu_n)``", "``usb_clkout``", "``pad_route_out``", "", "<= 2.67"
   "Output enable to pad, routing", "``usb_data\[\d\]``", "``usb_clkout``", "``pad_route_enable``", "", "<= 2.67"
   "Pad to input flop with the delay line, longest", "``usb_(data\[\d\]|rxf_n|txe_n)``", "``usb_clkout``", "``input_delay_max``", "", "<= 8.97"
   "Pad to input flop with the delay line, shortest", "``usb_(data\[\d\]|rxf_n|txe_n)``", "``usb_clkout``", "``input_delay_min``", "", ">= 2.50"

In ``make pnr-all`` at commit d002551 (run by ``make full`` in a clean
clone) every row passes on seeds 3, 4 and 5 with the same figures, and the
pins section finds all 14 FT232H pins and the four PHY resets with their
flops in the I/O cell. Seed 2 did not route within the flow's limit and has
no figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Worst pin
     - Figure
     - Limit
   * - I/O cell flop to pad, routing
     - ``usb_data[0]``
     - 0.10 ns
     - <= 2.67 ns
   * - Output enable to pad, routing
     - ``usb_data[0]``
     - 0.05 ns
     - <= 2.67 ns
   * - Pad to input flop with the delay line, longest
     - ``usb_data[0]``
     - 3.23 ns
     - <= 8.97 ns
   * - Pad to input flop with the delay line, shortest
     - ``usb_data[0]``
     - 3.23 ns
     - >= 2.50 ns

Before the pins had their flops in the I/O cells, the routed image of
``runs/second_pnr.md`` broke the input budget both ways. ``TXE#`` reached the
framer's ``symbol_start`` through the response FIFO's read pointer logic in
9.77 ns against 8.97 ns, and ``usb_data`` reached the skid buffer's LUT RAM
in 1.42 ns against 2.50 ns. No pin flop now has logic in front of it, and
the delay line sets the shortest input path.

Status block
~~~~~~~~~~~~

``shell_status`` answers at ``0x4000`` on ``clk_eng`` and is reset by
``cfg_rst_n`` only. Besides the reset and status registers it holds the PHY
management master (``mdio_master``) and the build identification. Its
registers are given in *Shell status registers*.

PHY management
^^^^^^^^^^^^^^

A write to ``MDIO_COMMAND`` is taken in its access cycle if the master is
idle, no start is pending and ``phy_held[p]`` of the chosen port is low.
``phy_held`` is ``PHY_CONTROL`` bit 0 of each packet port, on ``clk_eng``
under the same device reset, so it needs no synchronizer. A taken command is
stored and raises ``mdio_start`` for one cycle, which the master sees in the
acknowledge cycle. A refused command writes nothing but the two refusal
bits. Each bit records its own cause for that command, so a command sent
while a frame runs to a held PHY sets both.

The master keeps a five-bit phase and a six-bit period count. MDC, the MDIO
data and the MDIO release of every port come from its own flops, and the
pads take them without logic in between (``BB`` with ``I`` from
``mdio_out``, ``T`` from ``mdio_release``). The four MDC pins are driven by
the status block, and the packet ports' own ``mdc`` outputs are left open.

.. list-table::
   :header-rows: 1

   * - Cycle of a period
     - Action
   * - phase 0
     - MDC rises, and in periods 48 to 63 of a read the synchronized MDIO
       level is shifted into the read data
   * - end of phase 15
     - MDC falls, and the next frame bit goes onto MDIO. A read releases
       MDIO from bit 46 on
   * - end of phase 30
     - the first flop of the MDIO synchronizer takes the pad level
   * - end of phase 31
     - the next period starts, or after period 63 MDIO is released and
       ``busy`` clears

Read data go through the existing two-flop synchronizer of the ``PINS``
register (``status.rx_sync[p].cdc_mdio``). Its first flop samples the pad at
the end of phase 30, 620 ns after the MDC rise that launched the bit, and the
master takes the synchronizer output two cycles later in phase 0. The budget
below keeps the pad level stable around that edge, so the first flop does
not go metastable in a read, and no new crossing is added. The read data
register is loaded in the last cycle of a read frame.

The first preamble bit is sampled by the PHY at the first MDC rise, in the
same cycle in which the master starts to drive MDIO. The pull-up already
holds the line at 1 there, so the level does not change.

Management timing
^^^^^^^^^^^^^^^^^

The MDC and MDIO outputs are fabric flops on ``clk_eng`` (20 ns). Every
figure below is assumed. The PHY figures are not taken from a checked PHY
datasheet, and the FPGA figures are generous bounds on a fabric flop anywhere
on the die, not routed delays.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Figure
     - Meaning
     - Source
   * - f_mdc
     - 2.5 MHz at most
     - MDC frequency the PHY accepts
     - assumed
   * - t_phy_su, t_phy_h
     - 10 ns, 10 ns
     - MDIO setup and hold to the MDC rise at the PHY
     - assumed
   * - t_phy_out
     - 0 to 300 ns
     - PHY drives read data after the MDC rise at the PHY
     - assumed
   * - t_pin
     - 0 to 15 ns
     - ``clk_eng`` edge to an MDC or MDIO pad (clock insertion, flop,
       routing, output buffer)
     - assumed
   * - t_in
     - 0 to 10 ns
     - MDIO pad to the synchronizer's first flop (input buffer, routing)
     - assumed
   * - t_board
     - 0 to 2 ns
     - trace between the FPGA and the PHY, each way
     - assumed
   * - t_ins, t_su, t_h
     - 1.5 to 3.5 ns, 0.5 ns, 0.5 ns
     - clock insertion at the first flop, its setup and hold
     - assumed

MDC is 640 ns (1.5625 MHz) with 320 ns high and low, inside f_mdc. A written
bit leaves its flop at the MDC fall and is sampled at the next rise, 320 ns
later, and changes again 320 ns after that rise. Skew between the two pads
can take at most ``t_pin(max) + t_board(max)`` from either side:

::

   write setup:  320 - (15 + 2) = 303 ns  >= 10 ns
   write hold:   320 - (15 + 2) = 303 ns  >= 10 ns

Read data launched by an MDC rise must reach the first flop before the edge
that ends phase 30, 620 ns later. The PHY may change it again right after
the next rise at 640 ns, whose MDC can reach the PHY with no delay:

::

   read setup:   t_pin + 2 t_board + t_phy_out + t_in + t_su
                 = 15 + 4 + 300 + 10 + 0.5 = 329.5 ns  <= 620 + t_ins(min) = 621.5 ns
   read hold:    640 + 0 + 0 + 0  >=  620 + t_ins(max) + t_h = 624 ns,  16 ns spare

Read hold is the tight side, because the sample is one ``clk_eng`` cycle
ahead of the rise that lets the PHY change the line. It holds for every
``t_phy_out`` down to 0 ns. A sample one cycle later would depend on the
PHY's shortest output delay.

The budget is arithmetic only. ``flow/timing_report.py`` does not read the
MDC and MDIO pads from the routed image, because the margins are tens to
hundreds of nanoseconds against pad delays of a few, and a routed check would
need its own section and test designs. The routed delays of these pads were
not looked at.

In ``make synth`` the status block with the master grows from 523 to 775
LUT4 and from 850 to 1,023 flip-flops (the "top and status" row of
``build/synth/report.txt``, against the image of release 2.0). About 100 of
the flip-flops are the command and the frame shift register, and most of the
LUTs are the read multiplexer of the three new registers. The netlist drives
every MDC pin and the ``I`` and ``T`` inputs of every MDIO pad straight from
a ``TRELLIS_FF``.

Build identification
^^^^^^^^^^^^^^^^^^^^

``BUILD_ID`` reads the constant of ``build_id_pkg``, which
``flow/build_id.py`` writes to ``build/gen/build_id_pkg.sv`` as the page
defines. The Makefile runs the script each time it is read and puts the
package first in ``RTL_FILES``, so lint, ``elab-xcheck``, synthesis and every
testbench that compiles ``RTL_FILES`` carry the same value. The script
writes the file only when its text changes, and the synthesis input digest
(``build/synth/inputs.sha``) hashes file content, so a change to a document
rebuilds nothing. Unit testbenches that compile the status block take the
package from the same place. ``verif/plant.py`` copies the checkout without
``build``, and the copy makes its own package.

Verification of the status block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make mdio-test`` (part of ``make unit-test``) runs
``tb/unit/mdio_master_tb.sv`` on the status block with four PHY models, one
per port, each with its own PHY address and 32 registers. Each model checks
every frame it sees: 32 ones of preamble, start ``01``, a read or write
opcode, ``10`` in a write's turnaround, the master's drive on every bit up to
the register address and none after it in a read, 64 rises with no gap (a
missing rise more than 40 ns late is a short frame), a 640 ns period, 320 ns
high, and every change of the master's drive exactly 320 ns after a rise
(the drive at the first rise and the release a period after the last are
the only exceptions). It answers reads of its own address with a launch
delay of 300 ns and 1 ns in turn. The testbench also checks ``BUILD_ID``
against the package, the first MDC rise in the cycle after the acknowledge,
``busy`` for exactly 64 periods, that no other port's MDC moves, and the
value of ``MDIO_COMMAND``.

.. list-table:: Last run (``make mdio-test``)
   :header-rows: 1

   * - Case
     - Result
   * - a write and three reads on each port, read data against the model
     - pass
   * - a read of PHY address 17, which no model answers
     - pass, 0xFFFF
   * - two commands during a write on port 2
     - pass, status ``011``, the frame unchanged and the commands lost
   * - a write to port 3 while its PHY is held, then a read on port 2
     - pass, status ``100`` and no frame, then both bits clear
   * - a read on port 3 once it is released
     - pass

The run makes 20 frames with no error. ``make mdio-planted`` builds three
faulty copies under ``build/unit/planted`` and expects each to fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error
   * - preamble of 31 ones
     - preamble bit is not 1 (bit 32)
   * - frame of 63 periods
     - ``busy`` for 40,320 ns, not 40,960
   * - command taken while the PHY is held
     - status ``001`` after a command to a held PHY

Not covered by this testbench: a device reset during a frame, the MDIO
sample one cycle late (the model's shortest launch delay of 1 ns does not
catch it), and the pads of the top level. The management frames through the
pins of the whole design are left to the top-level testbench.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures come from ``make host-pnr``, which synthesizes the bridge alone
with ``synth_ecp5 -nowidelut`` and places and routes it out of context with
``clk_eng`` at 66.7 MHz and ``clk_usb`` at 80 MHz, a third above their
clocks (seed 1, static placer). Out of context the pin flops lose their
``syn_useioff`` attribute and are placed in the fabric. The first column is
the bridge before its pin flops moved into the I/O cells (commit
``5800774``).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Now
     - Budget
   * - LUT4 (nextpnr total, carry and RAM included)
     - 1,343
     - 1,410
     - 1,500
   * - logic cells placed (``TRELLIS_COMB``)
     - 1,417
     - 1,484
     -
   * - flip-flops
     - 960
     - 991
     -
   * - EBR
     - 2
     - 2
     - 2
   * - ``clk_usb`` Fmax after routing
     - 93.3 MHz
     - 90.7 MHz
     - 80 MHz
   * - ``clk_eng`` Fmax after routing
     - 99.9 MHz
     - 100.9 MHz
     - 66.7 MHz
   * - ``clk_usb`` on seeds 2 and 3
     - 90.1, 93.4 MHz
     - 90.2, 92.2 MHz
     - 80 MHz

The replay buffer, the fabric copies of the strobes and the separate output
decode cost 55 LUT4 and 31 flip-flops in the synthesized bridge (1,129 to
1,184 LUT4 in ``stat``). The worst ``clk_usb`` path (11.0 ns) runs from the
response FIFO's block RAM output through the framer's ``symbol_start`` and
the FIFO's read pointer increment, as before. No pin flag is on it any more.

The OR of the register read data took 216 LUT4 out of the synthesized
bridge (1,964 to 1,748 LUT4 in ``stat``), the cut to one host port a
further 765 of the count above (2,163 to 1,398), and a response writer that
shifts its bytes out instead of selecting them, with a seven-bit receive
count in the framer, another 55. Synthesized with the hierarchy kept
(``read_slang --keep-hierarchy``, ``synth_ecp5 -noflatten``), the engine
side (``host_command``) counts 855, the USB framer 341, each async FIFO 82
and the pin interface 70, all before the pin flops moved. These counts add
up to more than the flat synthesis, and ABC moves them by a few tens of
LUTs from one run to the next.

Verification
~~~~~~~~~~~~

``make host-test`` runs ``tb/host/host_bridge_tb.sv`` with the FT232H model
(10 % random flag stalls), stand-in register slaves, an engine stand-in on the
divided clock and a stand-in for port 4 that answers each call in issue order
after 10 to 87 cycles.

.. list-table:: Last run (``make host-test`` at commit ``d323aab``)
   :header-rows: 1

   * - Case
     - Result
   * - echo, register write and read-back on all five slave ranges, three
       unmapped addresses
     - pass
   * - 24 pipelined host calls, with a register read among them
     - pass, all in command order
   * - bad check, unknown code, bad length, port 2, unaligned address,
       oversized frame
     - pass, each answered with its reason and none written
   * - host calls to ports 5 and 15, then a call to port 4
     - pass, the first two answered with reason 5 and never offered to the
       port, the third answered with its result
   * - trace read of 10 words, and of 5 words with only 3 available
     - pass, the short one padded with a valid count of 3
   * - USB reset in the middle of a register write
     - pass, the cut write never runs and no command runs twice
   * - engine reset with four calls in flight
     - pass, echo and a new call are answered afterwards
   * - a result held past the result timeout, then a new call
     - pass, the first answered with reason 7, its late result dropped and
       the new call answered with its own result
   * - port 4 taking no call, then taking a call and never answering it,
       followed by a register read
     - pass, both calls answered with reason 7 and the read answered
   * - engine reset while a response waits half sent (``TXE#`` held high)
     - pass, exactly one frame fails its check and the next echo is
       answered
   * - control outputs after reset (Icarus, four-state)
     - none unknown
   * - read data of every slave outside its acknowledge
     - always zero
   * - ``TXE#`` held high for 1 to 3 cycles from cycle 0 to 5 of the
       response to a read of 24 trace words, random stalls off
     - pass, one or two offers refused by the model each time and offered
       again, every word in place
   * - ``RXF#`` held high for 1 to 3 cycles from cycle 0 to 15 of the read
       of a 40-byte host call, random stalls off
     - pass, every result right
   * - eight echoes and two register reads back to back while ``TXE#``
       rises every 3 to 7 cycles, random stalls on
     - pass, all answered in order with their payloads
   * - FT232H protocol checks of the model, a byte taken ahead of a refused
       one included
     - no error

The run made 197 checks with no failure, and the testbench also passes under
Verilator 5.046 with ``make host-test-verilator``, which is not part of
``make host-test``. With the check byte test removed
from ``host_command`` (a copy under ``build/host/planted``) the same
testbench fails four checks, among them the bad-check case, which is answered
``0x81`` instead of ``0xE0``. With a stand-in slave that keeps its read
data after the acknowledge, the read data check stops the run at the first
stale word (sequencer 3 holding ``0x10030001``). With the earlier port test
(4 to 15) in a copy of ``host_command``, the calls to ports 5 and 15 are
answered ``0x83`` and the testbench fails five checks.

The flag cases run alone with ``+pin_cases``. Each new check was seen to
fail on a fault planted in a copy of ``host_ft245``:

.. list-table::
   :header-rows: 1

   * - Fault
     - What failed
   * - offers not started again after a refusal
     - the first ``TXE#`` case gets no valid response, the model flags
       byte ``0x62`` taken ahead of the refused ``0x84``, and later cases
       see no refusal
   * - a read counted without ``RXF#``
     - the first ``RXF#`` case gets no response
   * - the replay buffer taking bytes when full
     - the ``TXE#`` case at cycle 2 returns a wrong payload, and the model
       flags a byte out of order
   * - a refusal dropped once the bus has turned
     - the ``TXE#`` and ``RXF#`` cases pass, the back-to-back echoes fail
       from the first one, and the model flags a byte out of order
