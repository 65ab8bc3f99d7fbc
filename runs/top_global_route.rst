Top: global route and congestion
================================

The top's global route on the placement and tree of
run record "Top: placement and clock tree on the partition's abstract" (commit b811aca) did not converge. The stage
(``flow/top_grt.tcl``, 30 congestion iterations, 8 threads) was still in
its eleventh extra iteration after 50 minutes, with each iteration taking
longer, and was stopped. To read the congestion, the same script was run
with two congestion iterations (a copy with only that number changed, run
outside make), which ends with the overflow table and the map.

.. list-table:: Overflow after two congestion iterations (gcell edges)
   :header-rows: 1

   * - database
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - ``5_cts.odb``, tree and 9,715 hold buffers
     - 15,653
     - 3,904
     - 9,478
     - 1,016
     - 4,465
     - 247
     - 34,763
   * - ``4_place.odb``, no tree
     - 14,772
     - 1,798
     - 8,671
     - 397
     - 3,816
     - 101
     - 29,555
   * - placement with ``-routability_driven``, no tree
     - 4,306
     - 211
     - 3,082
     - 113
     - 1,330
     - 5
     - 9,047

Usage over the whole die is only 22%. The overflow lies in one patch of
the strip around its centre, about 200 um wide, where the reorder window
sits (``u_reorder``, 3,476 cells between x = 179 and 365 um).

.. image:: ../doc/images/tse_top_congestion.png

Each of the 64 window entries can be written by any of the eight banks,
so every bank's response (postings, tag and lane) reaches every entry,
and the head multiplexer gathers all entries again for the sequencer.
Lower placement density (0.55, then 0.40, then 0.30 in earlier runs) and
the wider strip (50, 100, then 120 um) have each moved the hot spot less
than the last.

Routability-driven placement inflated the window's cells and cut the
overflow to a third, but the patch is still there, and timing after
placement went from -42 ps (TNS -1.6 ns) to -106 ps (TNS -51 ns), since
the whole back end moved apart. It was not adopted.

.. image:: ../doc/images/tse_top_congestion_routability.png

What is open
------------

The top has no global route without overflow, so its detailed route,
GDS, sign-off run, flat timing and routed clock figures are open. The
cause is the window's all-to-all wiring, which the floorplan alone has
not cured. A fix must reduce the number of wires that meet in the window,
for example by narrowing what each bank returns into the window or by
splitting the window so that fewer entries see each response bus. Either
changes the RTL and the specification's pipeline and needs the same
review as the plan; neither has been tried.

Where the overflow came from
----------------------------

The congestion report of the two-iteration run above names the nets in
each overflowing gcell. Read back against ``6_grt_failed.odb``, about 60%
of those entries belonged to the crossbar and the partitions' own pins,
and most of the rest to the window's multiplexers (fanout-11 nets into
``OA222`` and ``OA33`` cells):

* Repair had put crossbar repeaters up to 90 um down the 10 um channels
  between partitions, and their wires ran along the channels and over the
  partitions' edges, where only M7 is free.
* The Steiner trees of the request bits, which reach the same pin of all
  eight partitions, ran their trunks along the two port edges, so that all
  of them met in the few microns of strip beside the partitions' pins.

Runs on the current partition views
-----------------------------------

Placement of commit f42b59c's synthesis and power grid on the partition
views of run bank-eco-17d7d10 (4 threads), then global route with two
congestion iterations (the same diagnostic copy as above), without the
tree. Overflow is counted from the congestion report in gcell edges, split
between the strip and the partitions' area.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS / TNS at SS after placement (ps)
     - overflow in the strip
     - overflow over the partitions
     - total in the router's table
   * - channel rows cut (``top_e1``)
     - -111.8 / -17,417
     - 16,382
     - 15,466
     - 93,957
   * - channel rows cut, crossbar column buffers (``top_v3``)
     - -111.8 / -17,292
     - 9,063
     - 11,643
     - 72,347
   * - channel rows cut, routability-driven (``top_e2``)
     - -145.9 / -25,972
     - 13,131
     - 11,908
     - 75,318
   * - channel rows cut, density 0.20 (``top_e3``)
     - -163.3 / -34,324
     - 5,915
     - 11,129
     - 67,159

* Cutting the rows in the channels kept every repeater in the strip and
  cleared the channels (``tse_top_congestion_channels.png``), but the
  overflow over the partitions tripled. Those entries have no capacity at
  all: they are the partitions' scan wires, which run from their ports on
  the die edge straight across the partition on M7, the only free layer
  there. Where a port lay straight under a pair of M7 supply straps, the
  wire had no way across and overflowed all along the partition; before
  the cut it had escaped through the channels. The ports now move to the
  nearest free M7 track beside the straps (``top_floorplan.tcl``).
* Crossbar column buffers (one buffer for each request bit and column of
  two partitions, straight between their two pins, the bits' buffers
  spread over the strip's height) took the trunks off the port edges and
  cut the strip's overflow by 44% (``tse_top_congestion_columns.png``).
* A density of 0.20 cut the strip's overflow by 64% against 0.30, and
  routability-driven placement by 20%. Both cost timing after placement:
  51 ps and 34 ps of WNS.
* The window's logic sat at 30% to 41% of the area in 20 um bins at a
  density of 0.30, and that part of the strip still overflows at 0.20.

.. image:: ../doc/images/tse_top_congestion_channels.png

.. image:: ../doc/images/tse_top_congestion_columns.png

The full run that follows uses all three changes: channel rows cut,
column buffers, scan ports beside the straps, and a density of 0.20.
