Top: first placement, trial clock tree and global route
=========================================================

This run took the top RTL through synthesis, floorplan, power grid,
placement, the designed clock trunk with a trial tree under it, and global
routing. The partition abstract did not exist yet, so the eight partitions
were a hand-made stand-in of 130 x 170 um with 709 pins on its port edge
(M5, 0.144 um pitch) and Liberty arcs of fixed value (setup -180 ps, hold
260 ps, clock to output 330 ps at SS). Every figure that crosses the
partition boundary is therefore an estimate. The partitions' own insertion
delay came from their trial tree (220 ps at SS, 133 ps at FF).

Commands::

  make -f flow/top.mk top-grt TOP_BANK_VIEWS=<stand-in views>

Synthesis
---------

Yosys gave 46,855 cells (6,327 um2), with 7,503 flops and 100 clock gates.
That is almost three times the plan's 15,600. The specification's size
limit counts synthesized cells against 1.5 times its 34,000, so 51,000,
which this count meets.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - plan (cells)
   * - ``u_reorder``
     - 22,995
     - 3,200
     - 4,000
   * - ``u_tokenizer``
     - 9,591
     - 1,137
     - 5,000
   * - ``u_sequencer``
     - 6,935
     - 915
     - 1,500
   * - ``u_issue``
     - 2,770
     - 379
     - 1,500
   * - ``u_hash``
     - 1,613
     - 266
     - 800
   * - ``u_config``
     - 1,358
     - 173
     - 1,500
   * - ``u_axis_in``, ``u_axis_out``
     - 1,447
     - 223
     - 1,100

The scan swap found 7,308 flops, which do not fit 24 chains of 300. The run
was stitched with a limit of 310 (chains of 304 and 305 flops) to get past
the step, and the limit was then put back to 300. The package now gives the
top 28 chains of its own, and the settings follow it.

Placement
---------

Timing-driven global placement took 864 s on a stand-in top of 40,000
cells, against 101 s without it, and gave no better slack after repair.
The flow now places without it and repairs afterwards.

Before the tree, the partitions' clock pins get their own insertion delay
as a negative latency, since their views count it into every arc. Without
it the request paths read 250 ps better than they will be.

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks)
     - value
   * - cells after global placement (taps aside)
     - 45,624
   * - repeaters from ``repair_design``
     - 8,056
   * - repeaters after ``repair_timing``
     - 8,385
   * - cells at placement
     - 54,868
   * - cell area
     - 9,163 um2
   * - utilization (cells, taps and partitions over the core)
     - 81.8%
   * - setup WNS, TNS
     - -37.6 ps, -5,444 ps
   * - worst request path into a partition (bank 3, east end)
     - +261.7 ps
   * - worst response path out of a partition (bank 3)
     - +326.7 ps

``repair_timing`` started from -775.6 ps, all inside ``u_sequencer``
(``decode_positions`` registers), and ended at -37.6 ps after 913 s. The
remaining paths are the sequencer, the reorder window's posting registers
and the output register.

Trial clock tree
----------------

The trunk runs from the clock pin up the west channel and along the strip
to its centre, with BUFx16f repeaters. From the centre, equal branches reach
the four columns of partitions, and each column drives its two partition
clock pins through a BUFx8 at the pin. Each column also feeds two delay
chains, one to a tap for the flops nearest to it and one to a tap for the
clock gates, and the tree builder works only below those taps. The chains
are lengthened until the flops below each tap sit no earlier than the
partitions' registers.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion at partition clock pins
     - 319 to 345 ps
     - 202 to 215 ps
   * - partition registers (pin plus own delay)
     - 552 ps mean
     - 341 ps mean
   * - top registers
     - 536 to 619 ps, mean 577 ps
     - 329 to 396 ps, mean 360 ps
   * - top registers against partition registers
     - +25 ps
     - +19 ps
   * - skew among the top registers
     - 83 ps
     - 67 ps

Two changes came from the first stand-in runs. With repeaters every 90 um
the pins sat at 380 ps; every 150 um brought them to 330 ps. With one chain
for all registers of a column, the top registers spread over 218 ps,
because the tree under a tap with 2,000 flops is deeper than under one with
130 and gated flops sit a gate further down. A chain for each column and
kind, balanced on its own flops, brought the spread to 83 ps.

The west columns' pins came out 22 ps later than the east ones. The trunk
report showed why: rounding gave the west half-branch two repeaters and the
east one a single one. Both sides now take the repeater count of the longer
side, so the pins should meet within a few ps. That change has not been run
on the real top yet.

Hold repair then found 4,618 endpoints, worst -89.6 ps at a scan input
(``u_issue`` request register, SI pin), and had not finished its first pass
after 43 minutes, so the run was stopped there. The 83 ps spread among the
top registers, taken across the location-ordered scan chains, is the likely
cause. No hold-cell count exists yet. The global route below ran on the same
tree without hold repair.

Open after this run
-------------------

The split is about 330 + 220 ps against the plan's 300 + 250, so the top
registers reach 619 ps at SS, over the 595 ps limit. The top registers must
come within about 40 ps of each other for hold repair to finish in time.

Global route
------------

Global routing was started on the tree without hold repair (50 and then 3
congestion iterations) and did not finish. After the first pass the router
reported overflow (``GRT-0101 Running extra iterations to remove
overflow``), then kept taking the non-default rule off clock nets to gain
room (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_u_reorder.g_slot[2].g_lane[0].entry_clk``, 43 nets) and starting
its extra iterations again. Both runs were stopped after 22 and 12 minutes.
No overflow figure and no congestion map exist yet, so R5 is still open.
The nets it gave up on are the reorder window's gated clock nets, which
suggests that the east region, with 23,000 cells of ``u_reorder``, is where
the strip overflows, not the request crossbar west of the centre.

The stage now runs 10 congestion iterations. Its pictures are drawn by the
GUI on a virtual display, which writes an image only when ``save_image``
is given the die as its area.
