Top: reorder window placed by bit (trials win-0 to win-4)
==========================================================

The reorder window holds 64 entries (16 slots by 4 lanes) of 36 bits, and
every entry selects among the eight banks' response registers. Response
bit ``response_postings[b][i]`` therefore feeds bit ``i`` of all 64
entries. Left to the placer at the flow's density of 0.20, the 2,304
entry flops lie unordered over about 226 x 100 um, so each response bit is
a net of 64 sinks over that whole area (see the record "Where the top's
setup misses come from"). The idea tried here is to order the window by
bit: one column for each bit, holding that bit's 64 entries, its eight
response flops and so its head multiplexer, with the 36 columns side by
side. A response net then stays inside its column. The select nets (slot
and lane hits) and the head select run along the slot rows across all
columns, as they did before.

How the trials were run
-----------------------

All trials start from one supply grid database, built by ``make top-pdn
THREADS=3`` at commit e187561 with the partition views (abstract, clock
report, GDS) of run bank-s8's partition, whose insertion delay is 221.5 ps at
SS and 132.4 ps at FF. Run win-0 is ``make top-place THREADS=3`` as the
flow stands. Each later trial ran ``flow/top_place.tcl`` with one more
change in the working tree, into a folder of its own, on 3 threads.

Each placed database was then judged in one session: timing on the
placement's estimate, then ``global_route`` with the layer adjustments and
ten congestion iterations of ``flow/top_grt.tcl``, no repair, and timing on
the global route's estimate. No clock tree is built, so clocks are ideal
and the partitions' clock pins carry their latency as in placement. The
figures are therefore not comparable with the routed top-s7's -347.1 ps.

Failing endpoints at SS were grouped by the start and end of their worst
path:

.. list-table::
   :header-rows: 1

   * - group
     - from
     - to
   * - postings
     - ``u_reorder.response_postings``
     - entries ``g_slot[*].g_lane[*].postings_q``
   * - hits
     - ``u_reorder.response_slot_hit``, ``response_lane_hit``
     - entries
   * - head
     - ``u_reorder.head_select``
     - ``u_sequencer.decode_positions``
   * - skid
     - ``u_tokenizer.skid_valid``
     - ``u_tokenizer.carry_data``, ``token_key``

A group's WNS is its worst path, whether or not that path is the worst at
its endpoint.

Trials
------

The window box is 202 to 428 um by 172 to 270 um, where win-0 had left
the entries (x = 202 to 428 um, y = 170 to 272 um). Held cells are placed
on the site grid with status FIRM for global placement and set PLACED
again before the scan stitch, so that the detailed placer legalises them.

.. list-table::
   :header-rows: 1

   * - trial
     - change
   * - win-0
     - the flow as it stands
   * - win-1
     - the 2,304 entry flops held in 36 columns of 6.3 x 98 um, bit 0 at the
       west, slots upwards at a pitch of 6.1 um, the four lanes side by side
   * - win-2
     - win-1, and each bit's eight response flops held halfway up its column
   * - win-3
     - win-2, and each head select flop held halfway along its slot's row
   * - win-4
     - win-2, and the response hit flops held halfway along the window (each
       slot's eight slot hits beside its row, the 32 lane hits in the middle)

Results
-------

WNS in ps and failing endpoints for each group, at SS. From each trial's
``window_place.rpt`` and ``window_grt.rpt``, overflow and wire length from
the router's final congestion table.

On the placement's estimate (after the stage's own repair):

.. list-table::
   :header-rows: 1

   * - trial
     - postings
     - hits
     - head
     - skid
     - all WNS
     - all TNS
     - failing
     - cells
   * - win-0
     - -97.7 (191)
     - -43.8 (6)
     - -122.0 (512)
     - -106.8 (482)
     - -122.0
     - -98,892
     - 1,894
     - 60,361
   * - win-1
     - -45.1 (7)
     - -11.9 (4)
     - -57.3 (490)
     - -58.4 (315)
     - -68.3
     - -27,742
     - 1,253
     - 58,414
   * - win-2
     - +169.9 (0)
     - -27.7 (2)
     - -58.5 (464)
     - -61.4 (266)
     - -79.7
     - -31,389
     - 1,328
     - 59,188
   * - win-3
     - +170.7 (0)
     - +36.0 (0)
     - -163.3 (512)
     - -158.4 (548)
     - -163.3
     - -170,668
     - 2,020
     - 59,106
   * - win-4
     - +156.1 (0)
     - -31.4 (2)
     - -79.3 (511)
     - -82.4 (337)
     - -89.8
     - -54,555
     - 1,565
     - 59,270

On the global route's estimate, before repair:

.. list-table::
   :header-rows: 1

   * - trial
     - postings
     - hits
     - head
     - skid
     - all WNS
     - all TNS
     - failing
     - overflow
     - wire (um)
   * - win-0
     - -231.8 (497)
     - -109.5 (52)
     - -309.9 (512)
     - -149.9 (536)
     - -309.9
     - -195,988
     - 2,399
     - 0
     - 2,112,107
   * - win-1
     - -215.9 (141)
     - -228.6 (110)
     - -154.3 (512)
     - -99.2 (493)
     - -256.9
     - -94,220
     - 1,930
     - 21
     - 2,119,589
   * - win-2
     - +139.7 (0)
     - -176.7 (138)
     - -335.8 (512)
     - -97.5 (444)
     - -335.8
     - -169,596
     - 1,850
     - 0
     - 2,173,191
   * - win-3
     - +69.2 (0)
     - -151.5 (105)
     - -326.7 (512)
     - -191.1 (567)
     - -326.7
     - -302,872
     - 2,173
     - 0
     - 2,166,361
   * - win-4
     - +113.7 (0)
     - -115.8 (107)
     - -336.5 (512)
     - -120.5 (499)
     - -336.5
     - -189,412
     - 1,952
     - 1
     - 2,180,910

What the figures show
---------------------

Ordering the entries by bit works for the response paths. With the
response flops in their columns as well (win-2), the postings group meets
timing with 140 ps to spare on the global route, against -231.8 ps and 497
endpoints in win-0. The partitions' response outputs pay for the longer
way to the columns without harm: their worst slack at placement stayed at
+178 ps (bank 4) against +248.5 ps in win-0.

The head path does not follow. It has to go from the head select register
out along its slot's row to the far column and then back to the decode
registers, which the placer puts east of the window (x = 403 to 485 um) in
every trial. Wherever the head select and the decode registers sit, that
is at least the window's width. On the global route's estimate its delay
lies mostly in the head select's buffer tree, whose 144 multiplexer
inputs run along a row of 226 um. In win-2 the worst path has 19 buffers before the
multiplexer:

::

  Fanout    Cap   Slew  Delay   Time   Description
       1    1.3   29.7   57.8   57.8 v u_reorder.head_select[10]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       5   19.8   15.6   42.2  760.1 v wire2052/Y (BUFx16f_ASAP7_75t_SL)
       1   25.9  114.7   79.3  839.5 v _57747_/Y (OA21x2_ASAP7_75t_SL)
                  20.2    1.3 1224.5 v u_sequencer.decode_positions[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -335.8   slack (VIOLATED)

The same group read -57.3 and -58.5 ps at placement in win-1 and win-2,
but -154.3 and -335.8 ps on the global route. Both trees cross the window's
centre, which is the most congested part of the strip, and the estimate of
such a tree moves with small changes of placement. Holding the head
select flops in the middle of their rows (win-3) made the path longer
for the west columns, as expected, and repair at placement then left the
whole design worse (TNS -170,668 ps against -31,389 ps).

The hit flops drive rows (slot hits) or the whole window (lane hits). In
win-1 and win-2 their unrepaired trees reached up to 450 ps of slew on
the global route, and holding them in the middle of the window (win-4)
brought the group from -176.7 to -115.8 ps, with one gcell edge of
overflow at x = 299 um, y = 217 um. The head group did not move.

In win-1 the router left 21 edges of horizontal overflow on M2, M4 and M6
between x = 331 and 343 um in the window. With the response flops in the
columns (win-2) it cleared them, although the wire rose by 61,000 um over
win-0's. The 288 response nets, which now cross the strip from the
partitions, are the likely cause, but they were not measured one by one.

Decision
--------

No trial is clearly better than win-0 on timing. win-2 is the best of them
(overflow 0, postings met, TNS -169,596 against -195,988 ps), but its WNS
on the global route is 26 ps worse, on the head path, which now sets the
top's worst slack alone. The flow is left as it is. The change of win-2 is
kept as ``runs/patches/top_window_placement.patch``, written by ``git
diff`` against commit e187561, for use once the head path has a structure
that the bit order does not stretch, such as a copy of the head select for
each half of the window, which is an RTL change.

Not run
-------

- No clock tree, repair on the global route, detailed route, extraction or
  sign-off on any trial. Every figure is an estimate with ideal clocks.
- The decode registers were never held. The placer put them east of the
  window in every trial, beside the multiplexer outputs of the east
  columns.
- Other window boxes, bit orders and a narrower window (two lanes a row)
  were not tried, and neither were regions or groups for the columns.
- The win-3 placement stage stopped with an error on its last line,
  after writing its database and reports, because the flow's Tcl was
  edited for win-4 while it ran. Its placement used the change as
  intended (the head select flops lie at x = 314.3 um), and it was judged
  in a separate session.
