Run time of make signoff
========================

Runs bank-s8 and top-s8 (``make signoff THREADS=8``, record "Full rebuild
from a clean checkout") took about eight hours from an empty build folder
once the top's ECO stage is counted. The times below come from the logs of
that run (``tse_bank/logs``, ``tse_top/logs`` and the sign-off output
folders) and, for the ECO stage, which top-s8 did not yet have, from run
top-s7-eco (4 threads, record "Top: timing ECO on the routed database").

Where the time goes
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - time
     - what takes it
   * - partition
     - synthesis to global route
     - 15.8 min
     - tree 233 s, global route with repair 364 s
   * - partition
     - detailed route
     - 49.2 min
     - first pass 9.8 min, then 14.6, 11.5 and 6.9 min; 14.8 GB
   * - partition
     - finish, extraction, ECO, GDS, abstract
     - 6.5 min
     - three timing views one after another, 132 s
   * - top
     - synthesis, floorplan, power grid
     - 8.3 min
     - power grid 339 s
   * - top
     - placement
     - 7.7 min
     - setup repair 331 s
   * - top
     - tree
     - 15.4 min
     - hold repair 715 s
   * - top
     - global route with repair
     - 66.1 min
     - route 659 s, repair_design 930 s, setup repair 1,436 s, hold
       repair with legalisation and the incremental route 900 s
   * - top
     - detailed route
     - 86.0 min
     - first pass 24.2 min, second 29.7 min; 21.1 GB
   * - top
     - finish and GDS
     - 18.6 min
     - the flow's own supply drop analysis 841 s
   * - top
     - ECO (top-s7-eco, 4 threads)
     - 106 min
     - repair 10 min, detailed route 96 min, of which the first pass
       about 40 min; the kernel once stopped it at 17.5 GB
   * - partition
     - sign-off
     - 10.3 min
     - beside the top's flow
   * - top
     - sign-off
     - over 74 min
     - drc 2,297 s, electrical 3,506 s, ir still running when the run
       was stopped
   * - both
     - own checks
     - about 15 min
     - after the top's sign-off

Before this change the partition ran first and alone, and the top's
synthesis, floorplan and power grid waited for its abstract, although
none of them reads the partition's timing. The partition's three timing
views were written one after another. The own checks of both levels ran
only after the top's sign-off, although seven of the nine read no sign-off
output.

Causes
------

The top's global route stage repairs under ``global_route
-start_incremental``, so every buffer or resize is routed again before the
timer reads it, on a strip that the first route left with an overflow of
14. The rate shows it. At placement ``repair_design`` put in 8,029 buffers
in 50.6 s, on the global route 1,100 buffers in 929.5 s, about 140 times
as long for each buffer. The setup repair made 3,974 resizes in 330.8 s at
placement and 1,331 in 1,436.2 s on the global route:

::

  [INFO RSZ-0038] Inserted 1100 buffers in 589 nets.
  Step repair_design done in 929.5 s
  [INFO RSZ-0051] Resized 1331 instances: 206 up, 0 up match, 0 down, 1125 VT
  Step repair_setup done in 1436.2 s

Most of the setup repair's moves are threshold swaps (1,125 of 1,331) made
while it works through all 3,045 failing endpoints (``-repair_tns 100``).
The repair is left as it is here, since its settings decide the top's
slack and a trial takes the whole stage.

The 64 um strip takes most of this away. The global route stage's script
on the tree of run r6-64 (commit cbb4309 with this branch, 4 threads, a
tree without its own hold repair) routed with no overflow and repaired at
about a tenth of the cost for each move::

  Step global_route done in 65.9 s
  [INFO RSZ-0038] Inserted 112 buffers in 60 nets.
  Step repair_design done in 82.5 s
  [INFO RSZ-0051] Resized 4803 instances: 666 up, 10 up match, 0 down, 4127 VT
  Step repair_setup done in 620.4 s

that is 0.13 s for each resize against 1.08 s on top-s8. Its hold repair
(4,916 endpoints, since the tree's own hold repair was left out) had not
ended when the run was stopped.

The ECO stage's second detailed route is the largest single item. The
router does not route a routed database incrementally. A probe on the
routed partition (its ``9_eco.odb`` with 20 nets stripped of their wires,
4 threads) shows it going over every net again: track assignment covered
all 243,509 wires, and the first tenth of the first pass took 2 min 7 s
and 6.0 GB, against 31 s and 5.0 GB at 8 threads in the partition's own
full route. The probe was stopped at 9.3 GB, 8 minutes in.

Further probes held every routed net as special wiring, a copy of its
shapes, so that the router would route only the stripped ones. With the
held nets' pins connected, the router crashed while writing the access
points back (signal 11 in ``updateDbAccessPoints``), and with pin access
run first, the first pass was as slow as before. With the held nets' pins
disconnected the route took 207 s with 0 violations, but the router then
deleted the wire of every held net. With the wires also detached from
their nets during the route and attached again after it, the route took
146 s with 0 violations and a peak of 4.9 GB, and every one of the 32,425
held nets came back with its pins and wiring as in the partition's
``9_eco.def``.

Fix
---

``make signoff`` now runs in three steps, each with the work that does not
wait on the critical path beside it:

#. the partition's flow, with the top's synthesis, floorplan and power
   grid beside it (``make -j2 bank-final bank-abstract top-pdn``);
#. the top's flow with its ECO, with the partition's sign-off and the
   partition's own checks beside it;
#. the top's sign-off, with the top's own checks beside it, then the two
   flat checks (clock tree and flat timing), which read both sign-off
   outputs.

The partition's LEF holds only its outline, pins and supply pins, which
its power grid stage fixes. It is now written from ``3_pdn.odb``, with the
obstructions taken to the outline's full height. Written so, the LEF of
the power grid stage and of the routed ECO database of run bank-s8's build
are the same file (``cmp``). Before, the routed obstructions reached 0.5 um
higher. The partition's abstract target writes the LEF once more from the
final database and stops the build if the two differ. The top's
floorplan and power grid stages read only this LEF (the power grid opens
its checkpoint without the partition's timing), and their stamps hash the
LEF alone. Placement and every later stage hash and depend on the LEF,
the timing views and the partition's clock report as before, and make now
has them as prerequisites, so ``make -j2 top-final`` from an empty folder
builds in the right order. The partition's three timing views are one
target, written side by side on a third of the threads each.
``make bank-abstract THREADS=4`` on copies of the ``3_pdn.odb`` and
``9_eco.odb`` of a routed partition build wrote the
LEF in 1 s and the three views in 36 s (41, 44 and 47 s one after another
on bank-s8). The views equal that build's, less their date lines, and the
final LEF equals the early one. A second call did nothing.

Threads are split wherever two jobs run at once. Under ``make -j`` the
top's synthesis, floorplan and power grid take what the machine has left
beside a partition stage (``CORES - THREADS - 1``, at most 4, so 4 at
``THREADS=8`` on 15 cores). Their results do not depend on the thread
count, so their stamps no longer list it. Steps 2 and 3 run make with
``-j1`` whatever ``-j`` it was called with, so no two flow stages of 8
threads meet. The sign-off command has no thread setting. The partition's
sign-off and the own checks that run beside a flow therefore run at
``nice -n 10``.

The finish stage's own supply drop analysis (841 s on top-s8) is now a
stage of its own, ``flow/top_drop.tcl`` on ``8_final.odb``, which runs
beside the ECO, since nothing later in the flow reads it. On a copy of
top-s8's ``8_final.odb`` at 3 threads it read 3.18% on VDD.

The ECO's route session now opens the layout alone, without the timing
views and the SDC, and counts the signal nets that the repair left without
wires. With none it goes on to the fill and the views without routing (on
a copy of top-s8's ``8_final.odb``, 7.8 s for the check). Otherwise it
holds every routed net in the way the last probe did and routes the rest.
On a copy of top-s8's ``8_final.odb`` with the wires of 50 signal nets
destroyed, at 4 threads, the session held 68,887 nets and routed the 50
in 691 s with 0 violations and a peak of 11.8 GB, against 96 minutes and
more than 17.5 GB for top-s7-eco's route. Every held net (68,895 with the
special nets aside) came out with the pins and wiring of top-s8's
``final.def``::

  ECO: 50 nets to route
  ECO: 68887 routed nets held
  Step detailed_route done in 691.4 s
  Detailed route: 0 violations

Estimate
--------

The figures below are the s8 stage times put together in the new order.
They are estimates: no full ``make signoff`` has run with this change.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - partition flow, with the top's first stages beside it
     - 68 + 8.3 min
     - 67 min
   * - top placement to GDS
     - 194 min
     - 180 min, the supply drop beside the ECO
   * - top ECO, repair and detailed route
     - about 106 min
     - about 22 min and sign-off's extraction; 12 min when the repair
       changes nothing
   * - top sign-off and checks
     - about 90 + 15 min
     - about 90 + 10 min
   * - total
     - about 8.0 h
     - about 6.1 h

So the change does not reach the aim of well under six hours on its own
with top-s8's stage times. On the 64 um strip the global route stage's
route, slew repair and setup repair took 13 minutes at 4 threads where
top-s8's took 50 at 8, which would bring the total to about 5.5 hours,
but no full stage or full run has measured that.

Not done or not checked
-----------------------

* No ``make signoff`` ran with this change, so the steps' overlap and the
  thread split are not measured. ``make -n -j2 top-final`` from an empty
  build folder was read for the order and the thread counts.
* The held-net route ran on a test database of 50 stripped nets, not on
  a real ECO's database, and no extraction or sign-off ran on its result.
  The ECO's 1,139 changed cells of top-s7-eco would leave some 2,200 nets
  to route, against 50 here.
* The repair at global route is unchanged.
* The supply drop stage ran on a copy of top-s8's database, not inside
  make.
* A run of the top on copied partition views must now name a folder of
  its own in ``TOP_BANK_VIEWS`` (with ``TOP_BANK_CLOCK_REPORT`` and
  ``TOP_BANK_GDS``). Copied into ``build/tse_bank``, the views make the
  partition's own rules rebuild the partition, since the top's stages now
  depend on them.
