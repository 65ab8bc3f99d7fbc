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
   * - ``bank-3171ba6`` (``make bank-final bank-abstract``, 8 threads, commit 3171ba6; see ``bank_tree_route.rst``)
     - ``tse_bank``
     - routed, GDS and abstract
     - +129.3 (routed, platform extraction); +5.8 after the tree
     - 0
     - -15.7 (FF), -19.9 (SS) routed; +0.3 (FF) after the tree
     - 0
     - 0 router violations
     - 58.13% utilization before fill, 21,760 placed cells, 4,634 hold buffers
   * - ``top-trial`` (see ``top_trial_place_cts_grt.rst``)
     - ``tse_top``
     - placement, trial clock tree; global route stopped
     - -37.6
     - -5,444
     - not judged
     - not finished
     -
     - 81.8% of the strip, 54,868 cells

Records of the partition's key address path and of its tree and route
are in ``bank_key_address_path.rst`` and ``bank_tree_route.rst``. The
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
