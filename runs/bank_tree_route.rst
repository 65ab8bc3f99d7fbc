Partition: clock tree, global and detailed route
================================================

This run took ``tse_bank`` at commit 3171ba6 from synthesis to GDS with
``make bank-final bank-abstract THREADS=8`` (run ``bank-3171ba6``). The
figures below are from its reports in ``build/tse_bank/reports``.

Clock tree
----------

The tree builder clocks the flops, with the SRAM clock pins taken off the
net and hung afterwards on a driver of the ungated register tree, each
behind a buffer of its own, so that they lead the flops' mean by a target
of 20 ps at SS::

  ss flops: 6481 sinks, insertion min 208.8 mean 221.9 max 240.3 ps, skew 31.5 ps
  ss SRAM u_store.g_key[0] insertion 197.3 ps, -24.6 ps against the flops' mean
  ss SRAM u_store.u_meta_sram insertion 208.3 ps, -13.6 ps against the flops' mean
  ff flops: 6481 sinks, insertion min 123.2 mean 132.6 max 143.8 ps, skew 20.6 ps

Shift hold
----------

The flow leaves ``scan_en`` free, so hold repair also sees every scan hop,
a flop's QN wired straight to the next flop's SI. Each hop between flops
on different clock branches gets the 5% early and late derates on all of
the clock path below the point where the branches part, about 13 ps at
FF, on top of any real skew. Against 28 ps of clock-to-output, 5 ps of
hold time, 8 ps of uncertainty and the 6 ps margin, almost every such hop
fails. The first repair stopped at RSZ-0060 after 4,948 buffers.

The chains are now restitched after the tree (``flow/scan_restitch.tcl``):
each chain keeps its flops, and visits them in 6 ps bins of FF clock
arrival, latest bin first and nearest flop next. A hop between bins runs
from a later clock to an earlier one. This did not help much, since the
flops hang on 2,367 leaf nets, so most hops still cross branches and the
derates still apply. Repair after the tree inserted 4,185 hold buffers
for 4,168 endpoints, and 449 more after global routing. The buffers are
BUFx2 (the platform's delay cells are on the don't-use list).

.. list-table:: Timing at each stage (ps)
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF hold WNS
   * - placement, ideal clocks
     - +11.4
     - +38.8
     - +9.8
   * - tree, before repair
     - -122.4
     - -13.4
     - -12.9
   * - tree, after repair
     - +5.8
     - +6.0
     - +0.3
   * - global route, before repair
     - -49.5
     - -6.9
     - -7.2
   * - global route, after repair
     - -3.9
     - +6.2
     - -9.0

Global route
------------

No overflow, 27.3% of the resources used (M3 44.7%, M2 28.7%), 361,560 um
of wire.

Detailed route and finish
-------------------------

The first detailed route stopped with DRT-0255 at the key SRAMs' read and
write data pins. Those pins are 24 nm squares on M4 and can be reached
only on an M4 track (offset 12 nm, pitch 48 nm). Flipped about x at
y = 78.528 um, each pin fell half a pitch between two tracks. The
floorplan now places the row at y = 78.504 um, where every flipped pin
lies on a track.

Detailed routing then took 7,224 s at 8 threads, with 10,231 violations
after the first pass, mostly M2 end-of-line keep-out, and none after the
sixth stubborn-tile pass. The routed partition has 311,578 um of signal
wire and 58.13% utilization before fill. Timing on wires extracted with
the platform's rules (``8_final_timing.rpt``, not sign-off's extraction)::

  ss  setup WNS    129.3 ps  TNS        0.0 ps  hold WNS    -19.9 ps
  ff  setup WNS    331.3 ps  TNS        0.0 ps  hold WNS    -15.7 ps

The hold misses after extraction were not repaired. An ECO stage on the
routed database (repair on extracted wires and an incremental route) is
the next step; it was not run.

.. image:: ../doc/images/tse_bank_layout.png
   :width: 50%

The routed partition without the supply grid and fill: the SRAM row along
the north edge with the pin channels west of each SRAM, and the logic
below it, to the south of which lies the port edge.
