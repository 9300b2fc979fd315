Sequencer registers
-------------------

Sequencer ``i`` answers at ``0x1000 + 0x100 * i`` on the register bus and
drives request port ``4 + i``. Only sequencer 0 has host mode. Its
behaviour is described under *Port sequencers*. Offsets are byte offsets of
32-bit registers. Setting registers are write-only and read as zero. An
offset not listed reads as zero and ignores writes.

Ports
~~~~~

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - ``INDEX``
     - 0
     - sequencer index, read in ``ID``
   * - ``HOST_CALLS``
     - 1
     - host mode built in. The image sets it for sequencer 0 only

.. list-table:: Signals
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk_eng``, ``eng_rst_n``
     - in
     - 1, 1
     - engine clock and reset, taken at a clock edge
   * - ``req_valid``, ``req_ready``, ``req_call``
     - out, in, out
     - 1, 1, 264
     - call to request port ``4 + i`` through its request slice, held until
       accepted
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_status``, ``rsp_value``
     - in, out, in, in
     - 1, 1, 3, 64
     - result from the engine port. ``rsp_ready`` is high in generate mode
       and follows ``host_result_ready`` in host mode
   * - ``bus_sel``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - in
     - 1, 1, 8, 32
     - register access, held until acknowledged
   * - ``bus_ack``, ``bus_rdata``
     - out
     - 1, 32
     - access done one cycle after ``bus_sel`` rises, read data valid with
       it and zero in every other cycle. The read data is formed without a
       register in the acknowledge cycle
   * - ``host_call_valid``, ``host_call_ready``, ``host_call``
     - in, out, in
     - 1, 1, 264
     - host-mode call, held stable while ``host_call_valid`` is high. The
       key is loaded a word a cycle, and ``host_call_ready`` rises with the
       fourth word, at the earliest in the fourth cycle of
       ``host_call_valid``. It is low outside host mode, while a mode
       change is pending and always with ``HOST_CALLS = 0``
   * - ``host_result_valid``, ``host_result_ready``, ``host_result_status``,
       ``host_result_value``
     - out, in, out, out
     - 1, 1, 3, 64
     - host-mode result, taken from the port without a register.
       ``host_result_valid`` is always low with ``HOST_CALLS = 0``

The top level puts a ``request_slice`` between each sequencer's call port
and its engine port. The slice's timing is given under *Port sequencers*,
Request slice.

.. list-table:: Request slice signals
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``clk_eng`` and the sequencer's copy of the engine reset
   * - ``in_valid``, ``in_ready``, ``in_call``
     - in, out, in
     - 1, 1, 264
     - call from the sequencer. ``in_ready`` is the inverse of the full
       flop
   * - ``out_valid``, ``out_ready``, ``out_call``
     - out, in, out
     - 1, 1, 264
     - call to the engine port, from the slice register. ``out_valid`` is
       the full flop

Register map
~~~~~~~~~~~~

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
     - ``0x534551nn``
     - ``nn`` is the sequencer index
   * - 0x04
     - ``CONTROL``
     - R/W
     - 0
     - bit 0 ``START`` and bit 1 ``STOP`` (write 1, read 0), bit 8 host mode
       requested (ignored and read as 0 without host mode)
   * - 0x08
     - ``STATUS``
     - R
     - 0
     - bit 0 running, bit 1 done, bit 2 host mode in force, bit 3 mode change
       pending (bits 2 and 3 always 0 without host mode), bits 12:8 results
       outstanding
   * - 0x0C
     - ``SEED``
     - W
     - none
     - generator seed, 0 is loaded as 1
   * - 0x10
     - ``CALL_COUNT``
     - W
     - 0
     - calls in a run, 0 for a run until ``STOP``, read during the run
   * - 0x14
     - ``RATE``
     - W
     - 256
     - bits 8:0, calls in every 256 cycles, 256 and above for every cycle.
       A call held off at the port keeps earning credit up to 511/256 of a
       call, so a short hold-off costs no rate (*Port sequencers*, Rate)
   * - 0x18
     - ``KEY_SPACE``
     - W
     - 0
     - bits 5:0, log2 of the index range, 32 and above for every index. The
       mask is complete 32 cycles after the write at most, and a run waits
       for it
   * - 0x1C
     - ``INDEX_BASE``
     - W
     - none
     - combined with the random index by exclusive or
   * - 0x20
     - ``HOT_SHARE``
     - W
     - 0
     - bits 8:0, hot calls out of 256
   * - 0x24
     - ``HOT_INDEX``
     - W
     - none
     - index of every hot call
   * - 0x28
     - ``MAPS``
     - W
     - 0
     - map ids for map select 0 to 3 in bits 3:0, 11:8, 19:16 and 27:24
   * - 0x30, 0x34
     - ``OPERAND_LO``, ``OPERAND_HI``
     - W
     - none
     - operand bits 31:0 and 63:32
   * - 0x40
     - ``TABLE_INDEX``
     - R/W
     - 0
     - bits 5:0, table slot for the next ``TABLE_DATA`` access
   * - 0x44
     - ``TABLE_DATA``
     - R/W
     - none
     - bits 8:0, table entry at ``TABLE_INDEX``. Every access moves
       ``TABLE_INDEX`` on by one (64 wraps to 0)
   * - 0x50
     - ``SIGNATURE``
     - R
     - ``0xFFFFFFFF``
     - signature of the generated results of the current or last run, on
       the CRC-32 polynomial with each result folded to 32 bits
       (*Port sequencers*, Signature)
   * - 0x54
     - ``RESULTS``
     - R
     - 0
     - results taken for generated calls, read as ``ISSUED`` less the
       generated calls outstanding
   * - 0x58
     - ``ISSUED``
     - R
     - 0
     - calls accepted by the port in generate mode
   * - 0x5C
     - ``ERRORS``
     - R
     - 0
     - bits 7:0 order errors, bits 23:16 unexpected results, each
       saturating at 255. The other bits read as zero

There is no compare setting, and generated calls carry a zero compare.

``SEED``, ``INDEX_BASE``, ``HOT_INDEX``, ``OPERAND_LO`` and ``OPERAND_HI``
are held in the call table's block RAM. Like the table they are not
cleared by a reset and keep their last written values through one, and
they are undefined until first written.

``START`` clears ``SIGNATURE``, ``ISSUED`` and ``ERRORS``, and with them
``RESULTS``. A result that arrives with no call outstanding is counted in
``ERRORS`` but not in ``RESULTS``. Note
that every ``CONTROL`` write also sets the mode request from bit 8, so a host
in host mode that writes ``START`` without bit 8 asks for generate mode (and
the ``START`` itself is ignored). In sequencers 1 to 11 bit 8 has no effect,
and a ``START`` written with it set starts a run.

``TABLE_DATA`` reads return the entry only while no run is active, because
the generator uses the table's read port during a run. Writes are taken at
any time. A reset leaves the table's contents alone.

Host sequence for one run
~~~~~~~~~~~~~~~~~~~~~~~~~

#. Write ``TABLE_INDEX`` with 0 and the 64 entries to ``TABLE_DATA``.
#. Write the settings and ``CALL_COUNT``.
#. Write ``CONTROL`` with ``START``.
#. Poll ``STATUS`` until done is set (after ``STOP`` for an unlimited run).
#. Read ``ISSUED``, ``SIGNATURE`` and ``ERRORS`` and compare them with
   ``run_sequencer`` for ``ISSUED`` calls.
