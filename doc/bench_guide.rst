Bench guide
===========

The bench program ``mapbench`` brings a board up, loads its maps, runs
traffic and the sequencers, reads the trace store back and checks what the
engine did against the reference model. It is built with ``make host``
into ``build/host/mapbench`` and linked with the model library
(``build/model/libmapmodel.a``).

The program has three layers:

- A byte transport. ``--device`` drives the FT232H in 245 synchronous FIFO
  mode through libftdi1, and ``--sim PATH`` connects to the simulation
  server of the whole top level over a UNIX-domain stream socket, which
  carries the raw FT232H bytes both ways and nothing else.
- The device layer, which frames commands and responses as the host
  protocol page of ``interface.rst`` states, keeps the register offsets in
  one header (``host/registers.h``) and runs register access, host calls on
  request port 4, trace and window readout and MDIO through the status
  block.
- The commands below.

The FT232H transport cannot be run here and has never been run. No board
or FT232H is attached to the machines the project runs on, so ``--device``
has only been compiled, and on such a machine it ends with ``error: no
device: cannot open the FT232H: device not found`` (status 3). Everything
else in this guide was run through the simulation server (*Runs* below).

Bring-up on the simulation server
---------------------------------

The simulation server is the top-level testbench binary. It runs the whole
image with the FT232H, PHY, MDIO and SDRAM models and carries the program's
bytes to the FT232H model. We build both and start the server in a
terminal of its own::

   make host top-tb
   build/top_tb/obj/Vtop_harness serve --socket /tmp/bench/link --control /tmp/bench/control

The folder of the sockets must exist. ``make top-tb`` took about two
minutes here on three cores. It also builds
``build/top_tb/small/obj/Vtop_harness``, an image with a trace store of
1,365 records (*trace*). The server prints one line once the image is out
of reset::

   serve: image out of reset at 3.0 us, listening on /tmp/bench/link

.. list-table:: Server options
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--socket LINK``
     - socket that ``mapbench --sim LINK`` connects to (required)
   * - ``--control CONTROL``
     - socket for the control commands below
   * - ``--pcap-in P=FILE``
     - frames that ``play`` sends into the receive side of port ``P``
   * - ``--pcap-out P=FILE``
     - pcap file that takes every frame leaving the transmit pins of port ``P``
   * - ``--usb-stall N``
     - the FT232H model stalls N percent of its bus cycles

The image time moves only while a program is connected, frames are
queued or a control command waits, so nothing happens in the image between
two commands. The simulation runs at about 150 to 250 us of image time a
second of wall time. The server serves one program at a time. A second
program connects, gets no response and ends with ``error: timeout: no
response within ... (resynchronization failed)`` (status 4) after three
time-outs, six minutes with the default, so we run the commands one after
the other. The examples call the program as ``mapbench``, with
``build/host`` on the ``PATH``.

Control commands are lines of text on the control socket, each answered by
one line. The server takes one control client at a time and reads no
further line while ``wait-sent`` or ``run`` waits. The end-to-end runs
(``tests/host/e2e.py``) keep their own control connection, and by hand a
line can be sent with Python::

   python3 -c 'import socket, sys; s = socket.socket(socket.AF_UNIX); s.connect(sys.argv[1]); s.sendall(sys.argv[2].encode() + b"\n"); print(s.recv(4096).decode(), end="")' /tmp/bench/control play

.. list-table:: Control commands
   :header-rows: 1

   * - Command
     - Action and answer
   * - ``play [GAP]``
     - queues every frame of the ``--pcap-in`` files with ``GAP`` bytes of
       inter-frame gap (default 12) and answers ``ok``. The pcap time stamps
       are not used
   * - ``wait-sent``
     - answers ``sent S/L S/L S/L S/L`` (frames sent and frames lost on the
       wire for each port) once every port's queue is empty
   * - ``run US``
     - answers ``ok`` after ``US`` microseconds of image time
   * - ``clock-loss PORT FRAME BYTE US``
     - stops the receive clock of ``PORT`` at byte ``BYTE`` of frame
       ``FRAME`` (counted from 0) for ``US`` microseconds. The frames that
       the wire carries meanwhile are lost. Answers ``ok``, or ``error
       clock-loss PORT FRAME BYTE MICROSECONDS``
   * - ``usb-pulse BYTES``
     - resets the USB domain for 2 us once ``BYTES`` more bytes have gone to
       the program, and answers ``ok``
   * - ``time``
     - ``time N ns``
   * - ``stats``
     - frames sent, lost, transmitted and looped of each port, MDIO and
       SDRAM model errors, SDRAM reads of unknown words and rule faults, on
       one line
   * - ``quit``
     - answers ``ok``, ends the server and prints the frame and byte counts.
       The server's exit status is 1 when a rule fault, an SDRAM model error
       or a read of an overwritten SDRAM word was seen

An unknown command is answered with ``error unknown command NAME``. A bad
option ends the server at once with status 2 and one of ``serve: --pcap-in
P=FILE: reason``, ``serve: --pcap-out P=FILE: cannot write``, ``serve:
unknown option NAME`` and ``serve: cannot listen on the link socket`` (or
``control socket``).

The first session is ``info`` (*info* below). Right after the server starts,
it may still show the reset in progress::

   engine_ready 0
   reset_state 0xF0
   clock_lost 1 1 1 1

The receive domains are released 20 us after their clocks run steadily and
the banks take a while to clear, so we repeat ``info`` until it shows
``engine_ready 1``, ``reset_state 0x00`` and ``clock_lost 0 0 0 0``.
``loss_count`` then reads 1 on every port. The lost flag of every receive
clock is set out of the device reset, and the status block's edge detector
starts from 0, so ``LOSS_COUNT`` counts that flag once. The crossings page's
remark that the first release is not counted holds only for the clock
monitor's own count, which the top leaves unconnected. A loss during a run
therefore shows as 2 or more. After that ``selftest`` (20 s with the
defaults) shows that bytes, registers, maps, loopback and trace work
together.

A run with our own traffic follows the same steps every time. The map file
is loaded with ``--reset`` so that ``check`` can start from it, the trace is
started, the frames are played and the results are read and checked::

   mapbench --sim /tmp/bench/link load bench.map --reset
   mapbench --sim /tmp/bench/link trace start
   (control) play
   (control) wait-sent
   mapbench --sim /tmp/bench/link trace stop
   mapbench --sim /tmp/bench/link trace read run.trace --text run.txt
   mapbench --sim /tmp/bench/link counters --entries bench.map --out readback.txt
   mapbench check --map bench.map --trace run.trace --pcap 0=in0.pcap --pcap 1=in1.pcap \
            --pcap 2=in2.pcap --pcap 3=in3.pcap --readback readback.txt

The server must have been started with the ``--pcap-in`` files, since
frames cannot be added later. ``wait-sent`` answers when the last frame has
left the wire, and ``trace stop`` then waits until the last records are
stored.

Map file
--------

A map file is text with one item a line. A ``#`` starts a comment that runs
to the end of the line, and blank lines are ignored. Fields are separated by
spaces or tabs. Numbers are decimal, or hexadecimal with ``0x``. Addresses
are dotted IPv4 (``10.1.2.3``). A keyword may appear in any order after the
map id on a ``map`` line, but every keyword of the type is required.

.. list-table:: Map file lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``map ID hash key BYTES size S base B``
     - hash map ``ID`` (0 to 15), key length 1 to 16 bytes, 2^S buckets a
       bank (S 0 to 8), region from word B (multiple of 4)
   * - ``map ID array size S base B``
     - array map of 2^(S + 4) elements (S 0 to 10), region from word B
   * - ``map ID lpm walker W base B nodes N via A``
     - LPM map on walker W (0 bank 0, 1 bank 4), N trie nodes (1 to 32) from
       word B (multiple of 32). Its trie words are written through array map
       ``A``, whose region must cover words B to B + 32 N - 1
   * - ``port P flow F counter C lpm L``
     - map ids of packet port P (``FLOW_MAP``, ``COUNTER_MAP``, ``LPM_MAP``)
   * - ``flow ID SRC DST SPORT DPORT PROTO VALUE``
     - entry of hash map ``ID`` for one five-tuple. ``PROTO`` is ``tcp``,
       ``udp``, ``icmp`` or a number. The ports must be 0 for a protocol
       other than TCP and UDP, because the frame parser sets them to zero
   * - ``counter ID INDEX VALUE``
     - element ``INDEX`` of array map ``ID``, or the entry of hash map ``ID``
       whose key holds ``INDEX`` in bits 31:0
   * - ``route ID PREFIX/LENGTH ROUTE``
     - route 1 to 32,767 of LPM map ``ID`` for the prefix

