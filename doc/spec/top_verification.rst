Top-level testbench
-------------------

The top-level testbench runs the whole image in Verilator and touches it only
at its pins. Four RGMII PHY models, an FT232H pin model and the SDRAM model
surround ``top``, and the host side of the testbench configures the image,
loads its tables and reads results, counters and the trace exactly as a host
would, through framed commands on the USB link. Every packet-path call is
predicted with ``mapmodel::Engine`` and checked through the trace records read
back from the SDRAM. The testbench is C++ (``tb/top/bench.cpp``,
``frames.cpp`` and ``tests.cpp``) around a SystemVerilog harness
(``tb/top/top_harness.sv``). A second, short run in Icarus
(``tb/top/xcheck_tb.sv``) looks for unknown control values after reset, and a
third (``tb/netlist/netlist_xcheck_tb.sv``) does the same at the pins of the
design as Yosys elaborates it for synthesis.

Board
~~~~~

The C++ side owns simulated time in picoseconds. Each clock source keeps its
next edge as a double, so a ppm offset accumulates exactly. Verilator's
``--timing`` scheduler runs the behavioural PLL, and the testbench steps to
whichever comes first, its own next edge or the next delayed event of the
model.

.. list-table:: Clocks driven by the testbench
   :header-rows: 1

   * - Pin
     - Nominal
     - Offset
     - Wander
   * - ``clk_osc``
     - 25 MHz
     - -20 ppm
     - none
   * - ``rgmii{p}_rxc``
     - 125 MHz
     - -50 + 30 p ppm (+100 ppm in ``min_rate``)
     - 25 ppm sine, period 23 to 44 us
   * - ``usb_clkout``
     - 60 MHz
     - +35 ppm
     - 20 ppm sine, period 37 us

The PLL model follows the measured oscillator period, so the engine, SDRAM
and transmit clocks drift with the oscillator.

- A PHY model sends frames built in C++ (``frames.cpp``) with preamble, SFD
  and a 12-byte gap, one byte per receive clock. The low nibble and
  ``RX_DV`` are set up after a falling edge and the high nibble and
  ``RX_DV ^ RX_ER`` after a rising edge, as a PHY that adds the RGMII clock
  delay would. It can stop its clock, abandon the frame on the wire and hold
  its next frame until its receive side leaves reset.
- The FT232H pin model is C++. It follows the rules of
  ``tb/models/ft232h_model.sv`` and flags the same six errors, but its clock
  is one of the drifting sources above. The SystemVerilog model makes its own
  fixed-period clock, so the Verilator run cannot use it. The Icarus run does.
  Its out-of-order check forgets a refused byte when the FPGA's USB domain
  is reset, which drops it by design, and before the first power-up, when
  the flops still hold zero and ``WR#`` is low.
- ``tb/models/sdram_model.sv`` sits in the harness on the controller clock,
  with a 256K-word store so that the long runs do not alias.
- A PHY register model (``tb/models/phy_mdio_model.cpp``, plain C++ with no
  simulator in it) sits on the ``phy<p>_mdc`` and ``phy<p>_mdio`` pins of
  each port, at PHY address 1, 3, 5 and 7. It holds 32 registers of 16 bits
  (register 0 resets to 0x1140, register 1 to 0x796D, registers 2 and 3 to
  0x0A5E and 0x0C31, which are read only) and is reset while its
  ``phy<p>_reset_n`` is low. It samples MDIO at each MDC rising edge and
  checks every frame: 32 ones of preamble, start ``01``, opcode ``10`` or
  ``01``, ``10`` in the turnaround of a write and a released line in that of
  a read, 64 bits with no gap of more than two MDC periods, MDIO setup and
  hold of 10 ns around the rising edge, MDC at least 400 ns a period and
  160 ns a half, and no edge while the PHY is held in reset. It answers a
  read 290 ns after the rising edges, pulling low for a zero and releasing
  for a one. The harness gives each line a pull-up and resolves drivers as
  Verilator does (a driven one wins), so the master driving a level against
  the model shows up as a wrong level at the next sample. While register 0
  bit 14 is set, the model decodes the port's transmit pins and hands each
  whole frame to the port's receive sender, which sends it with the usual
  12-byte gap. Every message of a model fails the run.

Frames
~~~~~~

``make_frame`` builds Ethernet II frames with a correct FCS, and IPv4
headers with a correct checksum, from a pool of 24 five-tuples.

.. list-table::
   :header-rows: 1

   * - Kind
     - Content
     - Outcome
   * - TCP, UDP
     - ports set, some TCP frames with one to three option words
     - three calls
   * - ICMP, other IPv4 (protocol 47)
     - ports taken as zero
     - three calls
   * - non-IPv4
     - ARP or IPv6 ethertype
     - counted
   * - bad FCS
     - last FCS byte inverted in four bits
     - counted
   * - runt
     - 60 bytes with a good FCS
     - counted
   * - oversize
     - 1,530 bytes with a good FCS
     - counted
   * - RX error
     - ``RX_ER`` in one byte in the middle
     - counted

Map layout
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Map
     - Type
     - Use
     - Words
   * - 0
     - hash, 13-byte keys, 16 buckets a bank
     - flow lookups. The host inserts two thirds of the tuples for TCP and UDP
     - 0 to 63
   * - 1
     - array, 16 elements
     - counters, index ``4 p + class``, preloaded with ``100000 * index``
     - 64
   * - 2
     - LPM, walker of bank 0, 12 nodes
     - seven prefixes from /8 to /32, built with ``TrieBuilder``
     - 128 to 511
   * - 3
     - array over the trie
     - trie writes by the host
     - 128 to 639
   * - 4
     - hash, 16-byte keys, 8 buckets a bank
     - written by sequencer 1 only
     - 640 to 671
   * - 5
     - array, 64 elements
     - written by sequencer 1 only
     - 672 to 675
   * - 6, 8, 10, 12
     - hash, keys of 8, 4, 16 and 12 bytes, 4, 4, 8 and 2 buckets a bank
     - codes 9 to 15 in ``host_atomics`` and ``sequencer_atomics``
     - 676 to 691, 696 to 711, 716 to 747, 752 to 759
   * - 7, 9, 11, 13
     - array, 32, 64, 16 and 128 elements
     - as maps 6, 8, 10 and 12
     - 692 to 693, 712 to 715, 748, 760 to 767
   * - 14
     - none
     - a map whose calls are all bad calls
     -

Maps 6 to 14 are set up by the tests of codes 9 to 15 alone.

Host calls go through sequencer 0 in host mode (request port 4). The host
sends up to 12 calls ahead, applies each to the model as its result returns
and compares the two.

Scoreboard
~~~~~~~~~~

A good frame gives a flow lookup, a counter fetch-add of the frame length and
an LPM lookup on its port, in that order. Packet calls of different ports meet
only at the counter array, where their indices differ, and at read-only maps,
so the expected results do not depend on how the ports interleave. The
testbench applies each port's calls to the model in frame order and builds
the records that the port must give: kind, status, value and frame number
(the count of good IPv4 frames modulo 512). At the end of a test the host
stops the trace, waits for the record count to settle and reads every record
back from the SDRAM.

- Exact check. Each port's records must equal the expected list, with no
  record missing, repeated or added. A frame that a reset may or may not have
  cut is marked optional, and each combination of optional frames is tried.
  The model keeps the combination that matches.
- In-order check, where the specification lets records go (after an engine
  or SDRAM reset). Each record must equal the expected record of its frame
  number and kind, and the records of a port must follow the expected order.
- The counter array is read through host lookups and compared with the model.
- The SDRAM trace carries packet-path calls only, and the requirements fix
  their ops as the flow lookup, the counter fetch-add and the LPM lookup. The
  results of codes 9 to 15 therefore reach the host through its own
  responses, the sequencer signatures and the trace window, never through a
  trace record.
- The packet-port counters (good frames, calls, bad FCS, runts, oversize,
  non-IPv4, RX errors, bridge full, partial frames, clock losses) are read
  before and after the traffic, and their differences must equal the frames
  sent of each kind.
- Marker records (call kind 3) are part of the expected list. A test that
  loses a receive clock expects a clock-loss marker (cause bit 66, every other
  field zero but the stamp) between the records of the frames before and
  after the loss, and a port whose ``RX_CONTROL`` is set for the whole test
  expects bits 8:0 of each frame's identification as its frame number. The
  tests of the markers build the FIFO and store-full markers themselves.
- Stamps are not compared by the exact check. The marker tests take the
  engine probe's cycle of each packet result, and every call record of a run
  must carry that cycle plus one constant, which is 0 or 1 for the first
  cycle after the packet ports' own engine reset ends.

The harness adds checks on internal signals, reported to the C++ side through
a DPI call. No request port of the engine may take a call while the engine is
in reset or its banks are clearing, no result and no trace record may be
offered in engine reset, and no sequencer may take a host call in engine
reset. A checker bound to every ``async_fifo`` fails a transfer on either side
while that side is in reset, or once the far side has been in reset for three
cycles of the near clock, which is as long as its synchronizers need to see
it.

A probe (``tb/top/host_probe.sv``) is bound into the harness for the host-call
tests. At every engine clock edge it counts the calls taken and the results
given at each request port, the host calls that the bridge offers and passes
to sequencer 0, the results it takes back, and every cycle in which a host pin
of sequencers 1 to 11 is high. It keeps the peak of calls outstanding at port
4 and in the bridge. On request it forces both ends of the port 4 result
handshake low, so the engine keeps the result in its reorder buffer. The
request is sampled at the rising engine clock edge and the force applied and
released at the falling edge, for the reason given under the readout flush
below.
``host_port_rule`` holds the results for 20 us, and ``host_late_result`` past
the result timeout, because no traffic the host can send keeps a result back
for 65,536 cycles.

Commit-order replay
^^^^^^^^^^^^^^^^^^^

Where ports write the same entries, the expected results depend on the order
in which the banks execute the calls, so the serial model of each port is no
longer exact. The tests that make such traffic use a second probe
(``tb/top/engine_probe.sv``), which reads the request ports, the banks'
accept and commit events, the return lanes and the result ports inside
``top`` at every engine clock edge. Its scoreboard (``engine_probe.cpp``)
follows each call from its handshake to its result and checks the rules of
the engine testbench:

- a call is accepted at the bank and bucket that the model routes it to, with
  its op, and a bank accepts the calls of one port in issue order,
- the commits of a bucket follow its acceptance order,
- a forwarded commit follows a commit of the same entry (the same key, or the
  same array word) in the cycle before,
- every lane result and port result equals the result of replaying the
  commits on the model, bit for bit, and a port result equals its lane
  result.

Because the order is checked against acceptance before the model sees it, a
bank that executed two calls of one bucket in the wrong order cannot be
hidden by a replay of that wrong order. The scoreboard starts from a copy of
the host's model while no call is in flight, and at an engine reset it drops
the calls in flight, restarts the slot count of every port and clears its
maps. It keeps each port's checked results, the cycles of every call taken and
every hold-off (a cycle in which a port offers a call and the engine does not
take it), and the model's record of the four lanes in every cycle with a
valid lane. The tests compare these with the trace records, the trace window,
the host responses and the sequencer registers.

On request the probe replaces one result at a sequencer port. From the falling
clock edge before the rising edge that takes the result to the falling edge
after it, ``rsp_value`` and ``rsp_status`` of that port are forced to the
result with the chosen bits inverted, so the next result is never touched.
Only ``sequencer_signature`` uses this. The result holds of the host-call
probe and of the boundary probe below, and this replacement, are the only ways
the testbench alters the design.

A second probe (``tb/top/readout_probe.sv``) counts the words that pass on the
trace readout stream between the trace store and the host bridge and, on
request, forces both ends of that stream low once a given number of words has
passed. ``readout_flush`` uses it to make a trace read time out in the middle
of a readout, because the SDRAM is never kept from the readout for the
65,536 cycles of the USB clock that the bridge waits.

The probe counts words at the rising edge of ``clk_usb`` and applies and
releases the hold at the falling edge. Up to commit ``010d6b0`` it forced the
stream in the time step of the rising edge. Verilator ran that force after
the readout FIFO had sampled its pop and before the framer sampled its take,
so the word counted last left the FIFO and never reached the framer. The
timed-out read then reported 287 valid words where the probe had counted
288. A monitor of the FIFO's read pointer and the framer's word register,
built once in a scratch copy of the testbench, showed the pointer step past
word 288 while the framer's held flag stayed low. The word was lost in the
testbench only, because nothing in the design forces the stream, and the
second readout discards the rest of the first in any case.

