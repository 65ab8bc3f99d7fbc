Top: placement and clock tree on the partition's abstract
==========================================================

This run placed the top on the abstract of the routed partition of run
bank-3171ba6 (LEF, SS and FF Liberty, each written in a session of its
own) and built its clock tree. It follows two changes that the first tree
on this abstract called for.

Commands, on commit b811aca with the partition's views of run
bank-3171ba6 copied aside so that the partition's ECO could go on::

  make top-cts THREADS=4 TOP_BANK_VIEWS=<views> TOP_BANK_CLOCK_REPORT=<views>/5_cts_clock.rpt

What the first tree showed
--------------------------

The first tree on this abstract (commit cfc1157 with the 120 um strip)
missed setup at SS by 358 ps, with a TNS of -121 ns. The worst endpoints
were clock-gate enables. A gate is clocked about 180 ps ahead of its flops
(the gate and the tree under it), and its setup time is 60 to 80 ps, so an
enable has about 650 ps from the launching clock.

* Each window entry's gate compared all eight banks' tags and lanes in one
  cycle (-358 ps). The response register now holds each bank's slot and
  lane decoded one-hot (review row F5).
* The output queue's gates waited for ``m_axis_tready`` (-345 ps). An
  entry now also loads a word that bypasses it (review row F6).
* The tree builder put the gates' flops up to 127 ps apart from the free
  registers. The tree step now builds the register tree from SLVT buffers
  and delays each gate's clock input until its flops meet the free
  registers' mean at SS (40 buffers on the placement before the fence).

Placement
---------

With the new RTL the placer still left the output slice 175 um from
``m_axis_tready`` (-166 ps). The slice now lies in a 20 um fence at the
east edge of the strip, and the sequencer moved next to the window with it.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS SS (ps)
     - TNS SS (ps)
     - cells
     - repeaters
   * - no fence
     - -166.4
     - -57,282
     - 56,579
     - 9,715
   * - output slice fenced
     - -42.0
     - -1,636
     - 57,675
     - 10,820

The worst endpoints after placement are the partitions' ``scan_in`` pins
in func (-42 ps), which the flow times because it leaves ``scan_en`` free.
Utilization of the core, partitions included, is 69.28%.

The worst slack at SS of the paths into and out of each partition
(``4_place_bank_paths_ss.rpt`` and, after the tree, ``5_cts_bank_paths_ss.rpt``).
The request paths run from the lane request registers to the partition's
input pins, the response paths from its output pins to the window's
response registers. The far east partitions (3 and 7) have the least.
The partition views of this run were written before the abstract stage
read its extraction back, so the partitions' own wires inside these arcs
are missing and the figures are somewhat optimistic.

.. list-table::
   :header-rows: 1

   * - partition
     - request, placed (ps)
     - response, placed (ps)
     - request, tree (ps)
     - response, tree (ps)
   * - ``u_bank0``
     - +280.8
     - +610.2
     - +316.8
     - +415.5
   * - ``u_bank1``
     - +335.3
     - +718.0
     - +377.9
     - +441.5
   * - ``u_bank2``
     - +186.0
     - +659.6
     - +238.1
     - +384.7
   * - ``u_bank3``
     - +86.5
     - +540.8
     - +136.6
     - +354.9
   * - ``u_bank4``
     - +381.6
     - +539.1
     - +406.4
     - +343.8
   * - ``u_bank5``
     - +332.2
     - +662.0
     - +374.8
     - +410.3
   * - ``u_bank6``
     - +178.9
     - +628.3
     - +224.3
     - +439.6
   * - ``u_bank7``
     - +78.5
     - +555.9
     - +123.2
     - +353.0

The key-to-meta SRAM path lies inside the partition and is timed in its
own runs (run record "Partition: the key SRAM address path after the clock tree", run record "Partition: timing ECO on the routed database").

.. image:: ../doc/images/tse_top_placed.png

The placed top as the global route stage draws it, supply grid hidden:
the eight partitions and the output slice's fence (the grey box at the
east edge of the strip). The GUI does not draw the standard cells at this
scale; where they lie shows in the congestion maps of the global route's
record.

Clock tree
----------

From ``5_cts_clock.rpt`` (estimated wires, before hold repair):

.. list-table::
   :header-rows: 1

   * - corner
     - partition pins (ps)
     - top registers (ps)
     - partition flops (ps)
     - insertion, both levels (ps)
     - skew, both levels (ps)
   * - SS
     - 319.1 to 319.9
     - 516.6 to 590.8
     - 527.9 to 560.2
     - 590.8
     - 74.2
   * - FF
     - 228.8 to 229.5
     - 364.6 to 415.1
     - 352.0 to 373.3
     - 415.1
     - 63.1

Both are within the specification's 595 ps and 100 ps on estimated wires.
The top's registers are balanced to the partitions' flops at SS (+5.4 ps
on the means) and come 21 ps late at FF, which hold repair covers at the
partition outputs.

Setup after the tree, before any setup repair, is -159 ps at SS (TNS
-31.8 ns). The worst endpoints are still clock-gate enables: the
sequencer's decode and state gates (-159 ps) behind the head pointer's
fan-out, and window entry gates (-141 ps), whose enable runs through an
``AND5x1`` and an ``INVx1`` driving 15 fF.

Hold repair at SS and FF (margin 8 ps) found 5,272 endpoints and inserted
9,715 buffers in 25 minutes, most of them at the partition outputs, whose
response registers in the window take the data with no logic between, and
at the log-stream inputs, whose minimum input delay is zero. After it,
hold is +16.0 ps at SS and +7.8 ps at FF, and the top has 68,980 cells
(11,200 um2, 69.71% of the core with the partitions).

Placement on the partition's final views
----------------------------------------

The top was placed once more on the views of run bank-eco-17d7d10, which
carry the partition's wires (``make top-cts THREADS=4`` into a build
folder of its own, commit 8d798a6; the tree had not finished when this
record was written). At SS the placement reads -48.2 ps (TNS -3,288 ps),
again at the partitions' ``scan_in[11]`` pins, with 57,881 cells and
11,029 repeaters. The request paths lose 70 to 90 ps against the views
without wires, and the far east partitions are nearly at zero:

.. list-table::
   :header-rows: 1

   * - partition
     - request (ps)
     - response (ps)
   * - ``u_bank0``
     - +189.5
     - +507.6
   * - ``u_bank1``
     - +264.4
     - +615.7
   * - ``u_bank2``
     - +114.9
     - +556.9
   * - ``u_bank3``
     - +13.6
     - +439.0
   * - ``u_bank4``
     - +290.9
     - +437.0
   * - ``u_bank5``
     - +274.9
     - +558.9
   * - ``u_bank6``
     - +129.9
     - +525.5
   * - ``u_bank7``
     - +33.5
     - +449.6
