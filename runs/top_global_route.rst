Top: global route and congestion
================================

The top's global route on the placement and tree of
``top_place_tree.rst`` (commit b811aca) did not converge. The stage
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