The flow key is the key of the packet path's flow lookup: source address
in bytes 0 to 3 and destination address in bytes 4 to 7 (first octet
first), source and destination port in bytes 8 to 11 (high byte first) and
the protocol in byte 12. A hash map for flows therefore has a key length of
13. The packet path's counter call uses ``4 * PORT + class`` as the index
(class 0 TCP, 1 UDP, 2 ICMP, 3 other), and its frame length with FCS as
the operand.

The routes of an LPM map are built into trie words with the model's
``TrieBuilder``, and every lane of the map's N nodes is written, so words
left by an earlier load are overwritten. Nodes 1 to N - 1 are written first,
and the root only after every earlier write has returned, as the interface
requires for a new link.

Example::

   map 0 hash key 13 size 6 base 0       # words 0 to 255
   map 1 array size 0 base 256           # 16 counters
   map 2 lpm walker 0 base 512 nodes 4 via 3
   map 3 array size 7 base 512           # covers words 512 to 639
   port 0 flow 0 counter 1 lpm 2
   flow 0 10.0.0.1 10.0.0.2 1024 80 tcp 0x55
   counter 1 1 1000
   route 2 10.1.0.0/16 7

The parser also runs every entry through the model, so a full bucket, a
trie that needs more nodes than given, overlapping regions (other than an
array map over an LPM map) and an index past an array's end are refused
with the line that caused them. The messages are listed under *Error
messages*.

A region is counted in bank words, 1,024 a bank, and wraps at the end of
the bank. A hash map of size S takes 4 x 2^S words, an array map 2^S words
and an LPM map 32 words a node, so an array map that carries the trie
words of N nodes needs a size of at least log2(32 N). How many nodes a set
of routes needs is known only from the builder, so we start with a few
spare nodes and let ``load --dry-run`` tell. Three routes of lengths 0, 16
and 24 needed more than two nodes, and four fitted.

A counter in a hash map has its index in key bytes 0 to 3. The key is cut to
the map's key length, so a hash map for counters should have a key length
of at least 4. With a shorter key an index above the key's range is taken
silently as the index with its upper bytes cleared, and only a second
entry that then lands on the same key is refused.

Record text
-----------

``trace decode`` and ``trace read --text`` write one line a record. A trace
file holds the records as the store keeps them: 12 bytes a record, words
``3i`` to ``3i + 2`` little-endian, word ``3i`` holding record bits 31:0.
The first field of a line is the record's position in the file, counted from
0.

.. list-table:: Record lines
   :header-rows: 1

   * - Kind
     - Line
   * - call record
     - ``N port P kind K frame F stamp S status T value 0xV``
   * - marker
     - ``N port P marker stamp S dropped D causes C high 0xH frame F``

``K`` is ``flow``, ``counter`` or ``lpm``. ``T`` is the status name
(``ok``, ``not_found``, ``exists``, ``bucket_full``, ``cmp_failed``,
``bad_call``, or ``status_6`` and ``status_7``). ``V`` is 16 hexadecimal
digits in lower case. ``F`` and ``S`` are decimal. ``C`` lists ``fifo``, ``store_full``
and ``clock_loss`` joined by commas, or ``none``. ``H`` is record bits 63:32
in 8 hexadecimal digits, and the marker's ``frame`` field is bits 79:71.
Both are zero in a correct marker and are printed so that a wrong one
shows. Example::

   0 port 1 kind flow frame 37 stamp 4711 status ok value 0x0000000000000055
   1 port 1 kind counter frame 37 stamp 4713 status ok value 0x00000000000003e8
   2 port 1 kind lpm frame 37 stamp 4730 status ok value 0x0000000000000007
   3 port 2 marker stamp 900 dropped 1234 causes fifo high 0x00000000 frame 0

Window rows are written by ``window read`` one valid lane a line::

   row R stamp S lane L port P op O map M status T digest 0xD value 0xV

``O`` is the operation name of the model (``lookup``, ``fetch_add``,
``lpm_lookup`` and so on), ``D`` four and ``V`` sixteen hexadecimal digits.
Rows are printed in capture order, from ``TRIGGER_ROW - PRETRIGGER``.

Pcap files
----------

``check`` and ``selftest`` read and write pcap files with the classic
header, little-endian, with the microsecond or the nanosecond magic and
link type 1. Each packet holds one frame from the destination address to
the FCS inclusive, so a frame with a bad FCS keeps it. Preamble and SFD are
not included. This is the convention of the simulation server.

Running the program
-------------------

::

   mapbench (--sim PATH | --device [--serial S] [--description D])
            [--timeout MS] [--retries N] [--checkout DIR]
            [--phy-address A,B,C,D] COMMAND [OPTIONS]

.. list-table:: Global options
   :header-rows: 1

   * - Option
     - Meaning
   * - ``--sim PATH``
     - connect to the simulation server's link socket at ``PATH``
   * - ``--device``
     - open the FT232H (vendor 0x0403, product 0x6014), the first one or the
       one with serial ``S`` or description ``D``
   * - ``--timeout MS``
     - wall-clock time allowed for each response. The default is 2,000 ms
       with ``--device`` and 120,000 ms with ``--sim``, because the
       simulation runs at about 150 to 200 us of image time a second
   * - ``--retries N``
     - repeats of a command whose response failed its check or timed out,
       after a resynchronization (default 2). Register reads and writes, echoes,
       lookups and the update calls of ``load`` (which write the same
       value again) are repeated. Other host calls, the writes that start
       something (``START``, ``STOP``, ``TABLE_DATA``, ``TX_CONTROL``,
       ``RESET_PULSE``) and trace reads are not, and a lost trace read sets
       the readout up again instead
   * - ``--checkout DIR``
     - checkout whose design files give the program's build identification
       (default: the checkout the program was built in)
   * - ``--phy-address A,B,C,D``
     - MDIO address of the PHY of each port. Without it the program
       searches addresses 0 to 31 of a port for the first that does not
       read 0xFFFF in register 2

Commands that need no board (``trace decode``, ``check`` and ``load
--dry-run``) need neither ``--sim`` nor ``--device``.

At the start of every session the program sends an echo, drops everything
up to the echo's response, reads the engine and shell ``ID`` registers and
fails when either differs. Before its first host call it requests host mode
(sequencer 0 ``CONTROL`` bit 8) and waits for ``STATUS`` bit 2.

Exit status
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Status
     - Cause
     - Message begins with
   * - 0
     - success
     -
   * - 1
     - a comparison failed (``check``, ``load`` read-back, ``selftest``,
       ``seq`` signatures, a ``perf`` interval flagged)
     - ``MISMATCH`` or ``FLAG`` on each line, then a summary
   * - 2
     - bad command line, input file or output file
     - ``error: usage:``, ``error: FILE:LINE:`` or ``error: FILE:``
   * - 3
     - no device (socket cannot be connected or was closed, FT232H not
       found)
     - ``error: no device:``
   * - 4
     - no response within the time-out, retries spent
     - ``error: timeout``
   * - 5
     - a response failed its check byte, retries spent
     - ``error: crc``
   * - 6
     - frame sync lost: bytes keep arriving with no valid response frame
       among them for the whole time-out
     - ``error: sync``
   * - 7
     - engine or shell ``ID`` differs from its constant
     - ``error: id``
   * - 8
     - the image answered with an error response (code ``0xE0``) or
       refused what was asked (reason 0)
     - ``error: device reason R:``

Every message that ends the program is written to standard error and
listed with its cause under *Error messages*.

Resynchronization
~~~~~~~~~~~~~~~~~

A response is taken from the first ``0x5A`` on, and every byte before it is
dropped. A frame whose check fails, or whose tag is not the one awaited, is
dropped and the search for ``0x5A`` begins again one byte after its sync
byte. After a time-out or a dropped frame the program sends an echo with a
fresh tag and waits for its response before it repeats anything, so a late
response of an earlier command never answers a later one.

