Integration notes
=================

The token search engine is delivered as one hard macro, ``tse_top``, with
eight placements of its own hardened partition ``tse_bank`` inside. It has
one clock, one synchronous reset, two AXI4-Stream interfaces, full scan,
and one supply pair fed from the chip's bumps. These notes give what chip
integration needs to place, connect, time and power it. What is seen at
the ports is specified in the interface document, and the layout in the
floorplan note.

Run s13 lays out the RTL after the repairs to release 1.2 (commit
6867f86 for the layout, run record "Run s13: the dictionary, SRAM read and status repairs laid out"): the dictionary holds three
postings a way and moves tokens of two ways, a status reply keeps the
counters of its command, and the configuration unit drops a needle whose
key is not a token of its length byte. The partition's pins and outline
are those of release 1.2; its timing views and the top's netlist are new.
The partition is signed off in it (``SIGNOFF PASS tse_bank``); the top is
not. Run s17 lays out the top's closure change (RTL f15d325) on run s13's
partition and is signed off at e05a485 (``SIGNOFF PASS tse_top``, setup
+4.1 ps at SS, hold +3.3 ps at FF; run record "Runs s16 and s17: the strip
reset's fan-out built again by location"). Its hand-off views were not
made, and the tables below remain those of release 1.2.

Release 1.2 is commit 1e30801 (tag ``v1.2``), from run release-1.2, one
``make signoff THREADS=8`` of both levels from a clean checkout that did
not move (run record "Release 1.2"). Both levels are signed off in
it (``SIGNOFF PASS tse_bank``, ``SIGNOFF PASS tse_top``): the top's setup
at SS is +4.0 ps and its hold at FF +2.5 ps after the ECO stage's
threshold swaps and slower clock buffers, and its routing and DRC are
clean. Its routed database equals release 1.1's up to the ECO stage,
which changed only thresholds. Its port budget and latency tables are
the release 1.2 tables in the section "The partition abstract" below and
in the floorplan note's section "Latency paths". ``signoff/pending`` is empty.

Release 1.1 is commit 30cfae2 (tag ``v1.1``), from run release-1.1, one
``make signoff THREADS=8`` of both levels (run record "Release 1.1").
The partition is signed off in it again; the top is not, with setup at SS
missed by 88.5 ps on the strip reset register's fan-out and sign-off's
routing and DRC checks failing beside the ECO stage's held wiring. Hold,
slew, the skew and insertion over both levels (79.7 ps and 560.0 ps at SS)
and the static drop pass in it. Its port budget and latency tables are
the release 1.1 tables in the section "The partition abstract" below and
in the floorplan note's section "Latency paths"; the text and the known limits
below are those of release 1.0 unless they name release 1.1 or 1.2.

Release 1.0 is commit d40e710 (tag ``v1.0``), from run release-1.0, one
``make signoff THREADS=8`` of both levels (run record "Release 1.0").
The partition is signed off in it (``SIGNOFF PASS``); the top is not, with
the misses listed under "Known limits". Much of the text below gives the
figures of run top-s9f, the earlier routed top on the same floorplan
without the ECO stage, where the release run has no separate figure.

Hand-off views
--------------

``make handoff`` copies the signed-off views into ``build/handoff/``,
checks them and writes ``MANIFEST.txt`` there with each file's size,
SHA-256 and the commands that made it. It reads the final databases of
both levels and sign-off's extraction of them, and rebuilds nothing: a
missing input stops it with the name of the make target that writes it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tse_top.gds``
     - the top with the eight partitions' own layout merged in (SRAMs are
       black boxes, as the kit has no layout for them)
   * - ``tse_top.v``, ``tse_top_{ss,tt,ff}.spef``
     - the top's final netlist, with the partitions as instances of
       ``tse_bank``, and its parasitics per corner
   * - ``tse_top.func.sdc``, ``tse_top.shift.sdc``
     - the top's constraints by mode
   * - ``tse_bank.lef``
     - the partition abstract
   * - ``tse_bank_{ss,tt,ff}.lib``
     - the partition's timing views, one corner each
   * - ``tse_bank.v``, ``tse_bank_{ss,tt,ff}.spef``
     - the partition's final netlist and its parasitics per corner
   * - ``tse_bank.func.sdc``, ``tse_bank.shift.sdc``
     - the partition's constraints by mode, with its port budgets

Three checks run on the way. The top GDS is read back and must hold
exactly eight instances of ``tse_bank``, each at the box and orientation
that the top's final DEF gives its placement, with the partition's own
cells in them. Each Liberty view must carry its own corner's operating
conditions. Each level's netlist must be the one that sign-off exported
and extracted, less the cells that connect nothing (fill, decap and taps).
``make handoff-selftest`` shows each check failing on a bad input (one
south partition turned to R0, the partition's netlist against the top's
extraction, and the FF view handed over as the SS one).
The kit's extraction has one rule set, so the three SPEF files of a level
are identical.

