Host protocol
-------------

The host talks to the image through the FT232H in 245 synchronous FIFO mode.
The pin protocol, with the bus turnaround and the replay of bytes that the
chip refused, is given under *FT232H pins* in the host bridge section of the
specification. Every transfer in either direction is a frame. A command frame starts with
the sync byte ``0xA5`` and a response frame with ``0x5A``. Both have the same
layout, and all multi-byte fields are little-endian.

.. list-table:: Frame layout
   :header-rows: 1

   * - Byte
     - Field
     - Meaning
   * - 0
     - sync
     - ``0xA5`` for a command, ``0x5A`` for a response
   * - 1
     - code
     - command code, or the response code
   * - 2
     - tag
     - chosen by the host and returned in the response
   * - 3, 4
     - length
     - payload bytes
   * - 5 to 4 + length
     - payload
     - as the code requires
   * - 5 + length
     - check
     - CRC-8 over bytes 1 to 4 + length

The check byte is a CRC-8 with polynomial ``0x07`` (x^8 + x^2 + x + 1),
initial value 0, no reflection and no final inversion, taken most
significant bit first. It covers the code, tag, length and payload but not
the sync byte.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Length
     - Payload
     - Response code
     - Response payload
   * - ``0x00``
     - echo
     - 4
     - any four bytes
     - ``0x80``
     - the same four bytes
   * - ``0x01``
     - register write
     - 6
     - address (2), data (4)
     - ``0x81``
     - none
   * - ``0x02``
     - register read
     - 2
     - address (2)
     - ``0x82``
     - data (4)
   * - ``0x03``
     - host call
     - 34
     - see below
     - ``0x83``
     - status (1), value (8)
   * - ``0x04``
     - trace read
     - 2
     - word count ``N`` (2), 1 to 16,383
     - ``0x84``
     - ``N`` readout words (4 each), valid word count (2)

Register addresses are byte addresses on the 16-bit register bus and must be
multiples of four. The address ranges are in ``interface.rst``, and an
address outside them reads ``0xDEADBEEF`` and ignores writes.

.. list-table:: Host call payload
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - request port, which must be 4 (sequencer 0 in host mode)
   * - 1
     - operation in bits 3:0, map id in bits 7:4
   * - 2 to 17
     - key, byte 2 is key bits 7:0
   * - 18 to 25
     - operand
   * - 26 to 33
     - compare

The host call response carries the status code in bits 2:0 of its first
byte (bits 7:3 are zero) and the 64-bit value in the next eight bytes.

Only sequencer 0 is built with host mode, so request port 4 is the only
port that takes host calls. A host call to any other port, 5 to 15
included, never reaches a sequencer and is answered with reason 5.

A trace read streams ``N`` words of the readout that the host has set up in
the trace registers (``READOUT_ADDRESS`` and ``READOUT_LENGTH``). Each word is
sent as four bytes, least significant first. When no readout word has arrived
for 65,536 cycles of the 60 MHz clock (1.1 ms) the bridge stops waiting and
sends zeros for the rest of the frame. The two bytes after the data give how
many words came from the trace store, so a host can tell a short readout from
data that happens to be zero. Words that arrive after such a timeout stay in
the readout FIFO until the host sets up the next readout, which discards
them. A trace read without a fresh readout would take them.

Errors
~~~~~~

A command that cannot be carried out is answered with response code
``0xE0`` and a two-byte payload (the command code as received, then the
reason). The command itself never takes effect, except after a call timeout
on the result (reason 7), where the call was taken by the port and may have
run. The tag is the one received, or 0 when the frame ended before its tag.

.. list-table:: Error reasons
   :header-rows: 1

   * - Reason
     - Name
     - Cause
   * - 1
     - unknown code
     - the code is not in the command table
   * - 2
     - bad length
     - the length does not match the code. A length over 64 is taken as
       this error as soon as the header has arrived, and the bytes after
       the header are then searched for the next sync byte
   * - 3
     - bad check
     - the check byte does not match
   * - 4
     - truncated
     - the frame was cut by a reset of the USB side (see below)
   * - 5
     - bad argument
     - a host call to a port other than 4, an unaligned register address,
       or a trace word count of 0 or over 16,383
   * - 6
     - bus timeout
     - the register slave did not acknowledge within 4,096 engine cycles
   * - 7
     - call timeout
     - the port did not take the call within 4,096 engine cycles (it is
       not in host mode), or the result did not come within 65,536 engine
       cycles (1.3 ms). In the second case the call's effect is unknown, so
       the host reads the entry back before it repeats a call that changes
       it, and issues another fence after a fence that timed out. A result
       that arrives after its timeout is dropped, and the port's later calls
       get their own results

Between frames the bridge discards every byte until the next ``0xA5``.

Ordering
~~~~~~~~

Commands run in the order they arrive and their responses leave in the same
order. Host calls are pipelined, and up to 16 may be outstanding. Port 4
answers in issue order, so their results leave in command order. A register
access, echo, trace read or error response waits until every earlier call
has returned or timed out. A call whose result timed out can still be in the
engine, so a descriptor write that must follow it waits for a read-back of
its entry. Host calls follow the ordering rules of the engine, so a call
of another port is sure to see a host call only if it is issued after that
host call's response has been read.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome seen by the host
   * - USB-domain reset alone
     - The FT232H strobes go high and the data pins are released at once.
       Bytes already in the command FIFO are discarded. A command whose
       frame had already reached the engine side in part is answered with
       reason 4 once the next frame starts. A command that had been fully
       received still runs once. Its response is sent if the engine side
       writes it after the response FIFO has reopened, and is otherwise
       discarded with the FIFO. No command ever runs twice. A response that was being sent is cut
       short, so the host resynchronizes on the next ``0x5A`` and drops any
       frame whose check fails
   * - Engine-domain reset alone
     - Every command not yet answered is dropped without a response,
       including host calls in flight. Command bytes waiting in the command
       FIFO are discarded. A response cut by the reset is completed with
       zero bytes. Header bytes not yet sent go out as zeros, the frame is
       padded to the length that the header then gives, and it is closed
       with an inverted check byte, so the framing stays intact and the
       frame fails its check. A cut between the sync byte and the code byte
       can instead leave that sync byte to the next response, which then
       follows whole. The host repeats what it still needs, and sees the
       registers as the engine reset left them. The reset returns sequencer
       0 to generate mode, so the host writes ``CONTROL`` bit 8 again and
       waits for ``STATUS`` bit 2 before its next host call