A boundary probe (``tb/top/boundary_probe.sv``) reports the engine cycle of
every sequencer ``START`` and every ``WINDOW_CONTROL`` write, numbered as the
engine probe numbers its lane rows, and the fill of each trace port FIFO,
counted as records written on ``clk_eng`` less records read on
``clk_sdram``. On request it holds the results of ports 0 to 3 in the
engine's reorder buffers by forcing both ends of their result handshakes low,
sampled at the rising and applied at the falling engine clock edge as in the
host-call probe. Only ``hot_backlog`` uses the hold.

A marker probe (``tb/top/marker_probe.sv``) reports, in the engine probe's
numbering, the first cycle of every packet port select, the acknowledge
cycle of every packet port write, the first cycle after each engine reset
(of ``top`` and of the packet ports' own reset stage), and the first cycle in
which each port's lost flag (``STATUS`` bit 0) is clear again. It forces
nothing.

The transmit pins are decoded in C++ at every edge of ``TXC``. A byte is
complete at the falling edge, with the low nibble and ``TX_EN`` shown while
``TXC`` is high and the high nibble and ``TX_EN ^ TX_ER`` while it is low, as
a PHY that adds the clock delay samples them. The rising edges count the byte
times, so gaps and frame spacing are exact. The expected frame is built from
the template the host loaded, the field value and a CRC-32 over the data.

Tests
~~~~~

Every run prints ``PASS <name>`` or ``FAIL <name>: <reason>``, and the
program ends with ``N passed, N failed`` and exits non-zero on a failure. A
run is named ``test/seed/length``, where the length is in frames per port
unless the table gives another unit. Every test also fails on a host link
fault, an FT232H or SDRAM model error and a reset-rule fault.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Test
     - What it shows
     - CI length
   * - ``frames``
     - frames of 64 to 160 bytes and every kind at line rate on all four
       ports, one oversize frame each. Exact trace, counters and counter array
     - 60
   * - ``min_rate``
     - 64-byte frames at line rate with every sender 100 ppm fast. No frame
       dropped, exact trace
     - 200
   * - ``clock_stop``
     - port 2 loses its clock 40 bytes into a frame for 6 us. The loss is
       flagged, port 0 keeps receiving during the stop, the partial frame is
       counted once, the clock-loss counters rise by one, and port 2 resumes
       once its receive side leaves reset. Exact trace
     - 60
   * - ``reset_rx0`` to ``reset_rx3``
     - a soft-reset pulse of one receive side in the middle of traffic. The
       sender finishes the frame on the wire, waits and starts its next frame
       in the first byte time after the release. At most one partial frame,
       exact trace with the cut frame optional
     - 60
   * - ``reset_tx``
     - port 0 transmits minimum test frames while the transmit domain is
       pulsed. The transmitter stops and sends again after the next
       ``TX_CONTROL`` write. Receive traffic and exact trace unaffected
     - 60
   * - ``reset_usb``
     - the USB domain is pulsed and an echo is queued as soon as the reset is
       seen, so its bytes wait for the first cycle after the release. The echo
       must come back whole, preceded by nothing but the write's own response
       or a truncated-frame error, and the domain must reset once only.
       Exact trace
     - 60
   * - ``r8_engine_reset``
     - an engine reset in traffic of minimum frames. No frame is dropped at
       a bridge, the first packet call is taken within one cycle of
       ``ready`` (the pipeline's grant, a cycle ahead of ``req_ready``), the counter array matches exactly the frames from one bridge
       head onwards on each port, and the records after the reset match the
       cleared model in order, with no more gaps than ``DROP_COUNT``
     - 150
   * - ``r4_sdram_reset``
     - the SDRAM domain is held in reset for 2 us while a write burst is
       running (repeated until one lands in a burst). The model flags any
       beat written after the reset and any first command other than
       PRECHARGE ALL. After re-initialization the new run is read back and
       matched in order
     - 60
   * - ``host_sequencer``
     - sequencer 1 writes maps 4 and 5 with every hash op and array
       fetch-adds, sequencer 2 reads the flow map and the trie and issues
       fences, host calls and packet traffic go on meanwhile. ``ISSUED``,
       ``RESULTS``, ``ERRORS`` and ``SIGNATURE`` of both runs match
       ``run_sequencer``, and the writer's maps are read back. Before the
       runs, sequencer 3 must read a host mode request as 0 and a host call
       to port 7 must be answered with reason 5
     - 1,500 calls
   * - ``host_port_rule``
     - under packet traffic, host calls to ports 0 to 3, 5 to 16 and to
       ``0x14``, ``0x24``, ``0x84``, ``0xF4`` and ``0xFF``, each behind a port 4
       fetch-add on the element that the refused update would overwrite. The
       batch is sent 12 ahead and again one at a time, with three refusals in
       a row behind an LPM lookup. Three refusals sent among two port 4 calls
       whose results the probe holds for 20 us must not be answered before
       those results. Every refusal is answered ``0xE0`` with
       reason 5 and its own tag in its place in the command order, the bridge
       offers port 4 exactly its own calls, ports 5 to 15 take nothing, no
       host pin of sequencers 1 to 11 rises and their ``STATUS``, ``ISSUED``
       and ``ERRORS`` stay 0. The elements read back as in the model, and the
       trace is exact
     - 40
   * - ``sequencer_no_host``
     - each of sequencers 1 to 11 reads its ``ID`` and reads a host mode
       request as 0 in ``CONTROL`` and ``STATUS``. All eleven start on a
       ``CONTROL`` write of ``0x101`` and must show running, keep running
       through a later write of ``0x100``, and have a host call to their port
       refused during the run. Sequencer 11 writes maps 4 and 5, the others
       read maps 0 to 2 at ``RATE`` 16. ``ISSUED``, ``RESULTS``, ``ERRORS``
       and ``SIGNATURE`` match ``run_sequencer``, each port takes exactly its
       run, and the bridge offers port 4 nothing
     - 600 calls a sequencer
   * - ``host_pipeline``
     - with ``TXE#`` held high, host calls (fetch-adds on one element, LPM
       lookups, hash updates) are sent back to back. Port 4 must reach
       exactly 16 outstanding calls and the bridge at most 16. Once ``TXE#``
       is released every response must leave in command order and equal the
       model, with the flags stalled on a tenth of the edges so that bytes
       are refused and offered again. Three prefixes (two new nodes) are then added to the trie
       through port 4, and the LPM records of frames to eight addresses must
       equal the trie builder's own search, with every frame to a routed
       address a hit. Exact trace
     - 64 calls
   * - ``host_late_result``
     - with sequencer 0 in generate mode, a host call must be answered with
       reason 7 after more than 81 us and never reach port 4. Back in host
       mode, the probe holds the port 4 results while two fetch-adds on one
       element are sent. Each must be answered with reason 7, the first after
       more than 1,300 us. A third call, a call to port 9 and a register read
       are sent before the hold ends. Nothing may be answered while the
       third call is held. After the hold the third call must get its own
       result, with the two held calls counted as done, followed by the
       refusal with reason 5 and the read. The calls that follow are
       answered as usual, and the bridge takes every result, the two late
       ones included
     - 8 calls after
   * - ``trace_window``
     - under packet traffic on ports 0 to 3, host calls on port 4 and three
       sequencers on ports 5 to 7 (every lane busy), the window is armed
       with ``PRETRIGGER`` of 0 and 511 (0, 1, 2, 100, 137, 255, 256, 384,
       509, 510 and 511 in the long run), fills, and triggers on a host
       fetch-add matched on port, op, map and key digest. ``WINDOW_STATUS``,
       ``FILL``, ``TRIGGER_ROW`` and ``WRITE_ROW`` must agree, and all 512
       rows read through the bridge must equal the model's record of the
       lanes from ``PRETRIGGER`` rows before the model's trigger on, with
       stamps that step as the cycles do. Commit-order replay
     - 2 depths
   * - ``window_reset``
     - a window armed on a value that never comes is cleared by an engine
       reset in traffic: ``WINDOW_CONTROL``, ``WINDOW_STATUS``, ``FILL``,
       ``WRITE_ROW``, ``TRIGGER_ROW``, ``PRETRIGGER``, ``MATCH``, ``MASK``
       and ``WINDOW_ADDRESS`` read 0 after it, while the traffic goes on.
       Armed with a mask of zero during the bank clear of a second reset, it
       triggers on the first result after the reset, ``FILL`` is 512 less
       the depth, and the rows from the trigger row on equal the model's
       record from that first result. Commit-order replay
     - depth 137
   * - ``trace_lossless``
     - an engine reset in minimum-frame traffic on all four ports, with the
       trace enabled again during the bank clear, so the bridges empty at
       full speed into a running trace. The calls after the reset must be
       the frames from one bridge head on, the records of each port must be
       exactly its results after the reset in order, with their frame
       numbers, and ``DROP_COUNT`` must be 0. Commit-order replay
     - 150
   * - ``contention``
     - sequencers 1 to 6 with hot shares of 64 to 256 aim at the flow entries
       of four tuples and at the counter elements, while half the frames of
       each port carry those tuples and the host rewrites the entries and
       adds to the counters in batches of six. Every result is checked by
       commit-order replay, each host response must equal the port 4 result,
       each port's calls must be its frames' calls, the trace must equal the
       port results, the sequencers' calls must be the model stream and
       ``SIGNATURE`` and ``ERRORS`` the model's over the replayed results.
       At least four entries must see packet, host and sequencer calls, and
       more than 100 calls must be accepted behind a call of their bucket
     - 60, sequencers 240 calls
   * - ``sequencer_rate``
     - sequencer 1 runs array lookups alone at ``RATE`` 51, 16, 37, 63, 64,
       100, 255 and 256. At the sequencer's own port (the input of its
       request slice), no call may see a hold-off, every call must be offered at
       ``sequencer_offer_offsets`` for the hold-offs seen and within the
       closed form, every window that starts and ends on an issue or an
       offer must keep its upper bound, and the 256 cycles from each offer
       must carry the lower bound of offers (the rate rules of the
       sequencer). Where no call has more than ``F`` hold-offs, the 256
       cycles from each call must carry ``r - 1`` to ``r + 1`` calls
     - 300 calls a rate
   * - ``sequencer_signature``
     - sequencer 1 runs eight calls (writes of maps 4 and 5) again and again.
       In each run one result is changed at the port in every single bit of
       the 67, in the pairs that cancel in a fold of the high word rotated
       by 8 and of the status, and in 40 random pairs (every one of the
       2,211 pairs in the long run). ``SIGNATURE`` must equal the model's
       signature over the changed result and differ from the clean one. A
       last clean run must equal the model
     - 145 errors
   * - ``transmit``
     - the four transmitters send minimum test frames at once, each with its
       own template and a stepping field that wraps past ``0xFFFF``. Every
       frame is decoded at the pins: preamble and SFD, every data byte against
       the template and the field, the FCS, ``TX_ER`` low, a gap of exactly
       ``TX_GAP`` byte times, exactly ``TX_COUNT`` frames and ``STATUS`` bit 1
       clear afterwards. ``TXC`` must run at 125 MHz within 200 ppm and the
       four runs must overlap. A second launch sends 200-byte frames with the
       field's low byte at 128, 128-byte frames with the field at byte 0,
       61-byte frames with a gap of 13 and a continuous run that a
       ``TX_CONTROL`` write stops, after which at most the frame that had
       begun may follow
     - 200
   * - ``transmit_reset``
     - continuous minimum frames on all four ports while the transmit domain
       is pulsed, again until the reset lands inside a frame. Earlier frames
       are whole, the frame on the line is a prefix of its own frame with at
       most one byte after the reset, and nothing follows. Launches are then
       written to every port while the domain is held in reset. Nothing is
       sent during the hold, and after the release every port sends its run
       whole, starting within eight byte times of the release
     - 60
   * - ``rx_reset_end``
     - one good frame at a time on one port, with a receive-reset pulse timed
       to land around the frame's end, on every port in turn while the others
       receive. At the pins A - L is measured (the packet path's first edge
       at which the reset is low, less the edge that samples the last byte),
       and each value from -2 to 7 must occur on every port. Each frame must
       count exactly once, partial for A - L of 2 or less and good with its
       three calls from 3 on. Exact trace
     - 16 timed frames a port, and retries for missed offsets
   * - ``host_engine_reset``
     - a port 4 result is held past the result timeout, and calls sent back
       to back after the hold must get their own results. A second held
       result is still owed when the engine is reset. Sequencer 0 must then
       read generate mode, and a call must be answered with reason 7 after
       more than 81 us without reaching port 4. Once host mode is set again
       the calls must match the cleared model, so the owed count was cleared
     - 12 calls in each batch
   * - ``readout_flush``
     - after traffic the trace is read with one trace read whose stream the
       probe holds after a fifth of its words, so the bridge times out and
       pads the response. Its count of valid words must equal the words that
       the probe counted. The hold ends, and a second readout of the whole
       trace, set up once the first has left the SDRAM side or after 200 us,
       must repeat the words that the first delivered and give an exact trace
     - 40
   * - ``hot_backlog``
     - sequencers 1 to 11 run fetch-adds, lookups, compare-exchanges and
       replaces at full rate on the counter elements of the ports' TCP and
       UDP frames (every call hot for eight of them), while 64-byte frames
       arrive at line rate on all four ports. In a second phase the probe
       holds the packet results for 18 us, so each reorder buffer keeps 16
       results and the bridges fill behind them. No frame may be lost at a
       bridge, the records of each port must be exactly its results in
       order with ``DROP_COUNT`` 0, no port FIFO may hold more than the 108
       records of the trace specification, each must hold more than 16
       after the hold, and every ``SIGNATURE`` must be the model's over the
       replayed results. Commit-order replay
     - 150 a phase
   * - ``launch_frame``
     - the ``START`` of sequencer 4, 1, 2 or 3 is written through the bridge
       so that it lands while a frame is received on packet port 0, 1, 2 or
       3 (the same port group): in the preamble, in the middle of the frame,
       at its last byte, and where the sequencer's first call comes within
       two cycles of the frame's first call. The byte on the line is taken
       at the engine edge of the ``START``. Each point must be reached on
       every port within 16 tries. The sequencers add to the counter element
       of the port's UDP frames. Every run of 24 calls must be the model
       stream with ``ISSUED``, ``RESULTS``, ``ERRORS`` and ``SIGNATURE``
       the model's, the packet calls must be the frames', and the counters,
       the trace and the counter array must match. Commit-order replay
     - each point once a port
   * - ``window_arm``
     - with every lane busy the window is armed with a mask of zero, so it
       triggers on its first row. After an arm write in cycle ``t`` the
       first row and the seven after it must equal the lanes from cycle
       ``t - 1`` on. A case counts only if the lanes were valid in cycles
       ``t - 2``, ``t - 1`` and ``t`` with rows that differ
     - 2 cases
   * - ``window_disarm``
     - as ``window_arm`` for a disarm write in cycle ``t`` while the window
       is armed on a value that never comes: the last row and the seven
       before it must end with the lanes of cycle ``t - 3``, with the lanes
       valid and differing in cycles ``t - 4`` to ``t - 2``
     - 2 cases
   * - ``host_atomics``
     - the worked case of the specification (fetch-xor, or and exchange on
       a hash entry, on an array element and on a missing key) one call at a
       time, checked against the specification's figures. Then every code
       from 9 to 15 with operands of all ones, zero and two patterns, on two
       present hash keys, a missing key, two array elements, an element past
       the array's end, the LPM map and a map of type none, each followed by
       a lookup, and a random mix of all codes on six keys of two hash maps
       and eight elements of two arrays, 40 calls 12 ahead and 40 one at a
       time by turns. Every response equals the model, every new code gives
       ok on a hash and an array map, not found and bad call, the entries
       read back as in the model, and the packet trace beside it is exact
     - 200 calls
   * - ``sequencer_atomics``
     - sequencers 1 to 5 run tables that hold every code from 9 to 15 on a
       hash and on an array map of their own (maps 4 to 13), with updates,
       inserts, deletes, lookups and an and to the LPM map, at full rate
       beside packet traffic. ``ISSUED``, ``RESULTS``, ``ERRORS`` and
       ``SIGNATURE`` equal ``run_sequencer`` on the serial model, every
       result equals the commit-order replay, the serial and the replayed
       models hold the same words in maps 4 to 13, and every new code gives
       ok on both map types, not found and bad call. Entries are read back
       through the host
     - 2,000 calls a sequencer
   * - ``atomic_window``
     - sequencers 1 to 3 send codes 9 to 15 to maps 4 and 5 on lanes 1 to 3
       under packet traffic, and the host sends each new code once, to a key
       that the sequencers share, to a missing key and to an array element.
       The window triggers on the host's first new code at a pre-trigger
       depth below 256 and on its last from 256 on. All 512 rows equal the
       model's record of the lanes, the rows hold every new code both from
       the host and from the sequencers, each host response equals the port
       4 result, and the signatures match. Commit-order replay
     - 2 depths (0 and 511)
   * - ``hot_atomics``
     - all sixteen ports on one counter element: the twelve sequencers
       (sequencer 0 taken out of host mode) at a hot share of 256 with
       fetch-add, compare-exchange and codes 9 to 15, and port 0's counter
       fetch-adds, with UDP frames of one tuple on all four packet ports.
       Every fetched value and the final counters equal the commit-order
       replay, the signatures equal the model's over the replayed results,
       the element's commits come from ports 0 and 4 to 15, and the forwarded
       commits outnumber half the sequencer calls
     - 60, sequencers 240 calls
   * - ``hot_flow_atomics``
     - as ``hot_atomics``, with the sequencers' key made from the hot index
       by ``key_from_index`` and every frame carrying the five-tuple that
       key spells, so all sixteen ports meet on one flow entry: four packet
       ports' flow lookups and twelve sequencers' atomics. The entry's
       bucket sees commits from every port, and the flow entry reads back
       as in the replay
     - 60, sequencers 240 calls
   * - ``mdio_access``
     - ``MDIO_STATUS`` and ``MDIO_COMMAND`` read 0 after reset and ``PINS``
       reads 0xF. Registers 0 to 3 of every PHY are read, registers 4 and 31
       written and read back, and a read of an absent address gives 0xFFFF. Then random reads and writes of
       registers 4 to 31 on random ports. Each command must read busy at once,
       end with bits 1 and 2 clear and read back, give exactly one frame of
       64 MDC rising edges with its fields on its own port and none on the
       others, and a read must return what the model holds
     - 20 accesses
   * - ``mdio_refusal``
     - a write to port 3 while a read of port 1 runs is refused with bit 1,
       leaves ``MDIO_COMMAND`` and the running frame as they were and never
       reaches port 3. The next accepted command clears bit 1. With
       ``PHY_CONTROL`` of port 2 set, a command to port 2 is refused with bit
       2 and port 2's MDC stays still for 50 us, a command to port 0 is still
       served and clears bit 2, and a command to port 2 while busy is
       refused. Once released, port 2 answers with its reset values
     -
   * - ``mdio_engine_pulse``
     - an engine pulse lands one to ten bits into the data of a write of
       0x0140 or 0x1140 to register 0 of PHY 1, and of a read of register 3
       of PHY 2 (the case of review row R12). The host waits for the engine,
       resynchronizes and polls ``MDIO_STATUS``: each frame ran to its end,
       the model saw it whole with no short frame, the register holds the
       written value, and the read data equals the model's
     - 2 rounds
   * - ``mdio_reset_edge``
     - a USB pulse, an engine pulse and a button reset, in turn. While each
       reset is asserted four commands are queued in the FT232H model, so
       they reach the image as soon as it takes them: a status read, a
       command read, a read of register 2 and a second status read. Before the
       USB and engine resets a refused command leaves bit 1 set, and both
       resets must keep it with the last command and read data. After the
       button the first reads give 0. The new read must read busy, finish
       with the model's value and make exactly one frame
     -
   * - ``mdio_loopback``
     - loopback is set on PHY 2 (register 0 written 0x5140), and the
       transmitter of port 2 sends 40 copies of a 64-byte UDP frame with the
       IPv4 identification stepping, while the other ports receive traffic.
       Each copy must come back through the model and make the calls of its
       template, so the packet counters and the trace are exact with the
       copies in place of line frames. Loopback is then cleared, nothing
       more is looped, and line frames on port 2 are received and traced
     - 40 frames
   * - ``event_counters``
     - a host's reading of the event counters (write ``SNAPSHOT``, read all
       128 ``COUNT`` registers) after set-up, after an interval of frames and
       host calls, and after an interval with an engine pulse in the middle
       of traffic at minimum frames (the case of review row R13). Before the
       first ``SNAPSHOT`` the registers read 0, a snapshot holds still, the
       unlisted indices read 0, and ``ENGINE_RESETS`` reads 1 after set-up.
       Over each interval ``CYCLE`` advances by the time between the
       ``SNAPSHOT`` writes (within 500 ppm) and ``ENGINE_RESETS`` by 0 or 1,
       and no counter by more than ``CYCLE``. Without a reset each
       ``PORT_ACCEPTED`` equals the calls that the host probe saw accepted at
       its port and, for the packet ports, ``CALLS_ISSUED``, the banks took
       as many calls as the ports, the walks equal the LPM lookups, ports
       without calls show no waiting or held results, ``PORT_WAITING`` is at
       least ``PORT_ACCEPTED``, ``BANK_PARKED`` at most ``BANK_ACCEPTED`` and
       the node reads at least the walks. Across the pulse the bounds below
       apply, and the engine's own ``CYCLE`` register must show that it
       restarted
     - 60 a port in each interval, three seeds
   * - ``build_id``
     - ``BUILD_ID`` read through the pins, before and after an engine pulse,
       equals the one 32-bit literal of ``build/gen/build_id_pkg.sv`` as
       generated for the build. A missing package, or one with no literal or
       more than one, fails the run
     -
   * - ``store_full``
     - minimum frames on all four ports fill a store of 4,096 words (1,365
       places, small-store build) in stop mode, and the run ends with the
       enable cleared. The first 1,361 places must hold each port's records
       exactly and in order, and the last four the store-full markers of the
       ports with refused records in port order, each with the count of its
       refused records and the stamp of the first. ``RECORD_COUNT`` is 1,365
       and ``DROP_COUNT`` the sum of the counts
     - 150
   * - ``store_full_reset``
     - as ``store_full``, with the run ended by an engine reset after the
       traffic. The enable reads 0 afterwards, and the markers and
       ``DROP_COUNT`` are as before
     - 150
   * - ``sdram_reset_marker``
     - ``RESET_PULSE`` bit 1 in minimum-frame traffic. The new run of each
       port starts with a FIFO marker (cause bit 64) whose count is the
       port's results between the reset and the FIFO's opening, stamped 0 to
       40 cycles after the reset ends and no later than the cycle after the
       result behind it. The port's records follow exactly to the end, any
       later gap is announced by a marker counting it exactly, and
       ``DROP_COUNT`` is the sum of the counts. In the long run the FIFOs fill
       during the power-up wait, and 511 records must lie between the first
       and the second marker
     - 60
   * - ``clock_loss_marker``
     - port 2 loses its clock 40 bytes into a frame for 600 minimum frames
       (1,000 in the long run) while the other ports receive, and the frames
       after the loss carry identifications stepped past the lost ones.
       Ports 2 and 3 number frames by identification, ports 0 and 1 by count.
       Exact trace with the clock-loss marker between the frames before and
       after the loss, the marker stamped at least 20 us after the stop, after
       the clock returned, between the results around it, and in the first
       cycle after the lost flag clears (that cycle or the next) in which no
       port 2 record leaves
     - 60
   * - ``frame_source``
     - frames with stepping identifications, ports 1 and 3 numbered by
       identification and ports 0 and 2 by count, and ``RX_CONTROL`` written
       again on the four ports in turn every 0.5 to 3 us in the second half.
       A frame whose flow lookup is taken after the write's acknowledge cycle
       must carry the new source, one taken before the access cycle the old
       one, and one taken in either cycle may carry either. The three records
       of a frame agree
     - 120
   * - ``rx_control_release``
     - an ``RX_CONTROL`` write sent 200 ns and more (in steps of 20 ns) after
       the write that pulses the engine reset. An unanswered write must not
       reach the port, and an answered one is acknowledged once, one cycle
       after its select but never before the second cycle after the packet
       ports' reset ends, and reads back. The test fails unless a select
       comes by the first cycle after the reset
     - 16 resets at most
   * - ``transmit_ident``
     - ``TX_IDENT`` reads ``0x10000`` after reset. The four transmitters send
       at once with the identification as reset left it, from a start that
       wraps at 2^16, and with ``TX_FIELD`` over bytes 18 and 19, over byte
       18 and (second launch) over byte 19, and once disabled. Every frame is
       checked byte for byte at the pins with the field winning where the two
       overlap
     - 40
   * - ``transmit_stop``
     - port 0 sends 127-byte frames without a count, with ``TX_FIELD`` at
       byte 120 and ``TX_IDENT`` on. While frame k (2 to 5) is on the line,
       ``TX_CONTROL`` is written with run clear from the pin watcher, 1 to 16
       bytes into the frame, and the write must be answered before byte 120
       reaches the pins in at least one round. Frame k must carry field
       V + k and identification I + k with a good FCS, every frame of the
       launch is checked byte for byte, and none follows frame k
     - 6 rounds
   * - ``loss_count_reset``
     - power-up with the receive clocks of ports 2 and 3 stopped. Every
       ``LOSS_COUNT`` and ``CLOCK_LOSSES`` reads 0 from 25 us after the
       button release, again once the lost flags read ``1100``, and again
       once clocks 2 and 3 have started and their flags cleared. A later
       stop of clock 2 must read 1 in both of port 2's counts
     -
   * - ``readout_engine_reset``
     - the run ended with 180 records stored, then four readouts of all 540
       words from word 0, the first, third and fourth with an engine
       ``RESET_PULSE`` between the ``READOUT_LENGTH`` write and the trace
       read. Every trace read must return 540 words with a valid count of
       540, the same words each time, and the records of the exact check
     - 15
   * - ``sdram_hold_status``
     - minimum frames at line rate on four ports with the trace on, and
       ``RESET_HOLD`` bit 1 written 0.5 to 3.5 us (with a picosecond part)
       after the SDRAM was found ready with records stored. 4 us later, with
       the domain held, ``STATUS``, ``WRITE_POINTER`` and ``RECORD_COUNT``
       must read 0. The hold is released and the next trial waits for the
       SDRAM to be ready again
     - 16 holds
   * - ``store_wrap_readout``
     - the small store filled in stop mode as in ``store_full`` and the run
       ended, then a readout of 24 words from word 4,088. Its words 0 to 7
       must equal a readout of the last 8 words alone, and words 8 to 23 a
       readout of the first 16, whose records must be the first records of
       their ports in the model
     - 150
   * - ``top-xcheck`` (Icarus)
     - from reset, with three UDP frames on each port and an echo on the host
       link. Before the frames the host writes the descriptor of map 5 (an
       array map of 64 words at bank word 672) and sets host mode, and after
       them it makes one fetch-add on map 5, the only call to that map, which
       must be answered ok with the value 0. No pin output, no request port
       valid or ready, no bus select or acknowledge and no reset is unknown
       once checking starts (2 us after ``ready``), and port 0 counts its
       three frames. Icarus runs on after ``$error``, so the run also fails
       on any error or fatal message in its log
     -
   * - ``netlist-xcheck`` (Icarus)
     - from power-up with the button pressed for 1 us, on the design that
       Yosys elaborates with ``SYNTHESIS`` and ``FPGA_MACROS`` defined
       (``proc``, ``flatten``), so none of the RTL's initial blocks is in it
       and every flop starts unknown, the I/O cell flops included
       (``tb/netlist/ecp5_io_flop_xsim.sv``). Block RAMs start at zero, as
       the device's configuration leaves them. The bench sees only the pins:
       echoes until the host link answers, a trace run with twelve frames
       during the SDRAM power-up wait and twelve after it, ``STATUS`` polled
       until the SDRAM is ready, ``RECORD_COUNT`` and ``WRITE_POINTER`` above
       zero, and a readout of 24 words that must deliver 24. The SDRAM
       commands, CKE and DQM are checked at every edge of the SDRAM clock pin
       from the first with CKE high (bank and address under chip select, the
       data while the FPGA drives it), and the USB, transmit and PHY pins
       from the first echo answered, to the end of the run
     -

