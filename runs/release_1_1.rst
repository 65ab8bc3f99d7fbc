Release 1.1
===========

Release 1.1 is commit 30cfae2, tagged ``v1.1``. Its figures come from run
release-1.1, one ``make signoff THREADS=8`` from an empty build folder,
with the RTL of the freeze (commit 5b31c18, the result stores' registered
head read selects) and the flow fixes listed below. The partition is
signed off again. The top is not: sign-off's slack check fails on the
strip reset register's fan-out, and its routing and DRC checks on the
ECO stage's route beside held wiring. Everything else passes, the own
clock tree check included.

How the run was made
--------------------

::

  git clone <repository> release && cd release
  mkdir -p /var/cache/tse_runs/v11_build && ln -s /var/cache/tse_runs/v11_build build
  make signoff THREADS=8
  make handoff
  make budget-table latency-table TABLE_RUN=release-1.1

The run started at 17:51 on a clean clone of commit 6bd5496. At 19:20,
while the top was in global route, its checkout was moved forward to
commit 30cfae2 (``git pull --ff-only``). The new commit changed only
``flow/top_eco.tcl`` and ``flow/top_eco_route.tcl``, which the ECO stage
alone reads, and run records; the ECO stage started at 21:06. Trial
eco-rel-plain had shown that the ECO route of commit 6bd5496 (the whole
routed design through the router) stops with DRT-1231
(run record "Top: timing ECO on the routed database (run top-s7-eco)"). So no stage that had finished read a file that changed
later, and the build is the one that a clean run of 30cfae2 gives at 8
threads; it is still not literally one run of a single checkout. The
machine was shared with 3- to 6-thread trials up to 20:40 and with short
probes after.

Changes since release 1.0
-------------------------

* 5b31c18 (RTL, the freeze): each result store's head read selects in
  registers of their own (run record "Top: the head read selects in registers (placement trial hsel-1)").
* 3af47e4: the clock trunk's rule at three times the minimum width on M6
  and M7 (twice is an even multiple, which the deck forbids); hold margin
  15 ps at global route (was 8); the edge channels' scan stretches split
  by a second buffer (run record "Top: scan stretches in the channels on M7").
* 897d4a6: one small buffer before each partition clock pin
  (run record "Top: skew over both levels and the partitions' clock pins").
* 6bd5496: the split made before the stretch is marked do-not-touch.
* 30cfae2: the ECO stage repairs only what sign-off's timing misses, and
  routes beside held wiring as in release 1.0 (run record "Top: timing ECO on the routed database (run top-s7-eco)").

Time
----

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - time
   * - partition
     - synthesis to views (detailed route 41.5 min)
     - 56 min (17:51 to 18:47)
   * - partition
     - sign-off and own checks, beside the top
     - SIGNOFF PASS at 18:53
   * - top
     - synthesis, floorplan, power grid, beside the partition
     - 3.6 min
   * - top
     - placement
     - 5.5 min
   * - top
     - tree
     - 12.0 min
   * - top
     - global route with repair
     - 41.9 min
   * - top
     - detailed route
     - 62.9 min
   * - top
     - finish, static drop, sign-off's extraction for the ECO
     - 3.1 + 6.2 + 14.0 min
   * - top
     - ECO repair and route
     - 5.0 + 11.6 min
   * - top
     - sign-off (drc 24 min, routing 37 min of it)
     - 21:24 to 22:01, 37 min
   * - both
     - flat checks
     - 10 min (22:01 to 22:11)

