Token search engine specification
=================================

The token search engine takes decompressed log text, cuts it into tokens,
looks every token up in a hashed dictionary spread over eight banks, and
reports each log record in which one of 32 phrase queries matched. It is
built in ASAP7 at 1.0625 GHz (941 ps) as one top level, ``tse_top``, that
holds eight placements (``u_bank0`` to ``u_bank7``) of one hardened
partition, ``tse_bank``, with the shared logic in a strip between them.

Sizes and encodings named here in capitals are the constants of the
package ``tse_pkg``. ``LANES`` is 4.

Data flow
---------

A log beat passes these stages. The edge numbers count from the rising edge
at which the beat transfers on ``s_axis`` (edge 0) for a beat whose tokens
fit one group and find the pipeline empty.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - input register slice, with the command class of a configuration beat decoded from its
       first four bytes
     - ``tse_axis_in``
   * - 1, 2
     - delimiter classification, token extraction into lanes (a skid entry after edge 2 holds one
       word while the hash stage holds the tokenizer's output, and adds no edge)
     - ``tse_tokenizer``
   * - 3, 4
     - bank bits of the hash, credit and window check
     - ``tse_hash``, ``tse_issue``
   * - 5
     - lane request register (lookup cycle 0)
     - ``tse_issue``
   * - 6 to 10
     - bank input register to bank response register (lookup cycles 1 to 5)
     - ``tse_bank``
   * - 11
     - top response register beside the bank, with the store entry decoded (lookup cycle 6)
     - ``tse_result_store``
   * - 12
     - result store entry, the registered result (lookup cycle 7)
     - ``tse_result_store``
   * - 13
     - head register
     - ``tse_reorder``
   * - 14
     - decode register
     - ``tse_sequencer``
   * - 15
     - sequencer state and record word
     - ``tse_sequencer``
   * - 16
     - output register slice (an empty output queue is passed by)
     - ``tse_axis_out``
   * - 17
     - the record word transfers on ``m_axis`` with ``m_axis_tready`` high
     -

The front depth is therefore 5 edges (beat transfer to lane request
register) and the back depth 5 edges (result store entry to the transfer on
``m_axis``). The lookup latency of the requirements is the end-to-end figure
less these two, and is exactly 7 for every bank. The split of the front
five edges between the tokenizer and the hash is the design's choice; the
totals are fixed.

Tokens and records
------------------

Bytes
~~~~~

A beat carries ``s_axis_tdata[8*i+7:8*i]`` as byte i, byte 0 first in the
stream. ``s_axis_tkeep`` marks the valid bytes and is contiguous from byte 0
(all ones, or ones up to some byte and zeros above). Bytes above the last
kept byte are ignored. A beat with ``s_axis_tkeep`` all zero carries no
bytes, and may still carry ``s_axis_tlast``.

Delimiters
~~~~~~~~~~

A byte is a delimiter when it equals 0x00, any of the eight programmable
delimiter bytes, or the record-end byte. After reset the delimiter bytes are
0x20 (space), 0x09 (tab), 0x0D (carriage return) and five entries of 0x00,
and the record-end byte is 0x0A (newline). An unused entry holds 0x00, which
is a delimiter anyway.

A token is a maximal run of non-delimiter bytes. It may span any number of
beats. Adjacent delimiters produce no empty token. A token of 1 to 16 bytes
is placed left-aligned in a 16-byte key (byte 0 of the token in key byte 0,
``key[7:0]``), zero-padded, with its length (1 to 16) beside it. A token of
17 bytes or more is overlong. It still takes a lane in its group, sends no
bank request, and counts as a token that matches nothing. Its key and
length are not used.

Records
~~~~~~~

A record ends at each record-end byte. It also ends at ``s_axis_tlast``,
unless the last log byte received before the end of that beat was a
record-end byte (by the record-end byte in force when that byte arrived).
In that case ``tlast`` adds nothing. After reset the engine is at the start
of a record, as if a record-end byte had just been received, so a
lone ``tlast`` before any byte adds no record. The rule looks at bytes
only, so a beat with no kept bytes and ``tlast`` that follows a record ended
by ``tlast`` ends another, empty, record. Empty records count: in
``a\n\nb\n`` the second newline ends an empty record. ``s_axis_tlast`` also
ends a token that runs up to it.

The record number counts records since reset, or since the last
``OP_RECORD_NUMBER`` command, modulo 2^32. The first record after reset is
number 0. When the count wraps from 0xFFFFFFFF to 0, a status word of kind
``KIND_WRAP`` is sent on ``m_axis`` after the record numbered 0xFFFFFFFF
(and after its record word, if it matched).

Token groups
~~~~~~~~~~~~

The tokenizer emits at most one group a cycle. A group holds up to
``LANES`` tokens in stream order, lane 0 first. A token is emitted in the
beat in which it ends. Each token carries ``ends_after``, the number of
record ends between it and the next token of the same beat (or the end of
the beat). Each group carries ``ends_before``, the number of record ends in
its beat before its first token, and this is non-zero only in a beat's first
group. A beat that ends no token but ends records emits one group with no
tokens. A beat that ends neither emits nothing. A beat that ends N tokens
emits ceil(N / ``LANES``) groups in consecutive cycles and is held in the
tokenizer meanwhile. A beat ends at most 9 tokens (a carried token ending at
byte 0, then ``a b c d e f g h`` with ``tlast``), so it needs at most three
groups at four lanes.

Examples at four lanes, with newline as record end:

.. list-table::
   :header-rows: 1

   * - beat (16 bytes)
     - groups
   * - ``ab\ndisk full on`` then more bytes
     - one group: ``ab`` (ends_after 1), ``disk``, ``full``; ``on`` carries
   * - ``\n\n`` and 14 spaces
     - one group with no tokens, ends_before 2
   * - ``a b c d e f g h``
     - two groups of four tokens

Hash
----

The token hash is an H3 function of 133 input bits: bit 8b+k is bit k of key
byte b, and bits 128 to 132 are the token length. Each input bit that is set
XORs its row of ``H3_MATRIX`` into the 19-bit hash. The matrix is typed once,
here:

.. literalinclude:: ../rtl/tse_pkg.sv
   :language: systemverilog
   :start-after: // begin H3 matrix
   :end-before: // end H3 matrix

Bits 2:0 of the hash select the bank. Bits 10:3 are the left row and bits
18:11 the right row.

Dictionary
----------

Buckets and ways
~~~~~~~~~~~~~~~~

Each bank holds a dictionary of 256 rows in five SRAMs of 256 x 128 bits. A
token has two half-rows in its bank: the left half-row (ways 0 and 1, key
SRAMs 0 and 1 at the left row) and the right half-row (ways 2 and 3, key
SRAMs 2 and 3 at the right row). Key SRAM w holds the 16 key bytes of way
w. A lookup reads all four ways in one access.

Meta SRAM row r holds 32 bits for each way: bits 31:0 for way 0 and 63:32
for way 1 of left row r, 95:64 for way 2 and 127:96 for way 3 of right row
r. Each 32-bit field is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 9:1
     - posting 0: query (4:0) and position mask (8:5)
   * - 18:10
     - posting 1, same layout
   * - 27:19
     - posting 2, same layout
   * - 28
     - parity
   * - 29
     - bit 4 of the packed posting's query
   * - 31:30
     - zero

A posting whose position mask is zero is empty. The field holds no length,
because the key gives it: no token holds byte 0x00, so the length is the
number of key bytes before the first zero byte (16 if there is none).

A token of 14 bytes or less leaves key bytes 14 and 15 zero, and it keeps a
fourth posting, the packed posting, in its own way: key byte 15 holds the
position mask in bits 3:0 and query bits 3:0 in bits 7:4, and meta bit 29
holds query bit 4. Such a key word has byte 14 zero and byte 15 non-zero,
which no token has, so a packed way is known from its key word alone. The
token's own key word is the stored word with byte 15 cleared when the word
is packed. The parity bit is the XOR of the way's 128 stored key bits, its
three postings and bit 29, so a way whose key, meta field and parity are read
back unchanged has even parity over its key word and meta bits 29:1.

Stash
~~~~~

Besides the SRAMs, each bank has a stash of one entry (``STASH_ENTRIES``)
in registers, for a token that the walk below cannot place. The entry holds
a stored key word and the meta fields of a token's first and second way, A
and B, as they would lie in the meta SRAM (B is all zero for a token in one
way), so a token moves between the SRAMs and the stash with its postings,
packed posting and parity bits unchanged. It also has a valid bit and a
side bit. The clear sweep empties the stash.

Dictionary rules
~~~~~~~~~~~~~~~~

These hold after every completed write and are what the lookup relies on:

* a token lies either in one half-row or in the stash, and every way of a
  token in the SRAMs lies in that half-row, so a lookup finds at most one
  place that holds the token;
* a token occupies one or two ways, and both hold the same key word;
* a token in one way has one to three postings, filled from posting 0 up,
  and a token of 14 bytes or less with three has a packed posting as its
  fourth; a token in two ways is 15 or 16 bytes long and has exactly four
  postings, three in one way and one in posting 0 of the other;
* an invalid way holds an all-zero key word and an all-zero meta field;
* a token has at most one posting for each query, so at most four queries.

Lookup
~~~~~~

A lookup compares the request key with the token key words of the four ways
read. Because no token holds byte 0x00 and invalid ways hold zero keys, a
key match alone picks the half-row, and it also implies equal lengths. That
half-row's row then addresses the meta SRAM. A way hits when its key matches, its valid bit
is set and its parity is even. A valid, key-matching way with odd parity is
dropped and reported by ``rsp_parity_error``. ``rsp_hit`` is set when any
way hits. The response carries the token's postings in ``rsp_postings``, in
four 9-bit slots. With the half-row's first way (way 0 or 2) as A and its
second as B, and the postings of a way that does not hit taken as zero:

.. list-table::
   :header-rows: 1

   * - bits
     - slot
   * - 8:0
     - posting 0 of A OR the packed posting of B
   * - 17:9
     - posting 1 of A OR posting 1 of B
   * - 26:18
     - posting 2 of A OR posting 2 of B
   * - 35:27
     - posting 0 of B OR the packed posting of A

The dictionary rules leave at most one operand of each OR non-zero. When
no key word matches, the request key is compared with the stash entry's
token key word in the same cycle, and a valid matching entry's fields A and
B, with its stored key word, take the place of the half-row's two ways, with
the same hit, parity and slot rules. The response leaves at the same cycle
either way.

Needle write
~~~~~~~~~~~~

A needle is a token T with a query q and a phrase position p (0 to 3); its
posting is (q, 1 << p). The bank reads both half-rows of T and then:

1. If T is stored and has a posting of query q: if that posting's mask
   already has bit p, the outcome is ``STATUS_DUPLICATE`` and nothing is
   written. Otherwise bit p is ORed in: ``STATUS_MERGED``. A packed
   posting changes in key byte 15, so its way's key word is written with
   the meta field.
2. Else if T is stored in one way and that way has an empty posting,
   (q, 1 << p) is written into its first empty posting: ``STATUS_MERGED``.
3. Else if T is stored in one way with three postings and no packed
   posting, and is 14 bytes or less, (q, 1 << p) becomes its packed
   posting: ``STATUS_MERGED``. Else if T is 15 or 16 bytes, stored in one
   way with three postings, and the other way of its half-row is free, T is
   copied into that way with the posting in posting 0: ``STATUS_MERGED``.
4. Else if T is 15 or 16 bytes, stored in one way with three postings, and
   the other way holds a different token U, T's copy with the posting in posting 0 is carried by the relocation
   walk below into T's half-row, and the walk's first eviction is U's way.
   The outcome is ``STATUS_MERGED``, and a later step may have moved T, with
   both its ways, or put it into the stash. If the walk is undone, the
   outcome is ``STATUS_POSTINGS_FULL``, although T holds only three
   queries.
5. Else T has four postings, in two ways or with a packed posting:
   ``STATUS_POSTINGS_FULL``.

   A token T in the stash follows rules 1 to 5 on the entry: rule 1 on the
   postings of A and B and the packed posting, then
   ``STATUS_POSTINGS_FULL`` when B is valid or the word is packed, then the
   first empty posting of A, and else (q, 1 << p) becomes the packed
   posting of a token of 14 bytes or less, or B is written with it in
   posting 0 (``STATUS_MERGED``). The entry is written in the cycle in
   which a way would be.
6. Else T is new. If either half-row has a free way, T goes to the
   half-row with more free ways (the left one on a tie), into its
   lower-numbered free way, with the posting in posting 0:
   ``STATUS_ADDED``.
7. Else T enters by the relocation walk, carried into its left half-row. If
   that walk is undone, a second walk carries T into its right half-row,
   with the LFSR as the first walk left it and its own count of evictions.
   If the second walk is undone as well, the outcome is
   ``STATUS_DICTIONARY_FULL``; otherwise ``STATUS_ADDED``.

Relocation walk. Every token can be moved, with all of its ways. Each step
has a carried token C, in one or two ways, and a half-row H:

1. If H has as many free ways as C needs, C goes into its lower-numbered
   free way, or into both ways in its order, and the chain ends.
2. Otherwise the candidates are the tokens of H whose eviction leaves room
   for C. For a C in one way, that is every token of H. For a C in two
   ways, it is a token in two ways, or a token in one way beside a free
   way. With two candidates (two tokens in one way each), bit 0 of the
   bank's LFSR picks the way (0 the lower way); with one, it is taken. In
   write 4 the first step evicts U's way and no LFSR bit picks it, though
   the LFSR advances as for any eviction.
3. The occupant V of the picked ways is evicted and C is written into H. A
   C in one way takes V's way, or the lower way of a V in two ways, whose
   upper way is then cleared. A C in two ways takes both ways of H, in the
   order it had. Ways move as read, parity bit included, so a way with a
   parity error keeps it. The LFSR advances once for every eviction.
4. V becomes the carried token, and H becomes V's other half-row, the
   half-row of V's hash on the other side (left if H is a right half-row,
   else right). The bank computes it from V's token key word and the length
   that the word gives.

