Release 1.2
===========

Release 1.2 is commit 1e30801, tagged ``v1.2``. Its figures come from run
release-1.2, one ``make signoff THREADS=8`` from an empty build folder on
a clean clone of that commit, whose checkout did not move during the run.
The RTL is that of the freeze (commit 5b31c18) and the flow that of
release 1.1 except for the top's ECO stage.

How the run was made
--------------------

::

  git clone <repository> release && cd release
  mkdir -p /var/cache/tse_runs/v12_build && ln -s /var/cache/tse_runs/v12_build build
  make signoff THREADS=8
  make handoff
  make budget-table latency-table TABLE_RUN=release-1.2
  signoff run signoff/tse_bank.toml --release --out <folder>
  signoff run signoff/tse_top.toml --release --out <folder>

A first start from commit e3b0f81 at 00:43 was stopped after ten minutes,
in the partition's tree stage, and started again from 1e30801, which
only empties the pending list (the top's slack, routing and DRC rows and
the flat timing row): sign-off fails a check whose pending row has
nothing under it, and trial eco-vt had shown those checks passing
(run record "Top: timing ECO on the routed database (run top-s7-eco)"). The run started at 00:48. The machine was shared with
the trial's sign-off runs (to 01:35), a CI dry run (01:36 to 01:56) and
the partition's release run (02:06 to 02:20).

Changes since release 1.1
-------------------------

* e3b0f81: the top's ECO stage closes setup on the routed database by
  threshold swaps to SLVT on every path within 10 ps of failing at SS,
  then slows clock buffers on the capture branch of what is left, and
  mends slew misses by swapping their drivers; all before its incremental
  global route, so no net loses its wires and nothing is routed again
  (run record "Top: timing ECO on the routed database (run top-s7-eco)", trial eco-vt).
* 1e30801: the pending list emptied.

Time
----

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - time
   * - partition
     - synthesis to views (detailed route 49.4 min)
     - 66 min (00:48 to 01:54)
   * - partition
     - sign-off and own checks, beside the top
     - SIGNOFF PASS before 02:05
   * - top
     - placement
     - 5.4 min
   * - top
     - tree
     - 15.5 min
   * - top
     - global route with repair
     - 46.5 min
   * - top
     - detailed route
     - 65.6 min
   * - top
     - finish, static drop, sign-off's extraction for the ECO
     - 3.3 + 6.2 + 14.7 min
   * - top
     - ECO (threshold swaps and clock buffers) and its route stage (nothing to route)
     - 8.9 + 0.5 min
   * - top
     - sign-off, beside the top's release run from 04:40
     - about 04:36 to 05:37
   * - both
     - flat checks
     - 10 min (05:37 to 05:47)

Every stage up to the routed database gave the same reports as run
release-1.1 (placement, global route and ``8_final_timing.rpt`` compared
with ``diff``), as the flow before the ECO stage did not change.

Verdicts
--------

::

  SIGNOFF PASS tse_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's figures for the top: setup +4.0 ps at SS, +129.5 ps at TT,
+184.3 ps at FF; hold +14.0 ps at SS, +7.9 ps at TT, +2.5 ps at FF, the
same in shift mode; 0 DRC markers judged, 0 router violations; static
drop 1.20% (8.4 mV); power 280.4 mW; clock skew at the registers 42.6 ps
and clock slew 42.3 ps in sign-off's own reading; 69,832 placed cells,
79.57% utilization.

The ECO stage (``9_eco.log``, ``9_eco_cells.rpt``)::

  ECO: threshold swap round 0, 2770 cells, 2770 in all, setup -13.7 ps at SS
  ECO: threshold swap round 1, 33 cells, 2803 in all, setup -8.9 ps at SS
  ECO: 2803 threshold swaps kept, 0 undone for hold
  ECO: 6 clock buffers slowed
  ECO: 5 slew drivers swapped to SLVT
  ECO: 0 func and 0 shift hold misses, 0 slew misses outside do-not-touch nets
  ECO: 0 new or resized cells, 0 nets to route again
  threshold swap _L -> _SL    1150
  threshold swap _R -> _SL    1658
  clock buffer BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_R    1
  clock buffer BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L    5

These are the figures of trial eco-vt on release-1.1's routed database,
which this run's routed database equals.

Own checks::

  CHECK utilization/tse_bank PASS 54.21% from the synthesized area with taps (target 54.0% within 0.5), 59.48% as built
  CHECK vt_share/tse_bank PASS 6.0% SLVT (1871 of 31178 logic cells), limit 35.0%
  CHECK fourstate/tse_bank PASS 315 cycles, control outputs known after reset
  CHECK scan_shift/tse_bank PASS 28 chains of 231 to 232 flops, 6481 of 6481 flops
  CHECK vt_share/tse_top PASS 15.8% SLVT (11000 of 69832 logic cells), limit 35.0%
  CHECK fourstate/tse_top PASS 337 cycles, control outputs known after reset
  CHECK scan_shift/tse_top PASS 264 chains of 232 to 295 flops, 63857 of 63857 flops
  CHECK clock_tree PASS SS insertion 560.0 ps, skew 79.7 ps; FF insertion 396.8 ps, skew 56.7 ps (limits 595 and 100 ps)
  CHECK flat_timing PASS setup 4.0 ps (func ss), hold 1.2 ps (func ff)

The run took 4 h 59 min (00:48:23 to 05:47:16, ``make`` exit 0), against
4 h 20 min for release-1.1; the partition's detailed route and the top's
tree and global route ran beside the trial sign-off runs and the CI dry
run, and the top's sign-off beside its own release run.

Hand-off
--------

``make handoff`` built ``build/handoff/`` from the run's databases and
sign-off's extraction, and its checks passed::

  HANDOFF PASS liberty 3 views, each at its own corner
  HANDOFF PASS netlist build/handoff/tse_bank.v is the one that sign-off extracted (138650 logical lines)
  HANDOFF PASS netlist build/handoff/tse_top.v is the one that sign-off extracted (311379 logical lines)
  HANDOFF PASS gds build/handoff/tse_top.gds: eight tse_bank at the floorplan's places, 452535 cells each
  HANDOFF PASS manifest 17 files in build/handoff/MANIFEST.txt

The files are those of release 1.0 (run record "Release 1.0"), rebuilt. The
release 1.2 budget and latency tables (integration notes, section "The
partition abstract"; floorplan note, section "Latency paths") come from this run's flat
timing (``make budget-table latency-table TABLE_RUN=release-1.2``, 8 min;
``LATENCY DONE 56 stages, worst setup +4.3 ps``). The
routed picture of the flow (``tse_top_routed.png``) is byte for byte
release-1.1's, so the README shows that file.

Release runs
------------

``signoff run signoff/tse_bank.toml --release`` on this run's build gave
``SIGNOFF PASS tse_bank: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (the record check passed, 14 of 14 items).
``signoff run signoff/tse_top.toml --release`` on the same build (04:40
to about 06:00, beside the top's own sign-off and at low priority) gave
``SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``, with the same figures (setup +4.0 ps, hold +2.5 ps,
280.4 mW). Both levels pass the release bars.
