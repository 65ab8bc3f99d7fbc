Top: clock trunk on M6 and M7
=============================

Run clk-4's tree met neither clock limit on the global route's estimate:
its partition pins came at 512.5 to 528.1 ps at SS, against 394 ps at the
tree stage, and both levels reached 810.1 ps. These runs hold the trunk on
M6 and M7 with its double-width rule through global route and estimate it
there at the tree stage. All runs start from run s6c's placement and
partition views and use 4 threads. The trials (trunk-1, -2, -4 to -7) run
the start of ``flow/top_grt.tcl`` (layer adjustments, ten congestion
iterations, no repair) on a tree stage's database, keep the routed
database, and read the clock arrivals along the trunk and
``report_clock_levels`` on the global route's estimate.

Where the time went
-------------------

Arrivals at SS along the way to bank 3 in clk-4's database, on the
placement's estimate (clock wires on M5) and on the global route's
estimate of trial trunk-1 (the flow at main: the strip's trunk runs at
single width, clock layers M4 to M7):

::

                                placement   global route
  clock_trunk_east_2   Y          253.8        267.0    centre of the strip
  clock_east_half_1    A          294.2        409.8    wire 41.0 -> 142.8 ps
  clock_east_half_1    Y          329.3        456.0
  clock_east_far_1     Y          368.5        499.2
  u_bank3              clk        393.8        528.1

Of the 134 ps, 102 ps lie on one net, ``clock_trunk_east_2_out``, from the
centre to the two half repeaters, and 11 ps more on the half repeaters'
slower input. The router gave that net 588 um for about 220 um between its
pins, most of it through the congested centre on M4 and M5:

::

  Net clock_trunk_east_2_out global route wire length: 588.24um
    Layer M4   : 265.05um
    Layer M5   : 223.44um
    Layer M6   :  53.01um
    Layer M7   :  46.74um

The same trial on run s6c's database (trunk-7) routed that net over 355 um
(M4 149, M5 52, M6 149 um) with 59.0 ps of wire, and its partition pins
came at 452.2 to 462.0 ps. Against s6c, clk-4 loses 84 ps on this net,
about 9 ps at the half repeaters and 10 ps on the run before the centre.
At the tree stage it was 39 ps ahead, mostly for the pin buffers that it
no longer has.
So the 60 ps by which clk-4's pins came later than s6c's on the global
route lie in the longer detour of this one net, not in the gate copies
or in the missing pin buffers. The placement's estimate sees no detour.

Fix
---

``flow/top_grt.tcl`` keeps the rule on every trunk net and sets the clock
layers to M6 and M7. On clk-4's database (trial trunk-2) the router then
put the trunk nets on M6 and M7 alone, and the centre net took 342 um
(M6 290, M7 52 um) with 22.5 ps of wire. The column nets, which end on the
partitions' clock pins, kept the signal layers (M3 and M5), since the
router gives the clock layers only to clock nets that drive no register.
The upper levels of the trees under the taps drive no register either, so
they moved up as well: the tree nets' wire on M6 and M7 went from 247 and
41 um to 6,719 and 6,263 um. Two ways to keep them down failed. Marking
them as signal nets while the router runs (trial trunk-4) changed nothing,
to the figure. With the taps' timing arcs disabled (trial trunk-5) the
router still found 1,260 clock nets, so that trial was stopped.

``flow/top_cts.tcl`` estimates the trunk's nets again on M6 and M7 after
every placement estimate (``set_wire_rc -clock -layers {M6 M7}`` and
``est::estimate_parasitic_net``, then ``sta::delays_invalid``), so that
the balance and the reports read the trunk on its own layers. Run trunk-3
(``make top-cts``) built the same tree as clk-4, with the same gate
buffers and tap chains, since the trunk lies in front of both levels.
Its log:

::

  Clock balance: taps -31.2, -36.4, -54.7, -57.3 ps against the partitions' flops at SS, buffers of 26.1 ps
  Clock balance: taps -1.5, -6.6, +0.0, -2.6 ps against the partitions' flops at SS, buffers of 33.7 ps