A step fails when C has no candidate, which is the case for a C in two
ways against two tokens in one way each, or when the walk has already made
64 evictions and C does not fit. C then goes into the stash, with the side
bit naming H's side, and the chain ends. If the stash already holds a
token, every move of the walk is undone in reverse order, so the
dictionary is as before the walk; the LFSR is not restored. An undo can
only happen in a walk's first chain, because a reinsertion empties the
stash.

When a chain ends and the walk has made no reinsertion and fewer than 64
evictions, the bank reinserts the stashed token, which may be the one that
the chain has just put there: the stash is emptied, its token becomes the
carried token, and H is its half-row on the side opposite to the side bit.
The walk ends at the next chain end, or at once when there is nothing to
reinsert. A walk counts its evictions over its reinsertion too.

Counting the cycle of a write's grant as cycle 0, ``rsp_valid`` is high in
cycle 7 for a needle that writes nothing and 8 for one that writes a way or
the stash entry without a walk. A walk's first step is in cycle 8, every
eviction adds 4 cycles and the reinsertion 5, and ``rsp_valid`` follows the
last step by one cycle, so a walk with k evictions and r reinsertions (0 or
1) answers in cycle 9 + 4k + 5r. A write that is undone after k evictions
answers in cycle 8 + 7k. The second walk of write 7 starts 3 + 7k cycles
later than a first walk, k being the first walk's evictions, so every write
answers by cycle 907 (two walks of 64 evictions, both undone). The
configuration unit holds ``s_axis`` meanwhile.

