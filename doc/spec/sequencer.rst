Port sequencers
---------------

Twelve port sequencers stand in for the filter cores that are not on this
image. Sequencer ``i`` (``port_sequencer`` with ``INDEX = i``) drives request
port ``4 + i``. The host loads a call table and a few settings over the
register bus, starts a run, and later reads a signature of every result,
which it compares with the output of the sequencer model in ``model/``.
Sequencer 0 can also be put in host mode, in which it passes calls from the
host bridge through to request port 4. The other eleven are built without
host mode (``HOST_CALLS = 0``). One host-mode port is enough to build the
LPM tries, and host mode costs about 150 logic cells in every sequencer that
has it. Ports and registers are listed under *Sequencer registers*.

Call generation
~~~~~~~~~~~~~~~

A run issues at most one call every four cycles. The generator works in
rounds of four steps, and each round builds one call in the output register
while it draws the next one:

.. list-table:: Generator steps
   :header-rows: 1

   * - Step
     - Output register
     - Draw of the next call
     - Settings store read
   * - 0
     - op, map and operand bits 31:0 load, key word 0 is written
     - first xorshift step (``a``)
     - ``OPERAND_HI``
   * - 1
     - operand bits 63:32 load, key word 1
     - hot test on ``b``
     - ``HOT_INDEX`` if hot, else ``INDEX_BASE``
   * - 2
     - key word 2
     - next index, second xorshift step (``b`` becomes the state)
     - table slot ``b[5:0]``
   * - 3
     - key word 3, the call is complete
     - index, key form, op and map select of the next call are loaded
     - ``OPERAND_LO``

The store is read in every step and its data is used in the step after,
so each row's read serves the next row (the ``OPERAND_LO`` read of step 3
serves step 0 of the following round).

Each key word is written to the top of the key field while the words below
shift down by one, so word 0 ends in key bits 31:0. One 32-bit key path
with two adders makes the words one at a time. Step 0 waits until the output
register is empty or is being emptied, and the other steps follow without a
stall. With ``req_ready`` high and full credit the port therefore sees a
call every fourth cycle (1,000 calls take 3,997 cycles). A run begins with
one seeding cycle, in which the state is loaded from ``SEED``, and a first
round that only draws, so the first call reaches the port ten cycles after
the cycle in which the ``START`` write is selected. A stall of the engine
port never skips or repeats a draw, and the ``n``-th call at the port is
always the ``n``-th call of the model stream, whatever the back-pressure.

Twelve sequencers at this rate offer three calls a cycle, far above what
the engine serves. At the top level each sequencer drives a request slice
(below) instead of the engine port, so its port sees no hold-off while the
engine keeps up, and a call still leaves every fourth cycle. The engine's own rate targets are measured
by the engine testbench on its bare ports.

Random numbers
^^^^^^^^^^^^^^

The generator is a 32-bit xorshift with shifts 13, 17 and 5:

::

   x ^= x << 13
   x ^= x >> 17
   x ^= x << 5

The seeding cycle after ``START`` loads the state from ``SEED`` (a seed of
0 is loaded as 1, because zero is a fixed point). Every call takes two
steps. The first output ``a`` gives the index and the second output ``b``
gives the table slot (``b[5:0]``) and the hot-key byte (``b[15:8]``). ``b``
becomes the state for the next call.

Index and key
^^^^^^^^^^^^^

A call is hot when ``b[15:8] < HOT_SHARE``, so a share of 64 makes a quarter
of all calls hot and 256 makes every call hot. The index is then

::

   hot:   index = HOT_INDEX
   other: index = INDEX_BASE ^ (a & mask),  mask = 2^KEY_SPACE - 1

where a ``KEY_SPACE`` of 32 or more takes every bit of ``a``. The base is
combined by exclusive or rather than added, because the 32-bit adder cost a
carry chain in each sequencer. The two agree whenever ``INDEX_BASE`` is a
multiple of ``2^KEY_SPACE``, which is the usual way to place a key range, and
the range always holds ``2^KEY_SPACE`` distinct indices.

The mask is not decoded from ``KEY_SPACE``. A write of ``KEY_SPACE`` sets all
32 mask bits to closed and then opens one bit a cycle from bit 0, so the mask
is complete at most 32 cycles after the write. The generator does not take a
step while the mask is still filling, so a ``START`` straight after the write
is safe. The table entry picks one of four key forms.

.. list-table:: Key forms
   :header-rows: 1

   * - Form
     - Key
     - Use
   * - 0
     - words ``k0`` to ``k3`` below (``key_from_index`` of the reference
       model)
     - hash maps
   * - 1
     - index in key bits 31:0, the rest zero
     - array maps
   * - 2
     - index as an IPv4 address, bits 31:24 in key byte 0 (``lpm_key``)
     - LPM maps
   * - 3
     - all zero
     - fences

