Runs s16 and s17: the strip reset's fan-out built again by location
====================================================================

Run s15 left the top's setup at SS 137.4 ps short on its routed database
and 91.9 ps short after its ECO stage, on the strip reset register's
fan-out into the sequencer's match vector (run record "Runs s14 and s15:
the top laid out again for the input slice's round trip"). Its tree came
from synthesis, which buffers the reset register's 1,117 loads as if
without locations: in run s15's placement the worst load was reached
through 20 buffers, from the register at x = 260 um east to 440, west to
185, east to 390, west to 70 and east again to 345 and 432 um.

Commit 3952edc takes that tree apart after global placement: every
buffer and inverter that synthesis put between the register and its loads
is removed (124 cells, one of them an inverter), each load keeps its
polarity (530 loads take the register's output, 587 its inverse through
one new inverter beside the register), and the loads of each polarity in
each 40 um bin along x get a buffer at their centre. Repair then buffers
the register's and the inverter's nets to the bin buffers, and each bin's
net, by their placed pins. RTL, constraints and every other stage are
those of run s15 (f15d325).

How the runs were made
----------------------

Each run is a clone of the repository under ``/var/cache/tse_runs`` with
``build`` a link to a folder beside it. Synthesis, floorplan and supply
grid databases were copied from run s15 (same RTL and synthesis script);
the partition's build folder of run s13 was copied whole, and ``make
bank-abstract THREADS=8`` found it current, so the partition was not run
again.

::

  # trials s16a and s16b: placement stage alone, from run s15's supply grid
  openroad -exit flow/top_place.tcl     # make's environment; s16a without bins (8 threads), s16b 40 um bins (6 threads)
  # run s17, commit 3952edc
  git clone <repository> r17 && cd r17 && ln -s <folder> build
  cp -a <run s13's build>/tse_bank build/
  make -j2 top-final THREADS=8

Trials s16a and s16b
--------------------

Both trials read the placed database with an own STA script (the
placement stage's estimate, partitions' clock pins set early by their
insertion delay as in the stage).

