Packet port registers and trace records
---------------------------------------

Each RGMII port has a ``packet_port`` slave on the register bus at
``0x2000 + 0x100 * p``. Offsets below are byte offsets within that window.
Every access is acknowledged one ``clk_eng`` cycle after ``bus_sel`` is
seen, and no access is acknowledged while ``eng_rst_n`` is asserted. Offsets
that are not listed read as zero and ignore writes.

Registers
~~~~~~~~~

The configuration registers and the counters are cleared only by the device
reset (``bridge_rst_n``), so a host keeps its settings and its counts through
an engine reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - FLOW_MAP
     - RW
     - 3:0
     - 0
     - map id of the flow lookup
   * - 0x04
     - COUNTER_MAP
     - RW
     - 3:0
     - 0
     - map id of the counter fetch-add
   * - 0x08
     - LPM_MAP
     - RW
     - 3:0
     - 0
     - map id of the LPM lookup
   * - 0x0C
     - PHY_CONTROL
     - RW
     - 0
     - 0
     - 1 holds the PHY in reset, from one ``clk_eng`` cycle after the
       write. ``phy_reset_n`` leaves an I/O cell flop, and the device reset
       clears it at once
   * - 0x10
     - STATUS
     - RO
     - 1:0
     -
     - bit 0 receive clock lost, bit 1 transmitter busy
   * - 0x14
     - COUNTER_CLEAR
     - WO
     - 0
     -
     - writing 1 clears the ten counters
   * - 0x20
     - GOOD_FRAMES
     - RO
     - 31:0
     - 0
     - IPv4 frames written into the bridge
   * - 0x24
     - CALLS_ISSUED
     - RO
     - 31:0
     - 0
     - calls accepted by the engine, including calls issued again after an
       engine reset
   * - 0x28
     - BAD_FCS
     - RO
     - 31:0
     - 0
     - frames of legal length with a bad FCS
   * - 0x2C
     - RUNTS
     - RO
     - 31:0
     - 0
     - frames shorter than 64 bytes
   * - 0x30
     - OVERSIZE
     - RO
     - 31:0
     - 0
     - frames longer than 1,522 bytes
   * - 0x34
     - NON_IPV4
     - RO
     - 31:0
     - 0
     - good frames that are not IPv4
   * - 0x38
     - RX_ERRORS
     - RO
     - 31:0
     - 0
     - frames with RX_ER asserted
   * - 0x3C
     - BRIDGE_FULL
     - RO
     - 31:0
     - 0
     - good IPv4 frames dropped because the bridge was full or flushing
   * - 0x40
     - PARTIAL_FRAMES
     - RO
     - 31:0
     - 0
     - frames cut off by a receive-side reset, clock loss included
   * - 0x44
     - CLOCK_LOSSES
     - RO
     - 31:0
     - 0
     - rising edges of ``rx_clock_lost``
   * - 0x50
     - TX_CONTROL
     - RW
     - 0
     - 0
     - run. Every write sends all transmitter settings to the transmit side
   * - 0x54
     - TX_LENGTH
     - RW
     - 10:0
     - 60
     - frame bytes before the FCS. Bytes past 127 are sent as zero
   * - 0x58
     - TX_GAP
     - RW
     - 15:0
     - 12
     - idle bytes between frames, values below 12 are taken as 12
   * - 0x5C
     - TX_COUNT
     - RW
     - 31:0
     - 0
     - frames to send after a launch, 0 for no limit
   * - 0x60
     - TX_FIELD
     - RW
     - 31:0
     - 0
     - bits 6:0 byte offset of the stepping field, bit 8 enable, bits 31:16
       value in the first frame
   * - 0x80 to 0xFC
     - TEMPLATE
     - WO
     - 31:0
     -
     - frame bytes ``4w`` to ``4w + 3`` in bits 7:0 to 31:24, read as zero

Counters wrap at 2^32. Every received frame that reaches its end is counted
in exactly one of GOOD_FRAMES, BAD_FCS, RUNTS, OVERSIZE, NON_IPV4, RX_ERRORS
and BRIDGE_FULL. The order of precedence and the exact rules are in the
packet path specification. The receive-side counts reach these registers
about four ``clk_eng`` cycles after the frame ends.

Transmitter settings
^^^^^^^^^^^^^^^^^^^^

TX_LENGTH, TX_GAP, TX_COUNT and TX_FIELD are held in the engine domain and
reach the transmitter only when TX_CONTROL is written. A launch with run set
restarts the frame count and the field value, and a launch with run clear
stops after the frame on the line. The new settings apply from the next frame
start. The field is sent high byte first at the offset and steps by one every
frame, and it replaces the template bytes it covers. The template must be
written while STATUS bit 1 is clear, because it is read on the transmit clock
without synchronization.

Trace records
~~~~~~~~~~~~~

Every result of a packet-path call produces one record on ``trace_valid`` and
``trace_record`` in the cycle after the result is taken. Records are never
held back.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - value
     - ``rsp_value``
   * - 66:64
     - status
     - ``rsp_status``
   * - 68:67
     - call kind
     - 0 flow lookup, 1 counter fetch-add, 2 LPM lookup
   * - 70:69
     - port
     - ``PORT``
   * - 79:71
     - frame number
     - count of good IPv4 frames seen by the receive side, modulo 512,
       including frames dropped at the bridge
   * - 95:80
     - cycle stamp
     - ``clk_eng`` cycle of the result, modulo 2^16, counted from the end of
       the last engine reset

The three records of a frame carry the same frame number, and a gap in the
frame numbers of consecutive frames counts the frames the bridge dropped.
All four ports count the stamp from the same engine reset, so their stamps
can be compared.