The tree stage's estimate is single width, and the global route's
estimate counts the double width. On trial trunk-6's routes, taking the
rule off the nets moved the root's wire from 8.7 to 14.4 ps and bank 3's
pin from 297.1 to 349.5 ps. That is why the tree stage now reads the pins
about 35 ps later than the global route does.

Results
-------

Each cell gives insertion from min to max and then the skew, in ps. Tree
stage from each run's ``5_cts_clock.rpt``, global route from the trials.

.. list-table::
   :header-rows: 1

   * - run
     - partition pins, SS
     - top registers, SS
     - both levels, SS
     - partition pins, FF
     - top registers, FF
     - both levels, FF
     - overflow
   * - clk-4, tree stage (before)
     - 393.8 to 395.3, 1.5
     - 589.8 to 648.7, 59.0
     - 589.8 to 648.7, 59.0
     - 310.7 to 312.0, 1.4
     - 428.8 to 483.8, 55.1
     - 428.8 to 483.8, 55.1
     -
   * - trunk-3, tree stage (after)
     - 330.6 to 331.7, 1.1
     - 526.2 to 585.4, 59.1
     - 526.2 to 585.4, 59.1
     - 250.0 to 251.0, 1.0
     - 367.7 to 422.7, 55.1
     - 367.7 to 422.7, 55.1
     -
   * - trunk-1, clk-4 routed as at main (before)
     - 512.5 to 528.1, 15.6
     - 721.4 to 810.1, 88.7
     - 711.1 to 810.1, 99.1
     - 418.6 to 434.7, 16.0
     - 548.3 to 630.4, 82.1
     - 538.8 to 630.4, 91.6
     - 11
   * - trunk-2, clk-4 routed with the trunk on M6 and M7
     - 283.9 to 296.3, 12.5
     - 492.5 to 561.1, 68.5
     - 482.5 to 561.1, 78.6
     - 202.9 to 216.2, 13.3
     - 332.7 to 396.4, 63.7
     - 323.1 to 396.4, 73.3
     - 218
   * - trunk-6, trunk-3 routed with the trunk on M6 and M7 (after)
     - 285.7 to 300.6, 14.9
     - 496.8 to 561.2, 64.4
     - 484.3 to 561.2, 76.8
     - 205.0 to 220.6, 15.6
     - 337.1 to 398.7, 61.6
     - 325.2 to 398.7, 73.5
     - 205

On the global route's estimate both levels now meet 595 ps and 100 ps at
both corners, with 33.8 ps of insertion and 23.2 ps of skew to spare at
SS. At the tree stage trunk-3 has 4,565 hold cells against 4,704 in
clk-4, setup WNS -205.0 ps against -207.8 ps and the same hold (+16.7 ps
at SS, +8.0 ps at FF).

Overflow
--------

The overflow rose from 11 to 205 gcell edges. From trial trunk-6's final
congestion table:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2453195        812197           33.11%             1 /  0 /  9
  M4             2547760        672746           26.41%             1 /  0 /  2
  M6             1887839        322031           17.06%             2 /  0 / 23
  M7             1786391        109635            6.14%             0 /  2 / 171
  Total         14528275       3489059           24.02%             4 /  2 / 205

M6 and M7 stay lightly used (17.1% and 6.1%), and the overflow outside
M7 is 34 edges against 11. The congestion cell report lists only
11 horizontal edges in the strip's centre (x 294 to 343 um, y 217 and
272 um), so the 171 vertical edges on M7 are not located. The M7 column at x = 6 um in the
west channel holds 243 um of M7 wire, most of it the root's and the first
north run's at double width, and is one candidate, and the trees' upper levels,
which now take 6,263 um of M7, are the other. Global routing took 10.9
min against 11.2 min in trunk-1, and the router dropped no rule.

Not done
--------

- No repair, detailed route, extraction or sign-off on this tree. The
  figures above are estimates, and the detailed router must still honour
  the double width on M6 and M7 (the deck forbids it on M4 and M5, where
  the rule has only double spacing).
- The upper levels of the trees under the taps run on M6 and M7 with the
  trunk. The column nets to the partition pins stay on M3 and M5 (28.9 ps
  of wire on the global route against 25.5 ps estimated).