Ports
-----

Every port budget below is the time outside the macro, counted from the
mean clock arrival at the top's registers. In run top-s9f sign-off puts
that mean 507.7 ps after the clock pin at SS, 409.4 ps at TT and 358.6 ps
at FF. The chip's clock must therefore reach its own registers on these
interfaces about that much after ``clk`` reaches this macro's pin.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - budget outside, ``func``
   * - log stream in
     - ``s_axis_tdata[127:0]``, ``s_axis_tkeep[15:0]``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tvalid`` in; ``s_axis_tready`` out
     - west, M4, at the strip's height
     - 375 ps (the decompressor abuts); hold 0 ps
   * - match records out
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid`` out; ``m_axis_tready`` in
     - east, M4, at the strip's height
     - 470 ps (the writer sits across the die); hold 0 ps
   * - clock
     - ``clk``
     - south, M5, in the west edge channel (x = 6.012 um)
     - see "Clock"
   * - reset
     - ``rst_n``
     - south, M5, at the foot of the middle channel (x = 287.052 um)
     - 470 ps; hold 0 ps
   * - scan, top chains
     - ``scan_en``, ``scan_in[39:0]`` in; ``scan_out[39:0]`` out
     - west (``scan_en``, ``scan_in``) and east (``scan_out``), M4
     - 470 ps in ``func``, 3 ns in ``shift``
   * - scan, partition chains
     - ``scan_in[263:40]`` in, ``scan_out[263:40]`` out
     - north and south, M7, in the channels beside each partition
     - 470 ps in ``func``, 3 ns in ``shift``
   * - supply
     - ``VDD``, ``VSS``
     - M9 straps, top face
     - see "Supplies and bumps"

The SDCs drive every input with a BUFx4 of the kit and load the outputs
with 4 fF (``s_axis_tready``, and every output in ``shift``) or 8 fF
(``m_axis_*`` and ``scan_out`` in ``func``).

Clock
-----

``clk`` is the only clock: 941 ps (1.0625 GHz) in ``func`` and 10 ns in
``shift``. There are no generated clocks and no asynchronous domains. The
macro's own tree runs from the pin at the south-west corner to every flop
and SRAM of both levels. Its insertion in run top-s9f was:

.. list-table::
   :header-rows: 1

   * - figure (run top-s9f on bank-s8, sign-off's extraction)
     - SS
     - FF
   * - insertion, earliest to latest sink of both levels
     - 447.4 to 545.8 ps
     - 325.9 to 399.4 ps
   * - mean of the top's registers
     - 516.7 ps
     - 364.4 ps
   * - mean over each partition's sinks
     - 499.2 to 511.9 ps
     - 350.8 to 362.7 ps
   * - skew over both levels
     - 98.3 ps
     - 73.5 ps

The figures are from the project's flat clock report
(``scripts/clock_tree_report.tcl``), which counts the 5.5 ps at SS that
the SDC's driving cell puts ahead of the tree's root. The limits are 595
ps of insertion and 100 ps of skew, and run top-s9f meets both (run
top-s8, with the old window, read 670.8 ps and 137.0 ps at SS). Sign-off's
clocks check gives a clock slew of 50.9 ps at TT, within the limit of 60
ps. The SRAM timing rests on the kit's typical-only SRAM view with a 10%
derate, so every figure that includes SRAM paths is an estimate.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered at
the pin, passes one pipeline register in the strip, and is registered
again at each partition's port edge. It must be held low for at least 16
cycles. From the first rising edge that samples it low, ``s_axis_tready``
and ``m_axis_tvalid`` are low. After it rises, every bank clears its five
SRAMs, one row a cycle, for 256 cycles and more, and ``s_axis_tready``
rises only when every bank has finished. A beat offered before then is not
taken. A reset is also needed after a scan shift before functional use.

The top testbench covers the three cases that the specification's reset
rules name. Every test starts from a random register state (Verilator's
random reset), holds ``rst_n`` low for exactly 16 cycles and offers its
first beat in the first cycle after the reset ends. The ``reset`` test
adds twenty resets of 16 cycles in mid-traffic, some with a beat held at the
input or a word still to come at the output.

Scan
----

The macro has 264 scan chains: 40 in the top's own logic (``scan_in`` and
``scan_out`` bits 39:0) and 28 in each partition (bit 40 + 28b + c is chain
c of bank b). Each partition chain ends on a flop of the top in the strip,
so it is one flop longer at the macro's ports than inside the partition.
No chain is longer than 300 flops. Runs top-s9f and bank-s8 have 232 to
289 flops a chain and 63,601 flops in all, every one shifted through in
the project's own simulation of the routed netlists. Every flop is an
SDFHx1, which has an inverted output only, so the data inverts at
each stage of a chain. ``scan_en`` is high for the whole shift and forces
every clock gate on. Shift runs at 100 MHz with 3 ns outside each port.

