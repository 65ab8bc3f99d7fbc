Top: timing ECO on the routed database (run top-s7-eco)
=======================================================

Run top-s7 routed the top with 0 router violations, but sign-off left
hold short at SS, TT and FF and 438 pins over the 320 ps slew limit at
SS. The new stage ``9_eco`` (``flow/top_eco.tcl`` and
``flow/top_eco_route.tcl``, ``make top-eco``) repairs the routed, filled
``8_final.odb`` on sign-off's own parasitics of that database and routes
the touched nets again. Run top-s7-eco is that stage on a copy of
top-s7's ``8_final.odb``, with bank-s7's abstract, at 4 threads.

Cause
-----

The two worst slew pins, ``_71807_/B2`` and ``_69034_/B2`` (824 and
822 ps at SS), are loads of one net, ``_30834_``. It is driven by a
``BUFx2_ASAP7_75t_R`` from synthesis (``_68492_``) and has ten loads, all
in one row of the reorder window at y = 221 um, from x = 249 to 364 um.
The driver sits at x = 279 um, so the two pins are the far end of an
85 um branch. The net is on the worst setup path of the top
(``u_reorder.response_postings[1][125]`` into the window's entries).
Sign-off extracted 59.3 fF of wire on it, and the routed wire is 296 um
long (M3 112 um, M2 60 um, M4 44 um, M5 42 um, M7 24 um, M6 14 um, 206
vias), where the loads need about 115 um. The route runs down to y =
169 um and back, through the congested centre of the strip.

The global route stage did not leave it so on purpose. None of the
eleven cells moved between the tree and the routed database. The guides
in the databases of run s6c show when the detour came:

.. list-table::
   :header-rows: 1

   * - database
     - guides of ``_30834_``
     - lowest guide
   * - ``6_grt_overflow.odb`` (first global route, before the repair)
     - 54, 151 um of long sides
     - y = 220.6 um
   * - ``6_grt.odb`` (after the repair and the incremental route)
     - 206, 423 um of long sides
     - y = 168.7 um

``repair_design`` at the global route stage saw the first route, which
stays in the row, and left the net alone. The repair then added 2,679
hold buffers and 190 setup buffers in the strip, and the closing
``global_route -end_incremental -allow_congestion`` rerouted the net
round the crowded centre. Nothing repairs after that call, so the stage's
own electrical report already showed 756 ps at ``_71807_/B2``, and the
detailed route kept the detour.

The rest of the list has two other causes. 32 pins are the inputs of the
``buffer_scan_channel_*`` buffers and 29 the inputs of the ``output*``
port buffers on the scan chains of the partitions. Both sit on the
channel stretches of those scan wires, which the placement stage marks
do-not-touch. ``net355`` (``scan_in[1]`` of ``u_bank1``), for example,
is driven by a ``BUFx12f`` and runs 178 um straight down the channel, 171
um of it on M3, and reaches 483 ps. No repair may touch these nets.

Hold missed on the scan hops from the window's status registers into the
issue stage, as in run top-s7's record, and on five to twelve
``u_axis_out`` hops at SS and TT.

Fix
---

``flow/top_eco.tcl`` loads SS, TT and FF, reads sign-off's SPEF for each
corner with ``read_spef -corner``, and times the functional SDC with
``scan_en`` left free, as every stage of the top does. Its own figures
before any change equal sign-off's (``9_eco_before_timing.rpt``)::

  ss  setup WNS   -347.1 ps  TNS  -227648.1 ps   2765 endpoints  hold WNS     -9.2 ps     5 endpoints
  tt  setup WNS    -72.6 ps  TNS    -7056.1 ps    152 endpoints  hold WNS     -9.4 ps    12 endpoints
  ff  setup WNS     14.4 ps  TNS        0.0 ps      0 endpoints  hold WNS    -33.5 ps   342 endpoints

The stage then removes the fill, opens an incremental global route and
runs ``repair_design`` (10% slew and capacitance margin) and
``repair_timing -hold`` (5 ps margin, no setup loss). It reads the shift
SDC on top and repairs hold again, then reads the functional SDC back.
Cells that were there before and kept their master are locked while
``detailed_placement`` legalises the rest, so only new and resized cells
move. Every signal net on one of them loses its wires, and the closing
incremental global route gives them guides. A second OpenROAD session
routes them with ``detailed_route``, fills the rows, runs
``global_connect`` and writes ``9_eco.odb``, ``9_eco.def`` and
``9_eco.v``. The detailed router needs some 20 GB on the full top, so it
runs without the three corners of parasitics in memory. ``final.def``,
``final.v``, the GDS and the sign-off configuration follow ``9_eco.odb``,
and ``make top-final`` and ``make signoff`` run the stage.

The repair in run top-s7-eco (``9_eco.log``, ``9_eco_cells.rpt``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 288 slew misses found, 301 buffers in 286 nets, 29 cells resized
   * - ``repair_timing -hold``, functional SDC
     - 558 endpoints, 808 hold buffers, -33.5 to +5.0 ps at FF
   * - ``repair_timing -hold``, shift SDC
     - 1 endpoint (``u_axis_out.write_pointer`` at FF, -1.9 ps), 1 buffer
   * - legalisation
     - 1,139 new or resized cells, largest move 10.6 um
   * - incremental global route
     - 2,244 nets without wires routed, 22 s
   * - detailed route, 4 threads
     - 16,632 violations after the first pass, then 950, 596, 22, 6, 6 and
       0 after the seventh (96 min)

On the parasitics that are left, the repair reads (``9_eco_repaired_timing.rpt``)::

  ss  setup WNS   -264.9 ps  TNS  -214261.4 ps   2644 endpoints  hold WNS     14.6 ps     0 endpoints
  tt  setup WNS    -72.6 ps  TNS    -6585.8 ps    143 endpoints  hold WNS      8.8 ps     0 endpoints
  ff  setup WNS     26.7 ps  TNS        0.0 ps      0 endpoints  hold WNS      5.0 ps     0 endpoints
  pins or nets over a slew or capacitance limit: 90

These figures are optimistic where nets changed. A changed net loses its
SPEF and is timed without wire (``EST-0027``, wire load models, of which
the kit has none), so the setup gain of 82 ps at SS, which comes from the
new buffers on ``_30834_`` and the like, must not be read as a result.
Only sign-off on the routed ECO decides it.

Of the 90 pins still listed, 61 are on the channel stretches above.
Most of the rest, ``_71807_/B2`` (670 ps) among them, are nets whose
driver was resized but which still carry their old, detoured wire in
the SPEF: ``repair_design`` plans from the Steiner estimate of the
net, which for ``_30834_`` is about 115 um, and finds a larger driver
enough. Those nets are routed again, so their slew depends on the new route.

Result
------

Run top-s7-eco was first started as ``make -o build/tse_top/8_final.odb
TOP_ECO_SPEF_DIR=<top-s7's sign-off parasitics> build/tse_top/9_eco.odb``
on the copied data, the SPEF taken read-only from top-s7's sign-off
output. The repair session took 10 minutes. The route session was killed
by the kernel for want of memory at 17.5 GB, 3 minutes into the first
pass, while other runs on the machine held some 30 GB. It was run again
by hand, with make's environment, from the saved ``9_eco_grt.odb``, and
ended with 0 router violations after 96 minutes. Most of that is the
router's first pass over the whole die (about 40 minutes, as long as for
the full route), and the new cells that legalisation put under old wires
gave the 16,632 violations after it.

The ECO database was judged with ``signoff run signoff/tse_top.toml
--only parasitics,slack,electrical,clocks`` into a folder of its own.
The clocks check had not ended 40 minutes in and was stopped, so port
register skew and clock slew were not judged on the ECO database.
Parasitics pass (0 nets without parasitics at each corner). Hold is met
at every corner in both modes, and nothing else got better:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - top-s7 (``8_final.odb``)
     - top-s7-eco (``9_eco.odb``)
   * - hold, func and shift, SS / TT / FF
     - -9.2 / -9.4 / -33.5 ps (342 endpoints at FF)
     - +13.7 / +7.9 / +2.4 ps
   * - setup, func SS
     - -347.1 ps, 2,700 endpoints, 221.7 ns in all
     - -345.8 ps, 2,792 endpoints, 249.9 ns in all
   * - setup, func TT
     - -72.6 ps, 146 endpoints
     - -85.6 ps, 159 endpoints
   * - partition ``scan_out`` to ports, SS
     - -83.7 ps
     - -95.4 ps
   * - slew over 320 ps, SS / TT / FF
     - 438 / 118 / 93 pins, worst 824 ps
     - 332 / 165 / 141 pins, worst 677 ps
   * - worst slew pins
     - ``_71807_/B2`` 824 ps, ``_69034_/B2`` 822 ps
     - the same pins, 677 and 675 ps

The worst FF hold path is now ``scan_in[24]`` into
``u_tokenizer.s1_token_byte[12]``, at +2.4 ps. The worst setup paths are
those of top-s7 (window responses into the entries at SS, head select
into the sequencer's decode register at TT).

The slew list got shorter at SS and longer at TT and FF. The 61 channel
pins are unchanged. ``_30834_`` still misses: ``repair_design`` judged it
on its 115 um estimate and only sized its driver up to ``BUFx4``. The
net lost its wires and was routed again, but along its old guides, which
the incremental global route kept: 296.1 um in ``9_eco.def``, down to
y = 169.1 um as before. At TT the list gained 35 pins on ``B2`` inputs,
most likely nets of the same kind (not traced one by one). The setup
losses at TT (13 ps) and on the partitions' ``scan_out`` paths (12 ps)
are more than the few picoseconds the ECO may cost. They were not traced.
Rerouted nets and hold buffers beside the critical paths are the likely
cause, since no setup path was edited on purpose.

The next step for slew is to buffer each net that still misses on
sign-off's parasitics after ``repair_design``, at the centre of its far
loads (``insert_buffer -load_pins``), instead of trusting the estimate,
and to drop the guides of every net whose wires the ECO destroys, so that
the global router finds them a new path.

Not checked
-----------

* Port register skew (58.1 ps at SS against 47.05 ps on
  ``u_reorder.response_status[1][0]``) and clock slew were not repaired,
  since the stage does not touch the clock tree. Sign-off's clocks check
  on the ECO database was stopped before it ended.
* The channel stretches of the partitions' scan wires stay over the slew
  limit. They need a repeater in each channel or a higher layer, which is
  a change to the placement stage.
* The ECO's own shift-mode setup figures (``9_eco_shift_timing.rpt``) are
  not meaningful: the shift SDC is read on top of the functional one, and
  only its hold figures were used.
* The TT setup and ``scan_out`` losses were not traced to their nets.
* ``make top-eco`` was not run from an empty build folder, so the rule
  that extracts ``8_final.odb`` through ``signoff run --only parasitics
  -D top_stage=8_final`` did not run here, nor did the GDS, DRC, LVS,
  IR drop, equivalence and gate-level simulation on the ECO database.

The ECO stage on the 64 um strip (runs eco-s9f-1 to eco-s9f-3)
---------------------------------------------------------------

The stage ran by hand on run top-s9f's finish database and sign-off's
extraction of it (``--only parasitics``), 4 threads, with the machine
shared with other runs. The repair is the same in all three runs: 77 hold
buffers and one resize, 155 nets routed again. On sign-off's SPEF it took
hold at FF from -7.3 ps (17 endpoints) to +5.1 ps and left setup at SS
where it was (-85.9 ps), since the stage does no setup repair::

  ss  setup WNS    -85.9 ps  TNS   -14271.4 ps    648 endpoints  hold WNS     19.4 ps     0 endpoints
  ff  setup WNS     96.4 ps  TNS        0.0 ps      0 endpoints  hold WNS      5.1 ps     0 endpoints
  pins or nets over a slew or capacitance limit: 77

The 77 pins over the slew limit are the channel stretches that the stage
may not touch (run record "Top: scan stretches in the channels on M7").

The detailed route held every routed net, as on top-s7. Run eco-s9f-1
(the stage as it stood) went 455, 93, 52, 29, 25, 25 violations in its
first six passes and then 6 to 11 shorts on M2 from the sixth pass on,
each later pass several minutes at 25 GB. It was stopped by hand after
the 17th pass. A held net cannot move, and with new cells under held M2
wires the router had no way round.

Run eco-s9f-2 (commit 073c6cc's ECO scripts with a second round for every
net in a violation) routed the named nets again in a second round with the
rest held, and that round started at 1,216 violations. It was stopped;
the nets were not traced.

Run eco-s9f-3 routes again every signal wire on M1 or M2 over a new or
resized cell (133 nets), as the repair stage now lists those cells in
``9_eco_changed_cells.txt``, and stops the router after its first stubborn
tiles pass. It went 1,299, 234, 159, 15, 11, 11 and 1 violations, in
27 min with a peak of 12.6 GB. The one left is a short on M2 between two
signal nets::

  violation type: Short
	srcs: net:_31408_ net:net17338
	bbox = (310.7830, 203.6520) - (310.8110, 203.6700) on Layer M2

Run eco-s9f-4 added a second round for the signal nets of up to 20 pins
named in what the first round left (here the two above), with every other
net held again. Its first pass started at 5,154 violations, so holding
the nets that the first round had just routed went wrong in a way we did
not trace, and the run was stopped. The stage keeps the single round of
eco-s9f-3, and the one short that it may leave is counted by sign-off's
routing and DRC checks.

The ECO route on run release-1.0 (trials eco-rel-plain and eco-rel-cond)
------------------------------------------------------------------------

Run release-1.0's ECO stage held every routed net as fixed special wiring
(eco-s9f-3's scheme) and routed 194 nets beside it in 17 min with no
violation that the router reported. Sign-off's routing check found 173
hits and its rule deck 121 markers in the middle of the strip (x 267 to
406 um): corner spacing on M2 (23) and M3 (90), spacing on M4 (8). A probe
of the ECO database at six markers found each between a net that the ECO
stage routed and a held one, mostly the line end of one against the via
of the other on the next track (for example ``net2835`` and ``_35718_``
on M3 at 328.09, 219.07 um, 7 nm apart at the corners, where the rule
asks 20). The technology LEF carries these rules (``LEF58_CORNERSPACING``,
``LEF58_SPACING ... ENDOFLINE``), and the router keeps them between its
own wires, but not against the held special wiring.

Trial eco-rel-plain (commit 3af47e4's ECO scripts, 4 threads, by hand on
copies of run release-1.0's ``8_final.odb`` and sign-off's extraction)
dropped the holding: the router ran on the whole routed database, the
repaired nets without wires. The repair, at a hold margin of 10 ps, mended
1,315 endpoints with 1,324 hold buffers (21 buffers for slew), so 1,345
cells changed and 2,676 nets lost their wires. The router's passes took
29 min each at 4 threads (peak 15.3 GB); after two passes (2,072 and 381
violations) the third stopped with::

  [ERROR DRT-1231] Pin u_sequencer.decode_positions\[5\]$_DFF_P_/D does not have access point

on a net that kept its wires and lies some 7 um from the nearest changed
cell. So the router does not give access points to pins whose nets are
already routed, and fails when a later pass rips such a net up. The
scheme was dropped after 63 min.

The stage now (commit of this record) keeps the held scheme and changes
nothing where sign-off's timing needs no repair: it counts hold misses at
every corner in both modes and slew or capacitance misses outside the
do-not-touch channel stretches, and runs ``repair_design`` and
``repair_timing -hold`` (5 ps margin) only when there are some. The
global route stage's hold margin went from 8 to 15 ps (commit 3af47e4),
so that fewer misses reach the ECO stage. Where the stage does repair, the
held wiring can still leave spacing markers beside the new wires; that
stays open.

Trial eco-rel-cond ran that stage (commit 30cfae2's ECO scripts, 5
threads, on the same copies). Its counts before any change: 23 hold
misses in the functional mode and 21 in shift mode, 3 slew misses outside
the do-not-touch stretches (``9_eco.log``). It then mended 19 slew misses
with 21 buffers and 79 hold endpoints with 76 buffers, 97 cells in all and
192 nets without wires, and the held route took 20 min (peak 13.1 GB) with
302, 160, 20, 15, 15 and 0 violations. On the parasitics that are left::

  ss  setup WNS    -86.1 ps  TNS    -8515.5 ps    300 endpoints  hold WNS     19.4 ps     0 endpoints
  tt  setup WNS     52.3 ps  TNS        0.0 ps      0 endpoints  hold WNS     10.6 ps     0 endpoints
  ff  setup WNS    100.8 ps  TNS        0.0 ps      0 endpoints  hold WNS      5.0 ps     0 endpoints

No GDS, sign-off or DRC was run on the trial's database.

Trial eco-rel-hybrid tried to keep held wiring away from the new wires:
on the same database as eco-rel-cond, every signal net with a wire in a
2 um tile that the new nets' guides cross (with a ring of one tile) was
routed again instead of held. That freed 30,616 nets and held 35,135,
since the slew repair's long nets cross much of the strip. The router's
first pass left 22,633 violations and its second 6,495, after 53 min at
5 threads beside the full run; the trial was stopped there to leave the
machine to that run, with no GDS or sign-off. A tile ring this wide makes
the ECO route as slow as a full detailed route; a narrower one, or one
over the hold buffers' short nets alone, was not tried.

Setup by threshold swaps and slower clock buffers (trial eco-vt)
-----------------------------------------------------------------

Run release-1.1's top failed sign-off's slack check by 88.5 ps at SS, and
its routing and DRC checks only where the ECO stage had routed 58 nets
beside held wiring. That stage had routed them for 17 pins over the slew
limit (on five nets driven by ``OA21x2`` cells, 340 ps routed against
249 ps on the global route's estimate); it found no hold miss.

The setup paths were read on the routed database with sign-off's SS
extraction (``8_final.odb``, by hand, 4 threads). The worst, from the
strip's reset register to the tokenizer's ``group_valid``, was 87.6 ps
short there and 10.7 ps to spare on the global route's estimate: the
launch clock came 49 ps later (508.1 to 557.5 ps) and the data 90 ps
later. The data path's long wires took the difference, for example
``wire2532`` 66.6 to 89.5 ps and ``wire1955`` 91.9 to 109.5 ps, with
their loads 25 to 40% above the estimate. Over all 70,317 nets the
routed wire capacitance is 2% above the global route's, but 15% above it
on nets of more than 20 fF, which the strip's long paths are made of.

A cell and its SLVT twin have the same outline and pins in the kit's LEFs
(only the implant layers differ), so a swap on the routed database needs
no new wire. The ECO stage (this commit) now starts with two steps that
keep every wire, before its incremental global route opens:

1. Threshold swaps: every LVT and RVT cell, flops included, on a path
   within 10 ps of failing at SS goes to its SLVT twin, in rounds until
   none is left; a swap on a path that then misses hold at any corner in
   either mode is undone.
2. Slower clock buffers: for each endpoint still within 5 ps of failing,
   the clock buffers of its own branch, from its leaf up to its tap, are
   tried in turn one threshold slower (SLVT to LVT, LVT to RVT). One
   stays if setup at SS gets no worse and the sum of what paths lack to
   the 5 ps margin gets smaller, and hold at no corner gets worse than
   before and below 3 ps; one whose flops then miss hold in shift mode
   goes back.

Then a driver over the slew limit gets its SLVT twin, and only what is
left goes to the old repairs. The trial ran the stage by hand on copies of
run release-1.1's ``8_final.odb`` and sign-off's extraction (6 threads,
``9_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - cells
   * - before
     - -87.6 ps (331 endpoints)
     - +2.6 ps
     -
   * - threshold swaps, round 1
     - -13.7 ps
     -
     - 2,770
   * - threshold swaps, round 2
     - -8.9 ps
     - +1.1 ps
     - 2,803 in all, none undone
   * - slower clock buffers
     - +4.0 ps (0 endpoints)
     - +2.5 ps
     - 6 buffers kept, 11 tried and undone
   * - slew drivers
     - +4.0 ps
     - +2.5 ps
     - 5 drivers; 17 slew pins to 0

TT setup rose from +112.3 to +129.4 ps and TT hold fell from +12.6 to
+7.9 ps. No cell was added or resized and no net lost its wires, so the
ECO route has nothing to route.

A first try made the swaps after the incremental global route had opened;
6,476 nets then reached the ECO route without wires (the nets of the
swapped cells). The swaps now come before it, and the stage stops with an
error if the swaps leave any net without wires that had them.

Slowing a leaf alone did not serve the head row selects of store 0: a
short path between two flops of that leaf (``response_entry[0]`` to
``head_row_select[13]``, +1.1 ps hold at FF) then missed hold. The buffer
two levels up (``clkbuf_2_3__f_clock_tap_0_out_regs``) delays both ends
alike and gave 2.4 ps.

Sign-off read the trial's database (``signoff run signoff/tse_top.toml -D
top_build=<trial folder> --only parasitics,slack,electrical``, from a
checkout of commit 30cfae2, whose pending list still had rows for the
slack and electrical checks): parasitics pass, setup +4.0 ps at SS
(``setup_slack_ns=0.003991``) and hold +2.5 ps
(``hold_slack_ns=0.002475``) with no item failing, and no pin over a
limit. Both checks failed only on those two pending rows, which sign-off
asks to remove when nothing fails under them.

The guard against lost wires was seen to fail once: a copy of the stage
that destroys the wire of one routed net (``_33623_``) after the swaps
stopped with ``threshold swaps left 1 more nets without wires``.

The trial's database was streamed to GDS (``scripts/stream_gds.py`` as
the flow calls it) and judged by ``--only routing,drc,lvs`` from the same
checkout: LVS passes (7 of 7), and routing and DRC fail only on their
pending rows, with no rule hit and no marker in the 476 windows that the
deck drew. The routing and DRC hits of releases 1.0 and 1.1 came from
the ECO route beside held wiring, which this stage no longer needs.