Capacity. Tokens of one to three queries take one way, and so does a token
of four queries of 14 bytes or less, whose fourth posting is packed. A
token of four queries of 15 or 16 bytes takes a whole half-row, and it
cannot displace two tokens in one way each. The walks that meet this, or
that run out of evictions, leave their carried token in the stash, and a
new token whose first walk is undone gets a second one from its right
half-row. From ``model/capacity.py``, over 20 random token sets (seeds 0 to
19) of 6,000 needles, loaded token by token or one query at a time, no
needle is refused in any mix of tokens of 2 to 16 bytes, nor in the
load-order mix of tokens of 1 to 16 bytes. The requirements ask for all
6,000 needles in every mix, and this dictionary misses that for four-query
tokens of 15 or 16 bytes: with a tenth of the tokens on four queries, all
of them that long, every one of the 20 sets refuses some needles, in a
random mix (up to 22) and in load order, every tenth token (up to 23).

.. list-table::
   :header-rows: 1

   * - tokens
     - sets with a refusal, token by token
     - sets with a refusal, query by query
     - most needles refused in one set
     - most stash entries in a bank, token by token
     - most stash entries in a bank, query by query
   * - 6,000 on one query
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1,500 on four queries
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 4,800 on one query, 400 on three
     - 0
     - 0
     - 0
     - 0
     - 0
   * - a quarter on three queries, the rest on one
     - 0
     - 0
     - 0
     - 0
     - 0
   * - a quarter on two queries, the rest on one
     - 0
     - 0
     - 0
     - 0
     - 0
   * - one to four queries, evenly
     - 0
     - 0
     - 0
     - 0
     - 0
   * - a tenth on four queries, the rest on one
     - 0
     - 0
     - 0
     - 1
     - 1
   * - every tenth token on four queries, the rest on one
     - 0
     - 0
     - 0
     - 1
     - 1
   * - a tenth on four queries of 15 or 16 bytes, the rest on one
     - 20
     - 20
     - 22
     - 1
     - 1
   * - every tenth token on four queries, of 15 or 16 bytes, the rest on one
     - 20
     - 20
     - 23
     - 1
     - 1

