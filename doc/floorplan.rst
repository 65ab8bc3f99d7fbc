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

Runs up to top-s8 used a 120 um strip, because the old reorder window's
wiring overflowed the global route at 50 and 100 um. The specification now
puts a result store beside each bank and keeps only result locations in
the window (section "Result stores, reorder window and sequencer"), and
fixes the strip at 64 um (section "RTL freeze and outlines"). Runs top-s9a
to top-s9f use it, and top-s9f routed it with no overflow. This note
describes the 64 um floorplan. The generated tables below still come from
run top-s8 on the old floorplan, since the table scripts have not yet been
run on a sign-off output of the new one.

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
     - 64 um strip
     - 120 um strip (run top-s8)
   * - width
     - 2 x 12 + 4 x 130.032 + 3 x 10
     - 574.128 um
     - 574.128 um
   * - height
     - 2 x 5 + 2 x 163.620 + strip
     - 401.240 um
     - 457.240 um
   * - area
     -
     - 230,363 um2
     - 262,514 um2
   * - aspect ratio
     -
     - 1.43:1
     - 1.26:1

The 64 um floorplan, not to scale (y in um):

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
floorplan script stops if a port edge does not face the strip.

.. list-table::
   :header-rows: 1

   * - instances
     - orientation
     - lower-left y, 64 um strip
     - lower-left y, run top-s8
   * - ``u_bank0`` to ``u_bank3``
     - R0 (DEF ``N``)
     - 232.620 um
     - 288.620 um
   * - ``u_bank4`` to ``u_bank7``
     - MX (DEF ``FS``)
     - 5.000 um
     - 5.000 um

