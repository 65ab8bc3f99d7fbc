Top: scan stretches in the channels on M7
=========================================

Sign-off's electrical check on run top-s9f found slew over the 320 ps limit
on 80 pins at SS, up to 489 ps. Of those, 77 are the inputs of the scan
channel buffers at the strip's edge and of the scan output port buffers at
the die's edge, that is, the two ends of the stretches that the placement
stage buffers once and then keeps from repair (``buffer_scan_channels``).
Each stretch runs about 170 um between two partitions. In top-s9f's DEF
they lie on M3, either in the channel or on the 1.08 um that the
partition's LEF leaves free at its sides::

  - net311 ( buffer_scan_channel_144 A ) ( input311 Y ) + USE SIGNAL
      ...
      NEW M3 ( 431289 4437 ) ( * 173997 )

M3 has about three times M7's resistance a micron in the platform's RC
table (0.0363 against 0.0125 kohm/um). All but one of the 80 pins belong
to the inner channels; one, ``buffer_scan_channel_59`` (473 ps), is on the
west edge.

Trials
------

Each trial is a global route alone (``global_route`` with the flow's layer
adjustments and congestion iterations) on run top-s9f's tree database, 2 or
3 threads, with the guides of the 448 channel nets summed by layer.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - channel nets' guides by layer (um)
     - overflow
   * - a
     - none
     - M2 2,639, M3 76,177, M4 119
     - 0
   * - b
     - region adjustment 0.95 on M2 to M6 over the channels
     - M2 2,653, M3 65,382, M5 10,906
     - 0
   * - c
     - routing blockages on M2 to M6 over the channels
     - M3 56,516, M5 17,681, M7 2,188
     - 0
   * - d
     - as c, and 1.5 um over each partition's side
     - M3 19,481, M5 1,138, M6 1,970, M7 56,404
     - 0

The region adjustment left M3 nearly as it was. The blockages in c moved
the nets onto the partitions' free margins, which d covers as well. In d
the inner channels' stretches run on M7; what stays on M3 are the
stretches at the die's west and east edges, where rows, the clock trunk
and the output slice need the lower layers, so no blockage is put there.

The placement stage now calls ``keep_channels_for_m7`` after cutting the
channel rows (commit 84ad53a), and the blockages stay in the database for
the tree, global route, detailed route and ECO stages. The trials only
show where the router puts the nets. The slew itself needs sign-off's
extraction of a routed run, which is in the release record. The west-edge
pin is expected to stay over the limit.

The edge channels (commit 3af47e4)
----------------------------------

Run release-1.0 left one pin over the slew limit in sign-off's
electrical check, ``buffer_scan_channel_59/A`` at 472.6 ps at SS. A probe
of its ECO database: the net runs from the port buffer ``input216`` at
the south edge (7.3, 1.1 um) 170 um up M3 at x = 6.5 um, in the channel
between the die's west edge and u_bank4, to its buffer at the strip's
lower edge. The edge channels get no routing blockages like the inner
ones, because the clock trunk runs north in the west channel with its
repeaters there (``clock_trunk_north_1`` at 6.0, 106.4 um), and the east
channel holds the output port buffers that spill below and above the
strip (69 cells between y = 166 and 169 um and 232 and 235 um on run
release-1.0's global route database).

Each stretch in an edge channel now gets a second buffer half way
(``buffer_scan_edge_N``, the strong cell of the channel buffers), which
quarters the wire's share of its slew; both halves stay do-not-touch.
Trial pin-trim-1 (a clean clone of commit 6bd5496, through the tree
stage) placed it: ``Scan channels: 448 partition scan ports buffered at
the strip, 112 edge channel stretches split``. The first placement trial
of commit 3af47e4 stopped with ODB-0372, since the stretch's net was
already marked do-not-touch when the split tried to disconnect it; commit
6bd5496 splits it first.