Over the 200 further sets of seeds 20 to 219 (``model/capacity.py --seeds
20 219``), three of the 3,200 sets of the other mixes refuse one needle
each (a tenth on four queries token by token, seed 119, and the load-order
mix, seeds 201 and 139), so a refusal there is a rare measured rate rather
than a bound. The mixes of long four-query tokens refuse, token by token
and query by query, in 196 and 200 of 200 sets (random, at most 20
needles) and in 189 and 198 of 200 (load order, at most 24). A set built
so that more tokens share one whole 19-bit hash than its two half-rows and
the stash can hold (five tokens of
one way) overflows this dictionary, as it would any hashed one.

The LFSR is 16 bits, Fibonacci form for x^16 + x^14 + x^13 + x^11 + 1:
it shifts left, and the new bit 0 is the XOR of bits 15, 13, 12 and 10. A
step reads bit 0 before it shifts. It is loaded with 0xACE1 by reset and by
every clear sweep. The model keeps one for each bank.

Clear sweep
~~~~~~~~~~~

After reset, and on a clear request, each bank writes zeros into all 256
rows of all five SRAMs, one row a cycle. ``bank_ready`` is low during the
sweep and rises when it ends, at least 256 cycles after it fell. A clear
request is answered after its sweep. No SRAM is otherwise reset.

Writes ignore parity. A write's response carries its outcome in
``rsp_status`` with ``rsp_parity_error`` low; its ``rsp_hit`` and
``rsp_postings`` are undefined. A request key that holds 0x00 within its
length, or non-zero bytes above it, is not a token and must not be sent.
The store takes the length of every token it handles from its key, so such
a request would be written at rows that were not read. The top drops such
needles (Configuration packets).

