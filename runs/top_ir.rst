Static drop in the top grid (runs top-ir-1 and top-ir-2)
========================================================

The top's static drop in sign-off was 2.68% on VDD and 2.67% on VSS on run
top-s7, against the top's share of 1.6% (the partition's own share of 0.4%
is met at 0.302% on run bank-s7). We traced the drop layer by layer on
top-s7's routed database, changed the M8 and M9 mesh and measured the new
mesh on a copy of the same database.

Where the drop builds up
------------------------

Sign-off's solver joins a partition's supply pin to the grid at one point
on each of its 30 M6 pin straps, the node nearest the centre of the pin's
bounding box. The partition's whole current (32.19 mW, 46 mA) therefore
enters the top grid on one column at the partition's centre
(x = 77.016 um for ``u_bank0``) and not over the 360 crossings of its pins
with the top's M7 straps. The netlist that ``write_pg_spice`` writes
shows it:

.. code-block:: text

   R665490 ITermNode_M1_77016_88343 Node_M6_77016_10043 R=1.000000e-03
   R665491 ITermNode_M1_77016_88343 Node_M6_77016_15443 R=1.000000e-03

In the partition itself that current is spread over its own M5 and M6
straps (and counted in its own 0.302%), so the model is pessimistic. We
take it as sign-off's and meet it. From there the current runs along the
M6 pins to the two nearest M7 straps, up the M7 straps to the M8 straps, and along M8 and M9 to the
bump columns. Run top-ir-1 is our own ``analyze_power_grid`` on top-s7's
8_final.odb with sign-off's sources, its per-instance power
(``power/instances.tsv`` and 32.19 mW for each partition) and the kit's
sheet resistances (0.401 ohm per square on M7, M8 and M9). It gives the
same worst node as sign-off (18.70 mV against 18.73 mV at ``u_bank0`` on
VDD, 2.67% on VSS at ``u_bank6``). Setting one group of layers to an
ideal conductor at a time splits the drop at ``u_bank0`` as follows.

.. list-table::
   :header-rows: 1

   * - part of the path (VDD, at ``u_bank0``)
     - drop (mV)
     - share of 0.7 V
   * - M8 and M9 mesh with its vias (V8)
     - 10.68
     - 1.53%
   * - M7 straps and V7
     - 3.57
     - 0.51%
   * - V6 onto the partition pins
     - 0.36
     - 0.05%
   * - partition M6 pins, from the centre column to the M7 straps
     - 4.08
     - 0.58%
   * - whole path (run top-ir-1)
     - 18.70
     - 2.67%

The mesh is most of it. At 1.6 um on a 25 um pitch each M8 and M9 strap
pair gives about 6.3 ohm per square for each net, and the partition's
current has to cross up to 25 um of it sideways from the nearest bump
column. That distance also ranks the partitions. On VDD the bump columns
stand at x = 10.28 + 50k um, and the centre columns of ``u_bank0`` and
``u_bank4`` lie 16.7 um from the nearest one, those of ``u_bank3`` and
``u_bank7`` 13.2 um, ``u_bank1`` and ``u_bank5`` 6.8 um, ``u_bank2`` and
``u_bank6`` 3.2 um, in the same order as their drops. The VSS columns
(x = 32.08 + 50k um) put ``u_bank2`` and ``u_bank6`` exactly between two
columns, 25 um from each, and ``u_bank0`` 5.1 um from one, which is why
``u_bank6`` is worst on VSS and ``u_bank0`` best.

The flow's own analysis in the finish stage read 3.00% and 3.02% and did
not point at the mesh, because its M8 and M9 resistance came from
``set_layer_rc`` with the extraction rules' figure per micron, which the
database keeps per square of a minimum-width wire. That made the mesh
about a thousand times too good, and its figure came from the layers
below M8 under a higher power estimate.

The change
----------

