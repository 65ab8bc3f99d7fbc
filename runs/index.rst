Runs
====

One row for each run that reached a stage. Slack is at SS with 5% derates
and the specification's uncertainty, with ideal clocks before the tree;
hold is at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - ``ci-cf6689f`` (clean clone of commit cf6689f, ``make bank-place``, 8 threads)
     - ``tse_bank``
     - placement
     - -6.1
     - -7.9
     - +11.7 (FF), +20.3 (SS)
     -
     -
     - 55.21% utilization, 17,239 cells
   * - ``bank-3171ba6`` (``make bank-final bank-abstract``, 8 threads, commit 3171ba6; see run record "Partition: clock tree, global and detailed route")
     - ``tse_bank``
     - routed, GDS and abstract
     - +129.3 (routed, platform extraction); +5.8 after the tree
     - 0
     - -15.7 (FF), -19.9 (SS) routed; +0.3 (FF) after the tree
     - 0
     - 0 router violations
     - 58.13% utilization before fill, 21,760 placed cells, 4,634 hold buffers
   * - ``bank-eco-17d7d10`` (``make bank-final bank-eco bank-abstract THREADS=8``, commit 17d7d10; see run record "Partition: timing ECO on the routed database")
     - ``tse_bank``
     - ECO by threshold swaps on the routed database, GDS and abstract
     - 0.0 (met) at SS on the stage's extraction read back; -16.0 before on sign-off's
     - 0
     - +0.5 (FF), -0.1 (SS, 1 endpoint) on the stage's extraction; -7.7 (FF) before
     -
     - routes unchanged
     - 40 threshold swaps, no cell added
   * - ``bank-eco-buffers`` (first version of the ECO stage; see run record "Partition: timing ECO on the routed database")
     - ``tse_bank``
     - repair with 169 hold buffers; detailed route not finished
     - +7.6 estimated after repair
     - 0
     - +6.0 estimated after repair
     -
     - 584 router violations after the first pass
     - 4 cells resized, 169 hold buffers
   * - ``top-trial`` (see run record "Top: first placement, trial clock tree and global route")
     - ``tse_top``
     - placement, trial clock tree; global route stopped
     - -37.6
     - -5,444
     - not judged
     - not finished
     -
     - 81.8% of the strip, 54,868 cells
   * - ``top-b811aca`` (``make top-cts THREADS=4`` on the views of ``bank-3171ba6``, commit b811aca; see run record "Top: placement and clock tree on the partition's abstract")
     - ``tse_top``
     - placement, clock tree with hold repair
     - -42.0 placed; -159.2 after the tree, before setup repair
     - -1,636 placed; -33,862 after the tree
     - +7.8 (FF), +16.0 (SS) after the tree
     -
     -
     - 69.71% of the core with the partitions, 68,980 cells, 9,715 hold buffers
   * - ``top-b811aca-grt`` (``flow/top_grt.tcl`` at 8 threads, outside make; see run record "Top: global route and congestion")
     - ``tse_top``
     - global route stopped in its 11th congestion iteration after 50 minutes
     -
     -
     -
     - 34,763 after two iterations (diagnostic copy)
     -
     -
   * - ``top-8d798a6`` (``make top-cts THREADS=4`` in a build folder of its own, views of ``bank-eco-17d7d10``, commit 8d798a6; see run record "Top: placement and clock tree on the partition's abstract")
     - ``tse_top``
     - placement (tree not finished when recorded)
     - -48.2
     - -3,288
     - not judged
     -
     -
     - 57,881 cells, 11,029 repeaters
   * - ``top-routability`` (placement with ``-routability_driven``, diagnostic; see run record "Top: global route and congestion")
     - ``tse_top``
     - placement, global route (two iterations)
     - -106.0
     - -51,087
     - not judged
     - 9,047
     -
     - 59,311 cells, 12,448 repeaters
   * - ``top_e1``, ``top_v3``, ``top_e2``, ``top_e3`` (placements of commit f42b59c's power grid with the channel rows cut, 4 threads, scripts outside make; see run record "Top: global route and congestion")
     - ``tse_top``
     - placement, global route (two iterations)
     - -111.8 to -163.3
     - -17,292 to -34,324
     - not judged
     - 67,159 to 93,957 (strip alone 5,915 to 16,382)
     -
     - see the record
   * - ``top-s4a`` (``make top-final THREADS=8``, commit cae2b79; see run record "Top: first full pass")
     - ``tse_top``
     - clock tree with hold repair; global route stopped in its 22nd iteration
     - -163.3 placed; -288.2 after the tree
     - -34,297 placed; -89,865 after the tree
     - +7.9 (FF), +10.3 (SS) after the tree
     - 62,988 after two iterations on the placement (diagnostic)
     -
     - 68,990 cells, 8,016 hold buffers, 1,607 clock buffers
   * - ``top-s4b`` (``make top-final THREADS=8``, commit f92d3c6; see run record "Top: first full pass")
     - ``tse_top``
     - clock tree; global route stopped in its second round
     - -92.2 placed; -231.4 after the tree
     - -34,642 placed; -99,061 after the tree
     - +7.9 (FF), +12.0 (SS) after the tree
     - 63,777 after two iterations on the placement (diagnostic)
     -
     - 69,471 cells after the tree
   * - ``top-s4c`` (``make top-final THREADS=8``, commit d3d470f; see run record "Top: first full pass")
     - ``tse_top``
     - clock tree (-292.8 at SS, -99.3 at FF); global route stopped, superseded by ``top-s4d``
     - -371.6 placed (scan_in ports in func mode); -92.3 on the functional registers
     - -43,171 placed
     - not judged
     - 13,320 after two iterations on the placement (diagnostic)
     -
     -
   * - ``top-s4d`` (``make top-final THREADS=8``, commit c719f1c; see run record "Top: first full pass")
     - ``tse_top``
     - placement; tree and later stages running at the time of writing
     - -92.3 placed
     - -44,752 placed
     - not judged
     - 3,990 after two iterations on the placement (diagnostic)
     -
     -
   * - ``bank-s5`` (``make signoff THREADS=8`` on a clean clone of commit 025b21c; the partition part, with its sign-off run beside the top's flow)
     - ``tse_bank``
     - GDS, ECO, abstract, full sign-off: ``SIGNOFF PASS``, 27 checks
     - +0.006 at SS in sign-off (-16.0 before the ECO)
     - 0
     - +0.5 (FF) in sign-off (-7.7 before the ECO)
     - 0
     - 0
     - the same figures as ``bank-eco-17d7d10``: 20,203 cells synthesized, 32.2 mW
   * - ``top-s5a`` (``make top-final THREADS=6``, commit 54481c6, views of ``bank-s5``'s twin in ``build/``; see run record "Top: the last RTL timing changes")
     - ``tse_top``
     - global route; stopped in the repair after it
     - -98.5 placed; -256.7 after the tree; -317.8 at global route before repair
     - -34,940 placed; -92,050 after the tree
     - +8.2 (SS), +7.8 (FF) after the tree
     - 5 after ten iterations
     -
     - 65,983 cells after the tree, 6,441 hold cells
   * - ``top-signoff-s5`` (the top part of ``bank-s5``'s ``make signoff``, commit 73145fe, RTL of 54481c6)
     - ``tse_top``
     - global route; stopped by GRT-0229 in the repair after it
     - -72.4 placed; -198.8 after the tree; -292.4 at global route
     - -15,995 placed; -80,155 after the tree
     - +8.2 (SS), +7.8 (FF) after the tree
     - not read
     -
     -
   * - ``top-s5b`` (``make top-final THREADS=8``, commit 73e2329 to 17cc555, RTL of fe0adb5; see run record "Top: the last RTL timing changes")
     - ``tse_top``
     - global route; stopped in the repair after it
     - -268.9 placed; -357.0 after the tree; -600.1 at global route before repair
     - -183,632 placed; -317,742 after the tree
     - +12.0 (SS), +7.7 (FF) after the tree
     - 2,849 after ten iterations
     -
     - 72,882 cells after the tree, 8,410 hold cells
   * - ``top-s5c`` (``make top-final THREADS=8``, frozen RTL of 2c06d1e, flow to e24bfb5; see run record "Top: the last RTL timing changes")
     - ``tse_top``
     - GDS; sign-off run (see run record "Top: the last RTL timing changes")
     - -133.4 placed; -235.4 after the tree; -325.7 at global route; -305.8 routed (finish stage's extraction)
     - -128,638 placed; -259,871 after the tree; -370,972 routed
     - +13.5 (SS), +8.0 (FF) after the tree; -34.5 (SS), -71.4 (FF) routed
     - 32 after ten iterations
     - 0 router violations after 26 passes
     - 69,272 cells, 8,157 hold cells
   * - ``bank-s6`` (``make signoff THREADS=8`` on a clean clone of commit 441ca08; the partition part, with its sign-off run beside the top's flow; see run record "Sign-off of both levels from a clean checkout (runs bank-s6 and top-s6)")
     - ``tse_bank``
     - GDS, ECO, abstract, full sign-off: ``SIGNOFF FAIL`` on slack alone (26 checks passed)
     - +2.8 at SS in sign-off
     - 0
     - -12.3 (FF) in sign-off, 45 scan hops between queue entries
     - 0
     - 0
     - 20,196 cells synthesized (7 fewer than ``bank-s5``: the assertion flag of commit 6ca6c81 changed Yosys's mapping though it leaves no cell), 32.18 mW; detailed route 44 min
   * - ``bank-s6b`` (``make bank-final bank-abstract THREADS=8`` then ``signoff run signoff/tse_bank.toml``, clone of commit 90d6483: hold margin 12 ps, 30% buffer cap, no buffer removal after global route)
     - ``tse_bank``
     - GDS, ECO, abstract, sign-off (ended after slack and lvs at the stop: slack fails on hold alone)
     - -5.6 at global route; +0.9 after the ECO (flow's timing on sign-off's wires)
     - -14.5 at global route
     - -17.5 (FF) at global route; -15.5 before and -4.1 after the ECO (114 threshold swaps); -3.8 (FF) in sign-off, 13 scan hops
     - 0
     - 0
     - detailed route 60 min
   * - ``bank-s7`` (``make bank-final bank-abstract THREADS=8`` on commit 716da83 from ``bank-s6b``'s tree, then ``signoff run signoff/tse_bank.toml --record``; see run record "Partition hold at global route (run bank-s7)")
     - ``tse_bank``
     - GDS, ECO, abstract, full sign-off: ``SIGNOFF PASS`` (27 checks)
     - -5.6 at global route; +4.3 in sign-off
     - -14.5 at global route; 0 in sign-off
     - +11.5 (FF) at global route after two more hold passes; +8.1 (FF) in sign-off
     - 0
     - 0 router violations (53 min)
     - 20,196 cells synthesized, 5,213.5 um2 cell area, 32.19 mW
   * - ``top-s6`` (the top part of ``bank-s6``'s ``make signoff``, commit 441ca08, on ``bank-s6``'s views; see run record "Sign-off of both levels from a clean checkout (runs bank-s6 and top-s6)")
     - ``tse_top``
     - GDS with the eight partitions in place; sign-off run
     - -133.4 placed; -273.8 after the tree; -240.0 at global route; -327.5 routed (finish stage's extraction)
     - -128,610 placed; -264,629 after the tree; -214,159 routed
     - +13.5 (SS), +8.0 (FF) after the tree; -141.5 (SS), -138.4 (FF) routed
     - 0 after the congestion iterations
     - 0 router violations after 5 passes (61 min)
     - 69,258 cells after global route, 8,140 hold cells
   * - ``top-s7`` (``make top-final THREADS=8`` of the top scripts at commit 1c7844d on ``bank-s6``'s views, resumed at the global route from run ``s6c``; signed off with ``--record`` on ``bank-s7``'s views and GDS; see run record "Top with tie cells and repair on the global route (run top-s7)")
     - ``tse_top``
     - GDS with the eight partitions in place; sign-off run
     - -274.3 after the tree; -345.7 at global route after repair; -347.1 in sign-off
     - -265,388 after the tree; -245,999 at global route; -225,068 routed (finish stage's extraction)
     - +8.0 (FF) after the tree; +6.8 (FF) at global route; -9.2 (SS), -33.5 (FF) in sign-off
     - 15 after the congestion iterations
     - 0 router violations after 5 passes (84 min)
     - 73,546 cells after global route, 10,480 hold cells
   * - ``top-s7-eco`` (stage ``9_eco`` on a copy of ``top-s7``'s ``8_final.odb`` and its sign-off SPEF, 4 threads, commit 3b89294; see run record "Top: timing ECO on the routed database (run top-s7-eco)")
     - ``tse_top``
     - ECO routed, not streamed; sign-off's parasitics, slack and electrical (clocks stopped)
     - -347.1 before, -345.8 in sign-off after (TT -72.6 to -85.6)
     - -221,700 before, -249,900 after (sign-off)
     - -33.5 (FF) before, +2.4 (FF), +13.7 (SS) after (sign-off)
     - 0 (incremental)
     - 0 router violations after 7 passes (96 min)
     - 1,139 new or resized cells (1,110 buffers), 2,244 nets routed again
   * - ``grt-s6`` (trial: ``flow/top_grt.tcl`` repairing on the global route's estimate, from ``top-s5c``'s tree, 6 threads; see run record "Top: repair after global route on the global route's estimate")
     - ``tse_top``
     - global route and its repair
     - -236.9 at global route after repair
     - -286,804
     - +15.5 (SS), +4.4 (FF) at global route
     - 32 (``top-s5c``'s route)
     -
     - 72,520 cells, 10,245 hold cells
   * - ``clk-4`` (``make top-cts THREADS=4`` on ``s6c``'s placement and partition views, the tree of commit 8c74303; ``clk-1`` to ``clk-3`` led up to it; see run record "Top: clock tree with a tap on each column")
     - ``tse_top``
     - clock tree
     - -207.8 after the tree
     - -270,048
     - +16.7 (SS), +8.0 (FF) after the tree
     -
     -
     - 66,494 cells, 4,704 hold cells; clock over both levels 589.8 to 648.7 ps at SS (skew 59.0 ps), 428.8 to 483.8 ps at FF (skew 55.1 ps); on a trial global route without repair, 711.1 to 810.1 ps at SS (skew 99.1 ps)
   * - ``trunk-1`` (trial: the start of ``flow/top_grt.tcl`` at main, no repair, on ``clk-4``'s tree, database kept; see the record "Top: clock trunk on M6 and M7")
     - ``tse_top``
     - global route
     -
     -
     -
     - 11
     -
     - clock over both levels 711.1 to 810.1 ps at SS (skew 99.1 ps); the net from the centre to the half repeaters routed over 588 um
   * - ``trunk-3`` (``make top-cts THREADS=4`` on ``s6c``'s placement and partition views, the trunk estimated on M6 and M7 by ``runs/patches/top_clock_trunk.patch``, not on main; see the record "Top: clock trunk on M6 and M7")
     - ``tse_top``
     - clock tree
     - -205.0 after the tree
     - -265,756
     - +16.7 (SS), +8.0 (FF) after the tree
     -
     -
     - 66,355 cells, 4,565 hold cells; clock over both levels 526.2 to 585.4 ps at SS (skew 59.1 ps), 367.7 to 422.7 ps at FF (skew 55.1 ps)
   * - ``trunk-6`` (trial: as ``trunk-1`` with the trunk on M6 and M7 at double width, on ``trunk-3``'s tree; ``trunk-2``, ``-4``, ``-5`` and ``-7`` in the record "Top: clock trunk on M6 and M7")
     - ``tse_top``
     - global route
     -
     -
     -
     - 205
     -
     - clock over both levels 484.3 to 561.2 ps at SS (skew 76.8 ps), 325.2 to 398.7 ps at FF (skew 73.5 ps), on the global route's estimate
   * - ``top-rtl-3`` (``make top-synth top-place THREADS=2`` with register arrays mapped per element, on ``bank-s6``'s views; sign-off rtl and equiv on its netlists, ``top-rtl-1`` on ``s6c``'s synthesis; see the record "Top: register arrays renamed by synthesis")
     - ``tse_top``
     - placement; rtl passes on the synthesized and placed netlists
     - -122.0 placed
     - -98,892 placed
     - -29.5 (SS), -174.8 (FF) placed
     -
     -
     - 47,619 cells synthesized (47,671 in ``s6c``), 60,361 placed, 69.25% utilization
   * - ``top-ir-1`` and ``top-ir-2`` (own drop analysis on ``top-s7``'s routed database, then its copy with the M8 and M9 mesh of commit 7f09059, written as the finish stage does and signed off with ``--only ir``; see run record "Static drop in the top grid (runs top-ir-1 and top-ir-2)")
     - ``tse_top``
     - supply grid only, on a routed database
     -
     -
     -
     -
     - sign-off's not run; the kit's deck on M7 to M9 alone finds no M8 or M9 marker
     - static drop 2.68% VDD and 2.67% VSS in sign-off on ``top-s7``, 1.20% and 1.22% on ``top-ir-2``
   * - ``e1-td`` (placement stage with ``global_placement -timing_driven`` from ``top-s7``'s supply grid database, 3 threads; see run record "Where the top's setup misses come from (run top-s7)")
     - ``tse_top``
     - global placement diverged; stopped at the scan port check
     -
     -
     -
     -
     -
     - not measured
   * - ``g1-slew`` (global-route stage from ``top-s7``'s tree database with a second slew repair after the timing repairs, 4 threads; see run record "Where the top's setup misses come from (run top-s7)")
     - ``tse_top``
     - global route and repair
     - -284.6
     - -330,136
     - -3.9 (FF)
     - 30
     -
     - 73,860 cells, 10,834 hold cells; the second repair mended nothing, 76 slew misses after the closing route
   * - ``win-0`` to ``win-4`` (``make top-pdn top-place THREADS=3`` at commit e187561 on run bank-s8's partition views, then trials of the window ordered by bit, each judged by a global route without repair and without a tree; see the record "Top: reorder window placed by bit")
     - ``tse_top``
     - placement and a trial global route
     - -122.0 placed, -309.9 on the global route (``win-0``); -79.7 and -335.8 (``win-2``)
     - -98,892 placed, -195,988 on the global route (``win-0``); -31,389 and -169,596 (``win-2``)
     - -29.5 (SS), -174.8 (FF) placed (``win-0``)
     - 0 (``win-0``, ``win-2``), 21 (``win-1``), 1 (``win-4``)
     -
     - 60,361 cells placed (``win-0``), 59,188 (``win-2``); response paths met with the bit order, the head select path not, so the flow is unchanged and ``win-2`` is kept as ``runs/patches/top_window_placement.patch``
   * - ``bank-s8`` (``make signoff THREADS=8`` on a clean clone of commit a0bdadb; see run record "Full rebuild from a clean checkout (runs bank-s8 and top-s8)")
     - ``tse_bank``
     - GDS, ECO, abstract; ``SIGNOFF PASS tse_bank``, 27 checks
     - +4.3 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0 router violations
     - 20,196 cells synthesized, 59.48% routed
   * - ``top-s8`` (the same ``make signoff``, top on ``bank-s8``'s views; see run record "Full rebuild from a clean checkout (runs bank-s8 and top-s8)")
     - ``tse_top``
     - GDS; sign-off not ended at landing
     - -294.0 (finish, flow's extraction)
     - -317,969
     - -9.7 (FF, flow's extraction)
     - 14, cleared by the detailed router
     - 0 router violations
     - 68,496 cells after global route (5,542 hold cells); skew 89.1 ps at SS over both levels, insertion up to 659.7 ps
   * - ``c5-edge`` (``make top-cts THREADS=4`` at commit c428c97 on the partition copied views of a routed partition build, partition chains ending on top flops at the die edge; see run record "Top: partition chain ends at the scan_out ports")
     - ``tse_top``
     - tree
     - -211.5
     - -203,147
     - +12.8 (SS), +7.8 (FF)
     -
     -
     - 67,071 cells, 4,684 hold cells; partition pins 445.6 to 486.3 ps at SS, both levels 573.1 to 726.6 ps
   * - ``c5-strip`` (the placement and tree scripts from ``c5-edge``'s power grid, end flops in the strip, clock trunk switch on; see run record "Top: partition chain ends at the scan_out ports")
     - ``tse_top``
     - tree
     - -184.0
     - -220,657
     - +12.8 (SS), +7.8 (FF)
     -
     -
     - 66,939 cells, 4,548 hold cells; partition scan_out +126.7 ps at SS; partition pins 332.1 to 333.2 ps on the trunk's M6 and M7 estimate
   * - ``r6-64-on``, ``r6-64-off`` (``make top-place THREADS=4`` at commit cbb4309 with this branch, the tree stage's script without its hold repair, then the start of the global route stage with the trunk switch on and off, 2 threads; see run record "Top: clock trunk on M6 and M7")
     - ``tse_top``
     - trial global route
     - -306.6 (on), -310.8 (off), before repair
     -
     - -46.6 (on), -63.6 (off) at FF, no hold repair
     - 0 (both)
     -
     - both levels 474.3 to 538.8 ps at SS with the switch on, 572.6 to 644.6 ps off
   * - ``grt-64`` (``flow/top_grt.tcl`` with make's environment on ``r6-64``'s tree, 4 threads; stopped in the hold repair; see run record "Run time of make signoff")
     - ``tse_top``
     - global route, slew and setup repair
     - -158.9 on the repair's own estimate
     - -188,278
     - -56.5 (SS) before the hold repair
     - 0
     -
     - 112 buffers in 60 nets, 4,803 cells resized; route 65.9 s, repair_design 82.5 s, repair_setup 620.4 s
   * - ``top-s9a`` (``make top-grt THREADS=8`` at commit cbb4309 on run bank-s8's partition, 64 um strip, density 0.30; stopped in the global route; see run record "Top: result stores beside the banks (runs top-s9a to top-s9c)")
     - ``tse_top``
     - tree
     - -78.0 after placement; -240.8 after the tree, before its repairs
     - -9,777 after placement
     - -77.6 (FF) after the tree, before its hold repair
     -
     -
     - 52,620 placed cells, 11,278 flops
   * - ``top-s9e`` (``make top-grt THREADS=8`` at commit 0a1a6a7 on run bank-s8's partition, without the trunk switch and chain end flops; see run record "Top: result stores beside the banks (runs top-s9a to top-s9c)")
     - ``tse_top``
     - global route
     - -31.1 after placement; -157.4 after the tree; -82.6 at global route after repair
     - -13,540 at global route
     - +8.0 (FF)
     - 0
     -
     - 66,144 cells, 7,751 hold cells, 12,003 repeaters
   * - ``top-s9f`` (``make build/tse_top/8_final.odb THREADS=8`` on a clean clone of commit edb7360 on copied views of run bank-s8, trunk at double width and chain end flops; see run record "Top: result stores beside the banks (runs top-s9a to top-s9c)")
     - ``tse_top``
     - routed and finished, no ECO stage
     - -31.2 after placement; -133.5 after the tree; -52.8 at global route; -85.9 routed (flow's extraction)
     - -14,329 routed
     - -7.3 (FF) routed; +8.0 at global route
     - 0
     - 0 router violations
     - 65,220 cells, 6,651 hold cells, 11,939 repeaters, 2,008 clock buffers
   * - ``top-s9f`` in sign-off (``signoff run signoff/tse_top.toml --only parasitics,slack,clocks,electrical -D top_stage=8_final`` with its own output folder; own checks on that output)
     - ``tse_top``
     - sign-off of the finished database
     - -85.9 (SS, 649 endpoints); TT passes
     - -14,420
     - -7.3 (FF, 16 endpoints)
     -
     -
     - clocks pass; slew on 80 pins; flat clock report 545.8 ps, skew 98.3 ps
   * - ``release-1.0`` (``make signoff THREADS=8`` from an empty build folder, clean clone moved from 225403c to d40e710 during the run, tag ``v1.0``; see run record "Release 1.0")
     - both
     - signed off (partition); routed, ECO and sign-off (top)
     - partition +4.3 (sign-off); top -80.3 at global route, -86.1 in sign-off after the ECO
     - top -8,450 (sign-off)
     - partition +8.1; top +4.1 (FF) after the ECO
     - 0
     - top: 0 router violations; sign-off 173 routing hits, 131 DRC markers
     - top 65,478 placed cells, 279.5 mW, drop 1.20%
   * - ``chan-a`` to ``chan-d`` (``global_route`` alone on run top-s9f's tree database, 2 or 3 threads; see run record "Top: scan stretches in the channels on M7")
     - ``tse_top``
     - global route trials of the channel blockages
     - -
     - -
     - -
     - 0
     - -
     - channel nets on M7: none (a), 56,404 um of 81,000 (d)
   * - ``eco-s9f-1`` (the ECO stage's scripts at commit 073c6cc by hand on run top-s9f's finish database, 4 threads; see run record "Top: timing ECO on the routed database (run top-s7-eco)")
     - ``tse_top``
     - ECO repair on sign-off's parasitics; detailed route stopped by hand after 17 passes
     - -85.9 (repair's timer on sign-off's SPEF)
     - -14,271
     - +5.1 (FF), from -7.3
     - -
     - 6 to 11 shorts on M2 from the sixth pass on, 25 GB
     - 77 hold buffers, 1 resize, 155 nets routed again
   * - ``eco-s9f-2`` to ``eco-s9f-4`` (changes to the ECO route by hand on eco-s9f-1's repair, 4 threads; see run record "Top: timing ECO on the routed database (run top-s7-eco)")
     - ``tse_top``
     - ECO detailed route
     - -
     - -
     - -
     - -
     - 1,216 (second round, stopped); 1 short in 27 min at 12.6 GB (wires over new cells routed again, commit c123013); 5,154 (second round, stopped)
     - 133 wires over new or resized cells routed again
   * - ``s10a-place`` (``make top-place THREADS=4`` on a clean clone of commit 84ad53a on copied views of run bank-s8; the run was stopped in its tree stage)
     - ``tse_top``
     - placement
     - -31.2
     - -4,909
     - -195.2 (FF, before the tree)
     - -
     - -
     - 56,343 cells
   * - ``dup-1`` (``make top-place THREADS=4``, commit 1081580 with duplicated high fan-out registers; see run record "Top: duplicated high fan-out registers (placement trial dup-1)")
     - ``tse_top``
     - placement
     - -155.9
     - -84,045
     - -195.2 (FF, before the tree)
     - -
     - -
     - 56,891 cells; not taken
   * - ``dup-2`` (as ``dup-1`` with only the reset copies and the stores' head set copies; see run record "Top: duplicated high fan-out registers (placement trial dup-1)")
     - ``tse_top``
     - placement
     - -40.0
     - -9,553
     - -195.2 (FF, before the tree)
     - -
     - -
     - not taken
   * - ``hsel-1`` (``make top-place THREADS=4`` on bank-s8's views, commit a72d609 with the stores' registered head read selects, taken as commit 5b31c18; see run record "Top: the head read selects in registers (placement trial hsel-1)")
     - ``tse_top``
     - placement
     - -21.9 (the partitions' scan and reset inputs); the worst register path -13.0
     - -1,002
     - -195.2 (FF, before the tree)
     - -
     - -
     - 46,363 cells at synthesis (flat), 11,785 flops
   * - ``hsel-grt`` (``hsel-1`` continued with ``make top-grt THREADS=4``; see run record "Top: the head read selects in registers (placement trial hsel-1)")
     - ``tse_top``
     - global route with repair
     - -110.6 after the tree; -2.7 at global route after repair
     - -4.9
     - +8.0 (FF)
     - 0
     - -
     -
   * - ``eco-rel-plain`` (ECO stage of commit 3af47e4 by hand at 4 threads on copies of release-1.0's ``8_final.odb`` and sign-off's extraction; see run record "Top: timing ECO on the routed database (run top-s7-eco)")
     - ``tse_top``
     - ECO route over the whole routed design, stopped by DRT-1231 in its third pass after 63 min
     - -86.1 before the ECO
     - -8.52 ns
     - -10.4 (FF) before, +10.0 after the repair
     -
     - 2,072 and 381 router violations after two passes
     - 1,345 changed cells
   * - ``eco-rel-cond`` (ECO stage of commit 30cfae2, 5 threads, same copies; see run record "Top: timing ECO on the routed database (run top-s7-eco)")
     - ``tse_top``
     - ECO repair and held route
     - -86.1
     - -8.52 ns
     - +5.0 (FF)
     -
     - 0 router violations, 20 min; no sign-off
     - 97 changed cells, 192 nets routed
   * - ``eco-rel-hybrid`` (as ``eco-rel-cond``, nets near the new nets' guides routed again; see run record "Top: timing ECO on the routed database (run top-s7-eco)")
     - ``tse_top``
     - ECO route, stopped after two passes (53 min)
     -
     -
     -
     -
     - 22,633 and 6,495 router violations
     - 30,616 nets routed again
   * - ``vt-swap-1`` (setup repair by threshold swaps, by hand on release-1.0's ``8_final.odb`` with sign-off's SS extraction, 6 threads; see run record "Release 1.1")
     - ``tse_top``
     - ECO setup repair only, not routed
     - -86.1 to -73.8
     - -8.52 ns before; 137 endpoints left
     -
     -
     -
     - 810 threshold swaps, 218 resizes, 222 pin swaps
   * - ``pin-trim-1`` (clean clone of commit 6bd5496, ``make top-cts THREADS=3`` with bank-s8's views; see run record "Top: skew over both levels and the partitions' clock pins")
     - ``tse_top``
     - tree
     - -21.2 after placement; -109.1 after the tree
     - -24.85 ns after the tree
     - +7.9 (FF) after the tree
     -
     -
     - 65,719 cells; both levels' skew 75.1 ps on the tree's estimate
   * - ``release-1.1`` (``make signoff THREADS=8`` from an empty build folder, clean clone of 6bd5496 moved to 30cfae2 during global route, tag ``v1.1``; see run record "Release 1.1")
     - both
     - sign-off of both levels, own checks, hand-off
     - partition +4.3; top -88.5 (sign-off), -15.8 at global route
     - top -7.39 ns
     - partition +8.1, top +2.5 (FF)
     - 0
     - top 175 routing hits, 101 DRC markers; partition clean
     - top 69,862 placed cells, 79.57% utilization
   * - ``eco-vt`` (ECO stage of commit e3b0f81 by hand on copies of run release-1.1's ``8_final.odb`` and sign-off's extraction, 6 threads; see run record "Top: timing ECO on the routed database (run top-s7-eco)")
     - ``tse_top``
     - ECO, no net to route
     - -87.6 to +4.0 (flow's timing on sign-off's extraction)
     - 0.0
     - +2.5 (FF)
     -
     - no route
     - 2,803 threshold swaps, 5 slew drivers swapped, 6 clock buffers slowed
   * - ``release-1.2`` (``make signoff THREADS=8`` from an empty build folder, clean clone of 1e30801 that did not move, tag ``v1.2``; see run record "Release 1.2")
     - both
     - sign-off of both levels, own checks, hand-off
     - partition +4.3; top +4.0 (sign-off), -87.6 on the routed database before the ECO stage
     - 0.0
     - partition +8.1, top +2.5 (FF)
     - 0
     - clean at both levels
     - top 69,832 placed cells, 79.57% utilization; 2,808 threshold swaps and 6 slower clock buffers in the ECO stage
   * - ``bank-s13`` (``make -j2 bank-final bank-abstract THREADS=8`` on a clone of e929109, ECO and views again at 876912d, then ``signoff run signoff/tse_bank.toml --record``; see run record "Run s13: the dictionary, SRAM read and status repairs laid out")
     - ``tse_bank``
     - GDS, ECO, abstract, full sign-off: ``SIGNOFF FAIL`` on electrical alone (one pin at 322.1 ps), then ``SIGNOFF PASS`` (27 passed) after the ECO's slew driver swap
     - -20.5 on the routed database; +1.6 in sign-off
     - 0.0 in sign-off
     - +0.9 (FF) in sign-off
     - 0
     - 0 router violations; DRC clean in sign-off
     - 20,735 cells synthesized, 29,927 logic cells placed, 6,248 hold buffers, 54.33% utilization at the fixed outline; 96 threshold swaps and one slew driver in the ECO stage
   * - ``top-s13`` (``make -j2 top-final THREADS=8`` on the same clone at 6867f86, views of ``bank-s13``; see run record "Run s13: the dictionary, SRAM read and status repairs laid out")
     - ``tse_top``
     - GDS after the ECO stage, full sign-off: ``SIGNOFF FAIL`` (28 passed) on setup at SS alone
     - -40.4 after the global route repair; -105.8 on the routed database; -76.2 in sign-off after the ECO stage
     - -3,238 at global route; -26,867 routed; -5,883 in sign-off
     - +2.8 (FF) in sign-off; own flat timing -1.0 on s_axis_tdata inputs
     - 0
     - 0 router violations; routing and DRC clean in sign-off
     - 47,040 cells synthesized, 69,787 logic cells placed, 79.57% utilization; 3,444 threshold swaps, 23 slower clock buffers and 4 slew drivers in the ECO stage
   * - ``top-s14`` (``make -j2 top-final THREADS=8`` on a clone of 2fd93b4, moved to 1da7a23, 77e41df and c13f434, views of ``bank-s13``; see run record "Runs s14 and s15: the top laid out again for the input slice's round trip")
     - ``tse_top``
     - four flows stopped at placement, after the tree, after the tree and in detailed route; the last reached global route
     - at c13f434: -94.8 after the global route repair
     - -1,112 at global route
     - +14.6 (FF) at global route
     - 0
     - -
     - 46,893 cells synthesized at c13f434 and f15d325
   * - ``top-s15`` (``make -j2 top-final THREADS=8`` on a clone of f15d325, views of ``bank-s13``; see run record "Runs s14 and s15: the top laid out again for the input slice's round trip")
     - ``tse_top``
     - GDS after the ECO stage; no sign-off was run
     - -61.7 after the global route repair; -137.4 on the routed database; -91.9 after the ECO stage on sign-off's extraction of the routed database (8 endpoints)
     - -2,166 at global route; -13,687 routed; -580 after the ECO stage
     - +8.1 (FF) at global route; +3.3 (FF) routed and after the ECO stage
     - 0
     - 0 router violations
     - 46,893 cells synthesized, 70,629 cells at global route (10,546 hold buffers, 2,062 clock buffers), 79.61% utilization
   * - ``top-s16a``, ``top-s16b`` (placement stage alone from ``top-s15``'s supply grid database, 8 and 6 threads, with the reset fan-out built again without bins and with 40 um bins; see run record "Runs s16 and s17: the strip reset's fan-out built again by location")
     - ``tse_top``
     - placement
     - -86.5 (``scan_in`` ports, ideal clocks); reset fan-out -26.8 (s16a) and +2.3 (s16b)
     - -15,484 (s16a), -15,224 (s16b)
     - -
     - -
     - -
     - -
   * - ``top-s17`` (``make -j2 top-final THREADS=8`` on a clone of 3952edc, views of ``bank-s13``, synthesis of ``top-s15``; ECO stage and GDS again at 975b902 in a second clone of the same build; see run record "Runs s16 and s17: the strip reset's fan-out built again by location")
     - ``tse_top``
     - GDS after the ECO stage; at 975b902 ``SIGNOFF FAIL tse_top`` (26 passed; failed: routing, drc; open: slack); at e05a485 (full ECO route and slew stage, clone ``r17g``) ``SIGNOFF PASS tse_top`` (29 passed); own flat timing there -2.8 ps at SS on one scan input in func mode, and with the scan ports' functional setup false (92bfe4b) +4.1 ps, hold +3.3 ps; at b1020ee ``SIGNOFF PASS tse_top`` (29 passed) on the same database
     - -42.0 after the global route repair; -78.4 on the routed database; -25.2 after the ECO stage of 3952edc and +6.6 after that of 975b902, on sign-off's extraction of the routed database; -1.9 in sign-off at 975b902 (1 endpoint); +4.1 in sign-off at e05a485
     - -2,862 at global route; -10,967 routed; 0 after the ECO stage of 975b902
     - +14.4 (FF) at global route; +4.3 (FF) routed; +3.2 (FF) after the ECO stage and in sign-off at 975b902; +3.3 in sign-off at e05a485
     - 0
     - 0 router violations; in sign-off at 975b902 35 DRC markers and 4 routing markers beside the ECO stage's held-wire route; routing and DRC clean in sign-off at e05a485
     - 46,893 cells synthesized, 70,335 cells at global route (10,499 hold cells, 2,062 clock buffers), 79.59% utilization; 2,820 threshold swaps, 7 slower clock buffers, 1 slew driver and 53 sized gates in the ECO stage
   * - ``bank-s18`` (trial, ``make bank-abstract THREADS=8`` on a clone of b5e2f18, an eight-entry stash a bank, not on main; see run record "Trial s18: a stash for the tokens that the walk cannot place")
     - ``tse_bank``
     - global route; detailed route killed by the out-of-memory handler at 20% of its first pass
     - -46.4 before the global route repair, -15.5 after it
     - -37.0 after the global route repair
     - +5.7 (FF) after the global route repair
     - 0
     - -
     - 29,234 cells synthesized, 7,989 flops, 60.81% utilization at the fixed outline (run s13: 54.33%)
   * - ``bank-s19`` (``make signoff THREADS=8`` on a clean clone of 30c38be: packed fourth posting, one-entry stash, second walk, shared-term row hash; see run record "Run s19: the packed fourth posting and the one-entry stash")
     - ``tse_bank``
     - GDS and abstract; ``SIGNOFF FAIL tse_bank`` (23 passed; failed: gatesim, equiv, rtl, power, ir), the scan restitch had moved functional loads of lane 2's key bit 59
     - -204.5 before the placement repair, +10.1 after it; +1.9 in sign-off
     - 0
     - +3.0 in sign-off
     - 0
     - 0 router violations
     - 3,632.4 um2 synthesized (without SRAMs), 54.17% utilization at the fixed outline
   * - ``bank-s19b`` (``make bank-final bank-abstract THREADS=8`` on a clone of a06ff5b with run s19's database up to placement, the scan restitch fixed; see the same run record)
     - ``tse_bank``
     - GDS and abstract; ``SIGNOFF PASS tse_bank`` (28 passed); own checks pass (54.17% utilization, 7.7% SLVT, 28 chains of 237 to 238 flops)
     - +5.1 after the tree, -4.5 after the global route repair, -4.9 routed, +3.0 after the ECO stage and in sign-off
     - 0 after the ECO stage
     - +1.7 (FF) after the ECO stage, +2.9 in sign-off
     - 0
     - 0 router violations
     - 21,386 cells synthesized, 30,277 logic cells placed, 6,655 flops, 32.73 mW
   * - ``top-s19`` (``make signoff THREADS=8`` on a clean clone of 30c38be, top RTL as at b1020ee; the partition views of bank-s19b from the finish stage on; see run record "Run s19: the packed fourth posting and the one-entry stash")
     - ``tse_top``
     - ECO stage; its route of the whole top was running when the record was written, no sign-off
     - -295.3 after the tree, -19.2 after the global route repair, -71.7 routed, +3.6 after the ECO stage on sign-off's extraction
     - -72.5 at global route, -5,763.4 routed, 0 after the ECO stage
     - +14.5 (FF) at global route, +3.3 routed, 0.0 after the ECO stage
     - 0
     - 0 router violations (first route)
     - 46,893 cells synthesized, 70,413 cells at global route, 79.60% utilization; 951 threshold swaps, 9 slower clock buffers, 3 slew drivers and 13 sized cells in the ECO stage
   * - ``bank-s20`` (``make signoff THREADS=10`` on a clean clone of 5120114, this RTL; see run record "Run s20: this RTL laid out again from a clean checkout")
     - ``tse_bank``
     - GDS and abstract; ``SIGNOFF PASS tse_bank`` (27 passed, lock not applicable in that clone); own checks pass
     - +5.1 after the tree, -4.5 after the global route repair, -4.9 routed, +3.0 after the ECO stage and in sign-off
     - 0 after the ECO stage
     - +1.7 (FF) after the ECO stage, +2.9 in sign-off
     - 0
     - 0 router violations
     - the same as bank-s19b: 21,386 cells synthesized, 30,277 logic cells placed, 32.73 mW
   * - ``top-s20`` (the same run, on bank-s20's views)
     - ``tse_top``
     - ECO stage; its route of the whole top running when this row was written, no sign-off
     - -2.7 after placement, -295.3 after the tree, -21.9 after the global route repair, -90.0 routed, +3.7 after the ECO stage on sign-off's extraction
     - -530.3 at global route, -7,586.1 routed
     - +14.5 (FF) at global route, +3.3 routed, +2.6 after the ECO stage
     - 0
     - 0 router violations (first route)
     - 46,893 cells synthesized, 65,699 cells after the tree, 70,461 at global route

Records of the partition's key address path and of its tree and route
are in run record "Partition: the key SRAM address path after the clock tree" and run record "Partition: clock tree, global and detailed route". The
``top-trial`` run used a hand-made stand-in for the partition's
abstract, so its figures across the partition boundary are estimates.

Bench figures
-------------

From ``signoff run signoff/tse_top.toml --only lock,design,bench,mutants`` on
the clean clone of commit cf6689f (RTL):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``workload_beats_per_kcycle``
     - 946
   * - ``lookup_latency_max_cycles``, ``lookup_latency_min_cycles``
     - 7, 7

Partition run ``ci-cf6689f``
----------------------------

Synthesis gave 16,036 cells (2,918 um2, SRAMs aside) at four lanes, near the
plan's 19,000, so ``LANES`` stays at 4. Three lanes would miss the sustained
0.9 beats a cycle (the model gives 0.754). Placement gave 17,239 cells with
taps and SRAMs aside, 19.5% of them SLVT, in 28 scan chains of 213 to 214
flops, at 55.21% utilization on the 54.07% floorplan. The worst setup path
runs from a lane queue's head through the grant, the bank's row hash and
the address select into a key SRAM, -6.1 ps at SS, within the 5% (47 ps)
aimed at for a first placement.
