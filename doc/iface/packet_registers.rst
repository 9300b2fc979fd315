Packet port registers and trace records
---------------------------------------

Each RGMII port has a ``packet_port`` slave on the register bus at
``0x2000 + 0x100 * p``. Offsets below are byte offsets within that window.
Every access is acknowledged one ``clk_eng`` cycle after ``bus_sel`` is
seen. No access is taken while the engine reset is asserted, nor in the
first cycle after it ends, and an access held over that time is carried out
afterwards. Offsets that are not listed read as zero and ignore writes.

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
     - 1 holds the PHY in reset. The bit is stored at the end of the
       access cycle, and ``phy_reset_n`` follows it at the next ``clk_eng``
       edge, at the end of the acknowledge cycle. The pin's flop is cleared
       (PHY in reset) at once by the device reset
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
   * - 0x18
     - RX_CONTROL
     - RW
     - 0
     - 0
     - frame number source of the trace records: 0 count of good IPv4
       frames, 1 IPv4 identification bits 8:0 (*Frame number source*)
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
     - 31:16, 8, 6:0
     - 0
     - bits 6:0 byte offset of the stepping field, bit 8 enable, bits 31:16
       value in the first frame. The other bits read as zero
   * - 0x64
     - TX_IDENT
     - RW
     - 16:0
     - 0x10000
     - bits 15:0 IPv4 identification in the first frame, bit 16 enable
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

TX_LENGTH, TX_GAP, TX_COUNT, TX_FIELD and TX_IDENT are held in the engine domain and
reach the transmitter only when TX_CONTROL is written. Each write starts a
launch, which copies all settings as they stand when it leaves the engine
domain. Writes made while an earlier launch is still in its handshake are
merged into one further launch. A launch with run set restarts the frame
count and the field value, and a launch with run clear stops after the frame
on the line. A transmit reset stops the transmitter, which then waits for
the next launch, and a TX_CONTROL write made during that reset is taken once
it ends. The new settings apply from the next frame
start. The field is sent high byte first at the offset and steps by one every
frame, and it replaces the template bytes it covers. With TX_IDENT enabled
the transmitter also writes a second stepping value, the IPv4
identification, high byte first into frame bytes 18 and 19 (header bytes 4
and 5 of an IPv4 frame without a VLAN tag). It starts at TX_IDENT bits 15:0
at every launch with run set, steps by one every frame and wraps at 2^16.
Where TX_FIELD covers byte 18 or 19, TX_FIELD is sent there. The IPv4 header
checksum of the template is sent unchanged, so a receiver that checks it
must be set to ignore it. The image's own receive side does not check it. The template must be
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
     - 0 flow lookup, 1 counter fetch-add, 2 LPM lookup, 3 marker
   * - 70:69
     - port
     - ``PORT``
   * - 79:71
     - frame number
     - the frame number of the chosen source (*Frame number source*)
   * - 95:80
     - cycle stamp
     - ``clk_eng`` cycle of the result, modulo 2^16, counted from the end of
       the last engine reset

The three records of a frame carry the same frame number.
All four ports count the stamp from the same engine reset, so their stamps
can be compared.

Frame number source
^^^^^^^^^^^^^^^^^^^

With RX_CONTROL bit 0 clear the frame number is the count of good IPv4
frames that the receive side has passed to the bridge since the device reset
and before this frame, modulo 512, frames dropped at a full bridge included.
The first frame after the device reset is number 0. That count
does not see frames lost on the wire, nor frames cut off by a receive clock
loss, so after a loss it no longer matches the frames sent. With the bit set
the frame number is bits 8:0 of the frame's IPv4 identification (frame bytes
18 and 19, the low bits in byte 19), which the image's transmitters and most
traffic generators step in every frame.

The receive side hands both numbers to the bridge with every frame, and the
packet port chooses one when it issues the frame's flow lookup, the first of
the frame's three calls. The counter and LPM calls of the frame carry the
same choice, so the three records of a frame always agree. A write to
RX_CONTROL takes effect from the first flow lookup accepted after the
acknowledge cycle. A flow lookup accepted in the acknowledge cycle itself
keeps the old source. Frames whose flow lookup was issued before keep the old
source, and a frame whose calls are issued again after an engine reset
chooses again.

Marker records
^^^^^^^^^^^^^^

Call kind 3 marks a place in a port's record stream where records or frames
went missing. A marker has the same 96 bits as a call record.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - dropped
     - call records of this port that the trace unit dropped since the
       port's last stored record, saturating at 2^32 - 1
   * - 63:32
     -
     - zero
   * - 64
     - cause FIFO
     - records were dropped because the port FIFO was closed or full
       (SDRAM side in reset or in its power-up wait)
   * - 65
     - cause store full
     - records were dropped because the store was full in stop mode
   * - 66
     - cause clock loss
     - the port's receive clock was lost
   * - 68:67
     - call kind
     - 3
   * - 70:69
     - port
     - ``PORT``
   * - 79:71
     -
     - zero
   * - 95:80
     - cycle stamp
     - as in a call record, for the cycle given below

The packet port writes a clock-loss marker, with a dropped count of zero,
after each receive clock loss: in the first cycle after the port's
``rx_clock_lost`` flag (STATUS bit 0) clears in which no result record
leaves the port. Its stamp is the cycle in which it leaves. No marker is written when the flag clears for the first time after the
device reset, because that is not a counted loss, and the device reset
drops a marker that is still waiting. An engine reset does not. The flag stays
set for at least 20 us, far longer than any call of the port takes, so the
records of every frame received before the loss come before the marker and
those of every later frame after it.

The trace unit writes the other markers (*Trace registers*). A marker that
is itself dropped passes its causes and its count on to the next marker of
its port, so a stored marker accounts for everything lost since the last
stored record of its port.
