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
passed: macros, parasitics, corners.

The run was stopped after corners. The
checks it had not reached were run on the same build folder with
``signoff run signoff/tse_top.toml --only routing,antenna,power,ir,clocks,sdc,constrained,exceptions,frozen,rebuilt,levels,goals,faults,record``
into a folder of their own (about 95 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - power
     - PASS
     - 277.72 mW (each partition counted at its own run's 32.18 mW)
   * - exceptions, constrained, sdc
     - PASS
     -
   * - routing
     - PASS
     - 2,008,200 um of wire
   * - clocks
     - OPEN
     - port register skew 74.7 ps at SS (limit 47.05 ps, 7 of 389),
       65.4 ps at TT, 60.4 ps at FF; clock slew 228.7 ps at TT (limit
       60 ps) on 425 of 7,780 top sinks under the window's gated clocks
   * - ir
     - FAIL
     - 2.67% on VDD and 2.66% on VSS (limit 1.6%), worst at ``u_bank0``
       and ``u_bank6``
   * - levels
     - FAIL
     - the partition's sign-off (run bank-s6) is a FAIL
   * - goals
     - ERROR
     - the three goals need the bench's workload and latency figures,
       which a run without the bench does not measure; not judged
   * - record
     - ERROR
     - no ``tse_top`` row in ``runs/signoff.csv``, since the stopped run
       never wrote its ``--record``
   * - frozen, rebuilt, antenna, faults
     - N/A
     -

So every check of the top has now run once on run top-s6, but goals and
record only in a form that cannot judge them. The IR drop is new: the
flow's own analysis read 3.00% at SS on a 390 mW estimate, sign-off reads
2.67% on its workload's 277.7 mW, both over the top's 1.6% share.

Own checks (``make checks``)
----------------------------

Run on the same build folder afterwards (``runs/excerpts/top-s6_*.txt``
hold the logs' summaries):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - utilization
     - pass
     - 54.21% from the synthesized area with taps, 58.39% as built
   * - SLVT share
     - pass
     - 7.3% partition, 13.8% top
   * - four-state simulation
     - pass
     - both levels' final netlists, no unknown control output after reset
   * - scan shift
     - pass
     - 28 chains of 231 to 232 flops in the partition; 252 chains of 231
       to 278 flops over both levels, all 59,628 flops shifted through
   * - clock tree (flat, sign-off's extraction)
     - fail
     - insertion 537.8 to 797.4 ps at SS and 388.5 to 595.6 ps at FF,
       skew 259.6 ps at SS and 207.2 ps at FF (limits 595 and 100 ps);
       top registers 597.3 to 797.4 ps at SS, the partitions' flops
       541.6 to 645.9 ps
   * - flat timing
     - fail
     - func setup -327.5 ps at SS and -11.3 ps at FF, hold -141.5 ps at SS
       and -138.4 ps at FF; shift hold -7.2 ps at SS and -46.5 ps at FF;
       across the partition pins the worst setup is -202.6 ps out of
       ``u_bank3`` at SS and the worst hold -43.7 ps out of ``u_bank6``

Flat timing's worst figures equal the top's sign-off figures, and the
worst across the partition pins is smaller, so the worst paths lie in the
strip. The two fails stand in ``signoff/pending`` under the keys
``flat_timing`` and ``clock_tree``.
