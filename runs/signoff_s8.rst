Full rebuild from a clean checkout (runs bank-s8 and top-s8)
============================================================

Runs bank-s8 and top-s8 are one ``make signoff THREADS=8`` on a clean
clone of commit a0bdadb, into an empty build folder. It is the first
full run with the partition's second hold repair and ECO swap (commit
716da83) and with the top's four-tap clock tree (commit 8c74303). The
later commits of this record's own landing (register arrays kept by
synthesis, the denser M8 and M9 mesh, the top's ECO stage) are not in
it.

Partition (bank-s8)
-------------------

The partition went through every stage in 70 minutes (detailed route
49 minutes) and its sign-off gave ``SIGNOFF PASS tse_bank`` with 27
checks passed. Every figure equals run bank-s7's, which had started
from bank-s6b's tree: setup +4.3 ps at SS, hold +8.1 ps at FF, 32.19 mW,
drop 0.302%, clock skew 39.8 ps, port skew 17.1 ps, 99.3% of lines and
98.9% of branches covered, 29 of 30 mutants and 16 of 20 control
mutants killed. Its ``--record`` rewrote the ``tse_bank`` rows of
``runs/signoff.csv`` with the same figures.

Top (top-s8)
------------

.. list-table::
   :header-rows: 1

   * - stage
     - top-s7
     - top-s8
   * - tree, SS setup / FF hold
     - -274.3 ps / +8.0 ps
     - -207.8 ps / +8.0 ps, tree skew 59.0 ps
   * - global route
     - overflow 15; -323.4 ps SS before repair, -345.7 ps after
     - overflow 14; -391.3 ps SS before repair, -274.4 ps after, hold
       +7.5 ps FF (66 minutes)
   * - cells after global route
     - 73,546, 10,480 hold cells
     - 68,496, 5,542 hold cells, 12,687 repeaters, 1,686 clock buffers
   * - detailed route
     - 84 min, 0 violations
     - 86 min, 0 violations
   * - finish, flow's extraction: setup SS / hold FF
     - -347.1 ps / -33.5 ps (sign-off)
     - -294.0 ps / -9.7 ps
   * - finish: insertion at SS, skew SS / FF
     - 588.8 to 791.0 ps, 202.2 / 179.9 ps
     - 570.6 to 659.7 ps, 89.1 / 83.2 ps
   * - finish: slew over 320 ps
     - 438 pins in sign-off, worst 824 ps
     - 209 pins in the flow's report, worst 721 ps
   * - flow's drop at the bumps
     - 3.02%
     - 3.00% (old mesh; the flow's M8 and M9 resistance then too low)

The four-tap tree did what the trials clk-1 to clk-4 had shown at the
tree stage and held it through routing: skew over both levels falls
from about 200 ps to 89.1 ps at SS, within the 100 ps limit, and the
latest register from 791 ps to 660 ps, still over the 595 ps limit. The
setup repair at global route ended 71 ps better than on top-s7, and
hold at FF needed half the hold cells. The worst setup path is now the
head select into the sequencer's decode register
(``u_reorder.head_select[10]`` to ``u_sequencer.decode_positions[343]``).

.. image:: ../doc/images/tse_top_congestion_s8.png
   :width: 600

The global route's congestion map of top-s8: the reorder window's
wiring fills the centre of the strip.

Sign-off
--------

``make signoff`` runs the top's sign-off after the top's flow, and it was
still running when this record was written. A second call,
``signoff run signoff/tse_top.toml --only parasitics,slack,clocks,electrical,ir``
with its own output folder on the same build folder, ran beside it.

The second call's slack check (``OPEN``, 24 of 30 items passed, 28
minutes) gives the top's timing in sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - top-s7
     - top-s8
   * - setup, func, SS
     - -347.1 ps, 2,700 endpoints
     - -294.0 ps, 3,025 endpoints, 316.8 ns in all
   * - setup, func, TT
     - -72.6 ps
     - -83.6 ps, 244 endpoints
   * - partition scan_out to ports, SS
     - -83.7 ps
     - -127.1 ps, 36 of 319 endpoints
   * - hold, func and shift, FF
     - -33.5 ps, 342 endpoints
     - -9.7 ps, 1 endpoint
       (``u_reorder.response_parity_error[4]`` into the scan input of
       ``u_reorder.response_postings[1][32]``)

The own checks ran by hand on that output with the partition's sign-off
output of bank-s8, with the command lines of ``make checks``
(``runs/excerpts/top-s8_*.txt``). Flat timing fails: setup -294.7 ps at
SS and hold -9.4 ps at FF, both levels flat. Hold across the partition
pins is met at every partition (at least +5.5 ps, out of ``u_bank5``),
where run top-s7 missed by 15.4 ps. The flat clock report fails:
insertion 533.8 to 670.8 ps at SS (limit 595 ps) and skew 137.0 ps at SS
and 99.0 ps at FF (limit 100 ps). Over sign-off's extraction the SRAM
clock pins come earliest and the window's gated entry registers latest,
so the skew reads wider than the flow's own 89.1 ps.

The first call (``make signoff``'s own) had passed lock, size, design,
bench, structure, equiv, coverage, crossings, gatesim (24 runs),
mutants, lvs, placement, grid and drc, and rtl was open as on top-s7
(the run has the old synthesis). The second call's electrical check is
open with 203 slew pins at SS, 103 at TT and 97 at FF, worst 721 ps at
``_76883_/C2`` (438 pins and 824 ps on top-s7). Its clocks check is open
on clock slew alone: 230.1 ps at TT (limit 60 ps) on 526 of 7,780 top
sinks, the worst at the window's gated entry registers (268.2 ps on
465 sinks on top-s7). The port register skew, open on top-s7 at 58.1 ps,
passes. At the time of landing the second call's ir check and the first
call's remaining checks had not ended. Their figures are not in this
record, and the pending row for ir still gives run top-s7's sign-off
figure.