Supplies and bumps
------------------

There is one supply pair, ``VDD`` and ``VSS``, for the logic and the SRAMs.
The views cover the kit's corners SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C). The top's supply pins are its M9 straps, which carry
power only, as does M8.

The macro assumes bumps on a 50 um pitch for each rail, each a 16 um pad
centred on an M9 strap of its net: VDD columns from x = 10.28 um and rows
from y = 25 um, VSS columns from x = 32.08 um and rows from y = 50 um, in
the macro's frame. The finish stage writes the bump list
(``build/tse_top/reports/8_final_bumps.csv``), 96 VDD and 77 VSS bumps in
run top-s9f. The chip's bump map must give at least these, or the drop
figures below do not hold.

The static drop limit of 2% a rail is shared out between the levels, since
their drops add: 0.4% inside the partition and 1.6% in the top's grid, each
SRAM counted at 3 mW. The partition drops 0.302% in sign-off (run bank-s7,
the same on bank-s8) at 32.19 mW. In sign-off on run top-s9f the top drops
0.68% on VDD and 5.34% on VSS. The VSS drop lies on the strip's two outer
rails, which no M5 strap reached, and the current flow's grid (commit
225403c) puts straps on them. The top's drop with that grid is not
measured yet.

The partition abstract
----------------------

The partition is one LEF (``tse_bank.lef``) and one Liberty view per
corner. The LEF is 130.032 x 163.620 um, ``CLASS BLOCK`` with ``SYMMETRY
X``, and is written from the partition's ECO database with its used layers
bloated into obstructions. Its signal pins are on M5 along the south edge
in its own frame, its clock pin at the centre of that edge, and its supply
pins are its M6 straps.

To use it:

* place it R0 or MX (DEF ``N`` or ``FS``), never rotated, so that its pin
  edge faces the logic that drives it;
* route the parent's signals over it on M7 and above only, since it uses
  M1 to M6;
* land the parent's M7 straps on its M6 supply pins;
* time it with the view of the corner being analysed, and for sign-off
  time the parent flat with the partition's netlist and its SPEF on every
  instance, as ``scripts/flat_timing.tcl`` does.

The Liberty views are written by ``write_timing_model`` from the ECO
database with the partition's own extraction, in one session for each
corner with only that corner's libraries loaded. Loading several corners in
one session would give the fast view the slow delays. The views are taken
from the functional SDC without its driving cells, with ``scan_en`` left
free so that the shift arcs are kept, and with zero source latency on the
clock. Their SRAM paths rest on the typical-only SRAM view and are
estimates.

The partition's port budgets are in its functional SDC, counted from its
own mean clock arrival:

.. list-table::
   :header-rows: 1

   * - ports
     - setup budget outside
     - hold budget outside
   * - inputs (``req_*``, ``rst_n``, ``scan_*``)
     - 450 ps
     - at least 30 ps after the mean arrival
   * - outputs (``rsp_*``, ``credit_return``, ``bank_ready``, ``scan_out``)
     - 500 ps
     - 0 ps

Every input is registered at the port edge and every output comes from a
register there, so the budgets leave most of the cycle to the top's
wiring. The minimum input delay of 30 ps is the earliest a top register can
change a request at FF (24 ps clock to output of an LVT DFFHQN plus a
BUFx4 repeater into the shortest wire, 41 ps after the early derate), less
about 10 ps so that the top's registers may be clocked that much ahead of
the partition's mean.

The table below holds each placement to these budgets on the routed flat
design. It is generated by ``scripts/budget_table.py`` from the flat timing
of run release-1.0 (both netlists, each level's sign-off SPEF on every
copy, setup at SS and hold at FF). The release run has 24 groups over
budget, worst by 281.3 ps; the figures in the text below are run
top-s9f's (22 over budget, worst by 299.0 ps).

.. include:: generated/budget_release-1.0.rst

The same table from run release-1.1:

.. include:: generated/budget_release-1.1.rst

The same table from run release-1.2, the signed-off release (``make
budget-table TABLE_RUN=release-1.2``):

.. include:: generated/budget_release-1.2.rst

The same table from run top-s17, the signed-off layout of the top on run
s13's partition (``make budget-table TABLE_RUN=top-s17`` on its sign-off
outputs). It has 13 groups over budget, worst by 130.6 ps:

.. include:: generated/budget_top-s17.rst

In run top-s9f the top's side overran several budgets while every flat
path across the pins still met. The requests of the far banks ``u_bank3``
and ``u_bank7`` took up to 614.6 ps of their 450 ps (flat slack +175.9 and
+181.8 ps), and those of ``u_bank2`` and ``u_bank6`` about 500 ps. The reset
took 601.5 to 749.0 ps at every placement (flat slack +89.2 ps at least).
The input registers at the port edge leave that room. Every response met
its 500 ps, since each goes only to the store in front of its bank. At FF
the top's capturing registers ask for the responses up to 49.7 ps after
the partition's mean arrival (``u_bank6``), where its SDC promises 0 ps,
and the requests of ``u_bank1`` arrive 1.1 ps earlier than the 30 ps that
the SDC asks for. Flat hold on these pins was still met by 3.3 ps (the
responses of ``u_bank2``). A partition signed off alone therefore does not
guarantee these paths in this top; flat timing does.

The table leaves out the scan ports, which carry no functional data. In
``func`` the top's SDC still gives them 470 ps outside, and the paths from
``scan_in`` into the partitions' chains are the worst flat setup paths
across the pins (-25.5 to -48.8 ps at SS, worst from ``scan_in[132]`` into
``u_bank3``). At FF the chain ends of ``u_bank1`` and ``u_bank5`` miss hold
into the top's end flops by 8.3 and 5.9 ps (run top-s9f).

Timing exceptions
-----------------

The hand-off SDCs hold no false path and no multicycle path. They hold
these constraints that remove or change timing, each for the reason given:

.. list-table::
   :header-rows: 1

   * - constraint
     - where
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - ``func``, both levels
     - scan enable is held low in functional use, so the scan paths are
       timed in ``shift`` instead
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - ``shift``, both levels
     - scan enable is held high for the whole shift, which also forces
       every clock gate on
   * - 10% early and late derate on ``fakeram_256x128``
     - the partition's SDCs, and the project's flat timing
     - the kit has a typical view of the SRAM only, which is used at every
       corner

The implementation flow reads the functional SDC with ``scan_en`` free and
a setup false path from ``scan_en``, so that hold repair also sees the
shift paths. This is the flow's own reading and is not in the hand-off
SDCs, where ``scan_en`` is constant in both modes.

The port budgets of both levels are written against the sign-off command's
``at_mean_arrival``, which the SDCs source from its installation
(``/opt/signoff/sdc.tcl``). It names the register whose clock arrival is
nearest the mean at every corner as the delays' reference pin. A chip
timing run without that file must replace ``{*}$outside`` with ``-clock
clk`` and a reference pin or a clock latency of its own, using the means
above. The clock is propagated only when the Tcl variable
``clock_tree_built`` is set to 1 before the SDC is read (the partition's
SDC sets it propagated, and ``at_mean_arrival`` does so for the top), so a
timing run of the routed views must set it.

Known limits
------------

In release 1.2 both levels pass sign-off and nothing is pending; the
smallest margins are the top's setup at SS (+4.0 ps, reached only by the
ECO stage's threshold swaps) and its hold at FF (+2.5 ps). The table
below keeps the open misses of release 1.0 (run release-1.0, commit
d40e710), which release 1.2 closed.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, ``func``
     - -86.1 ps at SS on 305 of 27,829 endpoints, the worst 142 on the head
       register's postings from the stores' head set, then the strip reset
       register's fan-out; TT passes (+51.3 ps). Commit 5b31c18, after the
       release, gives -2.7 ps at global route (trial hsel-grt)
   * - hold
     - met at every corner after the ECO stage, +4.1 ps at FF
   * - flat timing over both levels
     - setup -87.0 ps at SS and hold -0.3 ps at FF on one endpoint in
       ``func``; ``shift`` passes (+3.9 ps hold at FF)
   * - clock skew over both levels
     - 103.9 ps at SS against 100 ps, flat on sign-off's extraction;
       insertion 552.5 ps
   * - slew
     - one pin over 320 ps, 472.6 ps at SS, a scan stretch down the die's
       west edge; the inner channels' stretches run on M7 and pass
   * - routing and DRC
     - 173 routing rule hits and 131 DRC markers in the middle of the strip
       beside the ECO stage's held wiring, and 10 on the clock trunk's
       double width on M6 and M7
   * - top cells
     - 43,526 at synthesis against the planned 17,000 (the limit allows
       51,000); 65,478 placed

The static drop (1.19% on VDD, 1.20% on VSS), clock slew, port register
skew, LVS, power and the die area (230,363 um2 against the goal of
240,000 um2) pass in release-1.0.