Form 0 places word ``kj`` in key bytes ``4j`` to ``4j + 3``, least
significant byte first. For ``j`` from 0 to 3, in 32-bit arithmetic:

::

   C  = {0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344}
   u  = index + C[j]
   v  = u ^ (u >> 13)
   w  = v + (v << 8)
   kj = w ^ (w >> 11)

The key is masked to the map's key length by the engine, as for any call.

Call table
^^^^^^^^^^

The table holds 64 entries of 9 bits in the settings store. The host
writes it through ``TABLE_INDEX`` and ``TABLE_DATA``. The mix of a run is
simply the share of each entry in the table, since every call picks one of
the 64 slots with equal chance.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - op
     - call code of ``engine_pkg``
   * - 5:4
     - map select
     - which of the four map ids in ``MAPS`` the call uses
   * - 7:6
     - key form
     - as in the key form table
   * - 8
     - operand from index
     - operand is ``OPERAND ^ index`` (index zero-extended) instead of
       ``OPERAND``

Settings store
^^^^^^^^^^^^^^

The call table and the five wide settings that the generator reads once a
call share one block RAM of 128 words of 32 bits, with one write port for
the register bus and one read port. This keeps 160 setting bits out of
flops. A bus write to an offset below ``0x40`` writes word ``offset / 4``
and a ``TABLE_DATA`` write writes word ``64 + TABLE_INDEX``. Only the words
below are read, so the other offsets below ``0x40`` land in words that
nothing reads.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 3
     - ``SEED``
   * - 7
     - ``INDEX_BASE``
   * - 9
     - ``HOT_INDEX``
   * - 12, 13
     - ``OPERAND_LO``, ``OPERAND_HI``
   * - 64 to 127
     - call table, entry in bits 8:0

During a run the read port follows the slots of the generator steps. While
no run is active it reads the table slot of a ``TABLE_DATA`` access, and
``SEED`` in every other cycle, so the seeding cycle finds the seed in the
read data. ``CALL_COUNT``, ``RATE``, ``KEY_SPACE``, ``HOT_SHARE`` and
``MAPS`` stay in flops, because they are needed outside those slots.

The block RAM is not cleared by a reset, so the five settings in it keep
their values through a reset, as the table does. Yosys is told with
``no_rw_check`` that a read and a write of the same word in one cycle need
no defined result. That happens only when the host writes a setting that a
run is reading, which already breaks the match with the model. Without the
attribute Yosys adds 73 flops of collision logic.

Call fields
^^^^^^^^^^^

The compare field of a generated call is always zero. There is no compare
setting, because no test uses another value and its 64-bit multiplexer into
the output register would cost about 78 cells. A compare-exchange
from the sequencer therefore succeeds only on an element that holds zero.

Rate
^^^^

A credit counter, in units of 1/256 of a call, sets the pace. ``START`` sets
it to one call (256). It grows by ``RATE`` in every cycle (values above 256
count as 256), except while it holds a whole call and no call is built. A
generated call is offered only while the credit holds a whole call, and an
issued call takes 256 from it, so the fraction left over is kept for the
next call. While a built call waits for the port, the credit goes on
growing, except that a step which would carry it past 511 is not taken, so
it stays below a second whole call. A short hold-off therefore costs no
rate, and only a long one loses credit. The rate does not apply in host
mode.

A call is offered in the first cycle in which ``req_valid`` is high for it,
and every later cycle until it is taken is a hold-off. We write

- ``R`` for the setting (1 to 256) and ``r = min(R, 64)`` for the rate that
  the generator can reach,
- ``e_n`` for the offer cycle of call ``n`` of a run (``n = 0`` for the
  first) and ``h_n`` for its hold-offs, so it is issued in cycle
  ``e_n + h_n``,
- ``F = floor(256 / r) - 4`` for the hold-offs that a call can take for free,
  and ``X`` for the hold-offs beyond ``F`` of each call, summed over a set of
  calls.

``F`` is 12 at ``RATE`` 16, 2 at 37, 1 at 51 and 0 from 52 on. The rules
below hold for the calls and windows of one run whose ``RATE`` is not written
during the run. They are what a test at the top level checks.

