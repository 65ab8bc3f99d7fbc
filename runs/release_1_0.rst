Release 1.0
===========

Release 1.0 is commit d40e710, tagged ``v1.0``. Its figures come from run
release-1.0, one ``make signoff THREADS=8`` from an empty build folder.
The partition is signed off in it. The top is not: it routes and finishes,
but sign-off's slack, electrical, routing and DRC checks fail, and the
own clock tree check misses its skew limit by 3.9 ps. Chip integration
receives the views below from that run, with the misses listed in
``signoff/pending``.

How the run was made
--------------------

::

  git clone <repository> release && cd release
  mkdir -p /var/cache/tse_runs/rel_build && ln -s /var/cache/tse_runs/rel_build build
  make signoff THREADS=8
  make handoff
  make budget-table latency-table TABLE_RUN=release-1.0

The run started at 11:18 on a clean clone of commit 225403c. Its
checkout was moved forward twice while it ran (``git pull --ff-only``),
each time ahead of the stages that the new commits touch:

* at 12:02 to commit 073c6cc, while the partition was in detailed route.
  The new commits changed ``flow/top_common.tcl`` and ``flow/top_place.tcl``
  (routing blockages over the inner channels). The top's floorplan and
  power grid, which had already run, ran again because their inputs had
  changed, and placement had not started.
* at 14:07 to commit d40e710, while the top was in detailed route. The new
  commits changed ``flow/top_eco.tcl`` and ``flow/top_eco_route.tcl``
  (the ECO route's handling of wires over new cells), which only the ECO
  stage reads, and it had not started.

``git diff --stat 225403c d40e710`` lists, apart from documents and run
records, these four flow files and ``scripts/latency_table.py``. No stage
that had finished read a file that changed later, so the build is the one
that a clean run of d40e710 gives at 8 threads. The partition's flow,
sign-off and checks ran beside the top's stages as ``make signoff``
arranges them. Other runs shared the machine during the top's flow (ECO
route trials at 4 threads up to 14:07, placement and global route trials
at 4 threads from 14:25), so the times below are upper bounds.

Time
----

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - time
   * - partition
     - synthesis to global route
     - 14.5 min
   * - partition
     - detailed route
     - 60.0 min
   * - partition
     - finish, extraction, ECO, GDS and views
     - 5.5 min
   * - partition
     - sign-off and own checks, beside the top
     - SIGNOFF PASS at 12:47
   * - top
     - synthesis, floorplan and power grid (again after the first move)
     - 1.4 + 3.7 min
   * - top
     - placement
     - 10.3 min
   * - top
     - tree
     - 10.1 min
   * - top
     - global route with repair
     - 35.3 min (setup repair 26.8 min)
   * - top
     - detailed route
     - 74.8 min
   * - top
     - finish
     - 4.0 min
   * - top
     - sign-off's extraction for the ECO
     - 17.8 min
   * - top
     - ECO repair and route
     - 7.0 + 16.6 min
   * - top
     - sign-off
     - 15:38 to 16:36, 58 min
   * - both
     - flat checks
     - 5 min (16:36 to 16:41)

