Top: clock tree with a tap on each column
=========================================

The routed top of run top-s6 missed the specification's clock limits of
595 ps insertion and 100 ps skew over both levels. From
``scripts/clock_tree_report.tcl`` on sign-off's extraction:

::

  miss: ss insertion 797.4 ps over 595
  miss: ss skew 259.6 ps over 100
  miss: ff insertion 595.6 ps over 595
  miss: ff skew 207.2 ps over 100

The tree stage of run s6c (same flow, same placement as the runs below)
already read 618.1 to 714.3 ps at SS for the top's registers, behind
partition pins at 433 ps. Runs clk-1 to clk-4 restart from run s6c's
``4_place.odb`` and partition views, 4 threads, and stop after the tree
stage. All figures are the flow's own estimate (clock wires on M5) unless
marked routed.

Where the time went
-------------------

Clock arrivals along run s6c's tree at SS, read back from its ``5_cts.odb``:

::

  clock_root            Y  26.5 ps   port, south-west corner
  clock_trunk_north_2   Y 129.7 ps   end of the west channel run
  clock_trunk_east_2    Y 253.7 ps   centre of the strip
  clock_west_half_1     Y 330.1 ps
  clock_west_far_1      Y 369.2 ps   column of u_bank0 and u_bank4
  clock_pin_0_delay_0   Y 406.8 ps   balance chain
  clock_pin_0           Y 432.8 ps   partition pin
  clock_tap             Y 353.0 ps   behind two balance buffers
  delaybuf_42..45       Y 418.5 ps   the builder's own delay, four BUFx16f
  clkbuf_leaf_5_...     Y 706.9 ps   leaf of u_axis_in at the west edge

Four causes add up:

- The single tap at the centre fed 1,485 sinks spread over 408 um of the
  strip. The builder made a register tree six to seven levels deep, a
  separate tree for the 102 clock gates, and four delay buffers (65 ps) to
  balance the two. Free registers sat 12 to 13 buffers and about 300 ps
  below the tap.
- The gated branches of the reorder window span the strip. Of the 102
  gates, 25 have flops more than 100 um apart in x (measured on run clk-1's
  database), up to 206 um for the window entries of lane 3. Run s6c's
  latest gated flops came at 694.2 ps.
- The balance loop guessed 18 ps for a chain buffer that took 38 ps. It put
  two buffers before the tap, overshot, and then put 31 ps before every
  partition pin:

  ::

    Clock balance: top registers -33.5 ps against the partitions' flops at SS, 2 buffers of 18.0 ps
    Clock balance: top registers +24.5 ps against the partitions' flops at SS, 1 buffers of 37.9 ps

- The trunk itself is limited by its wire. Stages of 118 and 140 um take
  51.3 and 60.5 ps, about 0.43 ps/um at SS, and the 150 um spacing is
  already near the best for BUFx16f on M5. The way to bank 3's pin is
  about 800 um against 780 um of Manhattan distance. With each partition adding
  up to 237 ps behind its pin, the partitions' flops alone reach about
  P + 237 ps, which is over 595 ps for any pin arrival P above 358 ps.

Fix
---

``flow/top_cts.tcl`` now hangs the top's registers on four taps, one on
the last repeater of each column, next to the two partition pins of that
column. Each register and gate goes to the tap of the nearest column, so
each tree spans about 140 um and a column's partitions and its tap share
the whole trunk. A clock gate whose flops lie in several columns gets a
copy for each further column, with the same enable and test enable,
placed among the flops it takes (22 copies). Gates are balanced to the
free registers of their own tap, and each tap is balanced to the
partitions' flops on its own, with the chain buffer's measured delay. The
pin buffers are gone, so the column repeater drives the partition pins
directly, and a chain goes before the pins only when a tap comes late.

Run clk-4 built the committed tree. Its log:

::

  Clock gates: 22 copies for flops in further columns
  Tap clock_tap_1: 543 free flops, 54 clock gates
  Clock balance: taps -30.9, -36.3, -54.7, -57.4 ps against the partitions' flops at SS, buffers of 26.1 ps
  Clock balance: taps -1.2, -6.4, +0.0, -2.7 ps against the partitions' flops at SS, buffers of 33.8 ps

and ``5_cts_clock.rpt``:

::

  ss partition pins: min 393.8 mean 394.4 max 395.3 ps, skew 1.5 ps
  ss top registers: 7780, min 589.8 mean 612.9 max 648.7 ps, skew 59.0 ps
  ss top registers against partition flops: -2.9 ps (means)
  ss both levels with SRAMs: insertion min 589.8 max 648.7 ps, skew 59.0 ps
  ff top registers against partition flops: +2.0 ps (means)
  ff both levels with SRAMs: insertion min 428.8 max 483.8 ps, skew 55.1 ps

Results
-------

Tree stage, ``5_cts_clock.rpt`` of each run, and the routed run top-s6
for comparison. Each cell gives insertion from min to max and then the
skew, in ps.

