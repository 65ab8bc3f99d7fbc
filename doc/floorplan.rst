Floorplan
=========

The top level ``tse_top`` is a rectangle with the eight partitions in two
rows of four and a horizontal strip between the rows that holds all of the
top's own logic. Every partition turns its port edge to the strip, so each
request, response and credit wire runs from the strip straight into a
partition pin. The log stream enters at the west end of the strip and the
match records leave at its east end. The floorplan scripts compute every
position below from the partition's outline and the settings of the top's
flow, and find the partitions and pins by query.

The strip is 64 um high. Each bank has its own result store in the strip in
front of its response pins, and the reorder window keeps only where each
result sits (specification, "Result stores, reorder window and
sequencer"). Run top-s9f is the latest routed top on this floorplan: the
top's flow at commit edb7360 on the partition views of run bank-s8. The
figures below are from that run unless another run is named. Runs up to
top-s8 used a 120 um strip (574.128 x 457.240 um, 1.26:1), because the
old window's wiring overflowed the global route at 50 and 100 um.

Outline
-------

The partition is 130.032 x 163.620 um (21,276 um2), its height set by the
synthesized area with taps at 54% utilization on a fixed width. The top
adds 12 um edge channels at the west and east, 10 um channels between the
partitions of a row, a 5 um margin at the north and south edges, and the
strip:

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - value
   * - width
     - 2 x 12 + 4 x 130.032 + 3 x 10
     - 574.128 um
   * - height
     - 2 x 5 + 2 x 163.620 + 64
     - 401.240 um
   * - area
     -
     - 230,363 um2
   * - aspect ratio
     -
     - 1.43:1

The floorplan, not to scale (y in um):

.. code-block:: text

   401.240 +------------------------------------------------------------------+
           |      +----------+  +----------+  +----------+  +----------+      |
           |      | u_bank0  |  | u_bank1  |  | u_bank2  |  | u_bank3  |      |
           |      |    R0    |  |    R0    |  |    R0    |  |    R0    |      |
   232.620 |      +--ports---+  +--ports---+  +--ports---+  +--ports---+      |
    s_axis | strip: input slice, tokenizer, hash, issue, result stores,       | m_axis
    (west) | window, head, sequencer, output queue                            | (east)
   168.620 |      +--ports---+  +--ports---+  +--ports---+  +--ports---+      |
           |      |    MX    |  |    MX    |  |    MX    |  |    MX    |      |
           |      | u_bank4  |  | u_bank5  |  | u_bank6  |  | u_bank7  |      |
     5.000 |      +----------+  +----------+  +----------+  +----------+      |
         0 +-clk---------------------------rst_n------------------------------+
            x = 0 at the west edge, 574.128 um at the east edge

The requirements ask for about 1.4:1, which the 64 um strip meets. The core
is inset by 1.08 um and snapped to the row and site grid.

Partitions
----------

Banks 0 to 3 form the north row and banks 4 to 7 the south row, west to
east. One abstract serves every placement. The north row is placed R0,
with the port edge on the south side as in the partition's own frame, and
the south row MX, so that its port edge faces north. No partition is
rotated. The partitions are fixed before anything else is placed, and the
floorplan script stops if a port edge does not face the strip. The lower-left
corners from the final DEF of run top-s9f:

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower-left x (um)
     - lower-left y (um)
   * - ``u_bank0``
     - R0 (DEF ``N``)
     - 12.000
     - 232.620
   * - ``u_bank1``
     - R0 (DEF ``N``)
     - 152.064
     - 232.620
   * - ``u_bank2``
     - R0 (DEF ``N``)
     - 292.080
     - 232.620
   * - ``u_bank3``
     - R0 (DEF ``N``)
     - 432.096
     - 232.620
   * - ``u_bank4``
     - MX (DEF ``FS``)
     - 12.000
     - 5.000
   * - ``u_bank5``
     - MX (DEF ``FS``)
     - 152.064
     - 5.000
   * - ``u_bank6``
     - MX (DEF ``FS``)
     - 292.080
     - 5.000
   * - ``u_bank7``
     - MX (DEF ``FS``)
     - 432.096
     - 5.000

The columns are the same in both rows, so a column of two partitions shares
one stretch of the strip, which runs from y = 168.620 to 232.620 um. The
macro placer snaps each partition to a 0.048 um grid, which makes the
channels 10.032, 9.984 and 9.984 um wide. The hand-off check reads these
positions and orientations from the top's final DEF and requires the eight
copies in the top GDS to match them.

Channels
--------

Outside the strip the channels hold no standard cells. Rows are cut 2 um
around every partition, and the placement stage cuts the rows of the inner
channels outside the strip with their taps, so every repeater of the
crossbar sits in the strip. Repair had put repeaters up to 90 um down these
channels, and their wires then ran along the port edges, which only M7
crosses. No plain channel is wider than 12 um.

Each channel carries the scan wires of its neighbours. Half of a
partition's 28 chains leave through the channel on its west side and half
through the one on its east side, to ports on the north or south die edge
beyond the partition. A buffer in the strip at the top of each channel
drives the channel's stretch, and that stretch is kept from repair. In run
top-s9f the router put these stretches on M3 over about 170 um, and 80
pins on them exceeded the slew limit in sign-off (worst 489 ps at SS).
The current flow (commit 84ad53a) puts routing blockages on M2 to M6 over
the inner channels and the outer 1.5 um of the partitions beside them, so
these stretches run on M7. The partitions have no pins on those sides. A global
route of this on top-s9f's tree put 56 of the channel nets' 81 mm on M7
with no overflow. It has not been through a full run, so its slew is not
measured on this floorplan yet.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``s_axis_*``, ``scan_en``, ``scan_in[39:0]``
     - west
     - M4
     - spread over the strip's height less 2 um at each end
   * - ``m_axis_*``, ``scan_out[39:0]``
     - east
     - M4
     - spread over the strip's height less 2 um at each end
   * - ``clk``
     - south
     - M5
     - in the west edge channel (x = 6.012 um), beside the chip's PLL
   * - ``rst_n``
     - south
     - M5
     - at the foot of the middle channel (x = 287.052 um)
   * - ``scan_in[263:40]``, ``scan_out[263:40]``
     - north and south
     - M7
     - in the channels beside each partition, in the order of its pins,
       224 on each edge
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - the M9 straps under the bumps

In run top-s9f the west edge carries 189 pins between y = 170.796 and
230.460 um and the east edge 108. The reset pin sits at the middle
channel, and the placement stage moves the two port enables that sample
``rst_n`` directly (for ``s_axis_tready`` and ``m_axis_tvalid``), with the
logic that feeds only them, to the strip's edge at the top of that
channel. From there each has a full cycle to its port. With the pin at the
south-west corner the east enable was 600 um away and missed setup by 163
ps after placement.

Inside the partition the signal pins are on M5 along the port edge, the
clock pin at the centre of that edge, and the supply pins on M6.

The strip
---------

Data flows west to east through the strip. A beat enters at the west edge
into the input slice, is cut into tokens, hashed and issued from the lane
request registers. Each lane register drives its 148-bit request to all
eight banks, so the request wires fan out from the issue stage into the
four columns, with one buffer for each bit and column between the column's
two partitions. The responses come back out of each partition's port edge
into its result store, and the head group goes through the head register
and the sequencer to the output queue at the east edge.

Each bank's response register and its 16 store entries sit directly below
a north bank or above a south bank, in front of its response pins. A
response therefore travels a few microns from the bank to storage, and only
the head group's postings run along the strip to the head register in its
middle. A store holds about 640 flops (16 entries of 37 bits and the
response register). Through global placement the entry flops are held in a
band 100 um wide and 8 um deep beside the response pins, one column per
posting bit with the bit's response flop nearest the partition, and then
legalised with the rest.

The other units are left where their wires pull them, at a placement
density of 0.35. At 0.20 the placer spread 6,800 cells into the margin rows
north and south of the partitions (run top-s9a). Global placement uses a
step bound of 1.03, since at the default it diverged with the stores held
(run top-s9b). Two units are held in regions, each 20 um wide and as tall
as the strip. The output slice sits at the east edge, because left to the
placer it sat 175 um from ``m_axis_tready`` and that wire alone took 180
ps of its 410 ps. The input slice sits at the west edge, by the ``s_axis``
ports, with its flops and every gate on a path from one of its flops to
another (1,199 gates in run top-s15): left to the placer, its valid and
command class flops sat beside their loads up to 380 um east, and
``beat_ready`` ran from them to the configuration unit, back to the
slice's load enables and out again (-105.5 ps at placement, run top-s14).

After global placement the strip reset register's fan-out is built again
by location. Synthesis buffers its 1,117 loads (every unit's synchronous
resets and the partitions' reset pins) as if without locations, and in
run top-s15 the worst load was reached through 20 buffers that ran the
strip's length four times (-137.4 ps at SS on the routed database). The
placement stage removes that tree, keeps each load's polarity (one
inverter beside the register serves the inverted loads), and gives the
loads in each 40 um bin along the strip a buffer at their centre; repair
then buffers the nets by their placed pins.

The global route of run top-s9f ended with no overflow (14 on run top-s8,
where the old window's 2,300 entry flops filled the centre of the strip).
In the congestion map of run top-s9e, which has the same placement flow,
the strip is busy along its whole length and worst at the stores of banks
2 and 6 (run record "Top: result stores beside the banks", section "Run
top-s9e to global route").

.. image:: images/tse_top_routed.png
   :width: 600

The routed top of run top-s9f, without the supply grid.

Clock
-----

The clock pin is at the south-west corner, far from most banks. The top's
tree is a designed trunk: from the pin it runs north in the west edge
channel to the strip, east along the strip to its centre, and then splits
into balanced branches, centre to half and half to column, with the same
repeaters on both sides. The last repeater of each column drives the clock
pins of its two partitions (north and south), which sit at the centre of
each port edge, so all eight pins see the same path. The trunk uses SLVT
buffers to keep the insertion within its limit, and the trunk and branches
keep double width and spacing on M6 and M7 from the tree stage to the
detailed route. The global route of run top-s9f dropped the rule from no
net. The top's own registers and clock gates hang on four taps, one on each
column's last repeater, each taking the sinks nearest to it along the
strip, so no gated branch runs the length of the strip. Each tap's
registers are set to meet the partitions' flops at SS, by a delay chain
before the tap, or before every partition pin when the latest tap comes
late, and each gate's clock input is delayed until its flops meet the free
registers under the same tap. Inside the partition the SRAM clock pins are
set 20 ps early to absorb the SRAM's hold time.

.. list-table::
   :header-rows: 1

   * - figure (run top-s9f on bank-s8)
     - SS
     - FF
   * - partition clock pins, flow's extraction
     - 290.3 to 300.6 ps
     - 217.5 to 228.0 ps
   * - top registers, flow's extraction
     - 490.8 to 535.8 ps
     - 343.5 to 392.1 ps
   * - insertion over both levels, sign-off's extraction
     - 447.4 to 545.8 ps
     - 325.9 to 399.4 ps
   * - skew over both levels, sign-off's extraction
     - 98.3 ps
     - 73.5 ps

The limits are 595 ps of insertion and 100 ps of skew over both levels,
and run top-s9f meets both. The latest pins are the full bits of the store
of ``u_bank3`` and the earliest the key SRAM clock pins of ``u_bank4``. The
last two rows come from the project's flat clock report on sign-off's
extraction of both levels. Run top-s8, with a single-width trunk and the old
window's gated entry registers, read 670.8 ps and 137.0 ps at SS there.

Supply mesh and bumps
---------------------

The top's grid is built in layers, from the rails up to the bumps:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - purpose
   * - M1, M2
     - 0.018 um rails on the 0.54 um row pitch
     - cell rails in the strip
   * - M5
     - 0.12 um on a 5.4 um pitch
     - the strip
   * - M6
     - 0.288 um on a 10.8 um pitch
     - the strip, sparse because M6 is its main horizontal signal layer
   * - M7
     - pairs of 0.544 um, 0.48 um apart, on a 10.8 um pitch
     - cross the partitions and land on their M6 supply pins
   * - M8
     - pairs of 2.0 um, 1.2 um apart, on a 6.4 um pitch (61 VDD and 62 VSS
       straps in run top-s9f)
     - mesh under the bumps
   * - M9
     - pairs of 2.0 um, 1.2 um apart, on a 12.5 um pitch (46 pairs)
     - mesh and top supply pins, under the bumps

The partition has its own M1 and M2 rails and M5 and M6 straps, and its
M6 straps are its supply pins. The core grid keeps 2 um from the sides of
every partition and, in the current flow (commit 225403c), 1 um from the
edges that face the strip. Run top-s9f kept 2 um there too. The strip's
first and last rows then began 2.02 um from the partitions, no M5 strap
reached their outer VSS rails, and those rails drew their current along
M1 and M2 from the channels (run record "Static drop in the top grid",
section "The strip's outer VSS rails"). With 1 um the grid stage on
top-s9f's floorplan puts the M2 to M5 stack on both rails.

The chip feeds the top at bumps on a 50 um pitch for each rail: VDD columns
from x = 10.28 um and rows from y = 25 um, VSS columns from x = 32.08 um
and rows from y = 50 um, each bump a 16 um pad centred on an M9 strap of its
net. On this outline that gives 96 VDD and 77 VSS bumps (run top-s9f), and
sign-off's feed points are generated from the finish stage's bump list.

The static drop limit of 2% is shared out as 0.4% in the partition and 1.6%
in the top grid, since the drops add. The partition drops 0.302% in
sign-off (run bank-s7, the same on bank-s8). On run top-s9f sign-off's ir
check reads 0.68% on VDD and 5.34% on VSS, at the store of ``u_bank4``
(78.5, 170.6 um). Every VSS node above 1.6% lies on the strip's two outer
rails, and every other VSS node reads at most 0.61%. The top's drop with
the 1 um halo of the current flow is not measured on this floorplan yet.

Latency paths
-------------

The requirements ask for each bank's latency path and its slack. The table
is made by ``scripts/latency_table.py`` from a run's flat timing: both
netlists with each level's sign-off parasitics, setup at SS and hold at FF.
For each stage of the lookup it gives the distance from the launching to the
capturing cell of the worst setup path and the worst slack at each corner.
The registered result (lookup cycle 7) is an entry of the bank's own
result store.

.. include:: generated/latency_release-1.0.rst

The same table from run release-1.1 (release 1.1, commit 30cfae2), whose
latency path is the same seven stages with every stage meeting setup at SS
by +4.3 ps at least; the text below this table still describes run
release-1.0 and run top-s9f:

.. include:: generated/latency_release-1.1.rst

The same table from run release-1.2 (release 1.2, commit 1e30801), the
signed-off release, made by ``make latency-table TABLE_RUN=release-1.2``
(``LATENCY DONE 56 stages, worst setup +4.3 ps``):

.. include:: generated/latency_release-1.2.rst

The same table from run top-s17, the signed-off layout of the top on run
s13's partition, made by ``make latency-table TABLE_RUN=top-s17`` on its
sign-off outputs (``LATENCY DONE 56 stages, worst setup +4.3 ps``):

.. include:: generated/latency_top-s17.rst

In run release-1.0 every bank's path has the same seven stages, as the
requirements ask, and every stage meets setup at SS (+4.3 ps at least) and
hold at FF (+2.7 ps at least, into the store of ``u_bank6``). The figures
below are run top-s9f's, which release-1.0 repeats to within a few
picoseconds on every stage. The
stages inside the partition are the same for every placement to within 2
ps. The tight ones there are the grant into the key SRAM addresses (+4.3
ps) and the key compare into the meta SRAM address (+14.4 ps at least),
both of which the partition's floorplan keeps short. These stages rest on
the kit's typical-only SRAM view with a 10% derate, so their slack is an
estimate. The distance that changes is the top's part. The request from the
lane registers covers 114 to 375 um, most for the far banks ``u_bank3`` and
``u_bank7``, which still meet setup by 175.9 ps and more. The response
reaches the store's response register over 98 to 146 um with +134.5 ps at
least, and the store's entries follow with +577.4 ps at least. In run
top-s8 that last stage went into the old window's entries and missed by
35.3 to 280.9 ps. The tightest hold is +3.3 ps, into the response register
of the store of ``u_bank2``.

The head register and the sequencer come after the registered result and
add nothing to the lookup latency. The head register's postings hold the
top's worst setup path (-86.1 ps at SS in run release-1.0, -85.9 ps in
run top-s9f, from the head set
of the store of ``u_bank7``), which is listed with the integration notes'
known limits.