.. list-table:: Rate rules
   :header-rows: 1

   * - Rule
     - Bound
   * - Offer of call ``n``
     - ``ceil(256n / r) <= e_n - e_0 <= ceil(256n / r) + X``, with ``X`` over
       calls 0 to ``n - 1``. The lower end is exact when none of them has
       more than ``F`` hold-offs
   * - Issued calls in any ``W`` consecutive cycles
     - at most ``ceil((W + h) * R / 256)`` and at most
       ``1 + ceil((W - 1) * R / 256)``, where ``h`` is the hold-offs of the
       first call issued in them
   * - Offers in any ``W`` consecutive cycles
     - at most ``ceil(W * R / 256)``
   * - Offers in ``W`` consecutive cycles from the first to the last offer
       of a run
     - at least ``floor((W - X) * r / 256)``, with ``X`` over the calls from
       the last one offered before the window to the last one offered in
       it, and at most ``ceil(W * r / 256)`` when that ``X`` is 0

With no hold-offs the first rule gives the earlier issue times,
``max(4n, ceil(256n / R))`` cycles after the first call. ``RATE`` 37 then
gives gaps of 6 and 7 cycles and 37 calls in every 256 cycles, and any
``RATE`` of 64 or more gives the generator's own limit of one call every
four cycles. From ``RATE`` 64 on, calls follow the generator exactly, and
call ``n`` is offered ``4n`` cycles after the first plus every hold-off of
the calls before it.

The bound on issued calls is one call higher than before. A call that waited
``h`` cycles brings up to ``h * R`` of extra credit (511 in all) into the
window that begins with it, so after a long hold-off a window can hold the
late call and a window's worth of calls behind it. So 256 cycles carry at
most ``R`` calls when the first of them was taken at its offer, and at most
``R + 1`` otherwise. Offers keep the earlier bound.

At the top level the sequencer's port is the input of its request slice.
The slice is empty again four cycles after it took a call when the engine
takes the call at its first offer, so a sequencer that runs alone in its
port group sees no hold-off at any ``RATE``. A count of issued calls at the
port over any 256 cycles inside a run in which no call had more than ``F``
hold-offs must be between ``r - 1`` and ``r + 1`` (``r`` exactly when every
call has the same number of hold-offs), and the offers in those 256 cycles
must number exactly ``r``. From ``RATE`` 64 on this is one call every four
cycles, 64 in 256 cycles. Sequencers that share a hash pipeline take turns
there, and their hold-offs then follow the first rule.

Request slice
^^^^^^^^^^^^^

Between each sequencer and its engine port, the top level places a
one-call register (``request_slice``). It keeps the engine's grant out of
the sequencer's credit and output register logic, because the sequencers
are placed far from the hash pipelines. The slice takes a call while it is
empty, and its ``in_ready`` is the inverse of its full flop, so it never
depends on ``in_valid`` or on the engine in the same cycle. Its
``out_valid`` is the full flop and ``out_call`` its register. It empties in
the cycle in which the engine's ``req_ready`` is high and takes the next
call one cycle later at the earliest.

.. list-table:: Request slice timing with the engine taking a call at its first offer
   :header-rows: 1

   * - Cycle
     - Sequencer port
     - Engine port
   * - 0
     - call issued (``in_valid`` and ``in_ready``)
     -
   * - 1
     - next call being built
     - call offered, selected
   * - 2
     -
     - call taken by the mix stage
   * - 3
     -
     - ``req_ready``, slice empties
   * - 4
     - next call issued
     -

Every sequencer call therefore reaches the engine one cycle later than at
the sequencer port, and the port sees a call take three cycles to leave the
slice. A call in the slice is counted as outstanding by the sequencer, so a
mode change and ``done`` still wait for its result. The engine port takes up
to 16 calls, so with the slice a sequencer could have 17 issued calls
without a result, one more than its table of issued ops holds. The port
therefore does not offer a call while 16 are outstanding. This happens only
when results come back more than about 64 cycles after their calls, and the
rate rules above hold for runs in which it does not. The slice shares the
sequencer's reset, which follows the engine reset, so it is never offered a
call while in reset. Its ``in_ready`` is high then, because the full flop is
cleared, and a caller on another reset would have to wait for the release.