Responses leave in command order, so the wait for a response ends at once
when a frame with a later tag arrives, or when a frame that carries the
awaited tag or a later one fails its check (an engine pulse closes a cut
response that way). A response cut short by a USB-domain pulse ends with
neither, because the bridge discards the rest. When no byte has arrived for
a twentieth of the time-out (at least 20 ms and at most 1 s, which is 150 to
200 us of image time in simulation), the program therefore sends an echo as
a probe, at most four for one response. The probe is answered after every
earlier command. If a whole frame with a good check then starts inside the
length that a partial frame's header promised, the partial frame is dropped
and the probe's response ends the wait as a later tag. A probe that was not
needed is answered after the awaited response and dropped like any stale
frame.

After any
resynchronization during a trace readout it writes ``READOUT_ADDRESS`` with
the word after the last word received and ``READOUT_LENGTH`` with the words
still missing, which empties the readout FIFO, and reads on. It also
requests host mode again before the next host call, because an engine pulse
returns sequencer 0 to generate mode.

Commands
--------

info
~~~~

``mapbench ... info`` prints one ``name value`` line each:

.. list-table::
   :header-rows: 1

   * - Line
     - Source
   * - ``engine_id 0x4D415045``
     - engine ``ID``
   * - ``shell_id 0x5348454C``
     - status ``ID``
   * - ``build_id 0xB program 0xP match`` (or ``differs``)
     - ``BUILD_ID`` and the digest of ``--checkout``. A difference prints a
       warning and does not change the exit status
   * - ``pll_locked 0|1``, ``engine_ready 0|1``
     - status ``STATUS`` bits 0 and 1
   * - ``reset_state 0xNN``
     - ``RESET_STATE``
   * - ``clock_lost p0 p1 p2 p3``
     - status ``STATUS`` bits 7:4
   * - ``loss_count p0 p1 p2 p3``
     - ``LOSS_COUNT[p]``
   * - ``link P up|down address A reg1 0xNNNN``
     - PHY register 1 bit 2 of each port, or ``link P reset`` while the PHY
       is held in reset (``PHY_CONTROL``)

On the simulation server, with the image built from this checkout, it
printed the following in 8 to 11 s, most of it the MDIO search for the PHY
addresses::

   engine_id 0x4D415045
   shell_id 0x5348454C
   build_id 0xC2167545 program 0xC2167545 match
   pll_locked 1
   engine_ready 1
   reset_state 0x00
   clock_lost 0 0 0 0
   loss_count 1 1 1 1
   link 0 up address 1 reg1 0x796D
   link 1 up address 3 reg1 0x796D
   link 2 up address 5 reg1 0x796D
   link 3 up address 7 reg1 0x796D

The build identification changes with every change of the design files.
When it differs, ``warning: the image was built from other design files
than DIR`` goes to standard error. A ``--checkout`` without the design
files ends the command after the two ID lines with status 2 (*Error
messages*).

The program's build identification follows *Build identification* in the
status register page: the SHA-256 digest of ``rtl/**/*.sv``,
``constraints/top.lpf`` and ``flow/synth.ys``, ``flow/synth.sh``,
``flow/pnr.sh``, ``flow/seed.txt`` and ``flow/floorplan.py`` in byte order
of their relative paths, each as path, zero byte, decimal length, zero byte
and content, and the first four bytes of the digest taken big-endian.

selftest
~~~~~~~~

``selftest [--echo N] [--frames N] [--frame-source ident|count] [--no-loopback] [--map FILE]
[--keep DIR]``

#. ``N`` echoes (default 64) with walking-one, walking-zero and counting
   patterns, each compared byte for byte.
#. Write and read-back of ``MATCH``, ``MASK``, ``PRETRIGGER`` and
   ``READOUT_ADDRESS`` of the trace block with ten patterns each, masked to
   their widths. The old values are restored.
#. Unless ``--no-loopback`` is given: the engine domain is pulsed, so the
   banks are cleared, the maps of ``--map`` (default the built-in set
   below) are loaded, PHY register 0 bit 14 is set on every
   port, the trace is started in stop mode with ``RX_CONTROL`` bit 0 set (clear
   with ``--frame-source count``, for an image without the source choice),
   and each port's transmitter sends ``--frames`` UDP frames (default 64)
   of 60 bytes with the UDP source port stepping from 1024 and the IPv4
   identification stepping from 0. Once every port's ``GOOD_FRAMES`` has
   stopped moving the trace is stopped and read, and the records are
   checked as ``check`` does, against frames that the program builds from
   the template. Loopback is cleared at the end. ``--keep DIR`` leaves the
   trace (``selftest.trace``), the pcap of each port
   (``selftest_portP.pcap``) and, without ``--map``, the built-in maps
   (``selftest.map``) there, so that ``check`` can be run on them.

The built-in maps are those of the example above, with one flow
for each of the first eight source ports of every port (value ``256 P +
k`` for source port ``1024 + k``), a zero counter for every port and class,
and the route ``10.0.0.0/8`` to 1. The output is::

   selftest: 64 echoes
   selftest: 4 registers with 10 patterns
   check: 4 ports, 256 frames passed, 256 paired, 0 not traced, 0 unpaired, 0 read-backs, 0 mismatches
   PASS selftest

A failed echo prints ``MISMATCH echo I pattern 0xP``, a failed register
``MISMATCH register 0xA wrote 0xW read 0xR``, and a loopback that pairs
fewer frames than were sent ``MISMATCH loopback paired N of M frames``,
each followed at the end by ``FAIL selftest`` and status 1.

``--frame-source`` is checked only when the loopback part starts, after the
banks have been cleared, the built-in maps loaded and every PHY set to
loopback. A misspelled value then ends the program with status 2 and
leaves the four PHYs in loopback, so we clear it with ``phy loopback P off``
on every port. The same holds for a self-test that is interrupted. With
``--no-loopback`` the value is not checked at all.

load
~~~~

``load FILE [--dry-run] [--reset] [--no-readback]``

The file is parsed and run through the model first. A bad line prints
``error: FILE:LINE: reason`` and the program ends with status 2 before it
opens the board. Otherwise it writes the descriptors, the port map
registers, the flows (update calls), the counters (update calls) and the
trie words (update calls through the ``via`` map), and then reads every one
of them back (register reads and lookups) and compares. ``--reset`` first
pulses the engine domain, so the banks are cleared, and waits for engine
ready. Without it, entries of earlier loads stay in the banks. ``--dry-run``
stops after the model. The output is one summary line, ending in
``read-back ok``, ``read-back FAILED`` or ``read-back skipped``::

   load: 4 maps, 1 ports, 1 flows, 1 counters, 1 routes in 256 trie lanes, read-back ok

With ``--dry-run`` it is::

   load: FILE parsed, 1 flows, 1 counters, 1 routes in 256 trie lanes, nothing written

An update that does not return ok prints ``MISMATCH LINE update status
NAME`` (``MISMATCH root update status NAME`` for the root node of a trie),
and a read-back difference ``MISMATCH LINE what expected 0xE read 0xR``,
where ``LINE`` is the map file line of the item (for trie words, the line of
the LPM map) and ``what`` is ``descriptor M``, ``port P map register``,
``flow``, ``counter`` or ``trie element E``, followed by ``status`` when the
lookup did not return ok. Either ends with status 1. Every descriptor is
written, so a map id that the file does not define is set to type none.

call
~~~~

``call OP MAP KEY [--operand X] [--compare X]``

One host call of any code 0 to 15. ``OP`` is a number or the model's name
(``lookup``, ``update``, ``insert``, ``replace``, ``delete``,
``fetch_add``, ``cmpxchg``, ``lpm_lookup``, ``fence``, ``and``, ``or``,
``xor``, ``fetch_and``, ``fetch_or``, ``fetch_xor``, ``exchange``).
``KEY`` is one of:

- ``index:N``, N in key bits 31:0
- ``ip:A.B.C.D``, the LPM key of that address
- ``flow:SRC,DST,SPORT,DPORT,PROTO``, the flow key
- ``hex:HH..``, up to 32 hexadecimal digits, key byte 0 first

The output is ``status NAME value 0xV`` with 16 hexadecimal digits. The
exit status is 0 whatever the call's status. A lookup or LPM lookup is
repeated after a lost response, and every other code is not. With the
example map file loaded, for instance::

   $ mapbench --sim /tmp/bench/link call lookup 0 flow:10.0.0.1,10.0.0.2,1024,80,tcp
   status ok value 0x0000000000000055
   $ mapbench --sim /tmp/bench/link call lpm_lookup 2 ip:10.1.9.9
   status ok value 0x0000000000000007
   $ mapbench --sim /tmp/bench/link call fetch_add 1 index:1 --operand 24
   status ok value 0x00000000000003e8

