Packet path
-----------

Each of the four RGMII ports is one ``packet_port``. Its receive side runs on
the PHY's receive clock (``rx_clk``, 125 MHz) and consists of the MAC
(``rgmii_rx``), the header parser (``frame_parser``) and the write side of the
speed bridge. The bridge (``speed_bridge``) carries one descriptor per good
IPv4 frame into the engine clock (``clk_eng``, 50 MHz) and turns it into three
calls on the port's request port. The transmit side (``rgmii_tx``) runs on
``clk_tx`` and sends host-loaded test frames. Registers and the trace record
format are in the packet register interface document, and every clock
crossing is in the crossings document.

Receive MAC
~~~~~~~~~~~

The five receive pins are captured on both clock edges, by IDDRX1F under
``FPGA_MACROS`` and by a behavioural model otherwise. We take ``Q0`` as the
rising-edge sample (data bits 3:0 and RX_DV) and ``Q1`` as the following
falling-edge sample (bits 7:4 and RX_DV xor RX_ER). The PHY is assumed to
centre RXC in the data eye (RGMII with internal delay). RXD and RX_CTL pass a
DELAYG of 4 steps ahead of their IDDRX1F, which the interface timing budget
below derives.

A frame starts at RX_DV with any number of 0x55 bytes followed by 0xD5.
RX_DV rising on any other byte makes the MAC ignore the burst until RX_DV
falls, and such a burst is not counted. After the SFD every byte goes to the
parser and into a CRC-32 (reflected, polynomial 0xEDB88320, preset to all
ones). The FCS is good when the CRC over the frame and its FCS leaves the
residue 0xDEBB20E3. The frame length counts the bytes after the SFD with the
FCS and saturates at 2,047. An RX_ER at any point from the preamble to the
end marks the frame as an RX error.

Parser
~~~~~~

The parser reads Ethernet II frames without VLAN tags. A tagged frame is
counted as non-IPv4. A frame is IPv4 when the ethertype is 0x0800, the
version is 4 and the header length (IHL) is at least 5.

.. list-table::
   :header-rows: 1

   * - Field
     - Frame bytes
   * - ethertype
     - 12, 13
   * - version, IHL
     - 14
   * - identification
     - 18, 19
   * - fragment offset
     - 20 bits 4:0, 21
   * - protocol
     - 23
   * - source address
     - 26 to 29
   * - destination address
     - 30 to 33
   * - source and destination port
     - ``14 + 4 * IHL`` to ``+ 3``

The ports are taken only for TCP (6) and UDP (17), and they are zero for any
other protocol, for a fragment with a nonzero offset and for a header that
reaches past the end of the frame. The class is 0 for TCP, 1 for UDP, 2 for
ICMP (1) and 3 for every other protocol. Header checksums are not checked.

Each frame that reaches its end has exactly one outcome, taken in this order:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Outcome
   * - 1
     - RX_ER seen
     - counted in RX_ERRORS
   * - 2
     - length below 64 bytes
     - counted in RUNTS
   * - 3
     - length above 1,522 bytes
     - counted in OVERSIZE
   * - 4
     - bad FCS
     - counted in BAD_FCS
   * - 5
     - not IPv4
     - counted in NON_IPV4
   * - 6
     - bridge not ready
     - counted in BRIDGE_FULL
   * - 7
     - otherwise
     - descriptor written, counted in GOOD_FRAMES

A frame that is cut off by a reset of the receive side, clock loss included,
has no end and is counted in PARTIAL_FRAMES instead (see the receive reset
below for the exact boundary).

Speed bridge
~~~~~~~~~~~~

The descriptor holds the five-tuple, the class, the frame length, the 9-bit
count of good IPv4 frames and bits 8:0 of the IPv4 identification (135
bits). It is written into a 32-entry ``async_fifo`` in the cycle after the
frame ends, only when the frame passed every check above, so a partial or
bad frame never enters the bridge. The storage takes four DP16KD in 512 x 36
mode (144 bits, of which 135 are used).

The engine side issues the three calls of the head descriptor in this order:

.. list-table::
   :header-rows: 1

   * - Call
     - op
     - map
     - key
     - operand
   * - flow
     - lookup (0)
     - FLOW_MAP
     - bytes 0 to 3 source address and 4 to 7 destination address, first
       octet first; 8, 9 source port and 10, 11 destination port, high byte
       first; 12 protocol; the rest zero
     - 0
   * - counter
     - fetch-add (5)
     - COUNTER_MAP
     - bits 31:0 ``4 * PORT + class``
     - frame length with FCS
   * - LPM
     - LPM lookup (7)
     - LPM_MAP
     - bytes 0 to 3 destination address, first octet first
     - 0