.. list-table::
   :header-rows: 1

   * - trial
     - reset fan-out
     - reset's worst path at SS
     - worst setup at SS, all paths
   * - run s15's placement
     - synthesis's tree
     - -108.6 ps (into ``u_sequencer.vector[106]``, 20 buffers)
     - -108.6 ps
   * - s16a
     - tree removed, no bins, left to repair
     - -26.8 ps (into a partition's ``rst_n`` through six BUFx16f repeaters behind the inverter)
     - -86.5 ps (``scan_in`` ports into the partitions' scan inputs, met after the tree in every run)
   * - s16b
     - tree removed, 40 um bins
     - +2.3 ps (into ``u_sequencer.number[26]``)
     - -86.5 ps (the same ``scan_in`` paths)

The paths that follow the scan inputs in both trials are the tokenizer's
carry register (-63.4 ps), the sequencer's word count (-58.8 ps), the head
postings (-56.6 ps) and the output slice's data (-51.2 ps), all with
ideal clocks and all met or repaired after the tree in run s15. The bins
were taken (commit 3952edc).

Run s17
-------

Placement found the same 530 and 587 loads and gave the same slack as
trial s16b (-86.5 ps at SS on the ``scan_in`` paths, TNS -15.22 ns).
After the tree and its hold repair, setup at SS read -295.2 ps on the
tree stage's single-width estimate (run s15: -294.8 ps), TNS -36.45 ns
(s15: -46.42 ns).

The global route ended with no overflow. After its repair, setup at SS
read -42.0 ps (TNS -2.86 ns; run s15: -61.7 ps, -2.17 ns), hold +30.8 ps
at SS and +14.4 ps at FF, 70,335 cells at 79.59% utilization (10,499 hold
cells, 9,929 repeaters, 2,062 clock buffers). No reset path is among the
failing ones. What fails:

- lane 0's column clock gate enable in the issue stage (-42.0 ps), from
  the hash stage's token valid through the request decision; the gate's
  clock comes 100 ps before its flops';
- the input slice's skid registers (-34.4 ps, 12 endpoints), from the
  sequencer's word count through ``status_free`` and ``beat_ready`` to
  the skid load enable: six repeaters (270 ps) from the sequencer to the
  slice, and a hold buffer on each D pin behind the load enable's mux
  (34 ps).

Detailed route ended with 0 violations (71 minutes, 17.4 GB at the
peak). On the routed database the finish stage's timing (the flow's own
extraction) read -78.4 ps at SS (TNS -10.97 ns; run s15: -137.4 ps and
-13.69 ns), hold +4.3 ps at FF. No reset path is among the worst: they
are the head register's postings (-78.4 ps, run s15 -91.6 ps), lane 0's
column clock gate enable (-68.7 ps) and the skid registers (-58.5 ps).
The finish stage's own drop analysis read 1.41% on VDD and 1.43% on VSS.

The ECO stage of 3952edc, on sign-off's extraction of that database, kept
2,820 threshold swaps, slowed 7 clock buffers and swapped one slew
driver: -25.2 ps at SS on one endpoint, lane 0's column clock gate enable
(TT +120.7 ps; hold +7.4 ps at SS and +3.2 ps at FF). Each of its clock
buffers on that gate's branch was slowed as far as hold and the other
paths allowed. Commit 975b902 adds a step to the ECO stage: gates on the
paths that still miss setup are sized up, with no new buffers, pin swaps
or further threshold swaps, so that the stage's legalisation and
incremental route take the resized cells as they take its hold buffers.
The ECO stage and the GDS were made again at 975b902 in a second clone
(``r17e``) with run s17's build folder copied whole; ``make -j2 top-final
THREADS=8`` there found every stage up to the finish current (the flow's
files for them are unchanged) and ran the ECO stage and the GDS only.
There the sizing step resized 53 gates on 7 paths within 10 ps of failing
(35 of them changed outline and moved, 70 nets routed again, 0 router
violations): +6.6 ps at SS, TT +120.7 ps, hold +7.4 ps at SS and +3.2 ps
at FF, no slew miss (``9_eco_repaired_timing.rpt``).

Sign-off of 975b902
-------------------

``signoff run signoff/tse_top.toml --record`` in the second clone, with
the partition's sign-off output of run s14's clone copied beside it
(``SIGNOFF PASS tse_bank``, 28 passed): ``SIGNOFF FAIL tse_top`` (26
passed; failed: routing, drc; open: slack).

- slack: setup -1.9 ps at SS in func mode on one endpoint of 28,563, lane
  0's column clock gate enable, from ``u_hash.token_bank[11]`` (the
  stage's own timing read +6.6 ps; the 35 moved cells' nets were routed
  again beside held wires). Hold +3.2 ps at FF. It stays open under the
  ``tse_top:slack`` row of ``signoff/pending``.
- drc: 10 markers of M2.S.6 and 23 of M3.S.6 (corner-to-corner spacing)
  at x = 220 to 234 um, y = 181 to 195 um, where the resized gates of the
  clock gate's enable path stand, and 2 of M4.S.2 at (115.2, 224.4) um.
- routing: end-of-line keep-out and spacing on M4 between ``_31654_`` and
  ``net3067`` at (115.18, 224.36) um, the same place as the M4 markers.
- Passed: lock, size, design, structure, bench (15), equivalence, RTL,
  gate-level simulation (24), placement, crossings, coverage, mutants,
  grid, LVS, macros, power (284.19 mW), IR drop (1.21% on VSS, 1.21% on
  VDD), corners, parasitics, electrical, exceptions, clocks, constrained,
  SDC, levels, goals.

The own checks of that database: ``make checks-top`` 3 passed (14.9%
SLVT, 10,494 of 70,335 logic cells; four-state 337 cycles; 264 scan
chains of 230 to 298 flops, 63,432 of 63,432 flops shifted through);
``make checks-bank`` 4 passed on the partition (54.33% utilization, 8.6%
SLVT, four-state, 28 chains, 6,414 flops). ``make checks-flat`` was not
run on it.