M8 and M9 carry nothing but supply, so the mesh can be made denser
without touching a signal wire. Both layers are held to 2 um by the kit
(``MAXWIDTH`` on M8, rule M9.W.5 in the DRC deck), so the straps are
2 um wide and the pitch is cut:

.. list-table::
   :header-rows: 1

   * - layer
     - top-s7
     - new
   * - M8
     - 1.6 um straps, 1.6 um apart, pitch 25 um
     - 2.0 um straps, 1.2 um apart, pitch 6.4 um, 69 pairs
   * - M9
     - 1.6 um straps, 1.6 um apart, pitch 25 um
     - 2.0 um straps, 1.2 um apart, pitch 12.5 um, on the same centres

The M9 straps keep their centres (7.08 and 10.28 um plus multiples of
25 um), so every bump pad of the unchanged bump model lies on its strap.
The finish stage now places the bumps from the bump map in the settings
instead of picking every other M9 strap, and stops with an error when a
bump column has no strap of its net under it. Its source files come out
byte for byte as on top-s7, so ``signoff/tse_top.power.toml`` is
unchanged. A column moved to x = 30 um stopped the stage as intended.

pdngen trims each M7 strap to its last via. A first trial with M8 pairs
all the way up the core (offset 3.0 um) lengthened 54 of the 106 M7
straps by up to 9 um at the top and bottom edges, where M7 carries signal
wires. The M8 pairs are therefore limited to the span of the existing M7
straps (6.1 to 446.5 um). With that, the PDN stage from the clean
floorplan database of top-s7 gives exactly top-s7's supply shapes on M1
to M7 and every via up to V6 (254,807 shapes compared), so the change is
confined to M8, M9, V7 and V8.

The trials, each our own analysis on top-s7's database with the new mesh
copied in (sign-off's power and resistances, VDD):

.. list-table::
   :header-rows: 1

   * - M8 pitch
     - M9 pitch
     - worst drop
   * - 25 um (top-s7)
     - 25 um
     - 2.67%
   * - 12.5 um
     - 12.5 um
     - 1.49%
   * - 6.4 um
     - 12.5 um
     - 1.19% (1.20% with the pairs held inside the M7 span)
   * - 6.4 um
     - 6.25 um
     - 1.14%

Halving the M9 pitch again gains only 0.05%, so M9 stays at 12.5 um.

Results
-------

Run top-ir-2 is top-s7's routed database with the new M8 and M9 shapes,
vias and M9 pins copied in from the new PDN stage's database (M1 to M7
untouched). The database and DEF were written and the GDS streamed with
``scripts/stream_gds.py`` and the partition's GDS of run bank-s7, as the
finish stage and ``make top-gds`` do. Sign-off ran as ``signoff run
signoff/tse_top.toml --only ir`` in a build folder holding those files.

.. list-table::
   :header-rows: 1

   * - figure
     - top-s7
     - top-ir-2
   * - sign-off ir, VDD
     - 2.68% (18.73 mV at ``u_bank0``)
     - 1.20% (8.38 mV at ``u_bank3``)
   * - sign-off ir, VSS
     - 2.67% (18.66 mV at ``u_bank6``)
     - 1.22% (8.53 mV at ``u_bank2``)
   * - own analysis, VDD (top-ir-1 and top-ir-2)
     - 2.67% (18.70 mV at ``u_bank0``)
     - 1.20% (8.40 mV at ``u_bank3``)
   * - own analysis, VSS
     - 2.67% (18.66 mV at ``u_bank6``)
     - 1.22% (8.54 mV at ``u_bank2``)
   * - flow's analysis, old M8 and M9 figures, VDD / VSS
     - 3.00% / 3.02%
     - 1.88% / 2.61%
   * - flow's analysis, M8 and M9 at M7's sheet resistance, VDD / VSS
     - 3.21% / 3.23%
     - 1.90% / 2.63%

Sign-off's lines on top-ir-2:

.. code-block:: text

   drop/VDD pass 1.1973 % (at most 1.6), 8.38 mV at u_bank3 (497.112, 368.897)
   drop/VSS pass 1.2179 % (at most 1.6), 8.53 mV at u_bank2 (357.096, 368.513)
   pending/* fail nothing fails under the pending row tse_top:ir: remove the row

The ir check passed both nets at 277.9 mW and failed only on the pending
row ``tse_top:ir``, under which nothing fails on this
database. The row stays until a full run has the new mesh, since top-s7
itself still fails. Sign-off's grid check (``--only grid``) also passes
on top-ir-2.

With the new mesh, the rest of the drop at the worst partition lies
below M8. With M8 and M9 made ideal the new grid still drops 0.81% on
VDD at ``u_bank3`` (5.70 mV of 8.40 mV), in the M6 pins, V6 and the M7
straps between the centre column and the nearest M8 pairs.

The flow's own analysis charges 38 mW to each partition and gives the
top's cells their power at SS with default activity, 391 mW in all
against sign-off's 277.9 mW. After the change its worst nodes are no
longer at the partitions but in the strip's bottom row above ``u_bank6``
(x = 346.5 um, y = 170.6 um, on VSS), where sign-off's power gives
3.3 mV (0.47%). We did not trace that estimate further. The finish stage
now gives M8 and M9 the same sheet resistance as M7, which is what
sign-off uses. Before, the extraction rules' figure per micron, stored
per square of a minimum-width wire, made the mesh almost free, so the
flow's figure could not show the mesh at all.

What was not checked
--------------------

The new mesh has not been through a full run. On top-ir-2 sign-off ran
only its ir and grid checks; no routing check, extraction, timing, DRC or
LVS of sign-off ran. We ran the kit's own KLayout deck
(``asap7.lydrc`` of the platform), cut down to its M7, V6, V7, M8, V8 and
M9 rules, on the new GDS: no width, spacing or enclosure marker on M8 or
M9. Its only markers are V7.M8.AUX.2 on each cut of the V7 via cell
(182, where top-s7's GDS gives 147 under the same deck) and V6.M7.AUX.2
in the unchanged V6 via cell (21 in both). Those are classes that stock
blocks break too, and sign-off left them unjudged on top-s7 (60,298 and
22,078 markers in its windows). Current density was
not judged. The partitions' drop inside their own grid (0.302% on
bank-s7) adds to the top's figure and stays within its own share.

The strip's outer VSS rails (run top-s9f)
------------------------------------------

On the 401 um outline, sign-off's ir check on run top-s9f read 0.68% on
VDD and 5.34% on VSS. The VSS figure is not spread over the strip. Of
the 1.16 million nodes in ``ir/VSS.voltage.csv``, the 4,603 above 1.6%
all lie on two M1 rails, the strip's first row at y = 170.64 um (2,392)
and its last at y = 230.58 um (2,211), across the whole width. Every other
node reads at most 4.3 mV (0.61%, at the tree buffer
``clkbuf_2_2_0_clock_tap_2_out_regs``)::

  u_reorder.g_store\[4\].u_store.response_postings\[18\]$_DFF_P_,VSS,M1,78.5430,170.6400,0.037409
  clkbuf_2_2_0_clock_tap_2_out_regs,VSS,M1,387.9900,197.1000,0.004300

The grid stage keeps the core grid 2 um from every partition. The strip's
rows begin 2.02 um above the southern partitions (y = 168.62 um), so the
M5 straps, which pdngen cuts at 170.62 um, had no room for a via onto the
first rail. The VSS straps began at the next VSS rail (171.157 um in the
database), the VDD straps at 170.887 um, and the same happened at the
strip's northern edge. Both outer rails were VSS and drew their current
along 140 um of M1 and M2 from the channels.

The grid now keeps 1 um from the partitions' edges towards the strip and
2 um from their sides (``-halo {2 1 2 1}``). The grid stage on top-s9f's
floorplan then puts the M2 to M5 stack on both rails: the VSS straps run
from 170.617 to 230.724 um. The drop of a full run with this grid is in
the release record.