The bridge holds ``req_valid`` until ``req_ready``, which is three cycles
when the engine takes the call at once, and then leaves one cycle idle
before it offers the next call. A call therefore takes four cycles and a
frame twelve, against the 33.6 cycles between minimum frames.
``rsp_ready`` is high whenever the engine domain is out of reset. Results
return in issue order, so a result counter gives the call kind and an
eight-entry queue of frame numbers (enough for the 16 calls a port may have
outstanding) gives the frame. Each result makes one trace record in the
next cycle.

Frame number source
^^^^^^^^^^^^^^^^^^^

The receive side counts good IPv4 frames modulo 512 from the device reset
and writes into every descriptor the count of the frames before it (0 for
the first frame after the reset) beside the identification bits, so
both numbers cross with the frame. A frame dropped at a full bridge still
steps the count. The parser takes the identification at frame byte 19, in
the same way as the other header fields, and holds it on the device reset.

The frame number queue is written when the flow lookup is accepted, and
the source is read in that cycle to pick one of the two numbers. The
counter and LPM calls take nothing from it, so the three records of a frame
always carry the same number. RX_CONTROL is stored at the end of the access
cycle and reaches the bridge through one more flop (``issue_ident_number``),
so a flow lookup accepted in the access cycle or in the acknowledge cycle
keeps the old source and one accepted in any later cycle takes the new one.
An engine reset empties the queue, and the head frame's flow lookup, issued
again after the bank clear, reads the source afresh.

The descriptor leaves the bridge in the cycle its third call is accepted. An
engine reset between the calls of a frame therefore issues all three again
after the bank clear. No count is doubled, because the engine reset has
cleared every map.

Bridge depth
^^^^^^^^^^^^

A minimum frame occupies 84 byte times (64 bytes, 8 of preamble, 12 of gap),
which is 672 ns or 33.6 engine cycles. The bridge must hold every frame that
arrives while the engine is not taking calls. The longest such time is an
engine reset followed by the 512-cycle bank clear, plus the reset pulse and
its two-cycle release, about 520 cycles or 16 frames. 32 descriptors cover
32 x 33.6 = 1,075 cycles, so a port drops no frame through an engine reset
at line rate, with a margin of two. Packet ports win arbitration at their
hash pipeline, apart from one sequencer call after every three packet calls
while a sequencer port waits, and under full sequencer load they keep line
rate (``packet_priority`` test).

Drop rules
^^^^^^^^^^

- A good IPv4 frame that meets a full bridge is dropped and counted in
  BRIDGE_FULL. Frames already in the bridge are kept.
- The bridge FIFO is reset only by the device reset (``bridge_rst_n``),
  synchronized in each of its two clocks. Neither the clock-loss reset nor an
  engine reset reaches it, so descriptors wait through both.
- While a device reset flushes the bridge, its write port is closed and good
  frames are counted as bridge drops.

Clock-loss marker
^^^^^^^^^^^^^^^^^

The port writes one marker record after every counted clock loss. Its
trigger is the synchronized flag that STATUS bit 0 shows. A rising edge of
that flag, the event that CLOCK_LOSSES counts, opens a loss. The first cycle
in which the flag reads clear again (cycle F) raises ``clock_returned`` for
one cycle. The flag comes out of the device reset set and clears once the
clock has been seen, and that first clear opens no loss, so no marker
follows a device reset.

The marker is loaded into the trace register at the end of cycle F, or of
the first later cycle in which no result is taken (``rsp_ready`` high and
``rsp_valid`` low). It therefore leaves in the first cycle after F in which
no call record leaves, and it is stamped with that cycle, one more than the
stamp counter at the loading edge. A call record is never held back by a
marker.

The request is kept on the device reset and cleared only when the marker is
seen on ``trace_valid``. An engine reset can fall just after the loading
edge and clear the trace register before the record has been taken, and the
request then loads the marker again after the reset. While the engine side
is in reset no marker leaves, and a marker that is due then is loaded once
``rsp_ready`` has risen again.

Clock loss
~~~~~~~~~~

``clock_monitor`` runs on ``clk_osc`` and watches bit 3 of a free-running
divider on the receive clock. Each level of that bit lasts 64 ns, longer than
the 40 ns oscillator period, so every level is sampled. After 50 oscillator
cycles (2 us) without a change the clock is flagged lost and the event
counted. The flag clears after 500 cycles (20 us) in which no gap between
changes exceeded 4 cycles. The top holds the receive domain in reset while
the flag is set.

