Top: first full pass
====================

Runs of ``make top-final THREADS=8`` on the partition views of run
bank-eco-17d7d10 (``build/tse_bank/abstract``, unchanged by the partition's
finish stage being run again on later commits: its database and
views came out equal, so the ECO and the views were not redone). Each run
has a build folder of its own; ``top-s4a`` ran in ``build/tse_top``.
Figures are from each run's own reports: ``4_place_timing.rpt``,
``5_cts_timing.rpt``, ``5_cts_cells.rpt`` and ``5_cts_clock.rpt``, at SS
with the 5% derates and the specification's uncertainty, with estimated
wires.

top-s4a (commit cae2b79)
------------------------

Channel rows cut, crossbar column buffers, scan ports moved 0.1 um clear
of the M7 straps, density 0.20.

* Placed: -163.3 ps, TNS -34.3 ns. The worst path ran from ``rst_n`` at
  the south-west corner to ``output_enable`` by the east edge, 600 um in
  the reset's 470 ps input budget (review row F8). Next were the
  configuration registers, which wait for the output queue's count at the
  east edge (-103 ps).
* Tree: -288.2 ps, TNS -89.9 ns before setup repair; the worst endpoints
  are clock-gate enables (input slice gates -288 ps, window entry gates
  -198 ps, tokenizer and sequencer gates -150 to -165 ps), since a gate is
  clocked ahead of its flops. Hold +10.3 ps SS, +7.9 ps FF with 8,016 hold
  buffers. Insertion 579 to 664 ps at SS over both levels (limit 595),
  skew 85.0 ps; 384 to 457 ps at FF, skew 73.5 ps. The partitions' clock
  pins are reached at 374 ps at SS against the plan's 300.
* Global route: a two-iteration copy on the placement left 62,988
  overflowing gcell edges, 60,114 of them on M3; the stage itself was in
  its 22nd of 30 congestion iterations after 75 minutes and was stopped.

The M3 overflow was not in the strip (2,200 edges there) but across the
partitions: the global router gives a partition no capacity on any layer,
M7 included (its congestion map reads full over every partition on M3,
M5 and M7), so the partitions' scan wires, whose ports stood on the die
edge straight beyond their pins, had no way across. Moving the ports clear
of the straps (``top-s4b``) changed nothing.

top-s4b (commit f92d3c6)
------------------------

Reset pin at the foot of the middle channel, scan ports 1.5 um clear of
the straps, ten congestion iterations.

* Placed: -92.2 ps (the reset path closed), TNS -34.6 ns; the worst paths
  are the configuration registers behind the output queue's count.
* Tree: -231.4 ps, TNS -99.1 ns; FF met (+13.6 ps). Hold +12.0 ps SS,
  +7.9 ps FF. Insertion 618 to 706 ps at SS, skew 88.0 ps.
* Global route: 63,777 after two iterations (diagnostic); the stage ran
  its ten iterations and a second round with non-default rules dropped,
  and was stopped.

top-s4c (commit d3d470f)
------------------------

The partitions' scan ports stand on the die edge in the channels beside
their partitions. Two-iteration global route on the placement: 13,320
overflowing gcell edges, 3,241 in the strip and 9,474 still across the
partitions: repair had put the scan wires' repeaters in the margin rows
under the partitions, straight between port and pin. The placement's
worst paths are the partitions' ``scan_in`` pins in the functional mode
(-371.6 ps), whose wires now run up the channels; in that mode
``scan_en`` is held low and no scan input reaches a register, but the
partition's view keeps the arc, so sign-off will count them until the
functional constraints say so (open).

top-s4d (commit c719f1c)
------------------------

A strong buffer in the strip at the top of each channel on every
partition scan wire, and the channel stretch marked do-not-touch for
repair.

* Placed: -92.3 ps, TNS -44.8 ns at SS; -10.0 ps at FF. The worst paths
  are the configuration registers behind the output queue's count at the
  east edge (-92 ps), an RTL matter (open). 448 scan wires buffered at the
  channels' tops, 2,202 crossbar column buffers.
* Two-iteration global route on the placement (the diagnostic copy):
  3,990 overflowing gcell edges, nearly all horizontal in the centre of the
  strip (M2 1,580, M4 1,545, M6 761), 62 on M3. Before that the
  same count was 34,763.

.. image:: ../doc/images/tse_top_congestion_s4d.png

The run's tree, global route, detailed route and finish were still going
when this record was written; their figures are added below when they
end.
