Top: register arrays renamed by synthesis (runs top-rtl-1 to top-rtl-4)
=======================================================================

Sign-off's rtl check compares the final netlist with the RTL register by
register. At the top it failed on runs top-s5c, top-s6 and top-s7 with the
same figures, while equiv (synthesized netlist against the final one)
passed. The netlist is right. Synthesis gave the flops of eight register
arrays the names of other elements of the same array, so the check paired
registers that hold different banks' data.

Cause
-----

The reorder window keeps one response register per bank in unpacked
arrays (``response_postings[BANKS]`` and its neighbours), and the issue
stage and the sequencer have arrays of the same kind. Yosys reads them as
memories. In ``synth``, ``memory_share`` joins the eight write ports, which
all write every cycle at constant addresses, and ``opt_mem_widen`` then
widens the words. From the top's synthesis log of run s6c:

.. code-block:: text

   Widening base width of memory response_postings in module tse_reorder$tse_top.u_reorder by factor 4.
   Widening base width of memory credit_count in module tse_issue$tse_top.u_issue by factor 32.
   Mapping memory \response_postings in module \tse_reorder$tse_top.u_reorder:
     created 2 $dff cells and 0 static cells of width 144.

``memory_map`` names each wide word after its first element, and
``splitnets`` numbers the bits across the whole word. Banks 0 to 3 become
``response_postings[0][0]`` to ``[0][143]`` and banks 4 to 7 become
``response_postings[1][0]`` to ``[1][143]``. Bit 0 of bank 4 thus carries
the name that the RTL gives to bit 0 of bank 1:

.. code-block:: text

   DFFHQNx1_ASAP7_75t_L \u_reorder.response_postings[1][0]$_DFF_P_  (
     .D(\rsp_postings[144] ),        <- u_bank4 rsp_postings[0]
   DFFHQNx1_ASAP7_75t_L \u_reorder.response_postings[0][36]$_DFF_P_  (
     .D(\rsp_postings[36] ),         <- u_bank1 rsp_postings[0]

The partition pins are connected as in the RTL in both the synthesized and
the routed netlist (``u_bank1`` drives ``rsp_postings[71:36]`` and so on),
and top-s7's gate-level simulations passed. The lists in ``points.txt``
show that the check paired registers by name. It compared the RTL's bank 1
registers with the
netlist's bank 4 flops, which gives exactly the 46 registers that
"differ" (``response_postings[1][*]``, ``response_status[1][*]``,
``response_lane_hit[1][*]`` and ``response_tag[1][4]``, the only tag bit
kept), and ``u_config.response_status_q``, which ORs them. The RTL's bank 4
registers and the netlist's bank 1 flops were left without a partner.
The widened arrays account for 397 of the 487 RTL registers without a
partner (bank 4's response registers, ``credit_count``,
``response_slot_hit``, ``slot_done`` and ``decode_offset``). The other 90
(the window's head and tail selects, its ``lookup_q`` flags, the
configuration state machine, which synthesis recodes to one-hot, and the
tokenizer's four overlong flags, named after the top's net) were all
paired once the arrays kept their names. Every register whose next state
reads an unpaired one could not be compared, which gives the 5,175
"unmatched" lines of ``points.txt``.

Note that under these names the register in the pending clocks row,
``u_reorder.response_status[1][0]``, holds bank 4's status bit.

The check's log shows what it held: scan_en at 0, as the sign-off
configuration's inserted entry states, and the 252 scan outputs not
compared. Its ``read_verilog`` reader stopped on the package
(``rtl/tse_pkg.sv:72: ERROR: syntax error, unexpected '['``) and the two
``read_slang`` readers were used.

Fix
---

``flow/yosys_synth.tcl`` now runs ``proc``, ``memory_collect`` and
``memory_map`` right after elaboration, before ``synth``. Each element
becomes its own register with the RTL's name (eight 36-bit registers for
``response_postings``), and the memory passes in ``synth`` find nothing to
widen. The partition's RTL has no such array (its synthesis log maps no
memory), and its netlist from the changed script (``make bank-synth``,
run top-rtl-4) is byte for byte the one of runs bank-s6 and bank-s7.

Runs
----

All runs use two threads, the partition views of run bank-s6 (the LEF
that top-s7 was built on, equal to bank-s7's) and sign-off configurations
of their own that differ from ``signoff/tse_top.toml`` only in their
files, with ``signoff run CONFIG --only rtl``:

- top-rtl-1: top-s7's synthesized netlist (run s6c), read by OpenROAD
  with the platform and partition LEFs, linked and written with
  ``write_db`` and nothing else.
- top-rtl-2: ``make top-synth`` with the fix, linked the same way.
- top-rtl-3: ``make top-place`` from top-rtl-2 (floorplan with the scan
  flop swap, power grid, placement with the chains stitched and timing
  repair), checked with ``--only rtl,equiv``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - rtl
     - registers
     - without a partner (RTL / netlist)
   * - top-s7 sign-off
     - routed
     - open
     - 5,221 of 7,593 differ
     - 487 / 440
   * - top-rtl-1
     - synthesized, old flow
     - fail
     - 5,206 of 7,593 differ
     - 471 / 312
   * - top-rtl-2
     - synthesized, new flow
     - pass
     - 8,041 of 8,044 proved
     - none
   * - top-rtl-3
     - placed, new flow
     - pass
     - 8,041 of 8,044 proved
     - none

So the synthesized netlist alone already failed. In top-rtl-3 equiv also
passed (7,780 of 7,780 registers against the new synthesized netlist), so
the scan swap and stitch keep the names. With the fix, three points
(``u_config.needle_bank[0]`` to ``[2]``) rest on the check's 64 random
runs of 20,000 cycles, which found no difference. The check's own count of
RTL registers rises from 7,593 to 8,044, and that of its clock and reset
items from 7,348 to 7,792. It took 147 s on top-rtl-1, 174 s on top-rtl-2
and 203 s on top-rtl-3, against 968 s on the routed top-s7.

Synthesis and placement otherwise hardly move:

.. list-table::
   :header-rows: 1

   * - figure
     - run s6c
     - top-rtl-2 / top-rtl-3
   * - cells synthesized
     - 47,671
     - 47,619
   * - cell area synthesized
     - 6,364.0 um2
     - 6,362.6 um2
   * - flops, clock gates
     - 7,780, 101
     - 7,780, 101
   * - placed cells, utilization
     - 60,022, 69.21%
     - 60,361, 69.25%
   * - placed setup at SS, WNS / TNS
     - -140.7 ps / -129.7 ns
     - -122.0 ps / -98.9 ns
   * - placed hold at FF
     - -172.7 ps
     - -174.8 ps

Not run
-------

The tree, global route, detailed route and finish stages were not run on
the new netlist, and neither was a full sign-off or a gate-level
simulation. Run s6c's placement was made with eight threads and
top-rtl-3's with two, so their timing differs for that reason too. The
pending rtl row stays until a routed top passes.
