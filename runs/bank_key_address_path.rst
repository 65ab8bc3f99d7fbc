Partition: the key SRAM address path after the clock tree
=========================================================

The first placements with ideal clocks met setup at SS, but the clock
tree showed that the path into the key SRAMs' address pins had no room for
the tree. Four rounds of RTL changes moved the row hash away from the
grant. Each round was taken from synthesis through the tree and judged
before any repair; all runs used 8 threads, the outline from the
floorplan stage and the SRAM clocks set 40 ps ahead of the flops' mean.

Grant, then hash
----------------

The grant selected one lane's 133-bit key and length, and one hash turned
them into the two rows. With ideal clocks the path met with 3.3 ps to
spare. With the tree the launching queue flop's clock came 99 ps after the
SRAM's, and the path missed by 102 ps::

  g_queue[2].u_queue.head_valid$_SDFFE_PN0P_/CLK   253.9 (clock network delay)
  ... OR4x2 (arbiter) ... OA222x2 (key select) ... 7 x XNOR2 (hash) ...
  u_store.g_key[0].u_key_sram.u_macro/addr_in[2]   slack -102.1

Setup repair made no headway in 12 minutes and the run was stopped. The
same run found the queue entries' clock gate enables, which waited for the
grant, 164 ps short; they now open on the input register's valid
(review row F1).

Hash, then grant
----------------

Hashing each lane's offered request in parallel with the arbiter took the
arbiter off the path, but the queue's head select then came before the
hash (read pointer, decode, AND-OR of eight entries, eight XNOR levels).
The placed netlist missed by 39.5 ps with ideal clocks and by 143 ps after
the tree.

Hash at the input register
--------------------------

The rows are now computed from each lane's input register and stored in
the queue entry beside the request, so the head select and the grant
select rows, not keys. Placement met with 11.1 ps to spare with ideal
clocks. After the tree the worst path ran from the match stage's request
register through the carried token's hash::

  u_match.request_key[76]$_DFF_P_/CLK              252.3 (clock network delay)
  ... 8 x XNOR2 (carry hash) ... AO22x1 ... OAI22x1 ...
  u_store.g_key[0].u_key_sram.u_macro/addr_in[2]   slack -80.2

That path is false in operation. The carried token's rows reached the key
SRAM address through the combined rows, but while the store is active the
key SRAMs take the registered rows. The key SRAM address now takes the
grant's rows alone, and the combined rows only load the request's row
register.

The flop clocks spread from 210 to 244 ps at SS (224 ungated flops at
237 to 244 ps, 6,257 gated flops at 210 to 237 ps), and the five SRAM
clocks from 167 to 197 ps against a target of 185 ps. The option
``-balance_levels`` changed nothing in the tree.

.. list-table:: Worst setup slack at SS on the key SRAM address (ps)
   :header-rows: 1

   * - RTL
     - synthesized cells
     - placement, ideal clocks
     - after the tree, before repair
   * - grant, then hash
     - 15,963
     - +3.3
     - -102.1
   * - hash, then grant
     - 19,410
     - -39.5
     - -142.9
   * - hash at the input register
     - 20,201
     - +11.1
     - -80.2