Derivation
""""""""""

We write ``C`` for the credit, counted from 0 to 511.

- At an offer ``C < 256 + R``, because the credit either reached a whole
  call by adding ``R`` to less than 256, or is what an issue left,
  ``C + R - 256`` with ``C <= 511``. During the hold-offs of the call it
  grows to less than ``256 + (h + 1) R`` and at most 511.
- Upper bound. Let a window of ``W`` cycles issue ``N`` calls, the first
  in cycle ``f`` with ``h`` hold-offs and the last in cycle ``l``. From
  ``f`` to ``l`` the credit gives up 256 for each of the ``N - 1`` calls
  issued before ``l`` and gains at most ``R`` a cycle, and it holds a whole
  call at ``l``. So ``256 (N - 1) < (h + 1) R + (l - f) R <= (W + h) R``,
  and from ``C <= 511`` at ``f``, ``256 (N - 1) <= 255 + (W - 1) R``. For
  offers the same count with ``h = 0`` gives ``ceil(W * R / 256)``.
- Lost credit. The credit misses a step only in a hold-off in which the
  step would pass 511, and in the three cycles after an issue in which it
  already holds a whole call while the next call is being built. Let call
  ``n`` be offered with ``C = 256 + u``. If the call grows through all its
  hold-offs, the credit holds a whole call again
  ``ceil((256 - u) / R) - h_n`` cycles after the issue, and
  ``ceil((256 - u) / R) >= floor(256 / R)``, so it misses at most
  ``max(0, h_n - F)`` steps. Otherwise it grows through
  ``k = floor((255 - u) / R) >= floor(256 / R) - 1`` hold-offs, misses the
  other ``h_n - k`` and then all three cycles after the issue, which is
  again at most ``h_n - F`` steps.
- Offers. Between the offers of calls ``m`` and ``n`` the credit gains
  ``R`` in every cycle but the missed steps and gives up ``256 (n - m)``,
  so an offer that waits for the credit comes at most
  ``ceil(256 (n - m) / R) + X`` cycles after ``e_m``. An offer that waits
  for the generator comes ``4 + h_(n-1)`` cycles after the one before,
  which is within the same bound because ``ceil(256n / r)`` grows by at
  least ``floor(256 / r)`` a call. From the first offer, where ``C`` is
  exactly 256, the credit needs ``256n / R`` cycles and the generator
  ``4n``, which gives the lower end. For ``R`` of 64 or more the credit
  always holds a whole call by the time the next call is built.
- Windows of offers. With ``p`` the last call offered before a window and
  ``q`` the first after it, ``e_q - e_p > W`` and
  ``e_q - e_p <= ceil(256 (q - p) / r) + X``, which gives the lower bound.

``sequencer_offer_offsets`` in the model steps the credit from one offer to
the next for given hold-offs and gives every ``e_n - e_0`` exactly. The unit
testbench checks every offer against it and the closed forms of the rules
for every ``R`` from 1 to 256 (see *Verification*), and ``make model-test``
checks the closed forms against the model for ``R`` from 0 to 300 and eight
patterns of hold-offs.

A ``RATE`` of 0 issues the first call only, on the credit that ``START``
gives. ``RATE`` may be written during a run. The rules then hold again for
windows and offsets that begin at the second offer after the write, because
the credit at an offer is below one call plus the rate that was added in
the cycle before it.

The credit is kept as a full flag and the eight bits below it. An issue
clears the flag and adds ``RATE`` to the bits below in the same adder that
serves every other cycle, so no select is needed. While a call waits, the
carry out of that adder disables the update, so the credit never wraps.
A ``RATE`` write of 256 or more clears the low bits of the setting, so the
credit adds the setting as it stands.

Runs
~~~~

``START`` is taken only when the sequencer is in generate mode with generate
mode requested, no run is active, the output register is empty and no result
is outstanding. It then clears the signature, the counts and the error
counts, loads the generator and the credit, and begins a run. A ``START`` at
any other time is ignored, so the host waits for ``done`` (or for the end of
a stopped run) first.

- With ``CALL_COUNT`` nonzero the run ends after that many calls have been
  written to the output register. Each of them is then issued. The count is
  compared with ``ISSUED`` as each call is completed, so ``CALL_COUNT`` must
  not change during a run.
- With ``CALL_COUNT`` zero the run goes on until ``STOP``.
- ``STOP`` ends the run at once. A call already offered to the port is still
  issued, and a call that is still waiting for rate credit or is only partly
  built is dropped. ``ISSUED`` then gives the length of the run for the model.
- Requesting host mode ends a run as ``STOP`` does.

``done`` is high when a run has been started since reset, no run is active,
the output register is empty, no result is outstanding and the sequencer is
in generate mode.

Settings are read by the generator as it runs. The call stream matches the
model only when ``SEED``, ``CALL_COUNT``, ``KEY_SPACE``, ``INDEX_BASE``,
``HOT_SHARE``, ``HOT_INDEX``, ``MAPS``, ``OPERAND`` and the table are left
alone during a run. ``RATE`` may be changed at any time.

Results
~~~~~~~

In generate mode ``rsp_ready`` is always high, so the sequencer takes one
result a cycle and never holds up the engine's reorder buffer.

``RESULTS`` has no counter of its own. It reads as ``ISSUED`` less the
generated calls still outstanding, through the subtractor that also serves
``ISSUED`` reads, so it counts the results taken for generated calls. In
host mode nothing is subtracted, because a mode change waits for an empty
port. A result that arrives with no call outstanding is counted in
``ERRORS`` only (it still enters the signature in generate mode).

Signature
^^^^^^^^^

Each result taken in generate mode updates the 32-bit signature register
``s``, which ``START`` sets to ``0xFFFFFFFF``:

::

   fold = value[31:0] ^ value[63:32] ^ (status << 18) ^ (status << 29) ^ parity
   s    = (s << 1) ^ (s[31] ? 0x04C11DB7 : 0) ^ fold

``parity`` holds the parity of each nibble ``j`` of the high word
(``value[35 + 4j : 32 + 4j]``) at bit ``b[j]``, with ``b`` = 6, 9, 13, 17,
21, 24, 28 and 3 for ``j`` = 0 to 7.

This is a multiple-input signature register on the CRC-32 polynomial, and
it depends on the order of the results. Each bit of the low word enters the
fold at one bit, each bit of the high word at two (its own and ``b[j]`` of
its nibble) and each status bit at two (``18 + k`` and ``29 + k``). No two
of the 67 result bits enter at the same set of bits, so no error of one or
two bits in one result leaves the fold unchanged. The shift is invertible,
because the polynomial's constant term is 1, so the difference stays in the
signature through every later result that is correct.

- A three-bit error in one result can cancel (35 of the 47,905 patterns,
  for example value bits 0, 6 and 32).
- Errors in two results can cancel each other, as in any 32-bit signature.

We chose this fold over a CRC-32 of the nine bytes of each result because a
67-bit parallel CRC costs about 400 LUTs in each sequencer (a measured
difference of 395 LUT4), which the budget cannot carry twelve times. The
nibble parities land on bits that carry no polynomial tap, so most signature
bits still take one LUT. Synthesized on its own, the fold costs 5 LUT4 more
than the earlier fold (a rotate of the high word) without host mode and 3
more with it.

Checks
^^^^^^

The sequencer keeps the op of every call it has issued (16 deep, one per
reorder slot of the port) and checks each result against the op at the head.

.. list-table:: Statuses accepted for each op
   :header-rows: 1

   * - Op
     - Accepted statuses
   * - lookup, replace, delete, fetch-add, LPM lookup, and, or, xor,
       fetch-and, fetch-or, fetch-xor, exchange
     - ok, not found, bad call
   * - update
     - ok, bucket full, bad call
   * - insert
     - ok, exists, bucket full, bad call
   * - compare-exchange
     - ok, not found, compare failed, bad call
   * - fence
     - ok, bad call

A result with a status that its op may not return counts as an order error,
because a result of another call is the usual way to break the rule. The
value is not checked. Its 64-bit zero test cost 23 LUT4 in each sequencer,
and a wrong value already changes the signature. A result taken
while no call is outstanding counts as unexpected, in either mode. Both
counts are 8 bits wide and saturate at 255. The checks cannot see two results
of the same kind swapped, and the signature is what catches those.

Host mode
~~~~~~~~~

Host mode exists only in a sequencer built with ``HOST_CALLS = 1``, which
is sequencer 0 in the image. In host mode the generator is idle, and the host call is built in the output
register in the same way as a generated one. While ``host_call_valid`` is high
and the output register is empty or being emptied, one key word a cycle
enters the top of the key field, word 0 first, and the generator's step count
picks the word. ``host_call_ready`` is high in the cycle of the fourth word,
when op, map, operand and compare load in parallel, and the call is offered
on the port in the next cycle. A host call therefore takes four cycles from
``host_call_valid`` to the handshake when the port is free. The three lower
key words then need no choice between a host word and the shifted word
(96 LUTs), at the cost of a four-way word choice in the top word, and the
load saves 22 LUT4 in all against a parallel load of the key.

``host_call_ready`` follows the step count and the output register's room
(it depends on ``req_ready`` but never on ``host_call_valid``). The host
bridge keeps the call stable while ``host_call_valid`` is high, as it does for
any handshake. A call withdrawn before its handshake (the bridge's timeout)
sets the step count back to 0 in the first cycle with ``host_call_valid``
low, so the next call starts with its word 0. The valid must therefore stay
low for at least one cycle after a withdrawal, which the bridge does. The
clock gate stays open until the count is back at 0.

Results go straight to ``host_result_*`` and ``rsp_ready`` follows
``host_result_ready``, so results leave in issue order. Host-mode results
change neither the signature nor ``RESULTS`` and ``ISSUED``.

The mode bit of ``CONTROL`` is a request. The mode in force changes only in
a cycle in which no run is active, the output register is empty and no
result is outstanding. While a change is pending, no new call is taken from
either side. A host call that was accepted before the request is still issued
and its result still goes to the host, and the generator's last results still
go into the signature. No call is lost, duplicated or answered to the wrong
side. A host that keeps ``host_call_valid`` high across a change to generate
mode simply waits, because ``host_call_ready`` stays low until host mode is
back.

Sequencers without host mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``HOST_CALLS = 0`` the mode request is never stored, so the sequencer
stays in generate mode for good. Synthesis then removes the host key load,
the host word choice and the result routing.

- The host mode bit of ``CONTROL`` is ignored on a write and reads as 0.
  ``STATUS`` bits 2 and 3 stay 0.
- A ``CONTROL`` write with ``START`` and the host mode bit both set starts a
  run, because the request that would have blocked it is not stored.
- ``host_call_ready`` and ``host_result_valid`` stay low, and
  ``host_call_valid`` neither loads a call nor opens the clock gate.
  ``rsp_ready`` is always high.

The host bridge refuses a host call to any port other than 4 before it
reaches a sequencer (reason 5, bad argument, in *Host protocol*).

Reset and clock gate
~~~~~~~~~~~~~~~~~~~~

The sequencer runs on ``clk_eng`` and is reset with the engine by
``eng_rst_n``. A reset ends any run, discards any call in the output register
and any outstanding result, and returns every register held in flops to its
reset value. The settings store is not cleared, so the call table, ``SEED``,
``INDEX_BASE``, ``HOT_INDEX`` and ``OPERAND`` loaded before the reset are
used by the next run. The first bus access after the reset is served
normally.

The signature, ``ISSUED``, ``ERRORS``, the rate credit and the key-space
mask have no asynchronous reset. They are cleared through the flops'
synchronous reset or set,
both at ``START`` and while a flag (``clear_counts``) is set. The flag is set
by the reset at its first clock edge and falls at the first clock edge after
it. The reset keeps the clock gate open, so the counts are cleared on the
edges during the reset. This relies on the reset spanning at least two clock
edges, which the sequencer's reset copy guarantees (it releases one edge
after ``eng_rst_n``). The synchronous clear saves about 110 LUTs of clear multiplexers
against the asynchronous form. A bus access opens the gate by itself, so
read data never shows counts that missed the clear. The ``clear_counts``
term still matters for a result that arrives before any bus access, which
would otherwise be lost to the late clear.

All flops and the table sit behind one ``clock_gate``. Its enable is the bus
select, the acknowledge and any activity of the port: an active run, a full
output register, an outstanding result, a pending mode change, a key-space
mask that is still filling, ``clear_counts``, ``rsp_valid``,
``host_call_valid`` (with host mode built in) and a host key that is
partly loaded. The
``host_call_valid`` term matters because ``host_call_ready`` does not look at
the gate, so without it a host call accepted while the sequencer is otherwise
idle would be lost. The last term lets a withdrawn host call return the step
count to 0 before the next call arrives.

Sequencer model
~~~~~~~~~~~~~~~

``model/include/sequencer_model.h`` adds the sequencer to the reference
model library.

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``SequencerSettings``
     - the registers that decide the stream (seed, key space, index base, hot
       share and index, maps, operand, table). Its ``compare`` member is
       kept for existing callers and is not used
   * - ``sequencer_entry``
     - packs a table entry
   * - ``SequencerStream``
     - yields the calls of a run in issue order
   * - ``run_sequencer``
     - applies the first ``n`` calls of a run to an ``Engine`` and returns the
       calls, results, signature and order errors
   * - ``sequencer_signature``, ``sequencer_result_allowed``
     - one signature step and the result check
   * - ``sequencer_call_offset``
     - ``ceil(256n / r)``, the offer of call ``n`` when no call before it
       has more than ``F`` hold-offs
   * - ``sequencer_free_holdoffs``
     - ``F``
   * - ``sequencer_offer_offsets``
     - the offer of every call of a run for given hold-offs, from the rate
       credit

``run_sequencer`` gives the signature that the RTL reports when the maps that
the run writes are written by no other port during the run. Calls of one
port take effect in issue order wherever they touch the same bucket, so the
model's serial order is exact for a single port. ``ISSUED`` is the ``n`` to
pass.

Register reads
~~~~~~~~~~~~~~

Read data is formed from the registers in the acknowledge cycle, while
``bus_addr`` and ``bus_write`` are still held, and is zero in every other
cycle. There is no read data register. The read multiplexer and the
``ISSUED`` subtractor therefore sit on a path that ends in the host
bridge's read register in the same engine cycle. A count read is the value
in the acknowledge cycle, one cycle later than a registered read would
give.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``make -f tb/seq/seq.mk seq-synth`` synthesizes one sequencer of each kind
(Yosys ``synth_ecp5 -nowidelut`` with ``FPGA_MACROS``). The image has one
with host mode and eleven without. The figures below are from commit
``23f34bd``.

.. list-table::
   :header-rows: 1

   * - Cell
     - ``HOST_CALLS = 1``
     - ``HOST_CALLS = 0``
   * - LUT4
     - 714
     - 549
   * - CCU2C
     - 75
     - 75
   * - DP16KD
     - 1
     - 1
   * - TRELLIS_DPR16X4
     - 1
     - 1
   * - TRELLIS_FF
     - 588
     - 522
   * - LUT4 + 2 x CCU2C + 6 x DPR16X4
     - 870
     - 705
   * - logic cells placed (``TRELLIS_COMB``)
     - 904
     - 739

The twelve sequencers therefore take about 9,000 logic cells against 8,400
in the budget. nextpnr adds two carry cells at the ends of every carry
chain, which is why the table and port pointers and the error counts step
through gates instead. Apart from host mode, the key path costs about 120
cells and the read multiplexer about 100. Out of context (``nextpnr-ecp5
--85k --package CABGA381 --speed 8 --out-of-context --freq 66.7 --placer
static`` on the two netlists of ``seq-synth``) the routed designs reach the
clock rates below.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``HOST_CALLS = 1``
     - ``HOST_CALLS = 0``
   * - 1
     - 123.2 MHz
     - 127.8 MHz
   * - 2
     - 129.2 MHz
     - 127.9 MHz
   * - 3
     - 127.5 MHz
     - 132.3 MHz

How the area was cut is recorded in ``runs/sequencer_area.md``.

The setting registers are write-only to save the read multiplexer. Five
structures are unusual and rely on the flops' synchronous reset:

- the counts clear at ``START`` and after reset, as described above,
- the key-space mask closes at a ``KEY_SPACE`` write and after reset
  through a synchronous set, so its shift needs no LUT a bit,
- the compare field and a key word that must be zero are cleared rather
  than selected,
- the next index is cleared in step 3 unless the entry asks for the index
  in the operand, so in step 0 it is the operand index and the operand
  needs no select,
- the low bits of ``RATE`` clear at a write of 256 or more.

Verification
~~~~~~~~~~~~

``make -f tb/seq/seq.mk seq-test`` runs the checks below. The unit test is a
Verilator testbench (``tb/seq/seq_test.cpp``) in which a port stand-in
executes each accepted call on ``mapmodel::Engine`` at once and returns the
result after a random delay of up to 60 cycles, in order, with random
``req_ready`` and at most 16 calls outstanding. Its top is
``tb/seq/seq_harness.sv``, which puts a ``request_slice`` between the
sequencer and the stand-in when the testbench selects it and otherwise
connects the sequencer straight to the stand-in. With host mode it is built
twice, with the ASIC clock gate model (latch and gated clock) and with the
FPGA clock enable. A third build has ``HOST_CALLS = 0`` and the ASIC gate
model, and runs its own shorter set. Each build runs on three testbench
seeds.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - ``seq-lint``
     - Verilator ``-Wall`` clean, with and without ``FPGA_MACROS``
   * - ``seq-icarus``
     - Icarus ``-g2012 -Wall`` compiles without a message
   * - ``seq-synth``
     - the synthesis figures above, and that the table is one EBR in both
       kinds
   * - ``seq-signature``
     - ``tb/seq/signature_check.cpp`` reads the 32 state columns and 67
       result columns of ``sequencer_signature``, confirms on 200,000
       random states and results that the step is the sum of its columns,
       shows that the shift has rank 32, and applies every one- and two-bit
       error (67 and 2,211) to four results from four states. It passes
       only if none of them leaves the signature unchanged
   * - ``seq-sim``
     - register and table readback, an access in the first cycle after
       reset, a 3,000-call hash and array run with a quarter hot calls, an
       LPM run with fences and seed 0 started right after a ``KEY_SPACE``
       write, a full-rate run (1,000 calls in 3,997 cycles), 400-call runs at
       ``RATE`` 37 and 63 with no hold-off and at 51 and 100 with the port
       held off at random, 300-call runs at ``RATE`` 37, 51 and 64 with
       every call taken in the cycle after its offer (37, 51, and 51 or 52
       calls in every 256 cycles), a run of 24 to 77 calls at every ``RATE``
       from 1 to 256 with every odd setting held off at random, every fourth
       held off long enough to reach the 511 limit and the rest not at all
       (in each run every offer at the model's offset and within the first
       rate rule, and every window of 7, 100 and 256 cycles within the other
       three), ``RATE`` 0 with a stop, an unlimited run ended by ``STOP``, changes to
       host mode and back with calls outstanding, a host call withdrawn after
       two key words while the port is idle, 300 cycles of host calls with
       some withdrawn, ``RESULTS`` read while host calls are outstanding, a
       corrupted result and an unexpected one, the unexpected count held at
       255, a run with every lookup corrupted that holds the order count at
       255, a reset in mid-run followed by a read of ``SIGNATURE`` in the
       first cycle and of the counts, an unexpected result in the third
       cycle after a reset, all 2,278 one- and two-bit results offered with
       no call outstanding (each signature step equals the model's and
       differs from the step of a zero result), and a run after reset that
       relies on
       ``HOT_INDEX`` and ``OPERAND`` kept through it and on ``KEY_SPACE``
       back at 0. Two 400-call runs go through the request slice to a
       stand-in that keeps the engine's handshake (a take at the earliest
       one cycle after the first offer, ``req_ready`` one cycle after the
       take, at most 16 outstanding) and answers 100 cycles after each take,
       or 65 to 124 cycles after a take with chance 0.6 a cycle. Their
       tables mix lookups, inserts, updates on a map of one bucket a bank,
       deletes, compare-exchanges, fetch-adds and code 9, so a result
       checked against the op of another call is counted in ``ERRORS``.
       These runs must end with ``ERRORS`` at 0 and reach exactly 16 calls
       issued without a result. A host-mode run sends 208 host calls through
       the slice to the same stand-in, which answers 150 cycles after each
       take, then with ``host_result_ready`` low for 400 cycles, and then
       40 to 139 cycles after a take with chance 0.6 a cycle while the host
       withdraws calls at random. The port must offer no call in a cycle
       with 16 outstanding and must offer a host call that it has taken in
       every cycle with fewer. ``STATUS`` must show 16 outstanding while the
       host holds its results, every host call taken must reach the port
       exactly once and in order, and its result must reach the host in issue
       order and equal the model's. Fetch-adds on two counters give these
       results distinct values. The first call of the full-rate run comes exactly ten
       cycles after the ``START`` access, read data is zero in every cycle
       without an acknowledge, no call offered by the sequencer is withdrawn,
       every call at the port equals the model stream, every host call at the port equals the call taken, and every
       signature equals the model's
   * - ``seq-sim``, without host mode
     - a host mode request that reads back as 0 and leaves ``STATUS`` bits 2
       and 3 at 0, host calls offered for 200 idle cycles and through a run
       without ``host_call_ready`` ever rising, a run started by a
       ``CONTROL`` write with both ``START`` and the host bit, a 3,000-call
       run, the full-rate run, the two runs through the request slice, the
       2,278 one- and two-bit results and the reset in mid-run, all matching
       the model
   * - ``seq-plant``
     - the test fails on each of 23 planted faults: a wrong key
       constant, a gate enable without ``host_call_valid``, a mode change
       that does not wait for an empty port, a generator that does not wait
       for the key-space mask, a gate enable without ``clear_counts``, the
       operand words read in each other's slot, an operand index that is
       never cleared, ``RESULTS`` that subtracts host calls, read data
       outside the acknowledge, an unexpected count that wraps, a key-space
       mask that a reset leaves open, an order count that wraps, host key
       words taken in the wrong order, a withdrawn host call that leaves the
       step count behind, a gate that closes on a partly loaded host key,
       a rate credit that drops its fraction at a full call, a credit that
       grows while no call is built, the earlier credit that stops growing
       while a call is held off, a credit that wraps past a second whole
       call, the earlier signature fold, a
       sequencer without host mode that still stores the mode request (run
       on the build without host mode), a port that still offers a call
       with 16 outstanding, and one that does so in host mode only. The
       signature check fails on a copy of the model with the earlier fold, in
       which 38 two-bit errors cancel

Hold at 16 outstanding in host mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The host-mode run through the slice was seen to fail on three copies of
``port_sequencer`` with seed 1 at commit ``300a6fc``. The first is the
``host_limit`` row of ``seq-plant``. The other two were built once under
``build/seq/plant/`` through the same rule, with the fault given on the
command line, for example::

   make SEQ_PLANTS=hold17 "SEQ_PLANT_hold17=s/ \&\& outstanding != 5'd16;/ \&\& outstanding != 5'd17;/" seq-plant-hold17

.. list-table::
   :header-rows: 1

   * - Fault in ``req_valid``
     - What failed
   * - no hold in host mode (``host_limit``)
     - 731 offers with 16 outstanding, 17 host calls outstanding, ``STATUS``
       showing 17 while the host held its results. Every generate-mode run
       passed
   * - hold at 17 in both modes
     - 83 offers with 16 outstanding in the host-mode run, and both
       generate-mode slice runs (17 outstanding, ``ERRORS`` ``0x7E`` and
       ``0x1F``)
   * - hold at 15 in host mode only
     - 913 cycles in which a taken host call was not offered with fewer than
       16 outstanding, at most 15 outstanding. Every generate-mode run
       passed
