Partition hold at global route (run bank-s7)
============================================

Run bank-s6b kept a 12 ps hold margin in the partition and still missed
hold by 3.8 ps at FF in sign-off, on 13 scan hops between queue entries of
``g_queue[2]``. Reading its global-route log showed where the margin went.
The repair met its margin on the estimate, and the estimate taken again
after the incremental route read -17.5 ps at FF:

.. code-block:: text

   [INFO RSZ-0046] Found 1450 endpoints with hold violations.
       final |       0 |    1181 |            0 |    +1.0% |  12.000 |   0.000 | g_queue[2].u_queue.entries[339]$_DFF_P_/SI
   ff  setup WNS    240.4 ps  TNS        0.0 ps  hold WNS    -17.5 ps

The worst paths are direct hops from ``entries[214]`` to ``entries[1102]``
through one hold buffer, whose capturing clock arrives 54 ps after the
launching one at FF. At the tree the partition's flops spread over 20.5 ps
at FF, and after the route over 39.5 ps. Legalizing 1,181 new buffers moved
cells up to 7 um, and the clock leaves that were rerouted with them came
out slower. The detailed route kept that skew (-15.5 ps at FF), and the
ECO's threshold swaps brought it to -4.1 ps, with no gate left to swap on
a direct hop.

We now repeat the hold repair on the estimate after each incremental
route, at most twice, while hold misses at SS or FF
(``flow/bank_grt.tcl``). The ECO also gained a last resort: where the
launching flop and its leaf buffer are already at RVT, the capturing
flop's leaf buffer goes to SLVT if every setup check of that leaf's flops
keeps 25 ps at SS. On bank-s6b's routed database that took the misses from
14 to 6 endpoints at FF, but not the worst (-4.2 ps), since the slow leaf's
delay is mostly its input slew.

Run bank-s7 is ``make bank-final bank-abstract THREADS=8`` on commit
716da83, from bank-s6b's tree (the stages before global route are
unchanged), followed by ``signoff run signoff/tse_bank.toml``.

.. code-block:: text

   Hold after incremental route 1: -17.5 ps at FF, 11.5 ps at SS
   [INFO RSZ-0032] Inserted 549 hold buffers.
   Hold after incremental route 2: -2.4 ps at FF, 16.9 ps at SS
   [INFO RSZ-0032] Inserted 72 hold buffers.
   ff  setup WNS    240.4 ps  TNS        0.0 ps  hold WNS     11.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - bank-s6b
     - bank-s7
   * - hold at FF, global route estimate
     - -17.5 ps
     - +11.5 ps
   * - hold buffers at global route
     - 1,181
     - 1,802 (1,181, 549, 72)
   * - setup at SS, global route estimate
     - -5.6 ps
     - -5.6 ps
   * - detailed route
     - 60 min, 0 violations
     - 53 min, 0 violations
   * - before the ECO on sign-off's wires, SS setup / FF hold
     - +7.9 ps / -15.5 ps
     - +4.3 ps / +5.9 ps (TT hold +10.2 ps)
   * - ECO swaps
     - 114 for hold, 29 for setup
     - none
   * - sign-off setup at SS / hold at FF
     - +0.9 ps / -3.8 ps
     - +4.3 ps / +8.1 ps
   * - flop insertion at FF after the route
     - 116.0 to 155.6 ps
     - 117.2 to 157.0 ps
   * - cell area in sign-off
     - 4,989.2 um2 (bank-s6)
     - 5,213.5 um2

The routed skew is still about 40 ps at FF: the second repair pays for it
with 621 more hold buffers instead of removing it. The cause of the slow
leaves (input slews near 115 ps at FF at the far leaves of the
``g_queue[2]`` entry clocks) was not found.

Sign-off
--------

With the partition's hold row taken out of ``signoff/pending`` (commit
33ecd43), ``signoff run signoff/tse_bank.toml --record`` on run bank-s7
gives ``SIGNOFF PASS tse_bank: 27 passed``, with levels, goals, faults,
frozen, rebuilt, antenna and record not applicable. Figures: setup +4.3 ps
at SS, hold +8.1 ps, 32.19 mW, drop 0.302%, clock latency 215.8 ps, skew
39.8 ps, port skew 17.1 ps, lines 99.3%, branches 98.9%, mutants 96.7%
(control 80.0%), 20,196 synthesized cells. Its figures are the
``tse_bank`` rows of ``runs/signoff.csv``.

This is not yet a ``make signoff`` from a clean checkout: synthesis to
the tree came from run bank-s6b (commit 90d6483), whose scripts for those
stages are the same as at commit 716da83.