The run took 4 h 20 min (17:51:09 to 22:11:01, ``make`` exit 2 for the
top's misses), against 5 h 22 min for release-1.0.

Verdicts
--------

::

  SIGNOFF PASS tse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tse_top (not signed off): 25 passed; failed: electrical; open: routing, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's lines that fail::

  fail pending/*: nothing fails under the pending row tse_top:electrical: remove the row
  fail setup/func/SS: -0.088547 ns (at least 0), reset_n$_DFF_P_/QN to u_tokenizer.group_valid$_SDFFE_PN0P_/D; 314 of 28341 endpoints miss, by 7.392 ns in all
  fail rule/M2.S.6: 19 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (331.55, 204.29) in tse_top, ...
  fail rule/M3.S.6: 60 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (345.81, 204.81) in tse_top, ...
  fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (333.32, 200.22) in tse_top, ...
  fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (359.58, 214.28) in tse_top, ...
  fail rules/Corner_Spacing/M3: 62 in .../routing/violations.txt: _00169_ and _30977_ at 332.163 191.226 um, ...
  fail rules/Lef58EolKeepOut/M4: 45 in .../routing/violations.txt: _00172_ and net4179 at 324.188 202.320 um, ...

The electrical check failed only on its pending row: no pin is over a
limit any more (the edge-channel split, and the ECO stage's 30 buffers
for the 17 slew misses it found). The row is removed. The DRC markers of
the clock trunk's width (M6.W.3, M7.W.3) are gone. The rest of the DRC
and routing hits lie between the ECO stage's 58 rerouted nets and the
held wiring beside them, as in release-1.0, where 194 nets gave 131
markers.

Own checks::

  CHECK utilization/tse_bank PASS 54.21% from the synthesized area with taps (target 54.0% within 0.5), 59.48% as built
  CHECK vt_share/tse_bank PASS 6.0% SLVT (1871 of 31178 logic cells), limit 35.0%
  CHECK fourstate/tse_bank PASS 315 cycles, control outputs known after reset
  CHECK scan_shift/tse_bank PASS 28 chains of 231 to 232 flops, 6481 of 6481 flops
  CHECK vt_share/tse_top PASS 11.7% SLVT (8206 of 69862 logic cells), limit 35.0%
  CHECK fourstate/tse_top PASS 337 cycles, control outputs known after reset
  CHECK scan_shift/tse_top PASS 264 chains of 232 to 295 flops, 63857 of 63857 flops
  CHECK clock_tree PASS SS insertion 560.0 ps, skew 79.7 ps; FF insertion 396.7 ps, skew 56.7 ps (limits 595 and 100 ps)
  CHECK flat_timing FAIL func ss setup -88.5 ps; setup -88.5 ps (func ss), hold 1.6 ps (func ff)

Setup at SS
-----------

Setup read -15.8 ps at SS after the global route stage's repair (TNS
-93.5 ps, against -80.3 ps in release-1.0 at the same stage), and -87.6 ps
on the routed database (``8_final_timing.rpt``), where sign-off read
-88.5 ps. The head register's class, release-1.0's worst, is no longer
first. The failing classes on sign-off's SS extraction of the routed
database, by endpoint and startpoint (probe on ``8_final.odb``, worst
first)::

  CLASS     1    -87.6 u_tokenizer.group_valid <- reset_n
  CLASS    50    -64.7 u_sequencer.vector[] <- reset_n
  CLASS     1    -58.8 u_config.clear_responses[] <- reset_n
  CLASS     1    -53.9 u_sequencer.u_state_gate.u_icg/ENA <- u_axis_in.beat_valid
  CLASS   106    -52.1 u_reorder.head_postings[] <- u_reorder.g_store[].u_store.head_row_select[]
  CLASS     2    -51.9 u_sequencer.mask[] <- reset_n
  CLASS    24    -49.2 u_sequencer.number[] <- reset_n
  CLASS    16    -45.6 u_reorder.head_postings[] <- u_sequencer.word_pending[]
  CLASS    34    -38.9 u_reorder.g_store[].u_store.head_row_select[] <- u_reorder.head_select[]

The worst path (``9_eco_before_setup_paths_ss.rpt``) launches at the
strip reset register, placed at the strip's lower edge near its centre
(290.8, 174.4 um), with its clock at 557.5 ps, and is captured at the
tokenizer 160 um west with its clock at 465.6 ps (CRPR 24.9 ps). The
flow's own clock report of the routed top puts the top's registers
between 487.2 and 529.8 ps at SS without derates: most of the 92 ps
between launch and capture is the 5% late and early derates over some
500 ps of insertion, which the partitions' own tree sets for the top's
flops. The data path is twelve buffers, four of them RVT ``BUFx16f``
wire repeaters of 70 to 110 ps each.

Trial vt-swap-1 tried the ECO stage's own setup repair by threshold swaps
alone (``repair_timing -setup -sequence vt_swap``) on run release-1.0's
routed database and sign-off's SS extraction: 810 threshold swaps, 218
resizes and 222 pin swaps took WNS from -86.1 to -73.8 ps, and 3,445
nets would have needed routing again because of the resizes and pin
swaps. Not taken. The causes that stay: the reset register's fan-out over
the whole strip in one cycle and the derated insertion at the top.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release-1.1
   * - partition setup and hold
     - met
     - +4.3 ps at SS, +8.1 ps hold (sign-off)
   * - top setup at SS
     - met
     - -88.5 ps, 314 endpoints (sign-off); TT +110.7 ps
   * - top hold
     - met
     - +2.5 ps at FF (sign-off); the ECO stage found no hold miss
   * - flat timing
     - met
     - func setup -88.5 ps at SS, hold +1.6 ps at FF; shift met
   * - insertion, both levels
     - at most 595 ps
     - 560.0 ps at SS, 396.7 ps at FF (own clock report)
   * - skew, both levels
     - 100 ps
     - 79.7 ps at SS, 56.7 ps at FF (own clock report)
   * - static drop
     - top 1.6%, partition 0.4%
     - top 1.20%, partition 0.30%
   * - slew, capacitance, fanout
     - 320 ps
     - met
   * - routing and DRC
     - clean
     - 175 routing hits, 101 DRC markers (top); partition clean
   * - power
     - (reported)
     - 280.2 mW top with eight partitions at 32.19 mW each
   * - die area
     - at most 240,000 um2
     - 230,363 um2
   * - cells
     - (reported)
     - top 46,355 synthesized, 69,862 placed; partition 20,196 and 31,178
   * - SLVT share
     - at most 35%
     - 6.0% partition, 11.7% top
   * - utilization
     - 54%
     - 54.21% from synthesized area with taps
   * - scan chains
     - none over 300 flops
     - 264 chains of 232 to 295 flops, all 63,857 flops shifted
   * - four-state simulation
     - control outputs known after reset
     - pass at both levels
   * - throughput, coverage, mutants
     - 0.9 beats a cycle; the bars
     - 945 beats a kcycle; lines 99.2%, branches 98.2%, mutants 93.3% (top)
   * - make signoff time
     - well under 6 h
     - 4 h 20 min

Hand-off
--------

``make handoff`` built ``build/handoff/`` from the run's databases and
sign-off's extraction in 16 s, and its checks passed::

  HANDOFF PASS gds build/handoff/tse_top.gds: eight tse_bank at the floorplan's places, 452535 cells each
  HANDOFF PASS manifest 17 files in build/handoff/MANIFEST.txt

The files are those of release 1.0 (run record "Release 1.0"), rebuilt. The
release 1.1 budget and latency tables (integration notes, section "The
partition abstract"; floorplan note, section "Latency paths") come from this run's flat timing
(``LATENCY DONE 56 stages, worst setup +4.3 ps``). The picture
``doc/images/tse_top_routed_release_1_1.png`` is the flow's routed picture
of the top; the partition's picture stays release-1.0's, since the
partition's inputs did not change and its figures are the same in both
runs.