Both failures come from the ECO stage's route beside held wires, which
the router does not check against corner and end-of-line rules (the
ECO stage's route script names the same weakness from run release-1.0).
Commit 5ae06fa therefore routes the whole top again from its guides
where the ECO moved or added cells.

A trial of sizing with buffering (bd5baf6, clone ``r17f``, margin 20 ps)
stopped in the ECO stage with RSZ-0074 (no tree from the global routes
for a net that repair meant to buffer); 3606d3c takes the sizing of
975b902 back. Its setup step therefore gives the same database as
975b902's, and the full route of 5ae06fa was run by hand, with make's
environment, on a copy of that database (clone ``r17g``).

The full ECO route and the slew stage
-------------------------------------

In clone ``r17g`` (commit 3606d3c, build folder of the second clone
copied), the ECO route of 5ae06fa was run by hand with make's
environment on the sized database: every signal wire destroyed (70,705
nets) and the top routed again from its guides: 33,516 violations after
the first pass, 0 after the fifth (86 minutes, beside other jobs). The ECO
stage's stamp was then written by ``scripts/stamp.sh`` with make's input
list, and ``make -j2 top-final THREADS=8`` made the views and the GDS.

Sign-off of that database (interrupted once its verdict was clear):
slack passed (30 of 30), DRC passed (3 of 3), routing, LVS, power,
macros, grid and the rest that had run passed, but electrical failed: 6
pins over the 320 ps slew limit at SS by 0.04 to 0.51 ps (worst
``_69331_/B1`` at 320.5 ps), in func and shift mode. The ECO stage's own
slew swaps are timed before its route, which here moved wires everywhere.

Commit e05a485 adds a stage after the ECO stage: sign-off's extraction
of ``9_eco.odb`` (``signoff run --only parasitics -D top_stage=9_eco``),
then the drivers of pins over the slew limit go to their SLVT twins,
which keep outline, pins and wires, into ``9_eco_slew.odb``, now the
signed-off database (``signoff/tse_top.toml``). In ``r17g`` the
extraction from the interrupted sign-off was put in the stage's folder
and stamped by hand; ``make -j2 top-final THREADS=8`` then ran the slew
stage itself (154 s): two OA21x2 drivers, ``_67121_`` and ``_67558_``,
went from RVT to SLVT, which took all 6 pins under the limit; setup
+4.1 ps and hold +3.2 ps on sign-off's parasitics, before and after.

Sign-off of e05a485: ``SIGNOFF PASS tse_top``
----------------------------------------------

``signoff run signoff/tse_top.toml --record`` in ``r17g`` on
``9_eco_slew.odb`` and its GDS, with the partition's sign-off output of
run s14's clone beside it: ``SIGNOFF PASS tse_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record`` (3,607 s). The
figures are in ``runs/signoff.csv``. The own checks ``make checks-top``
(3 passed) ran on 3606d3c's ECO database before the slew stage, which
changed two cells' thresholds only; ``make checks-bank`` passed 4 on the
partition in the second clone; ``make checks-flat`` was not run on this
layout, for lack of time.

Flat timing of e05a485, and the scan ports in functional mode
-------------------------------------------------------------

``make checks-flat THREADS=6`` in ``r17g`` on the sign-off outputs of
both levels. The clock report passed (SS insertion 576.1 ps and skew
89.5 ps, FF 403.5 ps and 59.2 ps, limits 595 and 100 ps), and flat timing
failed on one endpoint:

::

  CHECK flat_timing FAIL func ss setup -2.8 ps; setup -2.8 ps (func ss), hold 3.3 ps (func ff)

Hold is met in both modes now (func +3.3 ps and shift +4.3 ps at FF; run
s13 read -1.0 ps on ``s_axis_tdata``), and so is shift setup. The one
miss runs from the port ``scan_in[56]`` through its port buffer, down the
channel east of ``u_bank0`` to its channel buffer in the strip, and along
the strip to ``u_bank0/scan_in[16]``, then through six hold buffers in
the partition to the SI pin of a lane queue entry. The top's sign-off
reads the same pin through the partition's timing view and passes it.
An own STA session on the same netlists and parasitics tried the two top
buffers in 42 pairs of sizes: none did better than the buffers as placed
(BUFx16f on both gave -10.2 ps), because the wires set the stage delays.

The same session found that in functional mode every path from a
``scan_in`` port ends at a SI pin, 264 endpoints for setup and the same
264 for hold. ``scan_en`` is held low in that mode, so every scan flop
takes its D input and no value on a scan port reaches a register. Commit
92bfe4b makes the setup of those paths false in the top's functional
SDC. Their hold checks stay, and shift mode times them as before. With
it the same session read +4.1 ps at SS, the top's own worst path (lane
0's column clock gate enable). The layout stays that of e05a485, whose
repairs ran with the SDC before the false path.

The session loaded the flat design as ``scripts/flat_timing.tcl`` does
(both netlists of the sign-off outputs, each level's SS parasitics, the
functional SDC with the specification's uncertainty and derates, clocks
propagated), then ran:

::

  replace_cell [get_cells input363] BUFx16f_ASAP7_75t_SL       ;# and the other sizes
  find_timing_paths -from [get_ports scan_in*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint
  set_false_path -setup -from [get_ports scan_in*]
  report_checks -path_delay max -group_path_count 5 -format end

Sign-off and own checks at b1020ee
----------------------------------

``signoff run signoff/tse_top.toml --record`` in ``r17g`` at 92bfe4b's
functional SDC, on the same database and GDS: every check passed but
crossings, where the false path made the scan ports asynchronous inputs
(224 crossings into the partitions' ``scan_in`` pins with no entry).
Commit b1020ee lists them under scheme ``other`` with the reason
(``--only lock,crossings``: passed, "listed with a reason, and not
verified: other/scan_in"). The full sign-off at b1020ee, with ``r17g``
checked out at that commit: ``SIGNOFF PASS tse_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record`` (4,253 s to the
routing check). Setup +4.056 ps at SS and hold +3.283 ps at FF as at
e05a485; 3 exceptions covering 264 endpoints, and 57,524 timed endpoints
(57,788 at e05a485). The figures are in ``runs/signoff.csv``.

``make checks-flat THREADS=6`` on the sign-off outputs at 92bfe4b's SDC
passed: ``CHECK flat_timing PASS setup 4.1 ps (func ss), hold 3.3 ps (func
ff)``, and the clock report as above. ``make checks-top`` on the
signed-off database passed 3 (14.9% SLVT, 10,496 of 70,335 logic cells;
four-state 337 cycles; 264 chains of 230 to 298 flops, 63,432 of 63,432
flops shifted through), and ``make checks-bank`` passed 4 (54.33%
utilization from the synthesized area, 59.00% as built; 8.6% SLVT;
four-state 315 cycles; 28 chains of 229 to 230 flops, 6,414 flops).

The partition port budget and lookup latency tables of the integration
and floorplan notes were made from these sign-off outputs (``make
budget-table TABLE_RUN=top-s17``, ``make latency-table
TABLE_RUN=top-s17``) after the fix of the tables' SDC parser in commit
48705f7, which had stopped on the partition SDC's second minimum
input delay since e52d4aa.

``make handoff`` then wrote the integration views from these outputs
and the partition's sign-off output of run s14's clone: ``HANDOFF PASS``
for the three Liberty views, both netlists against sign-off's extracted
ones, the top GDS with the eight partitions at the floorplan's places,
and the manifest of 17 files. ``make handoff-selftest`` refused its
three bad cases (a flipped partition, a netlist against the other level's
extraction, a swapped Liberty view).