The run took 5 h 22 min in all (11:18:36 to 16:41:14, ``make`` exit 2 for
the top's misses), under the six hours that a working session allows but not well
under them, as the target asks. The partition's
detailed route (60 min) and the top's detailed route (75 min) are the
longest stages; the ECO route now takes 17 min where run eco-s9f-1 needed
over an hour.

Verdicts
--------

::

  SIGNOFF PASS tse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tse_top (not signed off): 24 passed; failed: routing, ir, drc; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's lines that fail::

  fail setup/func/SS: -0.086105 ns (at least 0), u_reorder.g_store[4].u_store.head_set$_SDFFE_PN0P_/QN to u_reorder.head_postings[119]$_DFFE_PP_/D; 305 of 27829 endpoints miss, by 8.45 ns in all
  fail slew/func/SS: 1 pins over; worst buffer_scan_channel_59/A 0.4726 ns (at most 0.32)
  fail rules/Corner_Spacing/M3: 92 in .../routing/violations.txt: _00201_ and _30935_ at 300.303 190.014 um, ...
  fail rule/M3.S.6: 90 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (328.10, 219.07) in tse_top, ...
  fail rule/M6.W.3: 8 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (287.79, 210.45) in tse_top, ...
  fail pending/*: nothing fails under the pending row tse_top:ir: remove the row

The ir check failed only on its pending row: the drop itself passes at
1.19% on VDD and 1.20% on VSS against the top's 1.6%, with the grid's new
1 um halo on the strip side (run record "Static drop in the top grid (runs top-ir-1 and top-ir-2)"). The row is removed.

The routing and DRC hits lie in the middle of the strip, between nets
that the ECO stage's detailed route held as fixed wiring and the nets it
routed beside them. The flow's router reported none, since it does not
check those rules against held wiring. Ten more DRC markers are the clock
trunk's double width on M6 and M7 (the width is an even multiple of the
layer's minimum). Both are new with this run: no earlier run had sign-off's
routing and DRC checks on an ECO database or on the trunk at double width.

Own checks::

  CHECK utilization PASS ...
  CHECK vt_share/tse_bank PASS 6.0% SLVT (1871 of 31178 logic cells), limit 35.0%
  CHECK fourstate/tse_bank PASS 315 cycles, control outputs known after reset
  CHECK scan_shift/tse_bank PASS 28 chains of 231 to 232 flops, 6481 of 6481 flops
  CHECK vt_share/tse_top PASS 21.0% SLVT (13761 of 65478 logic cells), limit 35.0%
  CHECK fourstate/tse_top PASS 337 cycles, control outputs known after reset
  CHECK scan_shift/tse_top PASS 264 chains of 232 to 289 flops, 63601 of 63601 flops
  CHECK clock_tree FAIL ss skew 103.9 ps over 100; SS insertion 552.5 ps, skew 103.9 ps; FF insertion 404.9 ps, skew 77.8 ps
  CHECK flat_timing FAIL func ss setup -87.0 ps; setup -87.0 ps (func ss), hold -0.3 ps (func ff)

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release-1.0
   * - partition setup and hold
     - met
     - +4.3 ps at SS, +8.1 ps hold (sign-off)
   * - top setup at SS
     - met
     - -86.1 ps, 305 endpoints (sign-off); TT +51.3 ps
   * - top hold
     - met
     - +4.1 ps at FF after the ECO stage (sign-off)
   * - flat timing
     - met
     - func setup -87.0 ps at SS, hold -0.3 ps at FF; shift met
   * - insertion, both levels
     - at most 595 ps
     - 552.5 ps at SS (own clock report)
   * - skew, both levels
     - 100 ps
     - 103.9 ps at SS, 77.8 ps at FF (own clock report)
   * - static drop
     - top 1.6%, partition 0.4%
     - top 1.19% VDD, 1.20% VSS; partition 0.30%
   * - slew
     - 320 ps
     - one pin at 472.6 ps (west edge scan stretch)
   * - routing and DRC
     - clean
     - 173 routing hits, 131 DRC markers
   * - power
     - (reported)
     - 279.5 mW top with eight partitions at 32.19 mW each
   * - die area
     - at most 240,000 um2
     - 230,363 um2
   * - SLVT share
     - at most 35%
     - 6.0% partition, 21.0% top
   * - utilization
     - 54%
     - 54.21% from synthesized area with taps
   * - scan chains
     - none over 300 flops
     - 264 chains of 232 to 289 flops, all 63,601 flops shifted
   * - four-state simulation
     - control outputs known after reset
     - pass at both levels
   * - make signoff time
     - well under 6 h
     - 5 h 22 min

Hand-off
--------

``make handoff`` built ``build/handoff/`` from the run's databases and
sign-off's extraction in 20 s, and its checks passed, among them the eight
partitions at the floorplan's places in the merged GDS (452,535 cells
each)::

  HANDOFF PASS gds build/handoff/tse_top.gds: eight tse_bank at the floorplan's places, 452535 cells each
  HANDOFF PASS manifest 17 files in build/handoff/MANIFEST.txt

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - made by
   * - ``tse_bank.func.sdc``
     - 1,707
     - make handoff: copy of ``constraints/tse_bank.func.sdc``
   * - ``tse_bank.lef``
     - 109,368
     - make handoff: copy of ``build/tse_bank/abstract/tse_bank.lef``
   * - ``tse_bank.shift.sdc``
     - 1,406
     - make handoff: copy of ``constraints/tse_bank.shift.sdc``
   * - ``tse_bank.v``
     - 5,922,159
     - make handoff: copy of ``build/tse_bank/final.v``
   * - ``tse_bank_ff.lib``
     - 445,472
     - make handoff: copy of ``build/tse_bank/abstract/tse_bank_ff.lib``
   * - ``tse_bank_ff.spef``
     - 56,559,004
     - make handoff: copy of ``build/signoff/tse_bank/parasitics/FF.spef``
   * - ``tse_bank_ss.lib``
     - 447,102
     - make handoff: copy of ``build/tse_bank/abstract/tse_bank_ss.lib``
   * - ``tse_bank_ss.spef``
     - 56,559,004
     - make handoff: copy of ``build/signoff/tse_bank/parasitics/SS.spef``
   * - ``tse_bank_tt.lib``
     - 446,233
     - make handoff: copy of ``build/tse_bank/abstract/tse_bank_tt.lib``
   * - ``tse_bank_tt.spef``
     - 56,559,004
     - make handoff: copy of ``build/signoff/tse_bank/parasitics/TT.spef``
   * - ``tse_top.func.sdc``
     - 1,872
     - make handoff: copy of ``constraints/tse_top.func.sdc``
   * - ``tse_top.gds``
     - 237,869,136
     - make handoff: ``scripts/handoff.py gds``
   * - ``tse_top.shift.sdc``
     - 995
     - make handoff: copy of ``constraints/tse_top.shift.sdc``
   * - ``tse_top.v``
     - 8,820,340
     - make handoff: copy of ``build/tse_top/final.v``
   * - ``tse_top_ff.spef``
     - 171,506,409
     - make handoff: copy of ``build/signoff/tse_top/parasitics/FF.spef``
   * - ``tse_top_ss.spef``
     - 171,506,409
     - make handoff: copy of ``build/signoff/tse_top/parasitics/SS.spef``
   * - ``tse_top_tt.spef``
     - 171,506,409
     - make handoff: copy of ``build/signoff/tse_top/parasitics/TT.spef``

Each file's command and the stage that wrote its source are in
``build/handoff/MANIFEST.txt`` with the file's SHA-256.

The partition's SPEF is the same file at every corner, since sign-off's
extraction uses one set of RC rules for the slow and the fast corner.

Tables and pictures
-------------------

The release 1.0 budget and latency tables (integration notes, section "The
partition abstract"; floorplan note, section "Latency paths") come from this run's flat timing, made by
``make budget-table latency-table TABLE_RUN=release-1.0`` in the run's
checkout. The pictures ``doc/images/tse_top_routed_release_1_0.png`` (the
finish stage's own, before the ECO), ``tse_top_congestion_release_1_0.png``
(the global route stage's) and ``tse_bank_layout_release_1_0.png``
(``scripts/layout_picture.tcl`` on the partition's ECO database) are from
this run.

What was not done
-----------------

``signoff run --release`` was not run, since the top does not pass. The
tag stands on d40e710, the commit whose files the run used. The
commits after it (the stores' registered head read selects, commit
5b31c18, and records) are not in release 1.0.