Bank interface protocol
-----------------------

Each lane has one request link to every bank. A request is 148 bits: key
(128), length (5), tag (5), write flag (1) and posting (9). The lane drives
its payload to all eight banks and raises ``req_valid`` at one bank only.
A lookup has the write flag low and a zero posting. A needle write has the
write flag high and a posting with a non-zero mask. A write with a zero
posting mask is a clear request, which runs the clear sweep and is
answered with ``STATUS_CLEARED`` when it ends.

Credits. The top keeps one credit counter for each (lane, bank) pair,
``QUEUE_DEPTH`` (8) after reset. A lane sends a request to a bank only
while it holds a credit for it, and spends the credit on sending. The bank
pulses ``credit_return[lane]`` once for every request of that lane that it
grants, one cycle after the grant; the top registers it once more, so a
credit is reusable four cycles after the grant. A bank never drops a
request: the credits guarantee queue space.

Queues and grants. Each bank registers the requests at its port edge (bank
input register) and then either queues them (one queue of 8 entries a
lane) or, when the lane's queue is empty and the request wins the grant,
bypasses the queue and drives the SRAM addresses in the same cycle. The
arbiter grants one lookup a cycle, round robin over the lanes that have a
request. The turn passes to the lane after the last granted one. A write at
the turn keeps it while the pipeline drains, so no other lane is granted
before it. A lookup at the turn is granted in every cycle in which the bank
is ready and no write runs. A write is granted only when no lookup is in the bank's pipeline
(up to and including the bank response register), and then runs alone; no
lookup is granted until the write's response has left the response
register. The response fields other than ``rsp_valid`` are undefined while
``rsp_valid`` is low.

Responses. Every request gets exactly one response, in the order of the
bank's grants: ``rsp_valid`` for one cycle with ``rsp_lane``, ``rsp_tag``,
``rsp_hit``, ``rsp_postings``, ``rsp_status`` and ``rsp_parity_error``.
There is no back-pressure on responses. A lookup's response leaves the bank
response register exactly 5 cycles after the request enters the bank input
register when it is granted at once (lookup cycles 1 to 5).

Tags. For a lookup, tag bits 3:0 are the lookup's entry in its bank's result
store and bit 4 is low. Configuration writes use tag 5'b10000. The bank only
returns the tag, so its meaning is the top's own.

Result stores, reorder window and sequencer
-------------------------------------------

Every lookup result is written into a result store beside the bank that
answered it, and the reorder window holds only where each result sits. A
response therefore travels from its bank's pins to storage a few microns
away, and the only wires that run the length of the strip carry the head
group to the sequencer, once, from registers at both ends.

Result stores. Each bank has its own store (``tse_result_store``) in the
strip below or above its lane ports. It holds the bank's response register
and ``STORE_ENTRIES`` (16) entries of 36 posting bits and a full bit. Only
its bank writes it, at the entry named by the tag, one cycle after the
response register, and the entry's full bit is set with it. A response with
tag bit 4 high (a needle write or a clear) writes no entry. Its status, and
every response's parity flag, go from the response register to the
configuration unit as before. The entries
form four sub-banks of four rows, entry i lying in sub-bank i mod 4 and
row i div 4. The entries of a bank are allocated in issue order and freed
in the same order, so the lookups of one group at one bank occupy
consecutive entries and never share a sub-bank. Every sub-bank therefore
needs one read port for the head group.

Allocation. The issue stage keeps, for each bank, the next entry to allocate
and the number of entries in use. A group issues only when every token in
it that needs a lookup holds a credit for its bank, the window has a free
slot, and every bank's store has room for the group's lookups at that bank.
Lane l takes entry ``next + k`` (mod 16) of its bank, where k is the number
of lower lanes of the group that look up in the same bank, and the pointer
then advances by the group's count at that bank. The entry goes out in the
request's tag.

Store size. The window's 16 slots and the two prefetch sets allow 72
lookups in flight, and the sustained workload puts many of them on one bank at a
time: from the throughput model, stores of 8, 10, 12 and 16 entries a bank
give 0.807, 0.902, 0.935 and 0.946 beats a cycle at four lanes, the last
equal to the figure without stores. Sixteen entries also fill the 4-bit tag
exactly. The eight stores hold 4,736 flops (8 x 16 x 37), against the 2,368
entry and done flops of the window they replace, and need no multiplexer on
the write side. With the slots' locations, the read selects, the head
register and the allocation counters the top gains about 3,500 flops in all
(11,278 against 7,780 in the synthesized netlists of runs top-s9a and
top-s8). The four sub-banks serve at most four lanes, so ``LANES`` above 4
needs more sub-banks.