A call that the map cannot take answers ``bad_call``, for example a fence
on a map that is not an LPM map or an index past an array's end. Each call
takes about 0.1 s, most of it the session start.

seq
~~~

``seq [--sequencers LIST] [--entry OP:SELECT:FORM[:index]]... [--maps A,B,C,D]
[--seed N] [--key-space N] [--index-base N] [--hot-share N] [--hot-index N]
[--operand X] [--rate N] [--count N] [--duration MS] [--map FILE]``

``seq stop [--sequencers LIST]`` writes ``STOP`` to the listed
sequencers and prints ``seq: stop written to N sequencers``. Otherwise
``seq`` runs the listed sequencers (default
``1-11``, a list such as ``0,2-5``) with one setting for all,
except the seed, which is ``seed + i`` for sequencer ``i``. The mix is
given by ``--entry`` items, each an op, a map select (0 to 3), a key form
(``hash``, ``index``, ``address`` or ``zero``) and optionally ``index`` for
the operand from the index. The 64 table slots are dealt to the entries in
turn, so three entries give 22, 21 and 21 slots. ``--hot-share`` is out of
256. With ``--count 0`` the run is stopped after ``--duration`` ms of wall
time. Sequencer 0 may be listed, and it is returned to host mode after the
run. A sequencer that is still running when the command starts ends it with
status 8.

.. list-table:: Defaults
   :header-rows: 1

   * - Option
     - Default
   * - ``--maps``
     - ``0,0,0,0``
   * - ``--seed``
     - 1
   * - ``--key-space``
     - 8
   * - ``--index-base``, ``--hot-share``, ``--hot-index``
     - 0
   * - ``--operand``
     - 1
   * - ``--rate``
     - 256
   * - ``--count``
     - 1,000
   * - ``--duration``
     - 1,000 ms

After every listed sequencer is done the program reads ``ISSUED``,
``SIGNATURE``, ``RESULTS`` and ``ERRORS`` and compares each with
``run_sequencer`` for ``ISSUED`` calls on the model loaded from ``--map``
(empty maps without it). A sequencer passes when ``RESULTS`` equals
``ISSUED``, ``ERRORS`` is zero, the signature equals the model's and, for a
counted run, ``ISSUED`` equals ``--count``. One line a sequencer, ending in
``ok`` or ``MISMATCH`` (status 1)::

   seq 3 issued 1000 results 1000 errors 0x00000000 signature 0x1A2B3C4D model 0x1A2B3C4D ok

The model runs each sequencer alone from the loaded state, so the
signatures match only when no other port changes an entry that a
sequencer reads, and only when the banks hold what the map file gives
(``load --reset`` first, since earlier runs change entries). Runs that
share entries between sequencers, or run beside packet traffic on the same
entries, must be judged by ``ERRORS`` alone.

A run with ``--count 0`` holds the server while it waits out
``--duration``, so any other program waits for it (*Bring-up on the
simulation server*). When the program is killed during that wait, the
image time stands still and the sequencer is still running when the next
program connects. ``seq`` then ends with ``error: device reason 0:
sequencer I is running, stop it first`` (status 8), and ``seq stop --sequencers I`` ends the run. Note that a
program started in the background from a script ignores ``SIGINT``, so
``kill -INT`` leaves it holding the server until its duration is over.

trace
~~~~~

.. list-table::
   :header-rows: 1

   * - Form
     - Action
   * - ``trace start [--ring] [--frame-source ident|count]``
     - writes ``RX_CONTROL`` of every port (default ``ident``), clears the
       enable bit, waits until ``RECORD_COUNT`` stops moving, starts a
       run (``CONTROL`` enable from 0 to 1) and prints ``trace: started in
       stop mode, frame numbers from the IPv4 identification`` (or ``ring
       mode``, ``the good frame count``)
   * - ``trace stop``
     - clears the enable bit, waits until ``RECORD_COUNT`` stops moving and
       prints ``trace: stopped with N records``
   * - ``trace status``
     - ``control``, ``status``, ``record_count``, ``drop_count`` and
       ``write_pointer`` lines, one ``name value`` each
   * - ``trace read FILE [--text TEXT] [--first R] [--records N]
       [--store-records S]``
     - streams the valid records (all, or ``N`` from record ``R``) to
       ``FILE``, oldest first
   * - ``trace decode FILE [--out TEXT]``
     - writes the record lines of a trace file (to standard output by
       default)

A read takes the valid records from ``RECORD_COUNT`` and ``STATUS``
wrapped: the first ``RECORD_COUNT`` records before a wrap, and the newest
``S`` from word ``3 (RECORD_COUNT - S)`` modulo the store size after one.
``S`` is the store size in records, 5,592,405 on the full image. A store
made smaller for a test keeps only its own address bits of
``READOUT_ADDRESS``, so after a wrap the program writes 0xFFFFFF there and
takes the store size from the value read back (0xFFF, 1,365 records, on the
small-store image). ``--store-records S`` gives the size instead.
One readout is set up for the whole range and collected with trace reads of
16,383 words, two of them outstanding, and each word is written to the file
as it arrives, so at most two reads are held in memory. A read that returns
fewer valid words than asked for, and every resynchronization, sets the
readout up again from the next missing word. The run should be stopped
first, because in ring mode new records overwrite the oldest during the
read. A full store takes about 1,000 trace reads and at least 1.1 s of bus
time. Through the simulation server 36,000 words took 19 s, so a full
store would take about two and a half hours there. The output is
``trace: N records, W words, K readouts``. The text lines of ``--text`` are
numbered from 0 at record ``R``, as in the file, not by their place in the
store.

A wrapped ring store is read back as the newest records and nothing tells
the trace file apart from one that starts the run, so it is checked with
``check --wrapped``. The end-to-end run ``ring_store`` wraps the
small-store image and compares both forms of the read with the store word
for word.

