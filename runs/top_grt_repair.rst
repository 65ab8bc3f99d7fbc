Top: repair after global route on the global route's estimate
=============================================================

Run top-s5c (frozen RTL) repaired after global route on the placement's
estimate. On that estimate it found 11 slew misses and met hold at +8 ps;
the routed design (finish stage's extraction) then missed hold by 71.4 ps at
FF and sign-off counted 3,013 slew misses at SS. Its global-route report,
taken on the global route's estimate after the repair, already read
-325.7 ps setup at SS and -82.1 ps hold at FF: the routes detour round the
congested centre, and the placement's estimate does not see it.

Run grt-s6 (trial, not a flow run): ``flow/top_grt.tcl`` with the repair on
the global route's estimate (the line ``estimate_parasitics -placement``
taken out), started from run top-s5c's ``5_cts.odb`` and partition views,
6 threads, in a clone of its own. Figures at SS and FF with the 5% derates
and the specification's uncertainty, on the global route's estimate after
the incremental route.

.. list-table::
   :header-rows: 1

   * - figure
     - top-s5c (placement's estimate)
     - grt-s6 (global route's estimate)
   * - slew misses that repair_design found
     - 11
     - 654 (1,138 buffers in 612 nets, 14.6 min)
   * - setup repair
     - about 12 min
     - 28.1 min (2,356 cells resized, 1,670 of them threshold swaps)
   * - hold buffers added
     - 399
     - 2,487
   * - setup WNS at SS
     - -325.7 ps (TNS -355.3 ns)
     - -236.9 ps (TNS -286.8 ns)
   * - hold WNS at FF / SS
     - -82.1 ps / -52.2 ps
     - +4.4 ps / +15.5 ps
   * - cells, utilization
     - 69,272, 69.60%
     - 72,520, 69.76%
   * - whole stage
     - about 25 min
     - 45 min (global route 10.4 min, repair 34.5 min)

The worst setup paths are unchanged in kind: the window's head select into
the sequencer's decode register (``u_sequencer.decode_positions``). Of the
982 slew misses left in the report after the repair, 840 are partition pins
on tie nets (``req_key``, ``req_posting``, ``req_tag``, ``req_write``), which
repair_design leaves alone; the crossbar columns had buffered those nets as
if they were logic (one buffer driving some 300 pins). The flow now leaves
tie nets to ``repair_tie_fanout`` (a tie cell for each pin; 877 tie cells on
run top-s5c's netlist, tried on its ``3_pdn.odb``). The rest, about 130 pins,
are logic nets left over the limit.

Both changes are in the flow after commit 441ca08, so run top-s6 (``make
signoff`` on a clean clone of 441ca08) has neither; the next top run is the
first to have them.