Reorder window. Groups issue in order and occupy the 16 window slots in
order. A slot holds the group's ``ends_before``, ``token_valid``,
``lookup`` and ``ends_after`` and, for each lane, the bank and store entry
of its lookup. It is written once, at issue, and freed when the group moves
to a prefetch set.

Head. Two prefetch sets and the head register lie between the window and the
sequencer. The sets are filled in turn from the oldest slot, each once it is
empty, and every store loads the read selects of the set's group, each
lane's one-hot (bank, sub-bank) code and each sub-bank's row. The head
register loads the older set's group once the full bit of every selected
entry is set and the head register is empty or being taken. The stores read
the full bits of both sets all the time and the postings of the older set.
Each store keeps its own copy of the head set and, in registers of their
own, the older set's read selects, loaded with the value that the set's
selects will have after the edge. At the head load the
entries' postings enter the head register and the take is registered. One
edge later the stores clear the taken entries' full bits, from the
registered take and the set's selects, which still name them since an
emptied set is refilled one edge later at the earliest. The issue stage
counts the entries free one further edge later, so an entry goes out in a
request register at the earliest three edges after its group left, two edges
after its full bit fell. A set that is taken at edge E is refilled at E + 1
and its group can be taken at E + 2, while the other set's group is taken at
E + 1, so the head register still loads a group every cycle.

The window counts as empty for the configuration barrier only when its
slots, both prefetch sets and the head register are all empty.

Take. The sequencer takes the head group into its decode register when the
head register is valid and the decode register is empty or its group
enters the loop. A group enters the loop when at most one word of the
previous group is still pending and that word leaves now, so a group that
closes two matching records holds back the group after it. Every term of
the take is therefore a register or comes from registers in the sequencer
and the output queue, and the take reaches the head register early in the
cycle. The head register adds one edge between the registered result and
the sequencer, and none to the lookup latency.

Timing. The stores lie along the strip and the head register in its
middle. The head load crosses half the strip once in a cycle, from a
store's selects and full bits to the head register's enable, as do the
paths from the window's oldest slot to the stores' selects and from the
registered take to the stores' full bits. The postings cross it once, from
a store's registered read selects through its read port to the head
register, with no decision on the way. The prefetch sets and the head
register use load enables, since a clock gate's early clock would shorten
the head load's cycle by the tree's depth below the gate.

Protocol model. The pipeline model (``model/rumur/pipeline.m``, ``make
model``) runs the lane request registers, the banks' queues and grants, the
credits, the stores, the window, both prefetch sets, the head register and
the registered release cycle by cycle at 2 lanes, 2 banks, 2 credits, 2
window slots and 2 store entries a bank, with a free take by the sequencer.
It checks that no entry is allocated twice or written by another lookup,
that the head register takes exactly each lane's own result, that groups
leave and entries are freed in order, that the issue stage's counts match
the entries held, and that an empty window means no lookup in flight. Its
liveness properties (the window drains, lookups resume after a
configuration packet) run as a second model at one window slot, since the
proof runs on one thread after the search. It found no fault in the
design. A copy of the model that refills a set at the edge of its own
head load fails its release check, which shows why the design refills it
one edge later.

Each query q has a phrase length len_q (1 to 4), an enable bit and a 4-bit
vector of active phrase positions. For each token of a group, in lane
order, ``positions_q`` is the OR of the position masks of the token's
postings with query q (zero for a miss or an overlong token), and

``vector_q = ((vector_q << 1) | 1) & positions_q`` (4 bits),

and the query matches when bit len_q - 1 of ``vector_q`` is set and the
query is enabled. A match sets bit q of the record mask. The group's
``ends_before`` record ends are applied before its lane 0 and each token's
``ends_after`` after it. At each record end, a non-zero mask is queued as a
record word with the current record number, the record number advances,
and every vector and the mask are cleared. All lanes of a group are applied
in one cycle; the sequencer stalls only when a group closes two or more
matching records, since the output queue takes one word a cycle.

Output words
------------

Every word on ``m_axis`` has ``m_axis_tlast`` high.

.. list-table::
   :header-rows: 1

   * - word
     - ``m_axis_tuser``
     - ``m_axis_tdata[63:32]``
     - ``m_axis_tdata[31:0]``
   * - record
     - 0
     - record number
     - query mask, bit q for query q
   * - status
     - 1
     - number of the next record (inside a record, the record in progress)
     - kind (31:28), last needle outcome (27:24), failed needles (23:12),
       parity errors (11:0)

Kind is ``KIND_REPLY`` (1) for a reply to ``OP_STATUS`` and ``KIND_WRAP``
(2) at a record number wrap. The last needle outcome is the
``rsp_status`` code of the most recent needle write. Failed needles counts
``STATUS_POSTINGS_FULL`` and ``STATUS_DICTIONARY_FULL`` outcomes, and
parity errors counts responses with ``rsp_parity_error``, both since reset
and saturating at all ones. A reply carries these three fields as they
stood when its ``OP_STATUS`` command was taken, however long it waits in the
output queue. A wrap word takes them when it is queued, so its parity errors
may already count lookups of the records after the wrap.