The columns are the same in both rows: x = 12.000, 152.064, 292.080 and
432.096 um for banks 0 to 3 and 4 to 7 in turn (top-s8's DEF), so a
column of two partitions shares one stretch of the strip. The macro placer
snaps each partition to a 0.048 um grid, which makes the channels 10.032,
9.984 and 9.984 um wide. The hand-off check reads these positions and orientations
from the top's final DEF and requires the eight copies in the top GDS to
match them.

Channels
--------

Outside the strip the channels hold no standard cells. Rows are cut 2 um around every
partition, and the placement stage cuts the rows of the inner channels
outside the strip with their taps, so every repeater of the crossbar sits
in the strip. Repair had put repeaters up to 90 um down these channels, and
their wires then ran along the port edges, which only M7 crosses. Each
channel carries the scan wires of its neighbours: half of a partition's 28
chains leave through the channel on its west side and half through the one
on its east side, on M7, to ports on the north or south die edge beyond the
partition. The M7 supply straps run in pairs on a 10.8 um pitch, and the
ports sit on the free M7 tracks between them. No plain channel is wider
than 12 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``s_axis_*``, ``scan_en``, ``scan_in[27:0]``
     - west
     - M4
     - spread over the strip's height less 2 um at each end
   * - ``m_axis_*``, ``scan_out[27:0]``
     - east
     - M4
     - spread over the strip's height less 2 um at each end
   * - ``clk``
     - south
     - M5
     - in the west edge channel, x = 2 to 10 um, beside the chip's PLL
   * - ``rst_n``
     - south
     - M5
     - at the foot of the middle channel (x = 287.064 um)
   * - ``scan_in[251:28]``, ``scan_out[251:28]``
     - north and south
     - M7
     - in the channels beside each partition, in the order of its pins
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - the M9 straps under the bumps

At 64 um the west edge carries 177 pins over 60 um and the east edge 96.
The reset pin was moved from the south-west corner to the middle channel so
that its pin register and the two port enables that sample it directly,
for ``s_axis_tready`` in the west and ``m_axis_tvalid`` in the east, are
both about 450 um away. From the corner the east enable was 600 um away
and missed setup by 163 ps after placement.

Inside the partition the signal pins are on M5 along the port edge, the
clock pin at the centre of that edge, and the supply pins on M6.

The strip
---------

Data flows west to east through the strip. A beat enters at the west edge
into the input slice, is cut into tokens, hashed and issued from the lane
request registers. Each lane register drives its 148-bit request to all
eight banks, so the request wires fan out from the issue stage into the
four columns. The responses come back out of each partition's port edge,
and the results go through the window, the head register and the sequencer
to the output queue at the east edge.

With result stores, each bank's response register and its 16 store
entries sit in the strip directly below a north bank or above a south
bank, in front of its response pins. A response therefore travels a few
microns from the bank to storage, and only the head group's postings run
along the strip to the sequencer. A store holds about 640 flops (16 entries
of 37 bits and the response register), about 235 um2 of SDFHx1 cells,
which fills a small part of the 130 um of strip in front of its bank.

The other units are left where their wires pull them, at a placement
density of 0.20. Only the output slice is held in a region, 20 um wide at
the east edge of the strip, because left to the placer it sat 175 um from
``m_axis_tready`` and that wire alone took 180 ps of its 410 ps. Regions
beside the centre, as first planned, overflowed the global route 3.6 times
as much. In run top-s8
(old floorplan) the reorder window's entries, about 2,300 flops, spread
over about 220 x 100 um of the strip's centre, and the window's wiring
filled the centre of the strip in the global route's congestion map
(``runs/top_global_route.rst``, ``runs/top_setup_paths.rst``). That is the
wiring that the result stores take out.

.. image:: images/tse_top_routed.png
   :width: 600

The routed top of run top-s8, 120 um strip (old floorplan), without the
supply grid.

Clock
-----

The clock pin is at the south-west corner, far from most banks. The top's
tree is a designed trunk: from the pin it runs north in the west edge
channel to the strip, east along the strip to its centre, and then splits
into balanced branches, centre to half and half to column, with the same
repeaters on both sides. The last repeater of each column drives the clock
pins of its two partitions (north and south), which sit at the centre of
each port edge, so all eight pins see the same path. The trunk uses SLVT
buffers to keep the insertion within its limit, and the tree stage gives
the trunk and branches double width and spacing on M6 and M7. The top's own registers and clock gates hang
on four taps, one on each column's last repeater, each taking the sinks
nearest to it along the strip, so no gated branch runs the length of the
strip. Each tap's registers are set to meet the partitions' flops at SS,
by a delay chain before the tap, or before every partition pin when the
latest tap comes late, and each gate's clock input is delayed until its
flops meet the free registers under the same tap. Inside the partition the
SRAM clock pins are set 20 ps early to absorb the SRAM's hold time.

.. list-table::
   :header-rows: 1

   * - figure (run top-s8, old floorplan)
     - SS
     - FF
   * - partition clock pins, flow's extraction
     - 372.3 to 381.2 ps
     - 293.9 to 301.8 ps
   * - top registers, flow's extraction
     - 570.6 to 659.7 ps
     - 415.3 to 497.3 ps
   * - insertion over both levels, sign-off's extraction
     - 533.8 to 670.8 ps
     - 405.3 to 504.3 ps
   * - skew over both levels, sign-off's extraction
     - 137.0 ps
     - 99.0 ps

The limits are 595 ps of insertion and 100 ps of skew over both levels.
In top-s8 the latest pins were the reorder window's gated entry registers
and the earliest the SRAM clock pins. The global route drops the width rule
from the trunk's runs in the strip under congestion. Holding the trunk on
M6 and M7 met the insertion limit on the global route's estimate but raised
the overflow from 11 to 205, so it is kept as a patch
(``runs/patches/top_clock_trunk.patch``, ``runs/top_clock_trunk.rst``).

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
     - 69 pairs of 2.0 um, 1.2 um apart, on a 6.4 um pitch
     - mesh under the bumps
   * - M9
     - pairs of 2.0 um, 1.2 um apart, on a 12.5 um pitch
     - mesh and top supply pins, under the bumps

The partition has its own M1 and M2 rails and M5 and M6 straps, and its
M6 straps are its supply pins. The chip feeds the top at bumps on a 50 um
pitch for each rail: VDD columns from x = 10.28 um and rows from y =
25 um, VSS columns from x = 32.08 um and rows from y = 50 um, each bump a
16 um pad centred on an M9 strap of its net. Run top-s8 had 108 VDD and 88
VSS bumps. By the same rule the 401.240 um outline has 96 VDD and 77 VSS
bumps, since one row of each rail no longer fits.

The static drop limit of 2% is shared out as 0.4% in the partition and 1.6%
in the top grid, since the drops add. The partition drops 0.302% in
sign-off (run bank-s7, the same on bank-s8). The top dropped 2.68% in
sign-off on run top-s7, worst at ``u_bank0`` and ``u_bank6``, where the
M8 and M9 mesh took 1.53% of it (run top-ir-1). The mesh above, denser on M8, reads 1.22% on a copy of
top-s7's database (run top-ir-2, ``runs/top_ir.rst``) and has not been
through a full run.

Latency paths
-------------

The requirements ask for each bank's latency path and its slack. The table
is made by ``scripts/latency_table.py`` from a run's flat timing: both
netlists with each level's sign-off parasitics, setup at SS and hold at FF.
For each stage of the lookup it gives the distance from the launching to the
capturing cell of the worst setup path and the worst slack at each corner.
The 64 um floorplan has no run yet, so the table below is that of run
top-s8, with the old floorplan and the old reorder window, in which the
registered result (lookup cycle 7) is a window entry. A run of the new
floorplan replaces it with its own.

.. include:: generated/latency_top-s8.rst

In run top-s8 every bank's path has the same seven stages, as the
requirements ask, and the stages inside the partition are the same for
every placement to within 3 ps. The tight ones there are the grant into
the key SRAM addresses (+4.2 ps) and the key compare into the meta SRAM
address (+12.7 ps at least), both of which the partition's floorplan keeps
short. The distance that changes is the top's
part: the request from the lane registers covers 117 to 471 um, most for
the far banks ``u_bank3`` and ``u_bank7``, which still meet setup by 46.6
ps and more. The stage that fails is the last, from the top's response
register into the old window's entries (-35.3 to -280.9 ps), which is the
wiring that the result stores remove.
