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
centre RXC in the data eye (RGMII with internal delay), so no input delay is
set.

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
has no end and is counted in PARTIAL_FRAMES instead.

Speed bridge
~~~~~~~~~~~~

The descriptor holds the five-tuple, the class, the frame length and a 9-bit
frame number (126 bits). It is written into a 32-entry ``async_fifo`` in the
cycle after the frame ends, only when the frame passed every check above, so
a partial or bad frame never enters the bridge. The storage takes four
DP16KD in 512 x 36 mode (144 bits, of which 126 are used).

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

Each call is offered for at least one cycle and takes two cycles when the
engine accepts at once, so a frame needs six cycles against the 33.6 cycles
between minimum frames. ``rsp_ready`` is high whenever the engine domain is
out of reset. Results return in issue order, so a result counter gives the
call kind and an eight-entry queue of frame numbers (enough for the 16 calls
a port may have outstanding) gives the frame. Each result makes one trace
record in the next cycle.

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
at line rate, with a margin of two. Because packet ports win arbitration at
their hash pipeline, sequencer load does not add to this time.

Drop rules
^^^^^^^^^^

- A good IPv4 frame that meets a full bridge is dropped and counted in
  BRIDGE_FULL. Frames already in the bridge are kept.
- The bridge FIFO is reset only by the device reset (``bridge_rst_n``),
  synchronized in each of its two clocks. Neither the clock-loss reset nor an
  engine reset reaches it, so descriptors wait through both.
- While a device reset flushes the bridge, its write port is closed and good
  frames are counted as bridge drops.

Clock loss
~~~~~~~~~~

``clock_monitor`` runs on ``clk_osc`` and watches bit 3 of a free-running
divider on the receive clock. Each level of that bit lasts 64 ns, longer than
the 40 ns oscillator period, so every level is sampled. After 50 oscillator
cycles (2 us) without a change the clock is flagged lost and the event
counted. The flag clears after 500 cycles (20 us) in which no gap between
changes exceeded 4 cycles. The top holds the receive domain in reset while
the flag is set.

The receive logic loses its state in that reset. A small tracker on the
device reset remembers that a frame had started, sees the receive reset
through a synchronizer once the clock runs again and counts the frame in
PARTIAL_FRAMES. Its partial descriptor was never written. The engine side,
the bridge contents and the other ports keep running throughout.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the port
   * - receive (``rx_rst_n``, also clock loss)
     - MAC and parser restart. A frame in progress is counted as partial.
       Bridge, counters and the engine side are untouched
   * - engine (``eng_rst_n``)
     - call issue, result pairing, trace stamp and bus slave restart, and
       the bus is not acknowledged during the reset. Descriptors stay in the
       bridge and the head frame is issued again from its flow lookup.
       Registers and counters are kept
   * - transmit (``tx_rst_n``)
     - the transmitter stops and forgets its launch. The host starts it with
       a new TX_CONTROL write. The template is kept
   * - device (``bridge_rst_n``)
     - everything above, and the bridge is flushed, registers and counters
       are cleared and the PHY is held in reset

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
the first half of the cycle), and the PHY adds the RGMII clock delay.

Settings reach the transmit clock through a handshake (crossings document),
and a launch with a nonzero TX_COUNT stops after that many frames. A frame on
the line when a launch arrives keeps its length and field offset, but its
field bytes can already carry the new start value. Its FCS still covers the
bytes sent, and it counts toward the new TX_COUNT.

A transmit reset cuts the frame on the line. TX_EN falls at the next
transmit clock edge, and every byte sent before it is the frame's own, so the
far end sees a short frame with a bad FCS and never a wrong byte. A
TX_CONTROL write made while the transmit side is held in reset waits in the
handshake and is taken once the reset ends. Its first frame starts within
eight byte times of the release.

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
checks every call, every trace record and every counter.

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
     - 110 frames called, 330 calls and trace records, 8 bridge drops,
       every counter as expected, no error

The port testbench sends 25 good frames of all classes (with IP options, a
later fragment and lengths up to 1,522), one frame of each drop kind, two
receive-clock stops in the middle of a frame, an engine reset during 40
minimum frames at line rate (no drop allowed), 40 frames into a bridge that
is never served (32 kept, 8 dropped) and five frames from the transmitter
looped back into the receiver with the field stepping the UDP source port.

The transmitter has two checks of its own outside ``unit-test``. ``make
tx-equiv`` runs it in lockstep with the revision named by ``TX_REFERENCE``
(taken from git) under random launches and compares every pin, the template
address, busy and the launch acknowledge on both clock edges. ``make tx-ooc``
places it alone at 166 MHz with a fabric stand-in for ODDRX1F
(``tb/unit/oddr_ooc.v``) and fails when nextpnr misses the clock.

``make unit-planted`` builds two broken FIFOs and requires the FIFO
testbench to fail on both. One clears the write pointer on its own reset
without waiting for the reader. The other reloads it from the synchronized
read pointer, as in the trace FIFO case of the design review. They fail with
``read 2050 with nothing written`` and with ``write_ready high while the read
side is in reset`` followed by wrong data.

Synthesis of one port (``make unit-synth``, Yosys ``synth_ecp5 -nowidelut``
with ``-DFPGA_MACROS``) gives 1,275 LUT4, 263 CCU2C, 16 TRELLIS_DPR16X4,
1,592 flip-flops and 4 DP16KD. Placed and routed out of context with
behavioural DDR (``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --json build/packet/packet_port_ooc.json --freq 125``) it
uses 2,016 LUTs (TRELLIS_COMB), 1,626 flip-flops and 4 EBR. With every clock
constrained at 125 MHz the receive clock reaches 185 MHz, the transmit clock
154 MHz and ``clk_eng`` 145 MHz.

Not checked
^^^^^^^^^^^

- The IDDRX1F and ODDRX1F edge order is taken from the primitive
  descriptions and has not been tried on a board or in a vendor model.
- The testbenches run in Icarus with the behavioural DDR only.
- The transmitter was checked in loopback at the minimum frame length with
  a frame count of five. Long frames and continuous mode were not run.
- No port checks a full bridge during an engine reset, or a device reset in
  the middle of traffic.