- ``make top-grt`` with its repair was not run. The flow's change there is
  the trials' setting, but the repair on top of it is unmeasured.
- The change was first kept out of the flow, since its overflow of 205
  edges (11 before) had to be located and removed before a full run. It
  was kept as ``runs/patches/top_clock_trunk.patch`` (``git apply`` on
  commit bcf4b21). The patch's
  ``flow/top_cts.tcl`` differs from the one run trunk-3 ran only in one
  comment. A first start of trunk-3 had a new setting in
  ``flow/top_settings.tcl``, which every stage's stamp reads, and was
  stopped in the floorplan stage before it wrote anything.

Switch in the flow
------------------

The patch is now in the flow, behind the variable
``clock_trunk_double_width`` in ``flow/top_clock.tcl``, with the trunk's
layers in ``clock_trunk_layers`` beside it. It is 1 by default. The tree
stage then estimates the trunk on M6 and M7, and the global route stage
keeps the rule on every trunk net and routes clock nets on M6 and M7
alone. With 0 the tree stage estimates every clock wire on M5, and the
global route stage takes the rule off the runs along the strip and routes
clock nets on M4 to M7, as in run top-s8. The global route stage now
sources ``flow/top_clock.tcl``, so its stamp hashes that file too. The
switch is judged on the floorplan with the 64 um strip. No run of it on
that floorplan is in this record.

Two runs used the switch at its default on the 120 um
strip, with the top's end flops of the partition chains (record "Top:
partition chain ends at the scan_out ports"), 4 threads and the partition
copied views of a routed partition build. Run c5-strip's tree stage read
the partition pins at 332.1 to 333.2 ps and both levels at 531.1 to
602.5 ps at SS (skew 71.4 ps), against 393.4 to 394.9 ps and 589.6 to
648.6 ps on top-s8's tree, which was estimated on M5. Trial r6-on, the
start of the global route stage on run c5-edge's tree without its hold
repair, did not finish. After the ninth of its ten congestion iterations
the router took the rule off one trunk net and began the ten again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_east_far_1_out

It was stopped 13 minutes in. This is the hazard that the strip runs'
single width had avoided, and it must be looked for on the 64 um strip.

On the 64 um strip
------------------

Runs r6-64-on and r6-64-off share one tree: ``make top-place THREADS=4``
at commit cbb4309 with the changes of commit e4a1542, on copied views of
run bank-s8's partition, then the tree stage's script with the
switch on and without its hold repair. Each trial then ran the start of
the global route stage (layer adjustments, ten congestion iterations, no
repair) at 2 threads, with the switch on and off, and read the clock
levels on the global route's estimate.

.. list-table::
   :header-rows: 1

   * - item
     - r6-64-off
     - r6-64-on
   * - overflow, rules dropped by the router
     - 0, none
     - 0, none
   * - nets with the trunk's rule
     - 3
     - 11
   * - ``clock_trunk_east_2_out``
     - 295.8 um, 237.7 um of it on M6, the rest on M2, M4 and M5
     - 292.4 um, M6 281.0 and M7 11.4 um
   * - partition pins, SS
     - 364.3 to 369.0 ps
     - 267.3 to 273.5 ps
   * - both levels with SRAMs, SS
     - 572.6 to 644.6 ps, skew 72.0 ps
     - 474.3 to 538.8 ps, skew 64.5 ps
   * - both levels with SRAMs, FF
     - 403.2 to 475.7 ps, skew 72.5 ps
     - 310.7 to 373.3 ps, skew 62.6 ps
   * - M7 usage
     - 1.11%
     - 1.56%
   * - setup WNS at SS before repair
     - -310.8 ps
     - -306.6 ps

On the narrower strip the global route took 36 s in both trials and kept
every rule, so the hazard of the 120 um strip did not appear. With the
switch on both levels meet the 595 ps limit with 56 ps to spare at SS,
where the single-width trunk reads 644.6 ps. These are estimates of a
global route without repair, on a tree without its hold repair. The
flow's global route stage with its repair, the detailed route and
sign-off's extraction have not run with the switch.