The flag resets the MAC and parser state asynchronously. The clock has
normally had no edge for 2 us by then. A clock that restarts within a
fraction of a nanosecond of the flag rising can meet the reset edge, and a
frame cut off that way may be counted as a runt or a bad FCS instead of as
partial. No RTL guards this case, because the reset has to act while the
clock is stopped. The end strobe, the
result of the last frame and the parser outcome are on the device reset and
keep their values while the clock is away. The first edge of the returned
clock is the first edge of the receive reset in the sense of the rule below,
so a frame whose end was registered before the clock stopped is finished
then, and a frame cut off by the stop is counted in PARTIAL_FRAMES. The
engine side, the bridge contents and the other ports keep running throughout.

Receive reset
~~~~~~~~~~~~~

Every port of the packet path follows one rule: it accepts no transfer while
the logic behind it is in reset. On the receive side the logic that feeds
the bridge is the MAC and the parser, and the bridge write side, the partial
frame tracker and the receive event counts run on the device reset. A receive
reset must therefore never change a signal that those units sample at an
arbitrary time.

We meet this as follows:

- ``rx_rst_n`` arrives from the top as a flop on the receive clock, which
  the device reset and clock loss clear asynchronously and the soft reset
  sets at a clock edge. ``packet_port`` takes it through a two-flop
  synchronizer (``cdc_rx_reset``) and the MAC and parser see it as
  ``rx_hold``, a synchronous reset. Only the device reset and the clock-loss
  flag reach their flops asynchronously, through ``cdc_rx_loss_reset``. The
  device reset also resets every unit that samples them, and the clock-loss
  flag rises only after the clock has stopped.
- The MAC's end strobe and frame result (``frame_end``, ``frame_error``,
  ``fcs_good``, ``frame_length``), the parser's header fields and its outcome
  strobes are on the device reset. A frame whose end was registered before
  ``rx_hold`` acted is carried through the parser and the bridge write as if
  no reset had come.
- The tracker counts a partial frame at the first edge of ``rx_hold`` when
  the frame's SFD was registered and its end was not.
- The MAC leaves reset in its discard state and waits for RX_DV low, so a
  frame that is on the line when the reset is released is skipped whole.
- The bridge write side is not part of the receive reset. Its descriptors
  and its Gray pointer are untouched, and the engine side sees no reset.

Let R be the first receive clock edge at which ``rx_hold`` is high (the MAC
and parser state take their reset values at R), and E the edge at which the
MAC registers ``frame_end``, the first edge at which it sees RX_DV low after
the frame's last byte. Then:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counters
   * - E before R
     - complete, classified and written as usual
     - exactly one of the outcome counters above (GOOD_FRAMES with three
       calls and three trace records, BRIDGE_FULL, or a drop counter).
       PARTIAL_FRAMES unchanged
   * - SFD registered before R, E not before R
     - partial, no descriptor, no call
     - PARTIAL_FRAMES + 1, no other counter
   * - SFD while ``rx_hold`` is high, or frame on the line when it falls
     - skipped whole
     - none

