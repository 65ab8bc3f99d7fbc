Run s20: this RTL laid out again from a clean checkout
======================================================

Run s20 is ``make signoff THREADS=10`` from a clean clone of commit
5120114, whose RTL, constraints and flow this commit has, in a build folder
of its own. It was started at 16:36 to give the layout of the RTL that
stays after trial s20 (run record "Trial s20: room for four-query tokens of
15 or 16 bytes"). The clone has no lock folder beside it, so sign-off's lock
check had nothing to compare (N/A), and its top bench has no capacity load
of long four-query tokens, which this commit's top bench adds.

Partition
---------

The partition came out the same as run bank-s19b, figure for figure, from
an empty build folder: the placement, tree, route and ECO stages give the
same slacks, and sign-off the same result.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid, placement
     - 50 s, 23 s, 33 s, 97 s
     - 21,386 cells synthesized, 54.17% utilization from the synthesized
       area with taps
   * - clock tree
     - 344 s
     - +5.1 ps setup at SS, +8.5 ps hold at FF, 5,690 hold buffers
   * - global route with repair
     - 298 s
     - -4.5 ps setup at SS (TNS -10.3 ps), +12.0 ps hold at FF
   * - detailed route
     - 3,112 s (beside the top's synthesis to tree)
     - 0 violations
   * - finish, extraction, ECO, views
     - 67 s, 80 s, 129 s, 35 s
     - +3.0 ps setup at SS, +1.7 ps hold at FF in the flow's own timing
   * - sign-off
     - 393 s (beside the top's flow)
     - ``SIGNOFF PASS tse_bank``, 27 passed (lock, frozen, antenna,
       rebuilt, levels, faults and record not applicable): setup +3.0 ps at
       SS, hold +2.9 ps at FF, static drop 0.34% (limit 0.4%), 32.73 mW
   * - own checks
     - beside
     - utilization 54.17% (58.75% as built), SLVT 7.7% (2,339 of 30,277
       logic cells), four-state simulation passes, 28 chains of 237 to 238
       flops, all 6,655 flops shifted through

Top
---

The top's first stages ran beside the partition's detailed route, and
came out as in run s19: 46,893 cells synthesized, -2.7 ps setup at SS
after placement (57,406 cells), -295.3 ps at SS after the tree (65,699
cells; lane 0's column clock gate enable, as in earlier runs).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid
     - 119 s, 19 s, 198 s
   * - placement
     - 348 s
   * - clock tree
     - 1,074 s
   * - global route with repair
     - 3,575 s (stopped at once the first time: the stage draws its
       congestion map with ``xvfb-run``, which the machine did not have,
       Debian's ``xvfb``, a requirement that the README names; started
       again after it was installed)
   * - detailed route
     - 4,399 s
   * - finish
     - 197 s
   * - sign-off extraction for the ECO stage
     - 998 s
   * - ECO
     - 793 s
   * - ECO route (the whole top again)
     - running when this record was written

After the global route repair: overflow 0, -21.9 ps setup at SS (TNS
-530.3 ps), +14.5 ps hold at FF, 70,461 cells (10,590 hold cells; 4,409
hold buffers, 228 repair buffers and 1,058 resizes, 765 of them threshold
swaps, in this stage). Run s19, the same RTL at 8 threads, had -19.2 ps
and 70,413 cells here; the flow repeats exactly only at one thread count.
The detailed route ended with 0 violations (6,807 after its first pass, 153
before its last). At the finish stage, on the flow's own extraction: -90.0
ps setup at SS (TNS -7,586.1 ps) and +3.3 ps hold at FF, against -71.7 ps
and +3.3 ps in run s19. The ECO stage, on sign-off's extraction, reached
+3.7 ps setup at SS and +2.6 ps hold at FF in the functional mode (2,426
threshold swaps, 1 slew driver swapped to SLVT, 18 gates sized up; 14 new
or resized cells and 41 nets to route again), against +3.6 ps and 0.0 ps
in run s19. Its route of the whole top was running when the session that
ran it ended, so the top has no sign-off.

Not done or not checked
-----------------------

* The top of this RTL is not finished and not signed off, so its flat
  timing, clock report, hand-off views and the budget and latency tables
  were not made. With this commit's top bench, whose capacity run fails on
  this RTL, the top's sign-off could not pass in any case.
* Run s20's top used the partition of run s20 itself. A second invocation
  of its make at another thread count reran the partition's floorplan stage,
  whose stamp records the thread count, and wrote its database again; it
  was stopped in the power grid stage, before the power grid database or
  any later partition file changed, and the top went on with
  ``make -o`` on the partition's views, which were left as sign-off had
  judged them.

How it was run
--------------

::

  git clone <repository> main && cd main && git checkout 5120114
  ln -s <folder> build
  make signoff THREADS=10
  # after the top's global route stopped for want of xvfb-run:
  apt-get install xvfb xauth
  make top-final THREADS=10 -o build/tse_bank/abstract/tse_bank.lef \
    -o build/tse_bank/abstract/tse_bank_ss.lib -o build/tse_bank/abstract/tse_bank_ff.lib \
    -o build/tse_bank/abstract/tse_bank_tt.lib -o build/tse_bank/abstract/tse_bank_final.lef \
    -o build/tse_bank/reports/5_cts_clock.rpt -o build/tse_bank/final.gds