``make top-test`` runs the CI set and ``make top-full`` the same tests at
greater lengths (400 frames a port, 2,000 at minimum size, 20,000 sequencer
calls, six window depths and 2,000 calls in the host's random mix). ``make top-xcheck`` compiles and runs the Icarus bench. Outputs are in
``build/top_tb/``. ``make netlist-xcheck`` writes the elaborated design, fails
if it holds an initial block, and compiles and runs its bench; outputs are
in ``build/netlist_xcheck/``.

Before its runs ``make top-test`` builds and runs ``mdio-model-check``
(``tb/top/mdio_model_check.cpp``), which drives the PHY register model from
a master written in C++ at the testbench's 4 ns evaluation step. A write
read back, a read of an absent address, the loopback bit and a PHY reset
between frames must pass without a message. Fifteen faulty masters must each
be flagged: preambles of 31 and 33 ones, start ``00``, opcode ``11``, a write
turnaround of ``11``, the master driving the second turnaround bit and a
data bit of either level in a read, a write cut after four data bits with a
gap and with a new preamble at once, a read cut in its data, MDIO set up 8 ns
before and changed 4 ns after the rising edge, MDC high for 100 ns, a
320 ns MDC period and a frame while the PHY is held in reset.

The bounds of ``event_counters`` across the engine pulse come from the
counting rules of the engine register page and the bridge rule of the packet
path. The engine reset clears the strobe flops, so each counter can miss the
one event of the cycle before the reset, and ``PORT_ACCEPTED`` may lie one
below the probe's count and ``CALLS_ISSUED``. A call in flight at the reset
may never reach its bank or walker, and a frame whose three calls were all
taken has left its bridge and is not issued again. The banks may therefore
take fewer calls than the ports, and the walks may fall short of the LPM
lookups of the good frames and host calls, by at most 16 outstanding calls
on each of the five busy ports and the missed strobes. The walks are at most
the lookups that ``CALLS_ISSUED`` allows for when frames at a bridge are
issued again. A seeded delay of up to 672 ns (one minimum frame) before the
pulse decides where in the frames' calls it lands.

Both targets also build the testbench a second time with
``TRACE_STORE_WORDS_LOG2`` at 12, defined for Verilator and the C++ side
alike, under ``build/top_tb/small/``. Only ``store_full``,
``store_full_reset`` and ``store_wrap_readout`` run on it, and they fail on
the main build. The second
build takes 1 min 33 s on two cores.

Power-up in simulation
~~~~~~~~~~~~~~~~~~~~~~

Flops start at zero in the Verilator run. The behavioural PLL holds the
device reset low from time zero, so no async reset sees an edge, and the
engine would leave reset with its clear never started. The testbench
therefore lets the PLL lock for 2 us and then presses the reset button for
1 us, which resets every domain by an edge. Before that press the flops hold
zero rather than their reset values, so the SDRAM model receives its clock
only from the press on. Icarus starts from unknown values, where the reset
asserted at time zero is an edge, so the four-state runs need no such step.
The RTL run still holds the RTL's simulation-only initial blocks (the domain
reset flops of ``top.sv`` start asserted, and the checks' own state); the
netlist run holds none of them.

Deviations from the models as documented
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The pads hold CKE low through the controller reset and for one cycle after
  it. The SDRAM model flags every cycle with CKE low, so the harness shows it
  CKE high until the pad flops run again. A CKE low at any other time is
  still flagged.
- After a controller reset the harness returns the SDRAM model to its
  uninitialized state. The specification takes the contents as lost and the
  controller runs the whole power-up sequence again, and the model would
  otherwise count the refreshes missed during the 200 us wait as errors.
- Reads of words past the end of the trace return the model's unwritten
  pattern and count as unknown reads, because a readout fetches whole
  bursts. The count is not checked. The records delivered to the host are.

Results
~~~~~~~

The figures below come from ``make top-test``, ``make top-full`` and
``make top-xcheck``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - CI set, 44 runs (``make top-test`` at ``8523808``, with the
       management master and the event counters merged)
     - all pass in 5 min 15 s of runs after the build, 37 s of it in the
       seven new runs. ``mdio-model-check`` passes its 20 cases first. At
       ``297bea5``, with the counter read select of the mux wrappers merged,
       all 44 pass again in 4 min 40 s. At ``c2eabf3``, with the seeded pulse
       delay and two more ``event_counters`` seeds, all 46 pass in 5 min
       21 s. At ``27076d3``, with the marker, frame number source and
       transmit identification tests beside them, the 50 runs and the two
       small-store runs all pass (8 min 26 s with both builds)
   * - ``mdio_access``, ``mdio_refusal``, ``mdio_engine_pulse``
     - 60 frames on four ports with no model message. Each engine pulse
       lands 1 to 3 bits after it is sent (bits 48 to 59 over the 12 rounds
       of the full length), and every frame completes
   * - ``mdio_reset_edge``
     - the first MDC edge of the queued read comes 49 engine cycles after
       the USB domain leaves reset, 53 after the engine pulse and 52 after
       the button reset. Bit 1 and the read data survive the USB and engine
       pulses
   * - ``mdio_loopback``
     - 40 frames looped and 504 records traced, every one exact. 400 frames
       in the full length
   * - ``event_counters``
     - first interval 6,290 cycles with 760 calls at the ports, 760 at the
       banks, 8 parked and 260 walks. Across the pulse of seed 86 (27 frames
       left on port 0, 2 calls in flight) 7,280 cycles, 760 calls at the
       ports and the banks, 46 parked, 8 cycles of held results. The
       engine's ``CYCLE`` register reads 25,181 before the pulse and 2,937
       after it, 3,050 cycles later, while the snapshot ``CYCLE`` goes from
       20,995 to 28,275 and ``ENGINE_RESETS`` from 1 to 2. With seed 92 the
       pulse cuts a frame on each port after its first call, the probe and
       ``PORT_ACCEPTED`` both count 764 calls and the banks 760. With seed 5,
       12 calls in flight, each packet port's ``PORT_ACCEPTED`` lies one below
       the probe (756 against 760), the banks took 752 and the walkers 256
       of 260 lookups, all within the bounds
   * - ``build_id``
     - ``BUILD_ID`` 0x8FF56E16 through the pins, as in the package (0x5523AE88
       at ``297bea5``)
   * - full lengths of the seven new runs at ``297bea5``, run alone
       (``make top-full`` as a whole was not run)
     - all pass in 1 min 40 s: 200 random accesses in ``mdio_access``, 12
       rounds of ``mdio_engine_pulse``, 400 looped frames. In
       ``event_counters/186/400`` 4,840 calls at the ports and at the banks in
       each interval, 1,620 walks, 359 parked calls and 57 cycles of held
       results across the pulse. The three full-length ``event_counters``
       runs of the seeded pulse delay pass in the same way, seed 189 with 8
       calls issued again (768 at the ports, 763 at the banks)
   * - CI set, 28 runs (``make top-test`` at ``2cbd85d``)
     - stops at 18 ns: the return crossbar's check that its copies agree
       fires before the first reset press, while the flops still hold zero.
       In a copy with that check held off for the first 10 us all 28 runs
       pass, in 5 min 23 s of runs after the build
   * - CI set, 22 runs (``make top-test`` at ``8882fbb``)
     - all pass, 2 min 58 s for the runs after the build, 61 s of it in the
       five runs from ``transmit`` on
   * - CI set, 22 runs (``make top-test`` at ``52efc05``, before the
       receive reset rule and the readout flush)
     - 20 pass, and ``rx_reset_end`` and ``readout_flush`` fail
   * - CI set, 17 runs (``make top-test`` at ``8aa9192``)
     - all pass, 2 min 0 s wall clock for the runs after the build
   * - full set, the 13 runs before the host-call tests
     - all pass, 2 min 55 s wall clock
   * - full lengths of the four host-call runs, each run alone:
       ``host_port_rule/118/300`` and ``host_late_result/121/200`` at
       ``8aa9192``, ``sequencer_no_host/119/3000`` and
       ``host_pipeline/120/200`` at ``3cfa24d`` (unchanged since)
     - all pass in 17 s, 29 s, 16 s and 8 s. ``make top-full`` as a whole was
       not run
   * - ``min_rate``, 2,000 frames a port at +100 ppm (full set)
     - 1.488 Mframe/s a port, no bridge drops, every record exact
   * - ``r8_engine_reset``
     - first packet call 0 cycles after ``ready``, every port resumes at
       frame 75 of 150 (its bridge head), no record dropped
   * - ``reset_usb``
     - first read of the waiting echo 2 cycles after the release
   * - ``r4_sdram_reset``
     - reset landed in a burst on the first attempt, 6 beats masked
   * - ``host_sequencer``
     - both signatures equal the model's, 1,500 and 20,000 calls
   * - ``host_port_rule``
     - 53 refusals with reason 5, port 4 took exactly its own 46 calls
   * - ``host_pipeline``
     - with ``TXE#`` high the bridge took 56 of 64 calls, port 4 and the
       bridge peaked at 16 outstanding, 84 packet LPM lookups hit a route.
       The held results left with 187 offers refused (at ``d323aab`` with
       the stalls added)
   * - ``host_late_result``
     - reason 7 after 83.2 us outside host mode, and after 1,312 us and
       2,623 us for the two held calls
   * - CI set, 23 runs (``make top-test`` at ``0479884``)
     - all pass, 3 min 42 s wall clock for the runs after the build, of which
       the six engine-probe runs take 1 min 13 s (3 min 14 s in all at
       ``1927811`` on a less loaded machine)
   * - long runs of the engine-probe tests at ``0479884``, each alone
     - all pass, in 163 s (``trace_window/151/11``), 17 s and 5 s
       (``window_reset/152/0`` and ``/153/511``), 20 s
       (``trace_lossless/154/600``), 31 s (``contention/155/400``), 36 s
       (``sequencer_rate/156/2000``) and 112 s
       (``sequencer_signature/157/2211``) with two runs beside them. ``make
       top-full`` as a whole was not run
   * - ``trace_window``
     - all 512 rows match at each of the 11 depths, with 577 to 609 rows
       written between arming and the trigger
   * - ``window_reset``
     - the first result after the reset reaches the window 593 cycles after
       the reset began and is written at row 0. ``FILL`` is 512, 375 and 1
       for depths 0, 137 and 511
   * - ``trace_lossless``
     - 900 records after the reset (3,600 in the long run), every one stored
       in order, none dropped. The trace store before commit 45573a9 dropped
       10 (12)
   * - ``contention``
     - 2,216 commits, 266 of them forwarded, 272 calls accepted behind a call
       of their bucket, 18 entries with packet, host and sequencer calls and
       36 host calls (14,666, 1,764, 1,776, 19 and 246 in the long run), no
       replay mismatch
   * - ``sequencer_rate``
     - no call at the sequencer's port sees a hold-off. ``RATE`` 16, 37, 51
       and 63 give 16, 37, 51 and 63 calls in the 256 cycles from every
       call, and 64 or more one call every four cycles (64 in 256 cycles).
       Before the request slice each call saw one hold-off at the engine
       port and 63 or more gave one call every five cycles. Before the
       credit grew through a hold-off, 37 gave 33, 51 gave 43 and 63 gave 51
   * - ``sequencer_signature``
     - 145 errors (2,316 in the long run, every pair of the 67 bits) all
       change the signature, and every signature equals the model's over the
       changed result
   * - ``transmit``
     - 200 minimum frames on each port at 1.4881 Mframe/s, every byte, FCS
       and gap as expected
   * - ``transmit_reset``
     - frames cut after 45, 29 and 13 bytes on ports 0 to 2 (port 3 was in
       its gap), and the runs launched during the hold start 8 byte times
       after the release
   * - ``rx_reset_end``
     - every A - L from -2 to 7 reached on every port, -5 to 9 in all. Up to
       2 every frame is partial and from 3 on every frame is good, as the
       packet path states. At ``52efc05``, before the receive reset was taken
       at a clock edge, a frame whose reset came 6 edges after its last byte
       was counted nowhere and made no calls, on all four ports
   * - ``host_engine_reset``
     - reason 7 after 1,312 us for both held calls and after 83.2 us before
       host mode was set again, every later call matches the model
   * - ``readout_flush``
     - 288 of 1,440 words valid in the timed-out read (after 1,194 us), the
       288 that the probe counted, and the first readout still busy 201 us
       after the hold (``readout_flush/45/40`` alone at ``e62d27a``). With
       the hold at the rising edge the read gave 287 (after 1,194 us at
       ``010d6b0``). At ``52efc05`` the second readout started with a word
       left from the first. At ``198019a`` it repeats the words of the first
       and the trace is exact
   * - ``top-xcheck``
     - no unknown value and no error message. The fetch-add on map 5 is
       answered at 29.96 us (at ``8f054f2``)
   * - CI set, 31 runs (``make top-test`` with the boundary tests, before
       ``window_disarm`` checked ``t - 3``)
     - all pass, 2 min 39 s for the runs after the build, of which
       ``hot_backlog``, ``launch_frame`` and ``window_arm`` take 8.2 s,
       4.2 s and 2.5 s
   * - long runs ``hot_backlog/161/600``, ``launch_frame/162/3`` and
       ``window_arm/163/8``, one after another
     - all pass, in 22.7 s, 6.7 s and 12.1 s. 14,400 records with none
       dropped and port FIFO peaks of 48, every point reached three times a
       port, and 8 arm cases in 81 tries
   * - ``hot_backlog``
     - 3,600 records in order, none dropped, 11,758 sequencer calls and
       6,843 accepted behind a call of their bucket. With the hot key alone
       the packet results take 16.1 cycles on average and 26 at most, and
       the port FIFOs peak at 3 records. With the results held for 900
       cycles they peak at 47 to 48 records, against the bound of 108
   * - ``launch_frame``
     - every point reached on every port in 38 trials, the ``START`` 435 ns
       after its write. The first packet call comes 44 to 52 cycles after
       the sequencer's first call for a ``START`` in the preamble, 11 to 22
       in the middle of the frame and 1 cycle before it at the last byte
   * - ``window_arm``
     - the first row holds lane cycle ``t - 1`` in both cases, the 2 cases
       in 4 tries
   * - ``window_disarm``
     - checked against ``t - 1`` at first, it failed: for a disarm written
       in cycle 18,679 the last row held the lanes of cycle 18,676. Against
       ``t - 3``, which the trace specification now gives, both cases
       match (18,676 for 18,679 and 21,180 for 21,183, in 6 tries)
   * - CI set, 32 runs (``make top-test`` at ``a19be9a``, the first with
       the bank ALU of codes 9 to 15)
     - all pass, 4 min 37 s wall clock with the build on one core, of
       which 165 s are runs. The four tests of the new codes take 5.4 s,
       4.6 s, 17.0 s and 4.2 s
   * - full set, 33 runs (``make top-full`` at ``a19be9a``)
     - all pass, 8 min 3 s wall clock on one core (484 s of runs). The four
       tests of the new codes take 17.3 s, 18.7 s, 47.9 s and 11.1 s
   * - CI set, 33 runs (``make top-test`` at ``b3d6e54``, with
       ``hot_flow_atomics``)
     - all pass, 196 s of runs. ``hot_flow_atomics`` takes 5.0 s
   * - full set, 34 runs (``make top-full`` at ``b3d6e54``)
     - all pass, 776 s of runs beside a coverage run on a loaded machine.
       ``hot_flow_atomics/165/400`` takes 15.1 s
   * - the same 32 runs on the RTL of ``d2829fd``, whose banks answer codes
       9 to 15 with bad call
     - the 28 earlier runs pass and the four new ones fail, each on its
       first new-code result (see *Checks seen to fail*)
   * - ``host_atomics``
     - 24 to 31 ok results a code (9 to 13 of them on a hash map), 7 to 13
       not found and 12 or 13 bad calls, every one equal to the model and
       the worked case equal to the specification's figures
   * - ``sequencer_atomics``
     - 10,000 calls (100,000 in the full set), with 876 to 990 ok results a
       code (374 to 442 of them
       on a hash map), 209 to 243 not found and 90 to 269 bad calls. All five
       signatures equal the serial model's, and the serial and replayed
       models hold the same words 640 to 767 in every bank (maps 4 to 13)
   * - ``atomic_window``
     - 7 host and 347 sequencer results of codes 9 to 15 among the 512 rows
       at depth 0, 7 and 365 at depth 511, every row as in the model. The
       six depths of the full set hold 7 host and 336 to 348 sequencer
       results each
   * - ``hot_atomics``
     - 2,880 sequencer calls on element 1 and 3,617 commits in all, of
       which 2,996 forwarded and 2,996 accepted behind a call of their
       bucket (19,200, 24,017, 19,827 and 19,827 in the full set). Ports 0
       and 4 to 15 committed on the element, no frame dropped at a bridge
   * - ``hot_flow_atomics``
     - 2,880 sequencer calls on the flow entry, 3,617 commits, 3,120 of them
       forwarded (19,200, 24,017 and 20,833 in the full set). All sixteen
       ports committed on the entry's bucket, no frame dropped at a bridge
   * - CI set, 42 runs and the 2 of the small-store build (``make
       top-test`` at ``622e21b``, with the trace store and packet port of
       the marker records merged)
     - 43 pass and ``rx_control_release`` fails (*Limits*). 305 s of runs on
       a loaded machine, of which the seven new runs take 38 s
       (``clock_loss_marker`` 13.8 s). The small-store build takes 1 min 33 s
       on two cores beside the main build's 1 min 29 s to 1 min 53 s
   * - full set, 43 runs and 2 (``make top-full`` at ``2654701``)
     - 44 pass and ``rx_control_release`` fails. 742 s of runs
   * - CI set, 54 runs and the 3 of the small-store build (``make
       top-test`` at ``7fe5066``)
     - 52 pass, and ``transmit_stop``, ``loss_count_reset``,
       ``readout_engine_reset``, ``sdram_hold_status`` and
       ``store_wrap_readout`` fail on that RTL, before their mends (*Checks
       seen to fail*). 454 s of runs, of which the five new runs take 59 s
       (``sdram_hold_status`` 32 s, ``readout_engine_reset`` 19 s with two
       trace reads waiting out the bridge's 65,536 cycles)
   * - ``transmit_stop``, ``readout_engine_reset``, ``sdram_hold_status``
       and ``store_wrap_readout`` at the lengths of the full set, run alone
     - all fail on the RTL of ``a06504f``, in 8, 22, 68 and 5 s. 23 of 24 stop
       writes are answered before byte 120, and 13 of 48 holds read
       ``STATUS`` 1
   * - ``store_full``, ``store_full_reset``
     - 1,361 records in order, then four store-full markers counting 109 to
       111 refused records each (439 in all, 5,839 in the long runs), each
       stamped with its port's first refused result, and ``DROP_COUNT`` the
       same sum. The stamps of all 1,361 records are their result cycles,
       with stamp 0 for the first cycle after the packet ports' reset
   * - ``sdram_reset_marker``
     - a reset of 65 cycles. Each port's first marker counts 6 or 7 records,
       whose results came 5 to 10 and 68 to 73 cycles after the reset began,
       and is stamped 10 cycles after the release. In the long run every
       FIFO holds 511 records behind that marker, then a marker counting 383
       or 384, then one or two markers of 1 or 2 with no record between them
       as the FIFO drains, then the rest of the traffic. ``DROP_COUNT`` is
       25 (1,570)
   * - ``clock_loss_marker``
     - the marker leaves 1,014 cycles after the clock returns (the clock
       monitor's 20 us of steady clock), 1 cycle after the lost flag clears
       and 21,213 (34,653) after the stop, with 78 records of port 2 before
       it and 99 after (453 and 744)
   * - ``frame_source``
     - 16 writes (79), 243 frames numbered by count and 236 by
       identification (1,212 and 1,180), 1 flow lookup taken in a write's
       access or acknowledge cycle (8, of which 6 took the new source)
   * - ``rx_control_release``
     - fails. The writes sent 200 to 380 ns after the pulse are dropped
       without reaching the port, and the first one answered (400 ns) is
       selected 27 cycles after the packet ports' reset ends and
       acknowledged in cycle 28
   * - ``transmit_ident``
     - 40 (2,000) frames a port in each of two launches, every byte as
       expected. Port 1 wraps to 0 after frame 20 (1,000)

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each was run once on a copy of the RTL under ``build/top_tb/plant/`` (the
others under ``build/plant/``, ``build/top_plant/`` or
``build/planted_copy/``) with one fault planted, except the last ten rows,
which are the design or the testbench before a change, the main build, and
expectations planted in the testbench. The faults of the build
identification package and of the PHY register model were planted in copies
of those files.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - the counter fetch-add adds the frame length plus one
     - ``frames``, exact trace on every port and the counter array
   * - ``req_ready`` of the engine ignores ``ready``, so calls are taken
       during the bank clear
     - ``r8_engine_reset``, engine-port reset rule
   * - ``req_valid`` of the speed bridge loses its reset
     - ``top-xcheck``, unknown ``req_valid`` and ``req_ready``
   * - every descriptor copy writes bit 0 of its entry as x
     - ``top-xcheck``, 37,093 error lines of the copy check, and the call
       to map 5 is never answered. With the check's earlier ``!=`` the log
       holds no error line
   * - ``descriptor_copy`` reports an ``$error`` at every write and does
       nothing else
     - ``top-xcheck``, four error lines, while the bench itself prints its
       PASS line
   * - the bridge compares only bits 3:0 of the host call port with 4
     - ``host_port_rule``, the calls to ``0x14``, ``0x24``, ``0x84`` and
       ``0xF4`` are answered ``0x83`` and overwrite the counted element
   * - every sequencer gets the bridge's ``host_call_valid``
     - ``host_port_rule``, a host pin of sequencers 1 to 11 high in 176
       cycles
   * - every sequencer is built with ``HOST_CALLS = 1``
     - ``sequencer_no_host``, ``CONTROL`` reads ``0x100`` and ``STATUS``
       reads 4 after a host mode request
   * - the engine takes a call with 15 outstanding only
     - ``host_pipeline``, port 4 peaks at 15 outstanding calls
   * - the bridge writes an error or register response without waiting for
       earlier host calls
     - ``host_port_rule`` and ``host_late_result``, a refusal answered while
       the port 4 results are held
   * - the bridge never counts a result owed for a timed-out call
     - ``host_late_result``, the call after the timeouts is answered with
       the first timed-out call's result
   * - the transmitter puts the field's second byte two bytes after its
       first
     - ``transmit``, byte 43 of the first frame on port 0 is ``0xBF``
       against ``0x9B``, and likewise on every port
   * - the transmitter's ``TX_EN`` register keeps its value through the
       transmit reset
     - ``transmit_reset``, the cut frames run on for 164 zero bytes
   * - the transmitter acknowledges a launch seen in its first three cycles
       after a reset and drops it
     - ``transmit_reset``, every port sends 0 of its 60 frames after a
       launch written during the reset
   * - the bridge keeps its count of owed results through an engine reset
     - ``host_engine_reset``, the first call after the reset gets the result
       of the next one and the calls after it get no response
   * - sequencer 0 keeps host mode through an engine reset
     - ``host_engine_reset``, ``CONTROL`` reads ``0x100`` and ``STATUS`` 4
       after the reset, and a call before host mode is set again is answered
       after 1.8 us with a result
   * - the partial-frame tracker never marks a frame as started
     - ``rx_reset_end``, every frame with A - L of 2 or less is counted
       nowhere, on every port
   * - the MAC's end strobe ignores the receive reset
     - ``rx_reset_end``, frames with A - L of 2 count both as good and as
       partial
   * - the receive reset reaches the MAC through a third synchronizer flop
     - ``rx_reset_end``, frames with A - L of 2 count as good
   * - the receive reset reaches the MAC from the synchronizer's first flop
     - ``rx_reset_end``, frames with A - L of 3 count as partial
   * - the readout FIFO is not flushed when a readout starts
     - ``readout_flush``, the second readout starts with a word left from
       the first
   * - the landing buffer keeps its words when a readout starts
     - ``readout_flush``, the second readout starts with a stale word of 0
   * - the window writes the records of lanes 2 and 3 into each other's
       place
     - ``trace_window``, lane 2 of the first row differs at both depths
   * - the engine reset does not disarm the window
     - ``window_reset``, ``WINDOW_CONTROL`` reads 1, ``WINDOW_STATUS`` 3 and
       ``FILL`` 205 after the reset
   * - a forwarded call executes on the select register's view of the entry
       instead of the write-back register's
     - ``contention``, a delete on the flow map returns not found where the
       replay gives ok (``min_rate`` and ``host_sequencer`` fail too)
   * - the sequencer's rate credit drops its fraction at each issue
     - ``sequencer_rate`` as it was before the credit grew through a
       hold-off, 298 of 300 calls at ``RATE`` 51 come later than the rule
       gives, and 263 windows fall under the lower bound
   * - the sequencer's rate credit stops growing while a call is held off,
       as at commit 9776cdc
     - ``sequencer_rate``, 299 of 300 calls at ``RATE`` 51 are offered later
       than the model gives, and the 256 cycles from 257 calls carry 43
       calls against 50 to 52
   * - the sequencer fold without its nibble parities
     - ``sequencer_signature``, all 146 signatures differ from the model's
       over the changed result
   * - the FT232H pins never offer a refused byte again
     - ``host_pipeline``, the held results are wrong from the first one,
       and the chip model flags a byte taken ahead of a refused one
   * - port FIFOs of the trace store 32 records deep
     - ``hot_backlog``, 64 records dropped after the result hold, and every
       port's trace 16 records short
   * - the sequencer seeds its state from ``SEED`` with bit 1 inverted
     - ``launch_frame``, the calls of every run differ from the model
       stream from the first or second call on
   * - ``top`` without the window's tap register
     - ``window_arm``, the first row holds the lanes of cycle ``t``
   * - the read index of every pipeline's descriptor copy is x in bit 3
       while a call is selected
     - ``top-xcheck``, 35,612 error lines of the copy check. With the check
       before it required a known index, no line of the check, and the run
       ends at its time limit
   * - ``descriptor_copy`` reads bit 0 of a written entry as x
     - ``top-xcheck``, one error line of the copy check, at the call to map
       5
   * - ``bank_alu`` shows the old value for and, or and xor on a hash entry
     - ``host_atomics`` (the worked case's or returns ``0x101`` against 0),
       ``sequencer_atomics`` (every signature, 2,216 replay faults),
       ``atomic_window`` and ``hot_flow_atomics`` (1,992 replay faults).
       ``hot_atomics`` passes, because its element is an array element
   * - ``bank_alu`` leaves an array lane unwritten for and, or and xor
     - all four tests. ``host_atomics`` at the worked case's exchange
       (``0x101`` against ``0xF000_0000_0000_0101``), ``hot_atomics`` with
       190 replay faults from the first fetch after such a call
   * - the management master reset by the engine domain's released reset as
       well as the device reset (the fault of review row R12)
     - ``mdio_engine_pulse``, the PHY model flags the write of 0x0140 as cut
       and register 0 keeps 0x1140, and every read pulsed in its data is
       lost. ``mdio_reset_edge``, the read data of ``MDIO_STATUS`` cleared by
       the engine pulse (first status 0x2 against 0x0C310002)
   * - the master moves MDIO with the MDC rising edge instead of half a period
       after it
     - ``mdio_access``, ``mdio_refusal`` and ``mdio_engine_pulse``, the PHY
       models see the start bit one edge late, take 33 ones of preamble and
       record no frame (7 to 16 model messages a run)
   * - a command is taken while the master is busy
     - ``mdio_refusal``, ``MDIO_STATUS`` 0x1 and ``MDIO_COMMAND`` 0xB0E4BEEF
       after the command sent while busy. ``mdio_reset_edge``, bit 1 not set
       before any of the three resets
   * - the event counters (not the cycle count) cleared by the engine reset
     - ``event_counters``, 35 counters move backwards across the engine pulse
       (``COUNT[16]`` advanced 4,294,967,203 in 7,280 cycles)
   * - ``build/gen/build_id_pkg.sv`` with the last digit of the value raised
       by one, and with its literal not marked as 32 bits (the bench run from
       a directory holding only that file)
     - ``build_id``, ``BUILD_ID reads 8ff56e16, the package holds 8ff56e17``,
       and ``0 32-bit literals in build/gen/build_id_pkg.sv``
   * - the PHY register model counting a preamble as too long from 34 ones
     - ``mdio-model-check``, the case of 33 ones passes unflagged
   * - the store-full marker stamped one cycle late
     - ``store_full`` and ``store_full_reset``, place 1,361 holds stamp
       18,462 against 18,461, and likewise on every port
   * - the FIFO marker counts one record more than it dropped
     - ``sdram_reset_marker``, ``DROP_COUNT`` 25 against markers counting 29
   * - the frame parser takes identification bits 9:1
     - ``frame_source`` (port 0 frame 60 numbered 434 against 356) and
       ``clock_loss_marker`` (the first record of port 2 numbered 498
       against 484)
   * - the clock-loss marker carries cause bit 64 instead of 66
     - ``clock_loss_marker`` and ``clock_stop``, the marker of port 2 with
       causes 1 against 4
   * - the store keeps three places for the store-full markers
     - ``store_full``, ``RECORD_COUNT`` 1,366 in a store of 1,365 places and
       ``DROP_COUNT`` 438 against markers that should count 1,350
   * - ``RX_CONTROL`` reaches the speed bridge four cycles late
     - ``frame_source`` in the CI and the long run, frames whose flow
       lookup is taken one or two cycles after the acknowledge keep the old
       source
   * - the transmitter writes the high identification byte under
       ``TX_FIELD``
     - ``transmit_ident``, byte 26 on the pins (frame byte 18) ``0xB2``
       against ``0xA0`` on port 2, and likewise on port 3
   * - the trace store with 16-entry merge queues and one write FIFO (before
       commit 45573a9)
     - ``trace_lossless``, 10 of 900 records after the reset dropped
   * - the sequencer signature folding the high word rotated by 8 onto the
       low word (before commit 23f34bd)
     - ``sequencer_signature``, 38 of 145 errors leave the signature
       unchanged, exactly the 32 high and low word pairs and the 6 status
       pairs that cancel in that fold
   * - the readout probe of commit ``010d6b0``, which holds the stream at the
       rising edge, with the test of ``e62d27a``
     - ``readout_flush``, the timed-out read counts 287 valid words against
       288 handed over
   * - the banks of ``d2829fd``, before the bank ALU, which answer codes 9
       to 15 with bad call
     - ``host_atomics`` at the worked case's fetch-xor (bad call against the
       specification's ok ``0x110``), ``sequencer_atomics`` on all five
       signatures against the serial model, ``atomic_window`` on lane 0 of
       the trigger row (status bad call), and ``hot_atomics`` and
       ``hot_flow_atomics`` on the entries read back, on every replayed new
       code and on too few forwarded commits
   * - the RTL of ``6a0c7a4``, before the management master, the build
       identification and the event counters
     - ``mdio_access`` and ``mdio_loopback``, no frame on any PHY model and
       ``MDIO_STATUS`` 0 after each command. ``event_counters``, every
       ``COUNT`` register reads 0xDEADBEEF. ``build_id``, the package cannot
       be opened
   * - the RTL of ``6a0c7a4``, before the markers, ``RX_CONTROL`` and
       ``TX_IDENT``
     - ``clock_stop`` (port 2 record 114 where the marker belongs),
       ``transmit`` and ``transmit_reset`` (byte 26 of the first frame),
       ``sdram_reset_marker`` (no port starts its run with a marker),
       ``clock_loss_marker``, ``frame_source`` and ``transmit_ident``
       (``RX_CONTROL`` and ``TX_IDENT`` read 0)
   * - the RTL of ``a06504f``, whose stop launch reloads the field, whose
       loss counts take the flag that leaves the device reset as a loss,
       whose trace handshake invents a transfer after a reset of its source
       alone, and whose readout wraps only at 2^24 words
     - ``transmit_stop``, frame 2 of round 0 carries field ``0x2828``
       against ``0x282a``, and every round likewise. ``loss_count_reset``,
       ``LOSS_COUNT`` 1 1 1 1 and ``CLOCK_LOSSES`` 0 0 0 0 after the reset,
       and 2 against 1 on port 2 after a real loss.
       ``readout_engine_reset``, rounds 0 and 3 give 0 valid words of 540
       after 1,129 us. ``sdram_hold_status``, 4 of 16 holds read ``STATUS``
       1 with the pointer and record count from before the hold.
       ``store_wrap_readout``, words 8 to 23 all differ from store words 0 to
       15. Every one of them passes on a scratch copy of that RTL with a
       mend of each fault. With the handshake mended and the status copies
       left to the transfers, ``sdram_hold_status`` reads ``STATUS`` 1 in
       all 16 holds
   * - ``frame_source`` counting a lookup as issued when it is offered,
       two cycles before it is taken
     - seeds 83, 5, 7, 9 and 11 each fail on a frame offered two cycles
       before a write's acknowledge that carries the new source
   * - ``store_full`` on the main build
     - fails at once, because the store holds 5,592,405 records
   * - expectations planted in a scratch copy of the testbench: five
       kept places, port 1 stamps one cycle late, 510 records between the
       first two FIFO markers, the first marker's records from 20 cycles
       into the reset, a lost flag of 30,000 cycles, the clock-loss marker
       only in the flag's first clear cycle, and no free choice in a write's
       access and acknowledge cycles
     - ``store_full`` (``RECORD_COUNT``, places 1,360 to 1,363, the stamps
       and ``DROP_COUNT``), ``sdram_reset_marker`` (the 511 records and the
       window on ports 0, 2 and 3, the stamps of port 1),
       ``clock_loss_marker`` (the stamps, the marker 21,213 cycles after
       the stop, and 1 cycle after the flag cleared) and ``frame_source`` (port 2 frame 65, taken in the
       acknowledge cycle with the new source)

Contract notes
~~~~~~~~~~~~~~

- After a transmit-domain reset the test-frame generator stays stopped until
  the host writes ``TX_CONTROL`` again, because the settings reach the
  transmit side only with that write. We read "restart from their registers"
  in the clock and reset plan in this sense, and ``reset_tx`` checks it.
- ``LOSS_COUNT`` of the shell status block and ``CLOCK_LOSSES`` of the
  packet port count only rising edges of the lost flag after the device
  reset, which leaves the flag set, so both read 0 after it
  (``loss_count_reset``). The other tests compare differences taken after
  set-up.
- A write that pulses the engine or USB domain may get no response. The
  tests send it without waiting and resynchronize as the host protocol
  describes.
- ``rx_reset_end`` uses the boundary that the packet path gives for the
  behavioural capture (partial for A - L of 2 or less). With IDDRX1F, or a
  synchronizer that takes an extra cycle in hardware, the boundary can move
  by one edge, which the test does not cover.
- ``readout_flush`` checks the host protocol's rule that setting up a
  readout discards the words that a timed-out trace read left behind. Before
  the readout FIFO was flushed at each readout, the second readout started
  with such a word.
- ``frame_source`` takes a flow lookup as issued in the cycle in which the
  engine takes it, which is what ``CALLS_ISSUED`` counts. Every packet flow
  lookup is offered two cycles before it is taken, and a lookup taken in
  the write's acknowledge cycle carries the new source. Counted from the
  offer, that lookup was issued before the access cycle and should have kept
  the old source, which is how the test failed on seeds 83, 5, 7, 9 and 11
  before it counted from the take. The register pages leave the source of a
  lookup issued in the access or acknowledge cycle open, so the test takes
  either there.
- A FIFO marker takes the first free place of a FIFO that drains from
  full, so the next record finds the FIFO full again, and one or two more
  markers of 1 or 2 records follow with no record between them. We read
  "no record is dropped for the marker's sake" as the one-cycle delay of a
  record that meets the marker, so the test accepts such markers, although
  each of them takes a place that a record could have had.
- A FIFO marker is written as soon as its FIFO is open with room, not with
  the port's next record. The test first expected the marker in the cycle
  in which the next record arrived and failed, with markers stamped 2 to 25
  cycles before the result of the record behind them. The register pages
  allow both readings. The rule that a record meeting the marker is written
  a cycle late is the reason we now read it as the former.

Limits
~~~~~~

- No host command can reach a packet port in the first cycle after the
  engine reset ends. The engine reset discards the command bytes that wait
  in the bridge, and a write sent later is selected 27 cycles after the
  packet ports' reset ends at the earliest. ``rx_control_release`` therefore
  fails, and the packet port rule for that cycle is not tested at this level.
- The store-full tests see no FIFO marker refused by the full store, so a
  store-full marker that takes over another marker's causes and count is
  not exercised. Counts waiting when an engine reset ends a run, and a frame
  that chooses its source again after an engine reset, are not tested here.
- The windows of ``sdram_reset_marker`` (records of the first marker from 4
  cycles before the reset to 40 after it, the marker 0 to 40 cycles after
  the reset) are our tolerance on the "about ten engine cycles" of the trace
  specification.

- ``reset_tx`` counts ``TX_EN`` edges instead of decoding the transmit
  pins. A stop launch that arrives while a frame is on the line is tested by
  ``transmit_stop``, but a launch with run set at that time is not, nor a
  transmit reset during the launch handshake.
- ``transmit_stop`` bounds the landing of its stop launch only by the
  write's answer, about 100 byte times after it was sent, so it sends the
  write within the first 16 bytes of the frame.
- ``sdram_hold_status`` finds a left-over copy only when the hold lands
  with the status handshake in a given phase. On the RTL of ``a06504f``
  that was 28 of 112 trials over seeds 99, 3, 5 and 7 (16 each) and 199
  (48), and every seed failed, but 16 trials cannot make a failure certain
  on every seed.
- ``rx_reset_end`` times each reset from the host link, so the offsets are
  reached by stepping the frame against a measured latency, and the jitter of
  the engine and USB clocks spreads them. Missed offsets are tried again up
  to twelve times. The reset reaches the receive side asynchronously, so
  where inside a receive cycle it lands is not controlled.
- ``readout_flush`` holds the readout stream in the probe, which no host
  traffic can do.
- A hot key alone does not make the packet results late. With sequencers 1
  to 11 on the packet counters the packet results took 16 cycles on average
  and 26 at most, and no port FIFO held more than 3 records, because a
  packet call wins its pipeline and a pipeline lets one sequencer call in at
  a time. The backlog of ``hot_backlog`` comes from the result hold, which
  no traffic can make, and it stays below the largest backlog of the trace
  specification (16 results and a full bridge a port).
- ``launch_frame`` places the ``START`` against the frame by a latency
  measured from the host link, as ``rx_reset_end`` places its resets, so a
  point is reached by retries. The last byte is a single byte time and
  needs about three tries a port.
- The engine's accept and commit events are left unconnected in ``top``. The
  engine probe reads them inside ``map_engine`` by hierarchical name, so only
  the tests that use it (``trace_window``, ``window_reset``,
  ``trace_lossless``, ``contention``) replay commits. The other tests rely on
  no two ports writing one entry.
- The window is compared on the lanes that the model has valid in full, and
  on the others in the valid bit only, because the rest of an idle lane's
  record is not specified. Its stamps are compared by their steps, not by
  their value.
- ``window_reset`` arms the window during the bank clear of an engine reset,
  so it triggers on the first result after the reset (the head frame's flow
  lookup, issued in the first cycle after ``ready``). No result can reach a
  lane in the first cycles after the reset ends, because the banks clear for
  512 cycles.
- ``contention`` aims sequencers at the flow entries through tuples built from
  ``key_from_index``, whose byte 12 is 6 or 17. Their other calls land on
  random keys near the hot index, and the flow map's buckets are shared at the
  bucket level, not on one key. The count of entries that saw packet, host and
  sequencer calls is taken per bucket (hash) or per element (array).
- ``hot_atomics`` cannot put all four packet ports' counter fetch-adds on
  one entry. The counter index is ``4 p + class`` and an array's bank is the
  index's low three bits, so ports 1 and 3 always add in another bank than
  ports 0 and 2. With every frame UDP, port 0 adds to the sequencers'
  element 1, port 2 to element 9 on the other lane of the same word, and
  ports 1 and 3 to elements 5 and 13 in bank 5. ``hot_flow_atomics`` puts
  all sixteen ports on one entry instead, but the packet ports' calls there
  are lookups, which the requirements fix.
- The PHY register model pulls low and releases, and a line resolves to one
  when any driver drives one. A master that drives a one where it should
  release, or a zero against the model's zero, leaves the level as it would
  be and goes unseen. Every clash that changes the level is flagged.
- Loopback in the model is store and forward. A transmit frame reaches the
  receive pins only once it has ended, on the port's own receive clock
  with its own offset, rather than on the transmit clock as a PHY's
  loopback would. The test shows the frames and their calls, not the timing
  of a looped line.
- ``mdio_reset_edge`` queues its commands while the reset is asserted, as
  ``reset_usb`` does, and prints how many engine cycles after the domain's
  release the first MDC edge came. The command reaches the status block
  when the host bridge delivers it, so the access is the first that the
  bridge can make, not one placed in a chosen cycle. The status block itself
  is on the device reset only.
- A command sent while the master is busy to a PHY that is held in reset may
  set bit 1, bit 2 or both. The register page does not say which, and
  ``mdio_refusal`` accepts either.
- The packet ports of ``event_counters`` run in step, so the seeded delay
  before the pulse sets where it lands for all four at once. Of 31 seeds
  tried at 60 frames a port, 4 cut the four ports' frames between their
  calls, and 9 others found 8 to 12 calls in flight. The CI and full sets each hold one seed of either kind.
- The interval of 2^32 cycles (85.9 s) after which a snapshot difference is
  no longer exact is far beyond a simulation, so only the engine pulse half
  of review row R13 is run.
- The compare field of a sequencer call is zero, so the sequencers'
  compare-exchanges in ``hot_atomics`` and ``hot_flow_atomics`` succeed only
  on a zero value and nearly all give compare failed.
- The tests of codes 9 to 15 see an entry's value only through results.
  That every code but a failed compare-exchange writes the entry, even with
  an unchanged value, shows nowhere at the pins.
- ``sequencer_signature`` changes one result at the port, where the sequencer
  takes it. It does not show what happens to an error that arises inside the
  engine, which the replay checks of the other tests catch instead.
- After an engine reset the test cannot tell which calls of the frame at a
  bridge head took effect before the reset, because the clear erases them.
  It checks that the counters equal the frames from one bridge head onwards.
- The bridge keeps at most 16 host calls outstanding, so ``host_pipeline``
  cannot tell the engine's own limit of 16 at port 4 from the bridge's. A
  copy of the engine without that limit passes it.
- ``host_port_rule`` and ``host_late_result`` hold results by forcing the
  port 4 handshake in the probe, which no host traffic can do. Without the
  hold, port 4 answers so fast that a bridge whose error responses do not
  wait for earlier calls still passes the rest of ``host_port_rule``.
- The Icarus run covers about 28 us and sends three frames a port. It does
  not cover the SDRAM after its 200 us power-up wait.

Netlist smoke test
------------------

The netlist smoke test runs the synthesized image rather than the RTL. The
netlist of ``make synth`` (``build/synth/top.json``) is written out as one flat
Verilog module by Yosys ``write_verilog`` and placed on the same board as the
top-level testbench: the four PHY senders, the FT232H pin model and the host
side of ``tb/top/bench.cpp``, and the SDRAM model. The harness
(``tb/netlist/netlist_harness.sv``) touches the netlist at its pins only, so
no check depends on a name that synthesis may change. The test itself is
``tb/netlist/smoke.cpp``.

Run
~~~

A single run (seed 1, 6 good frames a port) takes these steps, and every host
call is compared with ``mapmodel::Engine`` as its answer returns.

- Power-up and button reset, then the engine ``ID``, ``STATUS`` and four map
  descriptors are read over the host link.
- Sequencer 0 enters host mode. The flow map (16 entries), the counter array
  (16 elements) and a four-prefix trie are loaded by host calls through
  request port 4, followed by one LPM lookup per tuple, which must also agree
  with the trie builder's own search.
- The SDRAM finishes its 200 us power-up wait, the trace is started and the
  receive clocks are seen good.
- Each port receives 6 IPv4 frames of 64 to 128 bytes (TCP with and without
  options, UDP, ICMP and protocol 47), a frame with a bad FCS, an ARP frame
  and a last UDP frame, at line rate.
- The differences of the packet-port counters must equal the frames sent of
  each kind.
- The trace is stopped and read back from the SDRAM. Every port's records
  must equal the model's, with none missing, repeated or added, and no drop.
- The 16 counter elements are read by host lookups, followed by a fetch-add
  on one of them and its read-back.
- With the ports idle, the window is armed to trigger on an and from port 4,
  and 12 host calls follow: and, xor and fetch-xor (twice) on counter
  elements, or, fetch-and and exchange on a flow entry, fetch-or on
  a missing flow key, exchange on the LPM map and fetch-and past the end of
  the counter array, with two lookups among them. Each answer must equal the
  model. ``WINDOW_STATUS`` must show armed and triggered with ``FILL`` at 12,
  and each of the 12 rows from ``TRIGGER_ROW`` on must hold its call's result
  on lane 0 (port, op, map, status, key digest and value as the model gives
  them, the digest left out for a bad call), lanes 1 to 3 not valid, and a
  stamp that steps.

- Between a ``SNAPSHOT`` at the end of set-up and one after the counter
  array, ``ENGINE_RESETS`` reads 1 in both, ``CYCLE`` advances, each packet
  port's ``PORT_ACCEPTED`` equals its ``CALLS_ISSUED`` and port 4's equals
  the host calls sent in between.
- ``BUILD_ID`` equals the literal of ``build/gen/build_id_pkg.sv``,
  ``MDIO_STATUS`` reads 0, and three management frames follow through the PHY
  register models (a read of register 2 of PHY 0, a write of register 4 of
  PHY 3 and its read-back), each seen whole by the model with the right data.

The run fails on any mismatch, a host link fault, an FT232H, SDRAM or PHY
register model error, or the SDRAM's CKE falling after the controller left
reset. It prints
``PASS netlist-smoke`` or ``FAIL netlist-smoke: <reason>``, and the make
target fails when the line is missing or the program ends with an error.

``make netlist-smoke-rtl`` runs the same bench on the RTL built with
``FPGA_MACROS`` and the same cell models, so a failure of the netlist alone
points at synthesis or at a model of an inferred cell, and a failure of both
at the bench.

Cell models
~~~~~~~~~~~

The logic cells come from Yosys's own library, read where it is installed
(``yosys-config --datdir``, ``ecp5/cells_sim.v`` with its includes, and
``simcells.v`` for ``$_TBUF_``). Verilator reads both as libraries, so a
model written for the testbench takes the place of a library cell of the same
name.

.. list-table::
   :header-rows: 1

   * - Cell
     - Model
   * - ``LUT4``, ``PFUMX``, ``L6MUX21``, ``CCU2C``, ``TRELLIS_FF``,
       ``TRELLIS_DPR16X4``
     - Yosys library
   * - ``$_TBUF_`` (USB data pins)
     - Yosys ``simcells.v``
   * - ``DP16KD``, ``PDPW16KD``
     - written for the testbench, ``tb/netlist/ecp5_ram_sim.sv``
   * - ``EHXPLLL``, ``IDDRX1F``, ``ODDRX1F``
     - written for the testbench, ``tb/netlist/ecp5_clock_io_sim.sv``
   * - ``TRELLIS_IO`` (SDRAM data and MDIO pads)
     - written for the testbench, ``tb/netlist/ecp5_clock_io_sim.sv``
   * - ``DELAYG`` (RGMII receive and FT232H inputs), passed through with no
       delay
     - written for the testbench, ``tb/netlist/ecp5_clock_io_sim.sv``

- The block RAM models of the engine testbench (``tb/engine/ecp5_ebr_sim.sv``)
  do not fit the netlist. Synthesis infers block RAMs for the clock-crossing
  FIFOs in widths 9 and 36 and with ``RESETMODE`` ``ASYNC``, and every
  instance carries the full parameter list of the library's declaration, pin
  multiplexers and ``INITVAL`` included. The new models cover widths 9, 18 and
  36 of ``DP16KD`` and 512 x 36 of ``PDPW16KD``. A pin multiplexer other than
  its own pin or a non-zero ``INITVAL`` stops the run. The 36-bit ``DP16KD``
  form is taken as synthesis connects it: port A writes with byte enables on
  address bits 3 to 0, port B reads, and the word is ``DIB`` above ``DIA``.
- ``EHXPLLL`` computes each output from the divider parameters and places it
  by its coarse and fine phase relative to ``CLKOP``, as the feedback path
  does. With the parameters of ``pll_main`` it gives 125 MHz on ``CLKOP``,
  100 MHz on ``CLKOS``, 50 MHz on ``CLKOS2`` and 100 MHz on ``CLKOS3`` lagging
  by 23 steps of 250 ps (5.75 ns). Like the behavioural PLL of the RTL, it
  follows the measured oscillator period and locks after 16 oscillator edges.
- ``IDDRX1F`` and ``ODDRX1F`` follow the edge order of the RTL's own
  non-macro branches in ``rgmii_rx`` and ``rgmii_tx``.
- The library's ``TRELLIS_IO`` tests ``T`` against ``z``, which Verilator
  cannot compile, so a plain tristate buffer replaces it.

Board at the pins
~~~~~~~~~~~~~~~~~

The RTL harness takes three things from inside ``top`` that the netlist
harness derives from the pins instead.

- The SDRAM model runs on the ``sdram_clk`` pin, which lags the controller
  clock by 5.75 ns, so it sees each command in the cycle that sent it rather
  than one edge later. Its read data and drive are delayed by 9.25 ns, to the
  middle of the following controller cycle, which puts every read beat on the
  same controller edge as in the RTL run.
- The controller's drive of DQ (and the FPGA's drive of the USB data pins)
  is seen as the pin not being ``z`` while the far side is off the bus.
- The pads hold CKE low exactly while the controller is in reset and for one
  cycle after, so CKE stands for the controller reset at the model, and a
  CKE fall after the first rise fails the run.

Neither the engine's ``ready`` nor the domain resets are visible at the pins.
The test polls ``ENGINE_STATUS`` over the host link, and its senders never
wait for a receive reset.

Results
~~~~~~~

The netlist was synthesized from commit ``7120ebf``. ``make netlist-tb``
builds the bench in 21 min of wall time on three jobs (Verilator peaks at
4.0 GB), and one run then takes 35 to 45 s for about 350 us of simulated
time. The RTL build of ``make netlist-smoke-rtl`` takes 1.6 min and its run
6 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make netlist-smoke-rtl``
     - pass. 87 host calls and 84 trace records equal to the model, no SDRAM
       model error
   * - ``make netlist-smoke`` on the netlist of ``make synth``
     - fail. Ports 0 to 2 stop getting results. The engine answers 37 of the
       84 packet calls expected, and port 0 issues only 17 of its 21. The
       SDRAM model flags 528 commands and write beats while CKE is low
   * - the same run on a netlist synthesized from a copy of the RTL with the
       two lines of the findings below rewritten
     - pass. 87 host calls and 84 trace records equal to the model, no SDRAM
       model error
   * - ``make netlist-smoke`` on the netlist of ``make synth`` at commit
       d002551, run by ``make full`` in a clean clone
     - pass. 354.8 us simulated in 43.9 s, 87 host calls and 84 trace
       records equal to the model, 153 engine results, 252 SDRAM words
       written, 256 read and 27 refreshes
   * - ``make netlist-smoke-rtl`` at ``d2829fd`` with the new-code step,
       before the bank ALU
     - fail. ``new code host call 0 and map 1: status 5 value 0, model 0 0``,
       the bad call of the RTL against the model's ok
   * - ``make netlist-smoke`` on the netlist of ``make synth`` at
       ``a19be9a``, the first commit with the bank ALU
     - pass. 404.8 us simulated in 25.3 s, 99 host calls, 84 trace records
       and 12 window rows equal to the model, 153 engine results, 252 SDRAM
       words written, 256 read and 34 refreshes. The bench built in 13 min
       34 s on two cores (Verilator peaks at 4.7 GB)
   * - ``make netlist-smoke`` on the netlist of ``make synth`` at
       ``8523808``, the first commit with the management master, the event
       counters and the bench kit reads
     - pass. 553.0 us simulated in 31.1 s, 99 host calls, 84 trace records
       and 12 window rows equal to the model, ``BUILD_ID`` 0x8FF56E16 as in
       the package, the counter snapshot as stated and 3 management frames
       seen whole by the PHY models. The bench built in 15 min 35 s on two
       jobs
   * - the same at ``297bea5``
     - pass with the same figures, ``BUILD_ID`` 0x5523AE88, 553.0 us in
       32.7 s, built in 16 min 0 s

The copy's netlist was written straight after ``synth_ecp5`` rather than
through the JSON file. The RTL constructs of the findings below were removed
at commit bcec14d (``runs/third_pnr.md``), so the netlist of ``make synth``
passes at d002551 (last row). The engine-level runs quoted below were
made by hand and are not kept as a make target.

Findings
~~~~~~~~

Both mismatches come from the way Yosys ``read_slang`` reads two RTL
constructs. Neither shows in any RTL simulation.

- ``request_crossbar.sv`` line 56 reads ``request[2'(g - k)]`` with the loop
  constants ``g`` and ``k``. Where ``g - k`` is negative (6 of the 12 terms
  of each pair's pick), ``read_slang`` takes the select as out of range and
  gives ``1'hx``, although the comparison ``2'(g - k) == last`` on the line
  before is read correctly. Synthesis is then free to give those terms any
  value, the round robin can pick two pipelines or none, and calls taken at a
  request port never reach a bank. The engine testbench run on a netlist of
  ``map_engine`` alone fails ``regs``, ``uniform``, ``array``, ``lpm`` and
  ``packet_priority`` with calls "never accepted by a bank". The output of
  ``read_slang`` and ``proc`` alone fails the same way. It passes, with the
  RTL's cycle counts, when ``request_crossbar`` alone is taken from the RTL,
  and when the index is written ``(g - k + 4) % 4``. Run side by side with
  the RTL crossbar in Icarus on random inputs, the ``read_slang`` crossbar
  differs in 1,996 of 2,000 cycles, the first time with a pick of ``000x``
  where the RTL gives ``0001`` (request ``0001``, last ``01``).
- ``sdram_ctrl.sv`` assigns ``sdram_cke`` in the reset branch only, which
  makes it a flop that holds 1 after the reset. ``read_slang`` replaces it by
  ``1'hx`` (``read_verilog`` keeps the flop), so the D input of the CKE pad
  flop ``cke_reg`` is ``1'hx`` in the netlist. In the run CKE stays low after
  the reset. On the device it takes whatever value the unconnected input
  gives, and the SDRAM would see its clock disabled if that is 0.

A search of the RTL for other constant-cast selects found one more,
``queue_count[2'(last_port + k)]`` in ``trace_store.sv``. Its index is not a
constant, and ``read_slang`` reads it correctly (2,000 random vectors
against the RTL in Icarus). In the output of ``read_slang`` and ``proc`` for
the whole design, ``sdram_cke`` is the only net set to a constant ``x``, and
the 24 terms ``&& 1'hx`` are all in the crossbar's pick (four pairs, six terms
each). The 5,000 or so multiplexers with an ``x`` input that ``proc`` makes
for unassigned cases and out-of-range selects were not examined one by one.

Simulator choice
~~~~~~~~~~~~~~~~

Icarus Verilog 13 took 36 min to compile the netlist with the same cell
models, and then 3 min 15 s, loading included, for 20 us with idle pins. The
smoke run's 345 us would take close to an hour on top of the compile.
Verilator with ``--timing`` (for the PLL model and the SDRAM read delay)
builds in 21 min and runs in under a minute, so the target uses Verilator.

Seen to fail
~~~~~~~~~~~~

The test was run once on a copy of the passing netlist above (the RTL copy
with the two lines rewritten) under ``build/netlist_tb/plant/``, with one
LUT's ``INIT`` changed from ``16'hf000`` to ``16'hf010``. The LUT gives bit 3
of the frame length in the receive MAC of port 1, and the change sets that
bit while the length counts. The run was made with ``make netlist-smoke
NETLIST_TB=build/netlist_tb/plant``.

.. code-block:: text

   FAIL netlist-smoke: port 1: 21 records, expected 21, first difference at 13
   (frame 4 counter status 0 value 7a1f8 against frame 4 counter status 0
   value 7a188)
     counter array host call 4 lookup map 1: status 0 value 61b88, model 0 61b00

The packet-port counters still matched, because the frames stayed good and
only their lengths changed. The counter fetch-adds of port 1 and the element
read back caught it.

The bench kit reads were seen to fail by running the passing bench of
``8523808`` from a directory whose ``build/gen/build_id_pkg.sv`` holds
0x8FF56E17, which stops it at ``FAIL netlist-smoke: BUILD_ID 8ff56e16,
package 8ff56e17``. The counter and management checks on the netlist share
their code with the RTL tests, whose planted faults are listed with those
tests, but were not run on a planted netlist.

Not checked
~~~~~~~~~~~

- Timing. The cells carry no delays, nothing is back-annotated, and the
  netlist is not the routed one, so the run says nothing about setup, hold,
  the clock-domain crossings or the I/O budget.
- Unknown values. Verilator is two-state, block RAM and distributed RAM start
  at zero, and the flip-flops start at their set or reset value.
- A clash on the USB data pins while ``OE#`` is low, and on DQ while the
  SDRAM drives, cannot be seen in a two-state run.
- The transmit pins, ``SIWU#``, the trace window under
  traffic (only rows of single host calls are read), the sequencers in
  generate mode, and every reset other than the button.
- The block RAM, PLL and DDR models are written for the testbench from our
  reading of the documentation and of the netlist's connections. A fault
  shared by a model and the synthesis mapping would pass, and a fault of a
  model alone would show as a netlist mismatch.
- One seed and one short run. The 36-bit and 9-bit block RAMs of the
  crossing FIFOs are exercised only at the depths this traffic reaches.