Seen from the pins and the top's ``rx_rst_n[p]``, let L be the last rising
edge of RXC at which RX_CTL is high (it samples the low nibble of the
frame's last FCS byte), and A the first rising edge at which ``rx_rst_n[p]``
is low. With the behavioural DDR capture of the testbenches, R = A + 2 (two
synchronizer flops) and E = L + 4 (pin flop, capture flop, line decode, MAC
state). The frame is therefore partial for A - L of 2 or less and complete
for A - L of 3 or more:

.. list-table:: Receive reset near the end of a frame, behavioural capture
   :header-rows: 1

   * - A - L
     - Frame
     - PARTIAL_FRAMES
     - Its outcome counter
   * - 2 or less, with the SFD registered before R
     - partial
     - + 1
     - unchanged
   * - 3 or more
     - complete
     - unchanged
     - + 1, and CALLS_ISSUED + 3 for a good frame

In hardware the first synchronizer flop can take one more cycle when
``rx_rst_n`` falls inside its setup window, so A - L = 2 can also end
complete. The IDDRX1F latency has not been compared with the behavioural
capture. The counter steps reach the register bus after the Gray crossing
and the shared adder, a few engine cycles after the event. ``rx_hold``
falls two receive clock edges after ``rx_rst_n[p]`` rises. The RESET_STATE
bit of the shell status block shows ``rx_rst_n[p]``, not ``rx_hold``.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the port
   * - receive (``rx_rst_n``, also clock loss)
     - MAC and parser restart at a receive clock edge. A frame in progress
       is counted as partial and a frame that has ended is finished (see
       the receive reset). Bridge, counters and the engine side are
       untouched
   * - engine (``eng_rst_n``)
     - call issue, result pairing, trace stamp and bus slave restart, and
       the bus is not acknowledged during the reset. Descriptors stay in the
       bridge and the head frame is issued again from its flow lookup, with
       the frame number source read again. Registers, counters and a due
       clock-loss marker are kept
   * - transmit (``tx_rst_n``)
     - the transmitter stops and forgets its launch. The host starts it with
       a new TX_CONTROL write. The template is kept
   * - device (``bridge_rst_n``)
     - everything above, and the bridge is flushed, registers and counters
       are cleared, a due marker is dropped and the PHY is held in reset

Transmitter
~~~~~~~~~~~

The transmitter sends frames built from a template of up to 128 bytes. A
frame is 7 bytes of 0x55, the SFD, TX_LENGTH data bytes (template bytes,
zero past byte 127, with the stepping field in place), the FCS computed on
the fly and TX_GAP idle bytes. The next frame starts directly after the gap,
so 60 data bytes and a gap of 12 give 84 byte times a frame, which is line
rate at the minimum frame size. The field is a 16-bit value written high byte
first at TX_FIELD's offset. It starts at the value in TX_FIELD and steps by
one every frame, so a field placed on a port number gives each frame its own
flow. Data, TX_EN and the forwarded clock leave through ODDRX1F (``D0`` in
the first half of the cycle), and the PHY adds the RGMII clock delay (see the
interface timing below).

A second stepping value, the IPv4 identification, goes into data bytes 18
and 19 while TX_IDENT bit 16 is set, which it is after the device reset.
Each data byte is taken from exactly one source, decoded from the position
a cycle ahead: the field where it covers the byte, otherwise the
identification at bytes 18 and 19, otherwise the template. A field at offset
17, 18 or 19 therefore replaces one or both identification bytes. The
identification steps with the field at the end of every frame and wraps at
2^16. Its start value and its enable are taken only from a launch with run
set, so a launch that stops the transmitter leaves the frame on the line
alone. The default changes bytes 18 and 19 of every frame against the
template, and a host that needs the template sent unchanged must clear
TX_IDENT bit 16.

Settings reach the transmit clock through a handshake (crossings document),
and a launch with a nonzero TX_COUNT stops after that many frames. A frame on
the line when a launch arrives keeps its length, field offset and
identification enable, but its field and identification bytes can already
carry the new start values. Its FCS still covers the bytes sent, and it
counts toward the new TX_COUNT.

A transmit reset cuts the frame on the line. TX_EN falls at the next
transmit clock edge, and every byte sent before it is the frame's own, so the
far end sees a short frame with a bad FCS and never a wrong byte. A
TX_CONTROL write made while the transmit side is held in reset waits in the
handshake and is taken once the reset ends. Its first frame starts within
eight byte times of the release.

RGMII interface timing
~~~~~~~~~~~~~~~~~~~~~~

Both directions run at 125 MHz with data on both clock edges, so each nibble
has a 4 ns slot. We assume that every PHY is strapped for RGMII with internal
delay on both clocks (RGMII-ID). The PHY then shifts RXC into the middle of
the receive data eye, and it delays the TXC that we send edge-aligned with
the transmit data by itself. The mode comes from the board's strap
resistors, which the PHY latches when ``phy<p>_reset_n`` rises. A PHY that
needs a register write for either clock delay gets it from the host through
the management master of the shell status block (``MDIO_COMMAND``), after
its reset and before traffic starts.
The receive pins carry no FPGA pull (``PULLMODE=NONE``), because the default
input pull-down can override a strap resistor on RXD or RX_CTL. We also
assume that the board holds each PHY in reset until the FPGA is configured.

Figures
^^^^^^^

The clock insertion figures come from nextpnr, read with
``flow/clock_insertion.py`` from the routed seeds 4 and 5 of ``make pnr-all``
at commit d002551 (run by ``make full`` in a clean clone), which give the
same figures::

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
       --json build/pnr/seed4/routed.json --run flow/clock_insertion.py

The script prints nextpnr's route delay of each clock and data net to every
RGMII I/O register, and the sum of nextpnr's pip delays along the routed
branch. The d002551 reading has the data pin's second leg only (``RXDATA``),
because the script then printed no ``RXPAD`` line. The first leg is the one
pip into the I/O logic's ``PADDI`` wire, which has no other pip into it at
any of the 20 receive sites. The cell figures come from the Trellis timing database for grade 8
(``timing/speed_8/cells.json``). Neither source has a figure for the DCCA or
for the global network: nextpnr gives a global net no route delay and every
pip a flat 0.05 ns. Figures marked assumed are not from either source.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Figure
     - Meaning
     - Source
   * - t_pad
     - 0.826 to 0.876 ns
     - LVCMOS25 input buffer, pad to ``PADDI``, clock and data pins alike
     - Trellis
   * - r_pclk
     - 0.25 ns
     - RXC ``PADDI`` through the PCLK wiring to the DCCA (5 pips), every port
     - nextpnr route
   * - r_glb
     - 0 ns (pip sum 0.10 ns)
     - DCCA output through the global network to each IDDRX1F and ODDRX1F
       clock (2 pips), every RGMII I/O register
     - nextpnr route
   * - r_data
     - 0.15 ns
     - RXD or RX_CTL pad to its IDDRX1F: the pad's ``PADDI`` into the
       IOLOGIC (0.05 ns, 1 pip), then the delay line's output ``INDD`` back
       into the register input ``DI`` (0.10 ns, 2 pips)
     - nextpnr route
   * - t_su, t_h
     - 0.305 ns, 0.197 ns
     - IDDRX1F setup and hold at its clock
     - Trellis
   * - t_oddr
     - 0.739 to 0.743 ns
     - ODDRX1F clock to output
     - Trellis
   * - t_out
     - 1.736 to 1.766 ns
     - LVCMOS25 output buffer, ``PADDO`` to pad
     - Trellis
   * - r_pll
     - 0.15 ns
     - PLL ``CLKOP`` to the ``clk_tx`` DCCA
     - nextpnr route
   * - step
     - 25 ps
     - one DELAYG step, with no fixed delay at step 0
     - assumed
   * - TsetupR, TholdR
     - 1.0 ns, 1.0 ns
     - receive data valid at the FPGA pins before and after each RXC edge,
       PHY in RGMII-ID mode, board included (RGMII v2.0 receiver figures)
     - assumed
   * - TskewT
     - -0.5 to 0.5 ns
     - TXD and TX_CTL against TXC at the PHY pins that a PHY in RGMII-ID mode
       accepts (RGMII v2.0)
     - assumed
   * - J
     - 0.1 ns
     - clock jitter and duty-cycle distortion in the FPGA clock network, each
       edge
     - assumed
   * - s_glb
     - 0.1 ns
     - clock arrival difference between the six I/O registers of one port,
       beyond nextpnr's model
     - assumed
   * - s_board
     - 0.1 ns
     - trace length mismatch inside one RGMII group
     - assumed

Receive
^^^^^^^

Data and RXC enter through the same input buffer type. The data reach their
IDDRX1F directly, while RXC goes through the PCLK wiring, the DCCA and the
global network. The clock therefore reaches the register later than the data
by

::

   delta = (t_pad,clk - t_pad,data) + r_pclk + r_glb - r_data
         = +-0.05 + 0.25 + (0 to 0.10) - 0.15  =  0.05 to 0.25 ns

where the range takes nextpnr's route delay and its pip sum as the two ends
for the global network. A data delay ``D`` moves the data later. The margins
at the IDDRX1F, for either clock edge, are

::

   setup:  TsetupR + delta(min) - D - t_su - J  =  0.645 - D
   hold:   TholdR - delta(max) + D - t_h - J   =  0.453 + D

They are equal for D = 0.096 ns, so the design uses 4 steps (0.100 ns).
The release 2.0 image has 6 steps, which gives 0.495 ns setup and 0.603 ns
hold with these figures.

.. list-table:: Receive margins with 4 DELAYG steps
   :header-rows: 1

   * - Check
     - Margin
   * - setup at the IDDRX1F
     - 0.545 ns
   * - hold at the IDDRX1F
     - 0.553 ns

Without the delay the hold margin is 0.453 ns. The step count is a
localparam in ``rgmii_rx`` (``DATA_DELAY_STEPS``). With 4 steps the capture
holds for any clock-over-data delay from -0.495 to 0.803 ns. nextpnr has no
figure for the global network, so that range is what the real clock tree may
add before the step count has to change.

Transmit
^^^^^^^^

TXC is an ODDRX1F with its inputs tied to 1 and 0, in the same kind of I/O
cell as TXD and TX_CTL and on the same ``clk_tx`` global net. All six pins of
a port therefore leave the FPGA edge-aligned, and the PLL output reaches the
pads after

::

   r_pll + r_glb + t_oddr + t_out
       =  0.15 + (0 to 0.10) + (0.739 to 0.743) + (1.736 to 1.766)
       =  2.63 to 2.76 ns

That delay is common to the clock and the data and does not enter the
budget. The skew between TXC and any data pin at the PHY is

::

   |skew| <= (t_oddr spread) + (t_out spread) + s_glb + s_board
          =  0.004 + 0.030 + 0.1 + 0.1  =  0.234 ns

against 0.5 ns for TskewT, a margin of 0.266 ns. No shifted clock is needed
while the PHY adds the TXC delay.

A PHY strapped without internal delay would need about 2 ns of clock delay
on each side. On the receive side a data delay of about 2 ns would put each
edge into the eye of the previous nibble, so the MAC would also have to swap
the roles of ``Q0`` and ``Q1``. On the transmit side TXC would need a PLL
output 90 degrees after ``clk_tx``. Neither is in the design.

Routed check
^^^^^^^^^^^^

The receive margins depend on the routing only through the clock's lead
over the delayed data at each IDDRX1F,

::

   s = r_pclk + r_glb - r_data - D
     = 0.25 + (0 to 0.10) - 0.15 - 0.100  =  0.00 to 0.10 ns

and with the fixed figures above they are

::

   setup:  0.545 + s(min)
   hold:   0.653 - s(max)

Every 0.05 ns (one pip) that ``s`` moves below 0.00 or above 0.10 ns at any
data pin takes as much off one of the margins in the table above, so the
range of ``s`` is the routed budget and has no tolerance. On the transmit
side the skew sum has no routing term. It holds only while the clock pin
delay plus the pad routing is the same at all six pins of a port.

``flow/timing_report.py`` checks the rows below on every routed image. It
takes the pins from the constraint file and fails on a row where any pin of
its pattern has no pad or no figure, or where the figure is outside its
limit.

.. csv-table:: RGMII routed figures
   :header: "Quantity", "Pins", "Clock", "Measure", "Reference", "Limit (ns)"

   "Registers in the I/O cells", "``rgmii\d_(rxd\[\d\]|rx_ctl|txd\[\d\]|tx_ctl|txc)``", "", "``io_register``", "", "-"
   "r_pclk, RXC pad to its DCCA", "``rgmii(\d)_rxc``", "``rgmii<p>_rxc``", "``clock_pad_route``", "", "-"
   "r_glb, pip sum at the IDDRX1F clock", "``rgmii(\d)_(rxd\[\d\]|rx_ctl)``", "``rgmii<p>_rxc``", "``clock_network_pips``", "", "-"
   "r_data, data pad to its IDDRX1F", "``rgmii(\d)_(rxd\[\d\]|rx_ctl)``", "``rgmii<p>_rxc``", "``input_route``", "", "-"
   "Clock after delayed data (s), smallest", "``rgmii(\d)_(rxd\[\d\]|rx_ctl)``", "``rgmii<p>_rxc``", "``receive_skew_min``", "``rgmii\1_rxc``", ">= 0.00"
   "Clock after delayed data (s), largest", "``rgmii(\d)_(rxd\[\d\]|rx_ctl)``", "``rgmii<p>_rxc``", "``receive_skew_max``", "``rgmii\1_rxc``", "<= 0.10"
   "Transmit pins against TXC, clock pin and pad routing", "``rgmii(\d)_(txd\[\d\]|tx_ctl|txc)``", "``clk_tx``", "``output_skew``", "``rgmii\1_txc``", "<= 0.00"

Pins is a regular expression on the port name, and Reference names the pin
of the same port. The figures come from ``pads.json``, which
``flow/dump_pads.py`` writes from inside nextpnr after routing. The measures
are:

- ``io_register``: every data pin is read or driven by I/O logic in its own
  pad and by nothing else,
- ``clock_pad_route``: routed delay from the RXC pad to the one DCCA that it
  feeds,
- ``clock_network_pips``: sum of the pip delays from the DCCA to the clock
  pin of the data pin's IDDRX1F, worst pin,
- ``input_route``: routed delay from the data pad into its IOLOGIC plus
  that from the delay line's output back into the IDDRX1F, worst pin,
- ``receive_skew_min`` and ``receive_skew_max``: ``s`` at each data pin, with
  the global network at nextpnr's route delay (0 ns) for the smallest value
  and at its pip sum for the largest, and ``D`` from the delay line setting
  of the pin's I/O logic (25 ps a step). The clock is followed from the
  IDDRX1F's clock pin to the DCCA that drives it and to the pad that feeds
  the DCCA, which must be the port's own RXC,
- ``output_skew``: the difference between a pin's clock pin delay plus pad
  routing and that of the port's TXC, taken with the route delay and with
  the pip sum, larger of the two.

With 4 steps, the figures of seeds 4 and 5 at commit d002551 give ``s``
from 0.00 to 0.10 ns at every data pin, the two limits exactly. That reading
did not include the pad routing of the transmit pins, and the clock pins of
the transmit DDR cells all had 2 pips. No routed image has been checked
against the table yet.

``make flow-test`` places and routes the four ports' ``rgmii_rx`` and
transmit DDR cells alone at the image's sites, and the table passes that
block with the figures of the Figures table at every pin and 0.10 ns of pad
routing at every transmit pin. The same block with the 6 steps of release
2.0 fails the smallest-value row at -0.05 ns.

Verification
~~~~~~~~~~~~

The unit checks run with ``make unit-test`` (the Makefile includes
``tb/unit/unit.mk``). The FIFO testbench runs four clock pairs with the write
clock drifting by 3 % and, in each, 200 rounds of resets of the write side,
the read side, both, and either side with a backlog. Every read is checked
against a model of the FIFO contents that is emptied when the write pointer
is cleared, so a lost, repeated or invented entry fails, and each port is
checked to be closed while its own side is in reset and within three cycles
of a reset on the far side. The port testbench drives RGMII frames on a
drifting clock, models the engine with random back-pressure and latency, and
checks every call, every trace record with its frame number and stamp, every
marker, every byte on the transmit pins and every counter.

.. list-table:: Unit results (``make unit-test``)
   :header-rows: 1

   * - Check
     - Result
   * - ``async_fifo_tb``, write 8 ns, read 20 ns
     - 60,087 written, 57,154 read, 2,918 discarded by flushes, no error
   * - ``async_fifo_tb``, write 20 ns, read 8 ns
     - 56,614 written, 55,693 read, 919 discarded, no error
   * - ``async_fifo_tb``, write 16.6 ns, read 10 ns
     - 59,457 written, 58,459 read, 998 discarded, no error
   * - ``async_fifo_tb``, write 8 ns, read 8.1 ns
     - 62,481 written, 60,377 read, 2,091 discarded, no error
   * - ``packet_port_tb``
     - 132 frames called, 397 calls and trace records, 8 bridge drops,
       2 clock-loss markers (one held 5 cycles behind results), 17 frames
       transmitted, every counter as expected, no error

The port testbench sends 25 good frames of all classes (with IP options, a
later fragment and lengths up to 1,522), one frame of each drop kind, two
receive-clock stops in the middle of a frame, an engine reset during 40
minimum frames at line rate (no drop allowed), 40 frames into a bridge that
is never served (32 kept, 8 dropped) and 17 frames from the transmitter
looped back into the receiver. It also raises a receive reset with the
clock running at each A - L from -4 to 6 and checks every counter step
against the receive reset table (partial up to 2, complete from 3), and
releases a reset in the middle of a frame whose SFD came during it, which
must change no counter. The RTL from
before the synchronous receive reset fails that part: frames at 3 to 5 count
as partial, and the frame at 6 is lost without a count.

Every trace record is compared with the frame number that its frame should
carry under the source in force when its flow lookup was accepted. The
model applies a write to RX_CONTROL from the cycle after its acknowledge.
The source is switched half-way through the first good frames and 30 times
at random during the engine reset test, and one frame has its flow lookup
accepted under the frame count, then an engine reset and a switch to the
identification, so its four records must show both numbers. Three more
frames have their flow lookup accepted exactly in the access cycle, in the
acknowledge cycle and in the cycle after the acknowledge of an RX_CONTROL
write that changes the source. The first two must keep the old source and
the third must take the new one. Call records must carry the cycle before
the one they leave in, and markers the cycle they leave in.

In the first clock stop the results of two frames are held back and released
in a burst as the flag clears, so the marker must wait for a free cycle. In
the second an engine reset covers the clearing of the flag. The testbench
predicts the exact cycle of each marker from the flag and the result
handshake and fails a marker that is missing, early, late, extra or wrong
in any field.

The transmit pins are decoded and every frame is compared byte for byte,
FCS included, with the template, the field and the identification. The five
launches are the field on the UDP source port with TX_IDENT at its reset
value (identification 0 to 4), the identification wrapping from 0xFFFE, the
field at offset 17 (covering byte 18), the field at offset 18 (covering both
bytes) and the identification disabled. Each received frame must also carry
bits 8:0 of its transmitted identification in its three records.

The transmitter has two checks of its own outside ``unit-test``. ``make
tx-equiv`` runs it in lockstep with the revision named by ``TX_REFERENCE``
(taken from git) under random launches and compares every pin, the template
address, busy and the launch acknowledge on both clock edges. ``make tx-ooc``
places it alone at 166 MHz with a fabric stand-in for ODDRX1F
(``tb/unit/oddr_ooc.v``) and fails when nextpnr misses the clock.

``make port-planted`` (also run by ``make unit-planted``) builds five broken
ports with ``tb/unit/plant_port.py`` and requires the port testbench to fail
on each. They fail as follows:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error
   * - identification taken from byte 20
     - ``kind 0 record: frame number 0, expected 296``
   * - identification sent where the field covers byte 18
     - ``sent frame 0 byte 18: ff, expected f0``
   * - marker stamped with its loading cycle
     - ``marker stamp 6504, expected 6505``
   * - RX_CONTROL reaching the flow lookups in the acknowledge cycle
     - ``kind 0 record: frame number 114, expected 11``
   * - TX_IDENT disabled after the device reset
     - ``TX_IDENT = 0, expected 65536``

``make unit-planted`` also builds two broken FIFOs and requires the FIFO
testbench to fail on both. One clears the write pointer on its own reset
without waiting for the reader. The other reloads it from the synchronized
read pointer, as in the trace FIFO case of the design review. They fail with
``read 2050 with nothing written`` and with ``write_ready high while the read
side is in reset`` followed by wrong data.

Synthesis of one port (``make unit-synth``, Yosys ``synth_ecp5 -nowidelut``
with ``-DFPGA_MACROS``) gives 1,397 LUT4, 130 CCU2C, 24 TRELLIS_DPR16X4,
1,370 flip-flops, 4 DP16KD, 5 DELAYG, 5 IDDRX1F and 6 ODDRX1F. The same run
on the port without the frame number source, the transmitted identification
and the marker gives 1,220 LUT4, 122 CCU2C and 1,303 flip-flops, so the
three cost 177 LUT4, 8 CCU2C and 67 flip-flops a port. The 135-bit
descriptor still fits the four DP16KD. The out-of-context placement below was
made before these three were added and has not been repeated. Synthesized
without ``FPGA_MACROS``, so with behavioural DDR, and placed and routed out
of context (``nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --json build/packet/packet_port_ooc.json
--freq 125``, seed 1) it uses 1,636 LUTs (TRELLIS_COMB), 1,320 flip-flops
and 4 EBR. With every clock constrained at 125 MHz the receive clock reaches
182.58 MHz, the transmit clock 171.88 MHz and ``clk_eng`` 96.84 MHz, against
193.24, 129.85 and 96.49 MHz for the port of commit 5f533af in the same run.
The transmitter alone is in ``runs/tx_timing.md``. With the identification
added, ``make tx-ooc`` at seeds 1, 2 and 3 reaches 236.13, 245.64 and
237.36 MHz against 166 MHz, with 420 LUT4 and 230 flip-flops. The
transmitter without it gives 255.56, 256.08 and 234.36 MHz with 362 LUT4 and
210 flip-flops in the same nextpnr version.

Not checked
^^^^^^^^^^^

- The marker and the transmitted identification were checked in the port
  testbench only. The top-level testbench expects no marker after a clock
  loss and compares transmitted frames with the template at bytes 18 and 19,
  so its ``clock_stop``, ``transmit`` and ``transmit_reset`` runs fail
  against this port.
- ``make tx-equiv`` compares the transmitter with the identification
  disabled only, because the earlier revision has none.
- The IDDRX1F and ODDRX1F edge order is taken from the primitive
  descriptions and has not been tried on a board or in a vendor model.
- The testbenches run in Icarus with the behavioural DDR only.
- The transmitter was checked in loopback at the minimum frame length with
  a frame count of five. Long frames and continuous mode were not run.
- No port checks a full bridge during an engine reset, or a device reset in
  the middle of traffic.
- The RGMII budget rests on nextpnr's clock network model, which gives the
  global network no delay, and on assumed PHY figures. The DELAYG step size
  and its delay at step 0 are assumed, the PHY straps were not checked
  against a board, and nothing was measured. The routed check compares
  nextpnr's figures with the table only, and the Trellis cell figures and
  the assumed ones enter it as constants.
- The receive reset table was checked in the port testbench only, with the
  soft reset of one port and the behavioural capture. A clock stop exactly
  at the end of a frame was not run.
