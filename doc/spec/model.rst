Reference model
---------------

The reference model in ``model/`` is a C++17 library (``build/model/libmapmodel.a``,
header ``model/include/mapmodel.h``) that holds the 8,192 bank words and the
16 map descriptors and applies one call at a time. It uses the same key mask
and hash as ``engine_pkg``, the same bank, bucket, word and lane geometry and
the same 216-bit word formats, so its results and its bank contents match
the RTL bit for bit, bucket full included. It needs nothing beyond the
standard library.

.. list-table:: Model interface
   :header-rows: 1

   * - Call
     - Use
   * - ``Engine::set_descriptor``, ``descriptor``
     - the descriptor registers (0x40 + 4 m)
   * - ``Engine::route``
     - bank, word, lane, bucket (``word >> 2``) and digest of a call, or bad
   * - ``Engine::execute``
     - applies a call and returns its status and value
   * - ``Engine::reset``
     - engine reset, every bank word zero, descriptors kept
   * - ``Engine::word``, ``set_word``
     - reads a bank word, writes one for test set-up
   * - ``key_hash``, ``key_mask``
     - the functions of ``engine_pkg``
   * - ``key_from_index``
     - the sequencer key function
   * - ``lpm_key``
     - the key of an LPM lookup for a 32-bit address
   * - ``get_bits``, ``set_bits``, ``make_descriptor``
     - field access for testbenches
   * - ``TrieBuilder``
     - trie construction for the host and the testbenches

Commit-order replay
~~~~~~~~~~~~~~~~~~~

The model has no notion of time. A testbench records every call that a port
issues and replays it into ``Engine::execute`` when the bank raises the call's
commit event, so the model sees the calls of each bucket in the order the
bank executed them. Commits of one cycle in different banks touch different
words and can be replayed in any order. The result that ``execute`` returns is
the expected result of that call, and the port must deliver it in issue
order.

``Engine::route`` needs no state beyond the descriptors, so a testbench can
check the bank and bucket of every accept event against it before the call
commits. A bad call routes to bank 0, word 0, lane 0 and bucket 0. Its digest
is still computed as for a good call of the map's type.

Choices where the specification is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model fixes the following points. The RTL must make the same choices.

.. list-table::
   :header-rows: 1

   * - Case
     - Model behaviour
   * - Value of an insert that succeeds (hash)
     - 0
   * - Value of a fence
     - 0
   * - Hash size field above 8
     - taken as 8 (the same bucket as the wrapped address)
   * - Array size field above 10
     - taken as 10, so the array holds 16,384 elements and larger indexes
       are bad calls
   * - Key length field of array and LPM maps
     - ignored. The array index and the LPM address come from the unmasked
       key
   * - Digest of a call on a map of type none
     - key bits 15:0
   * - Op and map codes above 15
     - only bits 3:0 are used, as in ``call_t``
   * - Two valid ways of one bucket holding the same key
     - the lowest way matches. The engine never creates this, only
       ``set_word`` can
   * - Child entry with bits 14:5 set
     - bits 4:0 give the node, the rest is ignored
   * - Bits 71:69 and 215:200 of a hash way
     - kept by every write, including the insert into a free way

Not modelled
~~~~~~~~~~~~

- Latency, throughput, back-pressure and the reorder buffers.
- Concurrent walks. A lookup walks the trie as it stands when it is
  replayed, and a fence answers ok at once. The walk in the RTL reads its
  words at different times, so a testbench that changes a trie under lookup
  traffic must accept any result that some trie state held.
- The 512-cycle clear. ``reset`` zeroes the banks at once.
- A descriptor changed while calls to its map are in flight.

Sequencer key function
~~~~~~~~~~~~~~~~~~~~~~

``key_from_index`` makes the form 0 key of a sequencer from its index, with
the words ``k0`` to ``k3`` given under *Index and key* in *Port sequencers*.
The RTL and ``key_from_index`` must agree on every index. The key is masked
to the map's key length after it is made, like any other key.

.. list-table:: Key words of the first two indexes
   :header-rows: 1

   * - Index
     - k0
     - k1
     - k2
     - k3
   * - 0
     - 0x6285EF44
     - 0x2CC96955
     - 0x2C2E719C
     - 0x73D754E2
   * - 1
     - 0x6285EC45
     - 0x2CC96852
     - 0x2C2E709D
     - 0x73D755E3

Trie builder
~~~~~~~~~~~~

``TrieBuilder`` keeps a list of prefixes (length 0 to 32, route 1 to 32767)
and turns it into trie words by controlled prefix expansion with a stride of
8 over four levels. A prefix of length ``n`` lives in the node of level
``(n - 1) / 8`` (level 0 for the default route) and fills the
``2^(8 (level + 1) - n)`` entries that it covers there, longer prefixes
overwriting shorter ones. A node exists wherever a longer prefix needs one
below it, and its leaves inherit the route of the parent entry it replaced.

``build`` returns the lane writes (word, lane, 64-bit value) that turn the
previously built image into the new one. The builder starts from an all-zero
image, which is what the bank holds after an engine reset. Writes are
ordered as follows:

- New nodes first, deepest level first, so a node is complete before any
  link to it.
- Then changed words of nodes that stay linked, deepest level first.

A node keeps its number for as long as its path is needed. A node that a
build unlinks is retired and becomes free only at the next ``build``, because
walks that started before the unlink may still read it. The host must
therefore wait for every write of one build, issue a fence on the trie, and
wait for the fence before it sends the writes of the next build. A build that
needs more nodes than the builder was given throws ``std::length_error`` and
changes nothing.

Every entry is inside one lane, so a walk that overlaps the writes sees each
entry either old or new. For every address it returns either the route of
the old prefix list or the route of the new one.

Checks
~~~~~~

``make model-check`` builds the library and runs the checks below. Every
check exits non-zero on a mismatch. Each was seen to fail on a broken input
(a changed hash in a copy of the vector table, an engine that inserted into
the highest free way, a builder that wrote links before children and one
that reused retired nodes at once).

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Figures (``make model-check``)
   * - ``model_smoke``
     - every operation and status once on hash, array and LPM maps, bucket
       full, lowest free way, delete keeping the word, bad calls, engine
       reset
     - all lines ok
   * - ``trie_check 1 300``, ``trie_check 2 300``
     - random prefix changes, writes applied one at a time with every walk
       old or new, final trie equal to the naive longest prefix, no write to
       a node that moves or is unlinked
     - 300 builds each, about 8 million lookups
   * - ``hash_vectors_check.sv``
     - ``tests/cases/hash_vectors.txt`` against ``engine_pkg::key_mask`` and
       ``key_hash`` in Icarus, with bank, word and bucket recomputed from
       the descriptor
     - 48 rows match

The vector table is made by ``make model-vectors`` from
``model/tools/gen_hash_vectors.cpp``, and ``make model-check`` fails when the
committed table differs from the generator's output. Each row gives the map,
the key length field, the size and base fields of a hash descriptor, the key
and the masked key (key bits 127:0 in hex), the hash, the bank, the bucket's
first word, the bucket and the digest.
