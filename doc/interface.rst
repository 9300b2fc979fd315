Map engine prototype: interfaces
================================

This document gives every port and register of the engine and of the shell,
and the outcome wherever requests can meet on one address or resource. Field
encodings (operations, status codes, descriptors, word formats) are in
``specification.rst``.

Engine ports
------------

``map_engine`` runs on ``clk_eng`` (50 MHz). Its reset ``rst_n`` is asserted
asynchronously and released synchronously by the shell. Port vectors are packed
arrays indexed by port number.

.. list-table:: Request and result ports (one set per port, 16 ports)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - call offered
   * - ``req_ready``
     - out
     - 1
     - call accepted in a cycle with both high
   * - ``req_call``
     - in
     - 264
     - ``call_t``: op, map, key, operand, compare
   * - ``rsp_valid``
     - out
     - 1
     - result offered, held until taken
   * - ``rsp_ready``
     - in
     - 1
     - result taken in a cycle with both high
   * - ``rsp_status``
     - out
     - 3
     - status code
   * - ``rsp_value``
     - out
     - 64
     - value

A port accepts at most one call a cycle. ``req_ready`` is low while the
engine is in reset, while the banks clear after a reset, and while the port
has 16 calls outstanding. ``req_ready`` never depends on ``req_valid`` in the
same cycle. The engine has no input register at a port, so a caller must hold
``req_valid`` high and ``req_call`` unchanged from the first cycle it offers a
call until the call is accepted. The engine selects a call at least one cycle
before it accepts it. A withdrawn or changed call is an error, which a
simulation check in the hash pipeline reports. An engine reset releases the
caller from this rule, because it also clears the selection. Results leave each port in issue order, and ``rsp_ready`` may be
held low for any time without losing a result.

.. list-table:: Other engine ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``bus_req``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - in
     - 1, 1, 8, 32
     - register access, ``bus_addr`` a byte address in the engine block,
       held until acknowledged
   * - ``bus_ack``, ``bus_rdata``
     - out
     - 1, 32
     - access done, read data valid with ``bus_ack``
   * - ``bus_phase``
     - out
     - 1
     - high in the ``clk_eng`` cycle that ends with an edge of the divided
       register clock. ``bus_ack`` is sampled only when ``bus_phase`` is high
   * - ``ready``
     - out
     - 1
     - bank clear finished
   * - ``lane_valid``, ``lane_result``
     - out
     - 4, 4 x 99
     - results on the four return lanes (``result_t``), for the trace window
   * - ``accept_valid``, ``accept_event``
     - out
     - 8, 8 x 21
     - bank acceptance events (``bank_event_t``), for the testbench
   * - ``commit_valid``, ``commit_event``
     - out
     - 8, 8 x 21
     - bank execute events, for the testbench

Where calls meet
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports call one bucket
     - The calls take effect in the order the bank accepts them. The order is
       free. Every result equals the result of some serial order that keeps
       each port's issue order.
   * - One port calls one bucket twice
     - Issue order.
   * - One port calls two buckets
     - Free. A host that needs order waits for the first result.
   * - An LPM walk overlaps a trie word write
     - The walk reads each word wholly before or wholly after the write.
   * - Host links a new trie node
     - The host issues the link only after the results of every write of
       the child node have returned, because writes to different buckets can
       take effect in any order.
   * - Host reuses an unlinked trie node
     - The host issues a fence on the trie after the unlink's result has
       returned, and reuses the node after the fence's result has returned.
       Walks that started before the fence may still read the old node.
   * - Host applies a second trie change that reuses nodes freed by the
       first
     - The host waits for every write result of the first change, issues a
       fence, waits for its result, and only then writes the second change.
       A node freed by one change is never reused within that change.
   * - A port writes a trie word and then looks up through it
     - The lookup sees the write, because a walk waits for every older call
       of its own port in the bank.

.. include:: iface/engine_registers.rst

.. include:: iface/sequencer_registers.rst

.. include:: iface/packet_registers.rst

.. include:: iface/trace_registers.rst

.. include:: iface/host_protocol.rst
