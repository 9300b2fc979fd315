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
(``tb/top/xcheck_tb.sv``) looks for unknown control values after reset.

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
  ``tb/models/ft232h_model.sv`` and flags the same five errors, but its clock
  is one of the drifting sources above. The SystemVerilog model makes its own
  fixed-period clock, so the Verilator run cannot use it. The Icarus run does.
- ``tb/models/sdram_model.sv`` sits in the harness on the controller clock,
  with a 256K-word store so that the long runs do not alias.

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
- The packet-port counters (good frames, calls, bad FCS, runts, oversize,
  non-IPv4, RX errors, bridge full, partial frames, clock losses) are read
  before and after the traffic, and their differences must equal the frames
  sent of each kind.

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
handshake low, so the engine keeps the result in its reorder buffer. That is
the only way the testbench alters the design. ``host_port_rule`` holds the
results for 20 us, and ``host_late_result`` past the result timeout, because
no traffic the host can send keeps a result back for 65,536 cycles.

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
       ``ready``, the counter array matches exactly the frames from one bridge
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
       model. Three prefixes (two new nodes) are then added to the trie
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
   * - ``top-xcheck`` (Icarus)
     - from reset, with three UDP frames on each port and an echo on the host
       link. No pin output, no request port valid or ready, no bus select or
       acknowledge and no reset is unknown once checking starts (2 us after
       ``ready``), and port 0 counts its three frames
     -

``make top-test`` runs the CI set and ``make top-full`` the same tests at
greater lengths (400 frames a port, 2,000 at minimum size, 20,000 sequencer
calls). ``make top-xcheck`` compiles and runs the Icarus bench. Outputs are in
``build/top_tb/``.

Power-up in simulation
~~~~~~~~~~~~~~~~~~~~~~

Flops start at zero in the Verilator run. The behavioural PLL holds the
device reset low from time zero, so no async reset sees an edge, and the
engine would leave reset with its clear never started. The testbench
therefore lets the PLL lock for 2 us and then presses the reset button for
1 us, which resets every domain by an edge. Before that press the flops hold
zero rather than their reset values, so the SDRAM model receives its clock
only from the press on. Icarus starts from unknown values, where the reset
asserted at time zero is an edge, so the four-state run needs no such step.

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
       bridge peaked at 16 outstanding, 84 packet LPM lookups hit a route
   * - ``host_late_result``
     - reason 7 after 83.2 us outside host mode, and after 1,312 us and
       2,623 us for the two held calls
   * - ``top-xcheck``
     - no unknown value

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each was run once on a copy of the RTL under ``build/top_tb/plant/`` (the
last six under ``build/plant/``) with one fault planted.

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

Contract notes
~~~~~~~~~~~~~~

- After a transmit-domain reset the test-frame generator stays stopped until
  the host writes ``TX_CONTROL`` again, because the settings reach the
  transmit side only with that write. We read "restart from their registers"
  in the clock and reset plan in this sense, and ``reset_tx`` checks it.
- ``LOSS_COUNT`` of the shell status block counts the lost flag that every
  receive clock shows after the button reset, while ``CLOCK_LOSSES`` of the
  packet port counts only later rising edges. Both follow their own tables,
  so the tests compare differences taken after set-up.
- A write that pulses the engine or USB domain may get no response. The
  tests send it without waiting and resynchronize as the host protocol
  describes.

Limits
~~~~~~

- The transmit pins are counted, not decoded, so the test frames' FCS and
  stepping field are not checked at the top level.
- The trace window is not read. Packet results are checked through the SDRAM
  store only.
- The engine's accept and commit events are left unconnected in ``top``, so
  the top-level run does not replay commits. This is exact here because no
  two ports write one map entry.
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

The run fails on any mismatch, a host link fault, an FT232H or SDRAM model
error, or the SDRAM's CKE falling after the controller left reset. It prints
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

The copy's netlist was written straight after ``synth_ecp5`` rather than
through the JSON file. The run on the netlist of ``make synth`` stays failing
until the findings below are resolved. The engine-level runs quoted below were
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

Not checked
~~~~~~~~~~~

- Timing. The cells carry no delays, nothing is back-annotated, and the
  netlist is not the routed one, so the run says nothing about setup, hold,
  the clock-domain crossings or the I/O budget.
- Unknown values. Verilator is two-state, block RAM and distributed RAM start
  at zero, and the flip-flops start at their set or reset value.
- A clash on the USB data pins while ``OE#`` is low, and on DQ while the
  SDRAM drives, cannot be seen in a two-state run.
- The transmit pins, the MDIO pins, ``SIWU#``, the trace window, the
  sequencers in generate mode, and every reset other than the button.
- The block RAM, PLL and DDR models are written for the testbench from our
  reading of the documentation and of the netlist's connections. A fault
  shared by a model and the synthesis mapping would pass, and a fault of a
  model alone would show as a netlist mismatch.
- One seed and one short run. The 36-bit and 9-bit block RAMs of the
  crossing FIFOs are exercised only at the depths this traffic reaches.