Configuration packets
---------------------

A beat with ``s_axis_tuser`` high is a configuration beat. Each carries one
command in byte 0, except the second beat of a needle. ``s_axis_tkeep`` is
ignored on configuration beats. Unknown opcodes are ignored. Bytes above a
command's operands are ignored, and tlast on a needle's opcode beat does not
cancel the needle.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - operands
   * - 0x01 ``OP_DELIMITERS``
     - set the delimiter bytes and the record-end byte
     - bytes 1 to 8: delimiters (0x00 for an unused entry); byte 9: record
       end
   * - 0x02 ``OP_QUERY``
     - set one query
     - byte 1: query (0 to 31); byte 2: phrase length (1 to 4); byte 3 bit
       0: enable (bits 7:1 ignored)
   * - 0x03 ``OP_NEEDLE``
     - add a needle; the next beat on ``s_axis`` holds the 16 key bytes,
       zero-padded, and must be a configuration beat; a log beat between
       the two beats is forbidden
     - byte 1: query; byte 2: position (0 to 3); byte 3: length (1 to 16)
   * - 0x04 ``OP_STATUS``
     - queue a status word of kind ``KIND_REPLY``
     -
   * - 0x05 ``OP_RECORD_NUMBER``
     - set the number of the next record
     - bytes 1 to 4: number, byte 1 least significant
   * - 0x06 ``OP_CLEAR``
     - clear the dictionary in every bank; queries, delimiters and the
       record number are kept
     -

``s_axis_tlast`` on a configuration beat only ends the packet, never a record.
Operands outside their stated range give undefined results and must not be
sent. A needle is dropped, with nothing written and no status field changed,
when its length in byte 3 is outside 1 to 16 or its key is not the token's
bytes zero-padded after that length (0x00 within the length, or a non-zero
byte after it). ``OP_CLEAR`` sends one clear request to each of the eight banks and
waits for all eight answers. ``STATUS_CLEARED`` is not a needle outcome, and
a clear resets no status counter. ``OP_RECORD_NUMBER`` inside a record gives
the record in progress the new number.

Barrier. The first configuration beat after a log beat waits until nothing
from earlier log beats is left anywhere: the input slice, the tokenizer
(a beat still being split into groups), the hash and issue stages, the
reorder window, the sequencer and the output queue. A partial token carried
across beats and the state of the record in progress (vectors and mask) are
not in flight and are kept; tokens after the packet are judged by the new
settings. The commands then act in stream order. A needle or clear command
sends its write on lane 0 and waits for its response before the next beat
is taken, so the log stream resumes only after every write of the packet has
been answered. The input slice may take the next beat, of either kind, and
that beat then waits there. Needles accumulate in the dictionary until ``OP_CLEAR``; to
replace a query, send ``OP_CLEAR`` and load the remaining needles again.

A status word queued by ``OP_STATUS`` leaves after every record word of
earlier records, because the barrier has emptied the output queue.

Sustained workload
------------------

The sustained run measures throughput on synthetic text that reads like a
service log. The generator in ``model/workload.py`` makes 2,000 records from a
fixed seed, so the model and the testbench see the same 220,863 bytes (13,804
beats). A record holds a date, a time, a level, a component, a message of 3 to
10 words with up to two numbers, one to six key=value pairs and sometimes a
quoted message. About 12% of the messages carry a file path and 4% a UUID,
which gives the workload its few overlong tokens. One record in ten ends in CR
LF, and one in twenty separates its fields with tabs.

One configuration packet comes first. It sets the delimiters, enables all 32
queries and loads 1,641 needles. Twenty-eight queries are phrases of fixed
tokens, some with alternatives at a position. Four match lists: 400 user names
after ``user``, 512 host addresses after ``src``, 512 request ids on their own,
and 128 host addresses between ``dst`` and ``port``. Every needle is stored
(1,622 added, 19 merged), and 511 records match.

Throughput depends mainly on the number of tokens that end in a beat, because
a beat with more tokens than lanes takes one cycle for each group. The
workload averages 3.14 tokens a beat, and 5.7% of the beats end five or more.
The log beats are sent back to back with ``m_axis_tready`` held high. The
figure is the number of log beats divided by the cycles from the first log
beat's transfer to the last one's. The capacity test with 6,000 distinct
needles is a separate run.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - seed
     - 20250311
   * - records
     - 2,000, from 48 to 248 bytes, median 108, mean 110
   * - delimiters
     - space, tab, CR, ``=``, ``,``, ``:``, ``/``, ``"``; newline ends a record
   * - token lengths (43,397 tokens, mean 4.0 bytes)
     - 1 or 2: 36.9%, 3 or 4: 32.3%, 5 or 6: 16.9%, 7 or 8: 5.8%, 9 to 12:
       7.6%, 13 to 16: 0.2%, 17 or more: 0.2%
   * - tokens ending in a beat
     - 0 to 2: 20.4%, 3: 47.1%, 4: 26.9%, 5: 5.3%, 6 or 7: 0.4%
   * - queries
     - 32 enabled, phrase lengths 1 (4 queries), 2 (21), 3 (4) and 4 (3)
   * - needles
     - 1,641 in one packet, up to 400 on one phrase position
   * - log stream
     - 13,804 beats, ``s_axis_tlast`` on the last one only