Two faults once kept a wrapped small store from being read back. The
image's readout burst counter wrapped at 2^24 words rather than at the end
of a small store, so every word after the store's last address came from
SDRAM that the run had not written (the model's fill pattern ``0xbad0...``).
The program, without ``--store-records``, asked for 16,777,215 words from
the full-size start address. The image kept the low 12 bits of both, read
the same 4,095 words as with the option, and then left the program waiting
for the rest until it gave up with ``error: timeout`` (status 4) after
about 200 s.

window
~~~~~~

.. list-table::
   :header-rows: 1

   * - Form
     - Action
   * - ``window arm [--pretrigger N] [--match X] [--mask X]``
     - writes ``PRETRIGGER``, ``MATCH`` and ``MASK``, then arms
   * - ``window stop``
     - disarms (``WINDOW_CONTROL`` written with 0)
   * - ``window status``
     - ``WINDOW_STATUS``, ``TRIGGER_ROW``, ``WRITE_ROW``, ``FILL``
   * - ``window read [--out TEXT]``
     - the rows of the capture as row lines (see *Record text*)

``MATCH`` and ``MASK`` are in the layout of window record word 0, and a
mask of 0 triggers on the first result. ``window arm`` prints ``window:
armed`` and ``window stop`` prints ``window: disarmed``. ``window status``
prints ``window_status``, ``trigger_row``, ``write_row`` and ``fill``
lines, with the status bits 0 armed, 1 triggered and 2 done. ``window read``
takes the ``FILL`` rows written since arming, ending just before
``WRITE_ROW``. Once the window is done with ``FILL`` at 512 these are the
512 rows from ``TRIGGER_ROW - PRETRIGGER``. When the trigger came before
``PRETRIGGER`` rows had been written, ``FILL`` stays below 512 and the rows
left from an earlier capture, which the window keeps through a new arming,
are not read. Each row costs 14 register accesses, so 512 rows took 30 s
through the server.

counters
~~~~~~~~

``counters [--clear] [--entries MAPFILE [--out FILE]]``

Prints the ten receive counters of every port, ``RECORD_COUNT`` and
``DROP_COUNT`` of the trace, and ``LOSS_COUNT`` of each receive clock, one
``port P NAME VALUE`` or ``trace NAME VALUE`` line each. The names are
``good_frames``, ``calls_issued``, ``bad_fcs``, ``runts``, ``oversize``,
``non_ipv4``, ``rx_errors``, ``bridge_full``, ``partial_frames``,
``clock_losses``, ``record_count``, ``drop_count`` and ``loss_count``. ``--clear`` then
writes ``COUNTER_CLEAR`` of every port. With ``--entries`` it also looks up
the counter entries of the map file's port lines (index ``4 P + class``,
class 0 to 3, in each port's counter map) and prints them as map file
lines (``counter ID INDEX VALUE``), to ``FILE`` if given. ``check
--readback`` takes that file.

phy
~~~

.. list-table::
   :header-rows: 1

   * - Form
     - Action
   * - ``phy status``
     - ``phy P address A reg0 0xNNNN reg1 0xNNNN reg2 0xNNNN reg3 0xNNNN``
       for every port, or ``phy P reset``
   * - ``phy read PORT REG``
     - prints ``0xNNNN``
   * - ``phy write PORT REG VALUE``
     - writes and waits until ``busy`` clears
   * - ``phy loopback PORT on|off``
     - read-modify-write of register 0 bit 14, prints ``phy P reg0 0xNNNN``
   * - ``phy reset PORT on|off``
     - ``PHY_CONTROL`` bit 0 of the packet port

Each transfer polls ``MDIO_STATUS`` until ``busy`` clears. A refused command
(bit 1 or 2) prints ``error: device reason 0: MDIO command refused``
with its cause and ends with status 8. ``phy write`` and ``phy reset`` print
nothing. Without ``--phy-address`` every command searches for the port's
PHY first, so one read took about 2 s through the server and ``phy status``
took 7 to 11 s. A PHY held in reset cannot be searched for either, so ``phy
read`` of such a port ends with the refusal. The words of a ``phy`` command
are checked only after the session has started, so a wrong form still needs
``--sim`` or ``--device``.

perf
~~~~

``perf [--interval MS] [--save FILE] [--since FILE]``

Writes ``SNAPSHOT``, reads ``COUNT[0]`` to ``COUNT[91]``, waits
``--interval`` ms of wall time (default 1,000), takes a second snapshot and
prints the differences. Through the server the wall time is far longer
than the image time: ``--interval 500`` gave ``cycles 6550``. With
``--since`` the first snapshot is the one
saved in ``FILE`` by an earlier ``--save``, which holds the 128 counts as
``COUNT i VALUE`` lines.

.. list-table::
   :header-rows: 1

   * - Line
     - Figure
   * - ``cycles N``
     - difference of the 64-bit cycle count
   * - ``port P calls_per_cycle X waiting W``
     - ``PORT_ACCEPTED[p]`` and ``PORT_WAITING[p]`` over the cycles
   * - ``bank B accepted A parked K parks_per_call X waiting W``
     - ``BANK_ACCEPTED``, ``BANK_PARKED`` and ``BANK_WAITING``
   * - ``result P held H``
     - ``RESULT_HELD[p]``, cycles a ready result waited behind an older call
   * - ``walker W walks N node_reads R``
     - ``WALKS`` and ``NODE_READS``

The differences of the 32-bit counts are taken modulo 2^32. The program
prints ``FLAG interval of N cycles is 2^32 or more``, ``FLAG cycle count
went back from A to B (device reset between the snapshots)`` or ``FLAG
engine reset between the snapshots (ENGINE_RESETS a to b)`` and ends with
status 1 when any holds, since the differences are then not exact. A device
reset between the snapshots clears every counter. Once the cycle count has
passed its value at the first snapshot again, and with no engine reset
since, nothing in the counters shows it, and the differences are wrong
without a flag. Take the snapshots closer together than the time from a
device reset to the first snapshot to avoid this.

check
~~~~~

``check --map FILE --trace FILE --pcap P=FILE... [--frame-source
ident|count] [--count-base P=N]... [--readback FILE] [--stamp-slack N]
[--allow-not-traced] [--wrapped] [--strict]``

``check`` needs no board. Its model starts from the map file alone, so the
banks must have held nothing else when the traffic ran (``load --reset``).
It runs every frame of each port's pcap through
a model of the frame parser of the packet path specification and keeps the
frames that the receive side passes on: length 64 to 1,522 bytes with FCS,
good FCS, Ethernet II without a VLAN tag, ethertype 0x0800, version 4 and
IHL at least 5. The TCP and UDP ports are read when they lie within the
frame's bytes, the FCS included, since the parser does not know where a
frame ends until it has ended. For each it builds the three calls (flow lookup, counter
fetch-add, LPM lookup) from the port lines of the map file and predicts
the flow and LPM results with the model loaded from the map file.

Records are paired with frames by the frame number. With ``ident`` (the
default, ``RX_CONTROL`` bit 0 set) a frame's number is bits 8:0 of its IPv4
identification. With ``count`` it is the frame's position among the
port's passed frames plus a base, modulo 512. The base is ``--count-base``
for the port, or else the one found where the trace starts (below).

The three records of a frame come in the order flow, counter, LPM with one
frame number. The trace unit drops records, not frames, so a marker can cut
a frame. A frame just before a marker may lack its last records and a frame
just after one its first records. Such a frame is paired and compared on
the records it has, and a note names it as partly traced together with the
records that were not traced. A missing or misplaced record anywhere else
is an ``order`` mismatch. Between markers each frame is paired with the
next frame at or after the last paired one whose number matches.

Frames passed over are counted as not traced. Those that follow a marker of
the port (records dropped, or frames lost on the wire during a clock loss)
are accounted for by it. Any other span, including frames after the port's
last record with no marker behind it, is a ``not_traced`` mismatch, because
a correct image traces every passed frame unless the bridge was full. For a
run whose ``BRIDGE_FULL`` counts are not zero, ``--allow-not-traced``
reports such spans as notes instead.

Frame numbers repeat every 512 frames, so at the start of the trace and
after every marker ``check`` first finds its place in the pcap again. The
frame it expects there is:

- at a trace start without a marker, the first frame whose number fits,
  because the run is taken to have started before the traffic;
- after markers with only the FIFO and store-full causes, the frame that
  their dropped counts give. The counts are in records, so they also say
  whether the next record still belongs to the frame before the markers.

A trace that starts with a marker (an SDRAM-domain reset starts the store
again at word 0, in the middle of the traffic), a trace read from a wrapped
ring store (``--wrapped``, taken as starting after a marker of unknown
count), a clock-loss marker and a saturated count give no expected frame. The expected frame is taken when
the records of up to 512 frames from there agree with it: flow and LPM
results, counter status, and frame lengths that continue each counter
chain. The look goes on across later markers whose counts place the next
frame. Otherwise every frame further on whose number fits is tried the same
way, and a single fit is taken. When several fit, as with identical frames,
``check`` prints ``UNPAIRED port P frames A to B`` and checks no record of
the port until a later marker leads to a single fit, where the span ends,
or else to the end of the port's pcap. When none fits, the records are
compared with the expected frame, or without one with the frame of fewest
disagreements if there is only one such frame. Otherwise a ``fit`` mismatch
is printed and the span is left unpaired. A pairing that content did not
single out is thus compared only when some records fit no frame at all.

With ``count`` and an unknown base (no ``--count-base`` and a trace that
starts with a marker, or after a clock loss, which the count does not see)
every later frame is a candidate. Frames whose results repeat with a
period shorter than the look then leave the span unpaired.

The look is that long because the frames of a generator often differ only
in fields that no map entry matches. In the end-to-end traffic of port 1
the LPM results repeat every 7 frames and a flow entry matches 3 frames in
420, so frames 3,584 apart (7 times 512) can agree over 32 frames but not
over 512.

.. list-table:: What is compared
   :header-rows: 1

   * - Record
     - Rule
   * - flow
     - status and value exactly as the model's lookup
   * - LPM
     - status and value exactly as the model's LPM lookup
   * - counter
     - status as the model's fetch-add. The values of the fetch-adds of one
       entry, in record order of the port, must form a chain in which each
       value is the one before plus that frame's length with FCS. The
       first value is the map file's value unless a marker of the port came
       before it, in which case the chain starts again from the value read.
       Consecutive links of a chain must not have stamps that go back by
       more than ``--stamp-slack`` cycles (default 256, stamps compared
       modulo 2^16)
   * - read-back
     - the last value of each chain plus its frame length, compared with
       ``--readback`` only for ports without a marker and with every
       passed frame paired

Each difference prints ``MISMATCH port P frame I number F field NAME
expected X got Y``, where ``I`` is the frame's position in the port's pcap
from 0 (``-`` for an ``order`` mismatch) and ``NAME`` is
``flow.status``, ``flow.value``, ``counter.status``,
``counter.chain``, ``counter.stamp``, ``counter.readback``, ``lpm.status``,
``lpm.value``, ``order`` (records of a frame out of order or unpaired),
``extra`` (a record with no frame), ``fit`` (records after a marker that no
frame explains) or ``not_traced`` (the first frame of a span without
records, with the span's length). For ``extra`` and ``fit``, ``I`` is the
place the record takes, the first frame after the last paired one, and
``Y`` gives the record's index in the trace file and among the port's
records. The last line is::

   check: 4 ports, 256 frames passed, 256 paired, 0 not traced, 0 unpaired, 16 read-backs, 0 mismatches

Lines beginning ``note:`` report what was left out without counting as a
mismatch: a port with records but no pcap or no port line, a trace that ends
inside the records of a frame, a partly traced frame, a span not traced under
``--allow-not-traced``, and a counter entry whose read-back was not
compared. The exit status is 1 when there is a mismatch, and also for an
unpaired span with ``--strict``.

Error messages
--------------

Every message below is printed as ``error: MESSAGE`` on standard error and
ends the program with the status of its group. Upper-case words stand for
the values printed. A transport or device message can end in one of three
notes in parentheses: ``(command not repeated)`` when the command was one
that is not repeated, ``(resynchronization failed)`` when the echo after a
failure found no answer either, and ``(trace readout)`` when a trace
readout gave up after ``--retries`` plus 8 attempts.

.. list-table:: Command line (status 2)
   :header-rows: 1

   * - Message
     - Cause
   * - ``usage: no command``, ``usage: unknown command 'C'``
     - no command word, or one the program does not have. The usage text
       follows
   * - ``usage: unknown option O``
     - an option that the program or the command does not take
   * - ``usage: O needs a value``
     - an option given last without its value
   * - ``usage: WHAT 'T' is not a number from 0 to L``
     - a number that does not parse or is too large (``--timeout``,
       ``--retries``, ``PHY address``, ``map``, ``operation``, ``index``,
       ``port``, ``protocol``, ``register``, ``value``, ``list item``, ``map
       select``, ``count base`` and the numeric options)
   * - ``usage: give --sim PATH or --device``
     - a command that needs the image was given without either
   * - ``usage: give --sim or --device, not both``
     - both were given
   * - ``usage: --phy-address takes four addresses``
     - not exactly four addresses
   * - ``usage: info takes no arguments``
     - a word after ``info``
   * - ``usage: call OP MAP KEY [--operand X] [--compare X]``
     - ``call`` without exactly three words
   * - ``usage: load FILE [--dry-run] [--reset] [--no-readback]``
     - ``load`` without exactly one file
   * - ``usage: selftest [--echo N] [--frames N] [--frame-source
       ident|count] [--no-loopback] [--map FILE] [--keep DIR]``
     - a word after ``selftest``
   * - ``usage: seq [stop] [options]``
     - a word after ``seq`` other than ``stop``
   * - ``usage: trace start|stop|status|read FILE|decode FILE``
     - a missing or unknown ``trace`` form
   * - ``usage: trace decode FILE [--out TEXT]``
     - ``trace decode`` without exactly one file
   * - ``usage: window arm|stop|status|read``
     - a missing or unknown ``window`` form
   * - ``usage: counters [--clear] [--entries MAPFILE [--out FILE]]``
     - a word after ``counters``
   * - ``usage: phy status | read PORT REG | write PORT REG VALUE | loopback
       PORT on|off | reset PORT on|off``
     - a missing or unknown ``phy`` form (checked after the session starts)
   * - ``usage: perf [--interval MS] [--save FILE] [--since FILE]``
     - a word after ``perf``
   * - ``usage: check --map FILE --trace FILE --pcap P=FILE... [options]``
     - a word after ``check``, or a missing ``--map``, ``--trace`` or
       ``--pcap``
   * - ``usage: 'A' is not a dotted IPv4 address``
     - the address of an ``ip:`` key
   * - ``usage: flow key is flow:SRC,DST,SPORT,DPORT,PROTO``
     - a ``flow:`` key without five fields or with a bad address
   * - ``usage: hex key takes 2 to 32 hexadecimal digits, key byte 0 first``
     - an odd count, more than 32 digits or a non-hexadecimal character
   * - ``usage: key 'K' is not index:, ip:, flow: or hex:``
     - an unknown key form
   * - ``usage: seq needs at least one --entry OP:SELECT:FORM[:index]``
     - ``seq`` without ``--entry``
   * - ``usage: --entry OP:SELECT:FORM[:index], not 'E'``
     - an entry with the wrong number of fields
   * - ``usage: key form 'F' is not hash, index, address or zero``
     - an unknown key form in an entry
   * - ``usage: --maps takes four map ids``
     - not exactly four ids
   * - ``usage: empty list 'L'``
     - an empty ``--sequencers`` or ``--maps`` list
   * - ``usage: --frame-source is ident or count``
     - any other value (``selftest`` checks it late, see *selftest*)
   * - ``usage: --store-records must be at least 1``
     - ``--store-records 0``
   * - ``usage: --pcap P=FILE``, ``usage: --count-base P=N``
     - the ``=`` is missing

.. list-table:: Files (status 2)
   :header-rows: 1

   * - Message
     - Cause
   * - ``FILE:LINE: REASON``
     - a map file line, with one of the reasons in the next table
   * - ``FILE: cannot open``
     - a map, trace, pcap, read-back or ``--since`` file that cannot be read
   * - ``FILE: cannot open for writing``, ``FILE: write failed``
     - an output file (``--out``, ``--text``, ``--save``, ``trace read``,
       ``--keep``) that cannot be created or written. ``counters`` has
       already printed its figures then. ``perf --save`` opens its file
       before the measurement and stops there
   * - ``FILE: cannot write``
     - a pcap file of ``selftest --keep``
   * - ``FILE: shorter than a pcap header``, ``FILE: not a little-endian pcap
       file``, ``FILE: link type is not 1 (Ethernet)``
     - a pcap header that does not fit *Pcap files*
   * - ``FILE: frame I is cut short in the file``
     - a packet whose captured length differs from its length
   * - ``FILE: frame I too long``, ``FILE: frame I truncated``, ``FILE:
       truncated record header``
     - a packet over 65,535 bytes, or a file that ends inside a packet or
       its header
   * - ``FILE: length is not a multiple of 12 bytes``
     - a trace file that ends inside a record
   * - ``FILE:LINE: not counter MAP INDEX VALUE``
     - a line of the ``--readback`` file
   * - ``FILE:LINE: not COUNT i VALUE``
     - a line of the ``--since`` file
   * - ``DIR/rtl: REASON``, ``DIR/PATH: cannot open for the build
       identification``
     - a ``--checkout`` without the design files (``info`` only)

.. list-table:: Map file reasons
   :header-rows: 1

   * - Reason
     - Cause
   * - ``unknown item 'W'``
     - a line that starts with another word
   * - ``W takes N fields, not M``
     - a ``flow``, ``counter`` or ``route`` line with too few or too many
       fields
   * - ``missing WHAT``, ``WHAT 'T' is not a number from 0 to L``
     - a missing or bad number (``map id``, ``key``, ``size``, ``base``,
       ``walker``, ``nodes``, ``via``, ``port``, ``source port``,
       ``destination port``, ``protocol``, ``value``, ``index``, ``route``)
   * - ``source is not a dotted IPv4 address``, ``destination is not a
       dotted IPv4 address``
     - a bad address on a ``flow`` line
   * - ``map needs an id and a type``, ``map type 'T' is not hash, array or
       lpm``
     - a short ``map`` line or an unknown type
   * - ``map M already defined on line N``, ``port P already set on line N``
     - a second line for the same map or port
   * - ``'W' is not a keyword of a T map`` (an for array), ``'W' given twice``, ``T map
       needs 'W'``
     - a wrong, repeated or missing keyword
   * - ``key length must be 1 to 16 bytes``, ``hash base must be a multiple
       of 4``, ``an LPM map needs 1 to 32 nodes``, ``LPM base must be a
       multiple of 32``
     - a value outside the rules of the map table
   * - ``via map M is not an array map``, ``via map M does not cover the
       trie's words``
     - the ``via`` map of an LPM map (on the LPM map's line)
   * - ``region of map M overlaps map N``
     - two regions share words, other than an array map over an LPM map
   * - ``expected: port P flow F counter C lpm L``
     - a ``port`` line in another form
   * - ``flow map M is not a hash map``, ``counter map M is not an array or
       hash map``, ``LPM map M is not an LPM map``
     - a ``port`` line naming a map of the wrong type
   * - ``ports must be 0 for a protocol other than TCP and UDP``
     - a ``flow`` line with ports for another protocol
   * - ``map M is not a hash map``, ``map M is not an array or hash map``,
       ``map M is not an LPM map``
     - a ``flow``, ``counter`` or ``route`` line for a map of the wrong type
   * - ``index past the end of array map M``
     - a counter index of 2^(S + 4) or more
   * - ``index does not fit the N-byte key of hash map M``
     - a counter index of 2^(8 N) or more in a hash map whose key is shorter
       than four bytes
   * - ``flow repeats the entry of line N``, ``counter repeats the entry of
       line N``
     - the same key twice in one map
   * - ``bucket full in map M``, ``the model refuses this flow (STATUS)``
       (or ``counter``)
     - the model's update of the entry did not return ok
   * - ``route prefix must be A.B.C.D/LENGTH with a length up to 32``,
       ``route must be 1 to 32767``, ``prefix has bits set past its length``,
       ``prefix given twice``
     - a bad ``route`` line
   * - ``the routes of map M need more than N trie nodes``
     - too few nodes (on the line of the map's last route)
   * - ``the model's walk of the built trie does not return the route``
     - the trie builder and the model disagree, a program fault

.. list-table:: Transport and device (status 3 to 8)
   :header-rows: 1

   * - Status
     - Message
     - Cause
   * - 3
     - ``no device: cannot connect to PATH: REASON``
     - no server listens at ``--sim PATH``
   * - 3
     - ``no device: socket path too long: PATH``
     - the path does not fit a UNIX socket address (107 bytes)
   * - 3
     - ``no device: simulation server closed the link``
     - the server ended or dropped the connection
   * - 3
     - ``no device: socket: REASON``, ``no device: poll: REASON``, ``no
       device: send: REASON``, ``no device: recv: REASON``
     - a system call on the socket failed
   * - 3
     - ``no device: ftdi_new failed``, ``no device: cannot open the FT232H:
       REASON``, ``no device: bit mode reset: REASON``, ``no device: 245
       synchronous FIFO mode: REASON``, ``no device: write: REASON``, ``no
       device: read: REASON``
     - libftdi1 failed (never seen with a board, see above)
   * - 4
     - ``timeout: no response within MS ms``
     - nothing came back within ``--timeout``, retries spent. A second
       program on the same server ends this way
   * - 4
     - ``timeout: the response to tag T was lost``
     - a later response arrived first, so this one was lost
   * - 4
     - ``timeout: engine not ready``
     - ``STATUS`` bit 1 stayed clear after an engine pulse
   * - 4
     - ``timeout: sequencer 0 did not enter host mode``, ``timeout: sequencer
       0 did not leave host mode``
     - the mode change did not happen within ``--timeout``
   * - 4
     - ``timeout: sequencer I is not done and issues no call``
     - a ``seq`` run stalled
   * - 4
     - ``timeout: MDIO master stays busy``
     - ``MDIO_STATUS`` busy did not clear
   * - 5
     - ``crc: a response failed its check byte (N frames dropped)``
     - check bytes failed and no good response came, retries spent
   * - 6
     - ``sync: N bytes arrived with no valid response frame among them``
     - bytes kept arriving but no frame parsed, retries spent
   * - 6
     - ``sync: trace read reports V valid words of W``
     - a trace read response with an impossible word count
   * - 7
     - ``id: engine ID 0xE (expected 0x4D415045), shell ID 0xS (expected
       0x5348454C)``
     - the socket or device is not this image
   * - 8
     - ``device reason R: NAME for command 0xCC``
     - an error response. ``NAME`` is ``unknown code``, ``bad length``,
       ``bad check``, ``truncated``, ``bad argument``, ``bus timeout`` or
       ``call timeout`` for reasons 1 to 7 (*Host protocol*), and ``reason
       R`` for any other
   * - 8
     - ``device reason 0: response code 0xXX to command 0xCC``
     - a response with the awaited tag but the wrong code
   * - 8
     - ``device reason 0: MDIO command refused, PHY P is held in reset``,
       ``device reason 0: MDIO command refused, a frame was in progress``
     - ``MDIO_STATUS`` bit 2 or bit 1 after the command
   * - 8
     - ``device reason 0: no PHY answers on port P``
     - every address 0 to 31 read 0xFFFF in register 2
   * - 8
     - ``device reason 0: sequencer I is running, stop it first``
     - ``seq`` found the sequencer running (``seq stop``)
   * - 8
     - ``device reason 0: READOUT_ADDRESS reads 0xV after 0xFFFFFF, not a
       store size``
     - ``trace read`` of a wrapped store without ``--store-records`` read
       back a value that is not 2^k - 1

A failure outside these, such as memory running out, is printed as
``error:`` with the library's text and ends with status 2.

Runs
----

``make host-prog-test`` runs ``host-registers`` (78 registers, 37 fields,
11 counter indices and 20 record fields compared with ``doc/iface``) and
``host-unit`` (108 checks). ``make host-planted`` plants eleven faults in
the program and one moved offset in a copy of the register pages, and each
must make its check fail (12 caught).

We ran the program through the simulation server of the top level on two
images. The first was built at commit 02856f0, which has the management
master, the event counters and ``BUILD_ID`` but neither the frame number
source of ``RX_CONTROL`` nor ``TX_IDENT`` nor the marker records, so its
records carry the good frame count and its runs used ``--frame-source
count``. The second was built from main at faa6505 with the same server
merged in, and has all three.

.. list-table::
   :header-rows: 1

   * - Run
     - Image
     - Outcome
   * - ``info``
     - both
     - IDs, PLL, reset state and loss counts read, link up on the four PHY
       models at addresses 1, 3, 5 and 7 found by the search. The build
       identification differs on the first image and matches on the
       second, as expected
   * - ``load`` of the example, ``call`` of lookup, LPM lookup and
       fetch-add
     - first
     - read-back ok, results as the model
   * - ``selftest --frames 200`` and ``--frames 1500``
     - second
     - 800 and 6,000 frames paired by identification, 0 mismatches
   * - ``selftest --frames 1000`` with ``--frame-source count``
     - first
     - 4,000 frames paired, 0 mismatches
   * - 300 frames a port played from pcap files with bad FCS, runts,
       oversize, VLAN, IPv6 ethertype, IHL 4, IP options, fragments, TCP,
       UDP, ICMP and GRE, ``check --frame-source count --readback``
     - first
     - 978 of 1,200 frames passed as the parser model predicts, all paired,
       16 read-backs, 0 mismatches. A read-back file with one value changed
       gives one ``counter.readback`` mismatch
   * - 2,000 frames of varying length and flow on port 2, receive clock
       lost for 800 us after frame 200 (967 frames lost on the wire)
     - second
     - one clock-loss marker, 1,008 frames paired by identification across
       the outage, 992 not traced and accounted for by the marker, 0
       mismatches
   * - the same with 2,000 identical frames
     - second
     - ``UNPAIRED port 2 frames 200 to 1999``, status 0, and 1 with
       ``--strict``
   * - ``trace read`` with a USB-domain pulse after 80,000 bytes (12,000
       records) and after 30,000 bytes (18,000 records)
     - first, second
     - two readouts, each file equal byte for byte to an undisturbed read.
       A program that reads on without setting the readout up again ends
       with a time-out and a file that differs from byte 65,533
   * - ``seq`` of one sequencer (lookup, fetch-add, update) and of
       sequencers 0, 2 and 3 (lookup, LPM lookup, fence) after ``load
       --reset``, and an unlimited run stopped after 300 ms
     - first
     - every signature equal to the model's. Three sequencers sharing
       fetch-add and update entries differ, as stated under ``seq``
   * - ``window``, ``counters``, ``phy``, ``perf`` (also across ``load
       --reset``)
     - first
     - rows, counters and PHY registers read. ``perf --since`` across the
       engine pulse prints the ``ENGINE_RESETS`` flag
   * - fake servers on the socket
     -
     - junk bytes end with status 6, responses with bad check bytes with
       status 5, silence with status 4, a wrong engine ID with status 7, a
       missing socket with status 3, and a refused MDIO command (PHY held
       in reset) with status 8

We then followed this guide from the start on a third image, built from
main at cb4b45f, running every command it shows on the server as a new user
would. The outcomes that the guide did not already give are below, and the
text above was corrected where the program behaved otherwise. After the
program changes up to 2ffda4a, with the same design files (build
identification 0xC2167545), we repeated the bring-up, the traffic run and
its ``check``, the window capture, both self-tests and the killed ``seq``
run, with the same outcomes. The error messages of that program were
compared with the list under *Error messages* by a search of ``host/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - ``make host-prog-test``
     - 78 registers, 37 fields, 11 counters and 20 record fields, and 89
       checks at cb4b45f and 104 at 2ffda4a passed
   * - ``info`` right after start, and again
     - ``engine_ready 0``, ``reset_state 0xF0`` and ``clock_lost 1 1 1 1``
       first, then ready. ``loss_count`` 1 on every port, and the build
       identification matched
   * - ``selftest``, ``selftest --echo 10 --frames 20 --keep DIR``, then
       ``check`` on the kept files
     - 256 and 80 frames paired, 0 mismatches, in 20 s and 18 s
   * - ``selftest --no-loopback``, ``--frame-source count --frames 16``,
       ``--map`` with the seven-map file below and ``--frames 8``
     - ``PASS selftest`` each, 64 and 32 frames paired
   * - 33 map files with one fault each, through ``load --dry-run``
     - each refused with its line and status 2, except a counter index of
       70,000 in a hash map with a 2-byte key (taken silently, see *Map
       file*)
   * - ``load`` of the example, and of a file with seven maps (two of them
       LPM maps on both walkers, one hash counter map), four ports, four
       flows, 16 counters and six routes, with ``--reset``
     - read-back ok in 3.6 s and 7 to 11 s
   * - ``call`` of all 16 codes, on hash, array and LPM maps
     - statuses ok, not_found, exists, cmp_failed and bad_call, values as
       the model's rules give
   * - ``seq`` of sequencer 3 (lookup, fetch-add, update with the index as
       operand), of sequencers 0, 2 and 3 (lookup, LPM lookup, fence), and
       60 s and 300 ms runs with ``--count 0``
     - every signature equal to the model's. A ``--count 0`` run killed
       with ``SIGTERM`` left the sequencer running, the next ``seq`` ended
       with status 8 and ``seq stop`` cleared it
   * - 100 frames a port from our own pcap files (TCP, UDP, ICMP, GRE, 1,400
       byte UDP, bad FCS, runts, VLAN, IPv6, IHL 4 and oversize frames),
       ``trace start``, ``play``, ``trace stop``, ``trace read --text``,
       ``trace decode``, ``counters --entries``, ``check --readback``
     - 342 of 400 frames passed, 1,026 records, all paired, 16 read-backs,
       0 mismatches. A read-back value changed by one gave one
       ``counter.readback`` mismatch, a flow value changed in the map file
       a ``flow.value`` mismatch for each of its frames, and a trace cut by
       one record a ``not_traced`` mismatch
   * - 200 frames of the same kinds on port 2, ``clock-loss 2 60 20 100``,
       ``check``
     - ``sent 170/30``, one clock-loss marker, 146 frames paired by
       identification across the outage, 35 not traced and accounted for by
       the marker, 0 mismatches. ``loss_count`` of port 2 went from 1 to 2
   * - the bring-up and the traffic run of *Bring-up on the simulation
       server*, as written there, on a fresh server
     - as shown there, and 0 mismatches
   * - ``trace read --first 3 --records 5``, ``trace start --ring``
     - as described. A wrapped ring store of the small-store image was not
       read back correctly (*trace*)
   * - ``window arm``, ``status``, ``read`` (300 and 504 rows), ``stop``
     - rows as the sequencer's calls. Old rows printed as pre-trigger rows
       (*window*)
   * - ``counters``, ``counters --clear``, ``load --no-readback``, ``phy
       status``, ``read``, ``write``, ``loopback``, ``reset``, ``perf``,
       ``perf --save``, ``--since`` across ``load --reset``
     - as described, and the ``ENGINE_RESETS`` flag with status 1.
       ``perf`` with the default interval gave ``cycles 10250``
   * - fake servers on the socket, a server that closes the link, a second
       program on a busy server, ``--device`` without a board
     - statuses 6, 5, 4, 7, 8, 3, 4 and 3 with the messages listed under
       *Error messages*

``check`` on a near-full store made with the model (4 x 465,000 frames,
5,580,000 records) pairs every frame with 0 mismatches in 68 s and
508 MB of memory on one core.

Markers from the image
~~~~~~~~~~~~~~~~~~~~~~

``make host-e2e`` runs nine scenarios of the program against the
simulation server of the top level (``tests/host/e2e.py``), and ``make
host-e2e-long`` one long run on a copy of the harness with an SDRAM model
of 2^20 words. Three kinds of run first failed on a correct image:

- A store-full marker at the end of a stop-mode run, and the FIFO markers
  of an SDRAM-domain reset, cut a frame's three records apart. ``check``
  took the frame for records out of order. It now compares the records a
  frame has and notes the rest as not traced.
- After an SDRAM-domain reset the trace starts in the middle of each port's
  traffic. ``check`` paired the first records with the first pcap frame of
  that number, which is wrong once the reset comes after the first 512
  frames of a port. It now anchors the trace start and every marker as
  described under ``check``.
- A response cut by a USB-domain pulse was noticed only at the time-out.
  The echo probe now finds it within about a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``small_store``: 150 frames a port into a store of 1,365 records
     - 4 ``order`` mismatches
     - 0 mismatches, 4 frames partly traced, 456 paired
   * - ``sdram_reset``: 800 frames a port, SDRAM-domain reset at frame 100
     - 6 ``order`` mismatches
     - 0 mismatches, 6 frames partly traced, 2,236 paired
   * - the ``long`` scenario with 5,000 frames a port, the SDRAM-domain reset
       at frame 1,500 and 701 frames lost on port 1, run by hand
     - 20,924 mismatches, pairing from pcap frame 488
     - 0 mismatches, 12,711 paired, 7,289 not traced
   * - ``long``: 25,000 frames a port, reset at frame 300
     - 6 ``order`` mismatches
     - 0 mismatches, 97,507 paired, 2,493 not traced. With a look of 32
       frames ports 1 and 2 were left unpaired, hence 512
   * - ``usb_pulse`` ``trace read`` with ``--timeout 20000``
     - 29.0 s
     - 10.5 s
   * - the same with the default time-out of 120 s, run by hand
     - 128.2 s
     - 9.6 s

The simulation server fails its exit status when the readout reads a word
that the SDRAM model has lost to an aliased write. These runs were made
with a server that does not count the words never written at the end of
the last readout burst, which a correct run reads too.

``ring_store`` sends 150 frames a port (1,800 records) into the
small-store image in ring mode, so the newest 1,365 records start at word
1,305 and the readout passes the store's end. We ran it on a server whose
``rtl/shell/trace_store.sv`` was that of a06504f, before the readout burst
counter took the store size, and on the current one.

.. list-table::
   :header-rows: 1

   * - Step of ``ring_store``
     - ``trace_store.sv`` of a06504f
     - Current
   * - ``trace read``, with and without ``--store-records 1365``
     - 4,095 words each, the last 1,304 the fill pattern (store words 0
       on read from past the end)
     - 4,095 words each, equal to the store, 1.5 s
   * - ``check --wrapped``
     - status 1, 309 paired, 291 mismatches
     - status 0, 456 paired, 144 not traced, 0 mismatches
   * - ``check`` without ``--wrapped``
     - status 1, 317 mismatches
     - status 1, 26 mismatches (``order``, ``not_traced`` and
       ``counter.chain`` at the trace start)

Not run: a full store of 5.6 million records read from an image, ``check``
on the near-full model store again with the longer look, ``perf`` over
2^32 cycles, ``--usb-stall``, and anything on a board. In the third
image's walk-through the USB pulse run was not repeated, and
``--pcap-out`` was given but no frame was transmitted to it.

Not covered
-----------

- The FT232H transport has never opened a device. It sets the chip to 245
  synchronous FIFO mode with ``ftdi_set_bitmode`` (mode 0x40) after a reset
  of mode 0, with a latency timer of 2 ms and 64 KB transfer chunks.
- ``check`` assumes that no engine reset happened during the run, since
  the reset clears every map and the model would need the same reset.
- The counter chain uses the values returned, so frames of length 0 would
  make it ambiguous. Every passed frame has at least 64 bytes.
