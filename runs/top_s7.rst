Top with tie cells and repair on the global route (run top-s7)
==============================================================

Run top-s7 is the first routed top with two changes that came after run
top-s6: each constant partition pin gets its own tie cell instead of a
buffered tie net, and the global-route stage repairs on the global
route's own estimate. It is ``make top-final THREADS=8`` of the top flow
as it stands at commit 1c7844d (the top's scripts are the same since
commit 50f9b1c), on the partition views of run bank-s6. Synthesis to the
tree ran in run s6c, whose global route was stopped before it ended;
top-s7 resumed at the global route in the same build
folder.

Sign-off ran on the partition of run bank-s7 (``SIGNOFF PASS``) instead:
its LEF is byte for byte the one the top was built on, its Liberty
differs by less than 2 ps in the tables read, and its clock insertion by
0.1 ps. The top's GDS was streamed again with bank-s7's layout
(``make top-gds`` with ``TOP_BANK_GDS`` set to it; no other stage ran).
This is a partition update under a fixed abstract, not what a ``make
signoff`` from a clean checkout does, which would build the top on
bank-s7's views from the start.

The top's tree of commit 8c74303 (four taps, run clk-4 in
run record "Top: clock tree with a tap on each column") came later and is not in this run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - top-s6
     - top-s7
   * - tree, SS setup / FF hold
     - -273.8 ps / +8.0 ps
     - -274.3 ps / +8.0 ps
   * - global route
     - overflow 0; -240.0 ps SS after a repair on the placement's estimate
     - overflow 15 after the congestion iterations; -323.4 ps SS and
       -76.2 ps FF hold before the repair, -345.7 ps SS and +6.8 ps FF
       hold after it (2 h in all, 54 min of it setup repair)
   * - cells after global route
     - 69,258, 8,140 hold cells
     - 73,546, 10,480 hold cells, 12,888 repeaters
   * - detailed route
     - 61 min, 0 violations after 5 passes
     - 84 min, 0 violations after 5 passes (42,770 after the first)
   * - finish, flow's extraction: setup SS / FF
     - -327.5 ps / +11.5 ps
     - -347.1 ps / +20.3 ps
   * - finish: hold SS / FF
     - -141.5 ps / -138.4 ps
     - -9.2 ps / -33.5 ps
   * - finish: insertion at SS, skew SS / FF
     - 584.0 to 784.5 ps, 200.6 / 177.9 ps
     - 588.8 to 791.0 ps, 202.2 / 179.9 ps
   * - finish: partition pins at SS
     - 385.4 to 416.8 ps
     - 390.2 to 413.3 ps
   * - flow's drop at the bumps
     - 3.00%
     - 3.02%
   * - slew over 320 ps, flow's report
     - (tie nets, worst 961 ps in sign-off)
     - worst 824 ps at ``_71807_/B2``

The repair on the global route's estimate did what the trial grt-s6 had
shown for hold: -138.4 ps at FF routed becomes -33.5 ps. Setup did not
follow. The trial had reached -236.9 ps from run top-s5c's tree, while
here setup repair ran for 54 minutes and ended at -345.7 ps. The worst
path is still from the window's responses into its entries:

.. code-block:: text

   Startpoint: u_reorder.response_postings[1][125]$_DFF_P_
   Endpoint: u_reorder.g_slot[14].g_lane[0].postings_q[17]$_DFF_P_

The overflow of 15 left by the global route was cleared by the detailed
router.

Sign-off
--------

``signoff run signoff/tse_top.toml --record`` on the run's build folder,
with bank-s7's views, GDS and sign-off report in place of the partition,
took 107 minutes and ended with ``SIGNOFF OPEN tse_top (not signed off):
24 passed; open: rtl, ir, slack, clocks, electrical``, every miss under a
row of ``signoff/pending``. Power is 277.89 mW.

.. list-table::
   :header-rows: 1

   * - check
     - top-s6
     - top-s7
   * - lock, size, design, bench, structure, equiv, coverage, gatesim
       (24 runs), mutants, grid, lvs, macros, drc, placement, crossings,
       parasitics, corners, power
     - pass
     - pass
   * - rtl
     - open, 5,221 registers
     - open, the same 5,221 registers
   * - electrical
     - open, 2,514 slew pins at SS, worst 961 ps
     - open, 438 slew pins at SS (118 at TT, 93 at FF), worst 824 ps
   * - slack
     - open: setup -327.5 ps SS, -31.5 ps TT; scan_out -129.9 ps SS;
       hold -141.5 ps SS, -138.4 ps FF (1,257 endpoints)
     - open: setup -347.1 ps SS (2,700 endpoints), -72.6 ps TT; scan_out
       -83.7 ps SS; hold -9.2 ps SS, -33.5 ps FF (342 endpoints)
   * - ir
     - fail, 2.67% VDD and 2.66% VSS
     - open, 2.68% VDD and 2.67% VSS (limit 1.6%)
   * - clocks
     - open: port register skew 74.7 ps SS (7 of 389); clock slew 228.7 ps
       TT on 425 sinks
     - open: port register skew 58.1 ps SS, 50.2 ps TT (1 of 389); clock
       slew 268.2 ps TT on 465 sinks
   * - exceptions, constrained, sdc
     - pass
     - pass
   * - routing, goals
     - pass, not judged (second call without the bench)
     - pass, pass (946 beats per 1000 cycles, latency 7 to 7 cycles)
   * - levels
     - fail (bank-s6 had failed)
     - pass (bank-s7)
   * - record
     - not written
     - written: the ``tse_top`` rows of ``runs/signoff.csv``

The worst hold path at FF is the one of run top-s6
(``u_reorder.response_status[0][1]`` into ``u_issue.req_key[247]``'s scan
input), now 105 ps better. The tie cells removed the crossbar's tie nets
from the slew list. The worst slews left, at ``_71807_/B2`` and
``_69034_/B2``, were not traced.

Own checks
----------

Run by hand with the command lines of ``make checks`` on the same build
folder (``runs/excerpts/top-s7_*.txt``): utilization (54.21%), SLVT share
(6.0% and 13.3%), four-state and scan shift simulations of both levels
pass. The flat clock report fails: insertion 544.3 to 802.7 ps at SS and
399.7 to 601.7 ps at FF, skew 258.4 ps and 202.0 ps. Flat timing fails:
setup -347.1 ps at SS, hold -9.2 ps at SS and -38.8 ps at FF, shift hold
-18.9 ps at FF; across the partition pins the worst setup is -151.2 ps
and the worst hold -15.4 ps, both out of ``u_bank6``.
