Sign-off of both levels from a clean checkout (runs bank-s6 and top-s6)
=======================================================================

``make signoff THREADS=8`` on a clean clone of commit 441ca08, into an
empty build folder: the partition to GDS, its ECO on sign-off's parasitics
and its abstract (LEF, and Liberty for SS, TT and FF, each in a session of
its own); the partition's ``signoff run signoff/tse_bank.toml --record``
beside the top's flow; the top to GDS on the partition's views; the top's
``signoff run signoff/tse_top.toml --record``; then ``make checks``.

The partition's figures in ``runs/signoff.csv`` were written by its
``--record``, lost when the run's checkout was reset to 441ca08 (a later
commit had been pulled into it by mistake while the top's tree was being
built, and was taken out again before the global route began, so every top
stage ran on 441ca08), and written back from that run's ``report.json``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - partition (bank-s6)
     - top (top-s6)
   * - synthesis
     - 20,196 cells (bank-s5: 20,203)
     - 47,671 cells, flat
   * - placement, SS setup
     -
     - -133.4 ps
   * - tree, SS setup / FF hold
     -
     - -273.8 ps / +8.0 ps
   * - global route
     - 3.2 min
     - no overflow; -240.0 ps SS, -124.9 ps FF hold on the global
       route's estimate after a repair on the placement's estimate
   * - detailed route
     - 44 min, 0 violations
     - 61 min, 0 violations after 5 passes
   * - finish (flow's own extraction)
     -
     - setup -327.5 ps SS, +11.5 ps FF; hold -141.5 ps SS, -138.4 ps FF;
       insertion 584.0 to 784.5 ps SS, skew 200.6 ps SS, 177.9 ps FF;
       partition clock pins 385.4 to 416.8 ps SS; drop 3.00% at the
       bumps (390 mW estimate)
   * - GDS
     - as stated
     - the eight partitions in place, checked by ``scripts/stream_gds.py``

Partition sign-off (bank-s6)
----------------------------

``SIGNOFF FAIL``: 26 checks pass; slack fails on hold alone, -12.3 ps at FF
(45 of 13,695 endpoints, 203 ps in all), scan hops between the queue
entries of ``g_queue[2]``, whose gated clocks differ by about 54 ps at FF.
Setup +2.8 ps at SS. Power 32.18 mW, drop 0.298%, clock latency 216.0 ps,
skew 41.1 ps, lines 99.3%, branches 98.9%, mutants 96.7% (control 80.0%).

The netlist is 7 cells apart from run bank-s5's (which passed by 0.5 ps
at FF), since commit 6ca6c81 added an assertion start flag to two
partition modules. The flag is read only by assertions and synthesis drops
it, but its presence changed Yosys's mapping. The margin was too thin to
absorb that: the flow now keeps a 12 ps hold margin in the partition.

Run bank-s6b (``make bank-final bank-abstract THREADS=8``, clone of commit
90d6483, with that margin, a 30% hold buffer cap and no buffer removal
after global route) came to -17.5 ps at FF at global route, -4.1 ps after
the ECO's 114 threshold swaps, and -3.8 ps at FF in sign-off on 13 scan
hops, again between ``g_queue[2]`` entries; every other check that had
ended by the stop passed (lock to corners, lvs). A direct Q-to-SI hop has
no gate to swap: the ECO needs hold buffers on these 13 hops, or the
chains must not hop between those two clock branches.

Top sign-off (top-s6)
---------------------

From the run's log. Passed: lock, size, design, bench (15 runs),
structure, equiv, coverage, crossings, gatesim (24 runs: the assertion
start flag mended the random starts), placement, mutants, lvs (the eight
partitions now stand in the GDS and their pins were traced), grid, drc (the
partitions in place; no M4.W.3 or M5.W.3 marker after the trunk rule
change). Open: rtl, the same 5,221 registers as on run top-s5c; electrical, 2,514
slew pins at SS (worst 961 ps, crossbar column buffers on tie nets) and
0.74 ns at TT on a window clock gate's SE pin; slack, setup -327.5 ps at
SS (2,528 endpoints), -31.5 ps at TT (scan_in ports into the partitions),
scan_out ports -129.9 ps at SS, hold -141.5 ps at SS and -138.4 ps at FF
(1,257 endpoints, scan hops from the window into the issue stage). Also
passed: macros, parasitics, corners. Exceptions, clocks, constrained,
sdc, power, ir, routing and levels had not ended at the stop, and
``make checks`` (flat timing, the routed clock report from sign-off's
extraction) follows them in the same make; their results are not in the
repository.