.. list-table::
   :header-rows: 1

   * - run
     - partition pins, SS
     - top registers, SS
     - both levels, SS
     - partition pins, FF
     - top registers, FF
     - both levels, FF
   * - s6c, one tap at the centre (before)
     - 432.9 to 434.1, 1.2
     - 618.1 to 714.3, 96.2
     - 618.1 to 714.3, 96.2
     - 327.4 to 328.6, 1.2
     - 444.9 to 529.3, 84.4
     - 444.9 to 529.3, 84.4
   * - clk-1, four taps
     - 406.9 to 408.9, 2.0
     - 601.3 to 687.6, 86.3
     - 601.3 to 687.6, 86.3
     - 312.1 to 313.6, 1.5
     - 439.9 to 519.5, 79.5
     - 432.3 to 519.5, 87.2
   * - clk-2, four taps, no pin buffers
     - 421.5 to 423.7, 2.3
     - 601.4 to 687.7, 86.3
     - 601.4 to 687.7, 86.3
     - 318.7 to 320.3, 1.7
     - 440.4 to 519.7, 79.3
     - 438.9 to 519.7, 80.8
   * - clk-3, four taps, gate copies
     - 406.9 to 408.4, 1.5
     - 611.6 to 669.2, 57.6
     - 605.5 to 669.2, 63.8
     - 312.1 to 313.4, 1.3
     - 442.6 to 497.7, 55.1
     - 432.3 to 497.7, 65.4
   * - clk-4, four taps, gate copies, no pin buffers (committed)
     - 393.8 to 395.3, 1.5
     - 589.8 to 648.7, 59.0
     - 589.8 to 648.7, 59.0
     - 310.7 to 312.0, 1.4
     - 428.8 to 483.8, 55.1
     - 428.8 to 483.8, 55.1
   * - top-s6, routed (before)
     - 385.4 to 416.8, 31.4 (flow's final report)
     - 587.4 to 784.5, 197.2 (flow's final report)
     - 537.8 to 797.4, 259.6 (sign-off's extraction)
     - 288.5 to 318.0, 29.5 (flow's final report)
     - 414.8 to 586.6, 171.8 (flow's final report)
     - 388.5 to 595.6, 207.2 (sign-off's extraction)

After hold repair, run clk-4 has 4,704 hold buffers against 7,801 in run
s6c, and setup WNS at SS of -207.8 ps against -274.3 ps (both on the
placement's estimate, before the global-route repair). Hold is +16.7 ps
at SS and +8.0 ps at FF.

In clk-1 the tap of column 1 carried 55 gates whose branches reached into
column 2. Its free registers came at 638 ps while the other taps' came at
531 to 575 ps, and the gated entries of lane 3 stayed the latest sinks
(687.6 ps). The gate copies fixed that in clk-3. In clk-2 the column-1 tap
came 19.6 ps late, so the loop put one chain buffer (about 28 ps) before
every partition pin and the 26 ps saved on the pin buffers was lost. Once the gates were
copied, no tap came late and clk-4 kept the saving.

Routing
-------

In run top-s6, routing moved the partition pins 16 to 48 ps earlier than
the tree stage's estimate, with 31 ps of spread between columns. The top's
latest registers moved 71 ps later (713.2 to 784.5 ps in the flow's
final report) and its earliest 30 ps earlier. In clk-4 a column's
partitions and tap share the whole trunk, so a spread between columns
moves both levels together. The clock nets under the taps are shorter: 25
of them span more than 100 um (HPWL) against 37 in run s6c, and the
longest 197 um against 214 um. The longest are now leaves of the lane-3
window entries inside column 2, which still lie in the congested middle of
the strip. At the tree stage clk-4 leaves 41 ps of the 100 ps skew for
routing at SS, and 45 ps at FF.

Trial grt-clk (not a flow run): the start of ``flow/top_grt.tcl`` (the
strip runs' rule removed, the same layer adjustments and congestion
iterations, no repair) on the ``5_cts.odb`` of runs s6c and clk-4, 4
threads each, then ``report_clock_levels`` on the global route's
estimate:

.. list-table::
   :header-rows: 1

   * - tree
     - partition pins, SS
     - top registers, SS
     - both levels, SS
     - both levels, FF
   * - s6c
     - 452.2 to 462.0, 9.8
     - 658.4 to 814.5, 156.1
     - 650.8 to 814.5, 163.7
     - 464.3 to 614.2, 149.8
   * - clk-4
     - 512.5 to 528.1, 15.6
     - 721.4 to 810.1, 88.7
     - 711.1 to 810.1, 99.1
     - 538.8 to 630.4, 91.6

On that estimate the new tree keeps the skew within the limit, with almost
nothing to spare at SS, where the old one grows to 163.7 ps. Insertion
grows by about 160 ps for both, and clk-4's partition pins come 60 ps
later than run s6c's, although they came 39 ps earlier at the tree stage.
That part of the trunk changed in two ways: the pin buffers are gone, so
each column's last repeater drives the two 60 um runs to the pins and the
tap, and the taps' trees now start there. Which of them costs the time on
the global route was not found, since the trial kept no database.

Open
----

- Insertion still misses, by 53.7 ps at SS at the tree stage and by
  215.1 ps on the global route's estimate. The
  partitions' own flops reach 632.0 ps behind pins at 394 ps. The trunk
  needs a faster layer. On run s6c's database, estimating the clock wires
  on M7 instead of M5 moves the partition pin from 432.9 to 350.4 ps
  (M6: 372.4 ps). In top-s6, however, the trunk was routed mostly on M4
  and M5 at single width, and only the two runs east along the strip took
  M6 for part of their length. The global-route stage removes the rule from the runs
  in the strip because of congestion, and the estimate ignores the rule.
  Holding the trunk on M6 and M7 at double width through global and
  detailed route is the next change. It was not tried.
- Only the global-route trial above was made on this tree: no repair,
  detailed route or sign-off. The routed insertion and skew of clk-4 are
  unmeasured, and the 60 ps that its partition pins lose on the global
  route against run s6c are not explained.
- The gate copies change the netlist, with one more load on each of 22
  enable nets. The equivalence check and the scan shift simulation were
  not run on it.
- The committed ``flow/top_cts.tcl`` differs from the one that run clk-4
  ran only in comments.