The model in ``model/throughput.py`` gives these figures (``make
model-throughput``). It runs the tokens of each beat through a tokenizer that
emits one group a cycle, credits of 8 for each lane and bank that come back 4
cycles after the grant, round-robin grants in each bank, result stores of
16 entries a bank and a window of 16 groups. At three lanes it gives the
0.75 beats a cycle that the requirements name for three lanes, which checks
the workload's definition.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - beats per cycle
   * - 3
     - 0.754
   * - 4
     - 0.946
   * - 5
     - 0.995

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered at the
pin, passes one pipeline register in the strip, and is registered again at
each bank's port edge. From the first rising edge that samples ``rst_n``
low, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and they stay low
until the reset has ended and every bank has finished its clear sweep
(``bank_ready``). A beat transferred before that edge is discarded. The
minimum reset length is 16 cycles.

Reset clears every valid bit and pipeline, the queues, the credits (to
``QUEUE_DEPTH``), the window, the result stores' full bits and read selects,
the store allocation pointers and counts (to 0), the prefetch, head and
decode registers, the sequencer vectors and mask, the record
number (to 0), the status counters and the last needle outcome (to 0), the
LFSRs (to 0xACE1), and the
configuration registers to: the delimiters and record end above, every
query disabled with phrase length 1. The SRAMs are cleared by the sweep
that follows. After a scan shift a reset is needed before functional use.

Scan
----

Both levels declare ``scan_en``, ``scan_in`` and ``scan_out`` in the RTL,
with ``scan_out`` tied low there. The chains are stitched after synthesis,
``SCAN_CHAINS_BANK`` (28) in each bank and ``SCAN_CHAINS_TOP`` (40) in the
top's own logic, no chain longer than 300 flops. The result stores took the
top's flops from 7,780 to 11,278, more than 28 chains of 300 hold, so the
top has 40 chains. The top's ``scan_in`` and ``scan_out`` are
``SCAN_PORTS_TOP`` (264) bits wide: bits 39:0 are the top's chains and bits
40 + 28b + c are chain c of bank b. ``scan_en`` forces every clock gate on.
``scan_en`` is held low in functional use.

Each bank chain ends on a scan flop of the top's own, placed in the strip
at the mouth of the channel that leads to its ``scan_out`` port, so every
``scan_out`` port is driven from a register. Straight from the bank pin,
the chain end crossed the strip and the channel within the port's output
budget, which it missed at SS. The flop takes the chain's bit on D and on
SI alike, so it shifts in both modes, and a bank chain is one flop longer
at the top's ports than inside the bank.

RTL freeze and outlines
-----------------------

The RTL was frozen at commit 2c06d1e and the freeze now stands at commit
f15d325. The repairs after release 1.2 (needles on shared tokens, the
walk's SRAM read, status replies, malformed needles) change the dictionary
rules and most of the partition's store, so they were laid out again at
both levels as a new run rather than as an ECO (run record "Run s13").
The input slice's command class and the configuration unit's
``beat_ready`` from local gates (commits 2fd93b4 to f15d325) are a closure
change at the top, for the round trip from the slice through the
configuration unit's opcode decode back into the slice (run record "Runs
s14 and s15"). The
result stores and the head register replaced the old reorder
window after the first freeze, as a closure change, because the top's setup misses and its 120 um strip came from the
window's wiring (run record "Where the top's setup misses come from"). The
stores' registered head read selects (commit 5b31c18) are a closure change
too, for the head register's setup paths (run record "Top: the head read
selects in registers"). A
change that is made to close the design gives its record's reason and moves
the freeze to its own commit. ECOs are changes asked for after release. They are scripts
on the signed-off database with their own sign-off configuration. The
outlines below are fixed at the freeze. The partition's came from its
synthesized area with taps at 54% utilization on a fixed width, and stays
as the repairs grew the netlist (54.33% in run s13). The top's
follows from the eight partitions, 12 um channels at the west and east
edges, 5 um at the north and south edges, 10 um channels between partitions
and the strip.

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area (um2)
   * - ``tse_bank``
     - 130.032
     - 163.620
     - 21,276
   * - ``tse_top``
     - 574.128
     - 401.240
     - 230,363

The strip is 64 um high and the die 1.43:1. The old window's wiring had
held the strip at 120 um (1.26:1).
