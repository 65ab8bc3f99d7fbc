Interface
=========

This is what the token search engine shows at its ports, at both levels, and
the outcome wherever two requests meet on one address or resource. The rules
behind it (tokens, records, hash, dictionary, sequencer) are in the
specification, and the encodings are the constants of ``tse_pkg``.

Top level
---------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - use
   * - ``clk``
     - 1
     - in
     - the only clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, at least 16 cycles
   * - ``s_axis_tdata``
     - 128
     - in
     - 16 bytes, byte i in bits 8i+7:8i, byte 0 first in the stream
   * - ``s_axis_tkeep``
     - 16
     - in
     - valid bytes, contiguous from byte 0; ignored on configuration beats
   * - ``s_axis_tlast``
     - 1
     - in
     - end of a packet; on a log beat it also ends a record
   * - ``s_axis_tuser``
     - 1
     - in
     - the beat is a configuration beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - handshake; a beat transfers at a rising edge with both high
   * - ``m_axis_tdata``
     - 64
     - out
     - record number (63:32) and query mask (31:0), or a status word
   * - ``m_axis_tuser``
     - 1
     - out
     - the word is a status word
   * - ``m_axis_tlast``
     - 1
     - out
     - high on every word
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 1, 1
     - out, in
     - handshake; ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are
       stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` low
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, low in functional use; forces every clock gate on
   * - ``scan_in``, ``scan_out``
     - 264, 264
     - in, out
     - chain ends: bits 39:0 the top's own chains, bit 40 + 28b + c chain c
       of bank b

The engine accepts a log beat every cycle as long as its pipeline is not
held. ``s_axis_tready`` falls when a beat needs two groups, when a lane has no
credit for its bank, the reorder window is full or a bank's result store
has no room for the group's lookups, while a configuration
packet waits at the barrier or for its dictionary writes, and during reset
and the clear sweep. ``m_axis_tready`` may be held low for any time; records
then wait in the output queue and the window, and the input stalls once they
are full. Nothing is dropped.

Configuration commands
~~~~~~~~~~~~~~~~~~~~~~

The engine has no other register interface. Its settings are written by
configuration beats (``s_axis_tuser`` high) and read back only through the
status word.

.. list-table::
   :header-rows: 1

   * - opcode (byte 0)
     - operands
     - effect
     - reset value
   * - 0x01 delimiters
     - bytes 1 to 8 delimiters, byte 9 record end
     - replaces the delimiter set and the record-end byte
     - 0x20, 0x09, 0x0D, five 0x00; record end 0x0A
   * - 0x02 query
     - byte 1 query, byte 2 phrase length (1 to 4), byte 3 bit 0 enable
       (bits 7:1 ignored)
     - sets one query's phrase length and enable
     - length 1, disabled
   * - 0x03 needle
     - byte 1 query, byte 2 position (0 to 3), byte 3 length (1 to 16); the
       next beat on ``s_axis`` holds the key bytes and must be a
       configuration beat; a log beat between the two beats is forbidden
     - adds a posting to the dictionary
     - empty dictionary
   * - 0x04 status
     -
     - queues a status word of kind 1
     -
   * - 0x05 record number
     - bytes 1 to 4, least significant first
     - sets the number of the next record
     - 0
   * - 0x06 clear
     -
     - empties the dictionary in every bank
     -

Output words
~~~~~~~~~~~~

A record word (``m_axis_tuser`` low) carries the record number in bits 63:32
and the query mask in bits 31:0, bit q for query q. A status word
(``m_axis_tuser`` high) carries:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - number of the next record (inside a record, the record in progress)
   * - 31:28
     - kind: 1 reply to a status command, 2 record number wrap
   * - 27:24
     - outcome of the last needle write (``rsp_status`` code)
   * - 23:12
     - failed needle writes since reset, saturating
   * - 11:0
     - responses with a parity error since reset, saturating

Partition ``tse_bank``
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - use
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - clock and the reset from the top's strip register
   * - ``req_valid``
     - ``LANES``
     - in
     - a request of lane l for this bank
   * - ``req_key``, ``req_length``
     - 128 ``LANES``, 5 ``LANES``
     - in
     - token key and length, lane l in bits ``[l*W +: W]``
   * - ``req_tag``, ``req_write``, ``req_posting``
     - 5 ``LANES``, ``LANES``, 9 ``LANES``
     - in
     - tag (returned with the response), needle write or clear, needle posting
   * - ``rsp_valid``, ``rsp_lane``, ``rsp_tag``
     - 1, 2, 5
     - out
     - one response for every request
   * - ``rsp_hit``, ``rsp_postings``
     - 1, 36
     - out
     - lookup result and the token's four postings
   * - ``rsp_status``, ``rsp_parity_error``
     - 3, 1
     - out
     - write outcome; a way dropped for bad parity
   * - ``credit_return``
     - ``LANES``
     - out
     - one pulse for every granted request of lane l
   * - ``bank_ready``
     - 1
     - out
     - low during a clear sweep
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 28, 28
     - in, in, out
     - scan

Every input is registered at the port edge and every output comes from a
register there. A lookup that is granted at once leaves ``rsp_valid`` five
cycles after its request is registered.

Write outcomes on ``rsp_status``:

.. list-table::
   :header-rows: 1

   * - code
     - outcome
   * - 0
     - a lookup
   * - 1
     - added: a new token took a way, or the stash
   * - 2
     - merged: the posting joined a stored token
   * - 3
     - duplicate: the posting was there already, nothing was written
   * - 4
     - postings full: the token has four queries, or the token in the
       other way of its half-row could not be moved to give it a second way
   * - 5
     - dictionary full: no way could be freed for a new token
   * - 6
     - cleared: a clear request finished its sweep

Requests that meet
------------------

Two lanes on one bank
  Each lane has its own queue in every bank, so both requests are taken in
  the same cycle. The bank grants one a cycle, round robin over the lanes
  with a request, and the second answer comes a cycle later. Both results
  wait in the bank's result store, and the window puts them back in token
  order, so the order of grants is free and never seen
  at ``m_axis``.

One token in two lanes of a group
  Each lane sends its own lookup, both to the same bank, and both get the
  same answer. Nothing is merged.

A needle write and lookups of the same token
  They never overlap. The needle's packet waits at the barrier until every
  earlier lookup has retired, and later log beats wait until the write is
  answered. A lookup sees the dictionary either wholly before or wholly after
  a needle write, by stream order.

A duplicate needle
  A needle whose token already has that query at that position is answered
  with outcome 3 and changes nothing. A needle for a query the token already
  has at another position adds the position to the same posting (outcome 2).

Back-pressure during a configuration packet
  The packet waits at the barrier while records of earlier beats are held by
  ``m_axis_tready``. It is applied only once they have all left, so they are
  judged by the old settings.

A status reply against match records
  The status word leaves after every record word of earlier records, for the
  same reason. A wrap status word leaves after the record numbered
  0xFFFFFFFF.

A configuration packet inside a record
  Tokens before the packet are judged by the old settings and tokens after
  it by the new ones. The record's vectors and mask are kept, and so is a
  partial token carried across the packet.

A clear command against stored needles
  After ``OP_CLEAR`` no earlier needle matches. The record number, the
  queries and the delimiters are kept. A query is replaced by a clear and
  the needles of every query that stays.
