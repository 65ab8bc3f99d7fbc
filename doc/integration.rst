Integration notes
=================

The token search engine is delivered as one hard macro, ``tse_top``, with
eight placements of its own hardened partition ``tse_bank`` inside. It has
one clock, one synchronous reset, two AXI4-Stream interfaces, full scan,
and one supply pair fed from the chip's bumps. These notes give what chip
integration needs to place, connect, time and power it. What is seen at
the ports is specified in the interface document, and the layout in the
floorplan note.

The design is not signed off. The figures here are from runs bank-s8
(partition, ``SIGNOFF PASS``) and top-s8 (top, with the misses listed under
"Known limits"), whose outline has a 120 um strip (574.128 x 457.240 um).
The specification's outline with a 64 um strip (574.128 x 401.240 um) has
not been through a run yet.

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
mean clock arrival at the top's registers. In run top-s8 that mean is
612.4 ps after the clock pin at SS and 448.1 ps at FF (sign-off's
extraction). The chip's clock must therefore reach its own registers on
these interfaces about that much after ``clk`` reaches this macro's pin.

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
     - south, M5, in the west edge channel (x = 2 to 10 um)
     - see "Clock"
   * - reset
     - ``rst_n``
     - south, M5, at the foot of the middle channel
     - 470 ps; hold 0 ps
   * - scan, top chains
     - ``scan_en``, ``scan_in[27:0]`` in; ``scan_out[27:0]`` out
     - west (``scan_en``, ``scan_in``) and east (``scan_out``), M4
     - 470 ps in ``func``, 3 ns in ``shift``
   * - scan, partition chains
     - ``scan_in[251:28]`` in, ``scan_out[251:28]`` out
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
and SRAM of both levels. Its insertion in run top-s8 was:

.. list-table::
   :header-rows: 1

   * - figure (run top-s8 on bank-s8, sign-off's extraction)
     - SS
     - FF
   * - insertion, earliest to latest sink of both levels
     - 533.8 to 670.8 ps
     - 405.3 to 504.3 ps
   * - mean of the top's registers
     - 612.4 ps
     - 448.1 ps
   * - mean over each partition's sinks
     - 585.5 to 596.8 ps
     - 430.2 to 439.0 ps
   * - skew over both levels
     - 137.0 ps
     - 99.0 ps

The figures are from the project's flat clock report
(``runs/excerpts/top-s8_clock_tree.txt``). The SDC's driving cell puts
5.4 ps at SS ahead of the tree's root. The limits are 595 ps of insertion
and 100 ps of skew, and run top-s8 misses both at SS. The SRAM timing
rests on the kit's typical-only SRAM view with a 10% derate, so every
figure that includes SRAM paths is an estimate.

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

Scan
----

The macro has 252 scan chains: 28 in the top's own logic (``scan_in`` and
``scan_out`` bits 27:0) and 28 in each partition (bit 28 + 28b + c is chain
c of bank b). No chain is longer than 300 flops. Runs top-s7 and bank-s7
had 231 to 278 flops a chain and 59,628 flops in all, every one shifted
through in the project's own simulation of the routed netlists. Every flop
is an SDFHx1, which has an inverted output only, so the data inverts at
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
(``build/tse_top/reports/8_final_bumps.csv``), 108 VDD and 88 VSS bumps in
run top-s8. The chip's bump map must give at least these, or the drop
figures below do not hold.

The static drop limit of 2% a rail is shared out between the levels, since
their drops add: 0.4% inside the partition and 1.6% in the top's grid, each
SRAM counted at 3 mW. The partition drops 0.302% in sign-off (run bank-s7,
the same on bank-s8) at 32.19 mW. The top dropped 2.68% on VDD and 2.67% on
VSS in sign-off on run top-s7. The denser M8 and M9 mesh now in the flow
reads 1.20% and 1.22% on a copy of top-s7's database (run top-ir-2) and has
not been through a full run.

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
of run top-s8 on bank-s8 (both netlists, each level's sign-off SPEF on every
copy, setup at SS and hold at FF).

.. include:: generated/budget_top-s8.rst

In run top-s8 the top's side overran several budgets while the flat paths
still met: the requests of the far banks ``u_bank3`` and ``u_bank7`` took
up to 763.4 ps of their 450 ps (flat slack +53.7 and +46.6 ps), the reset
took 479.8 to 719.8 ps at every placement, and the responses of ``u_bank4``
took 568.4 ps of 500 ps. The input registers at the port edge leave that
room. At FF the top's capturing registers ask for the responses up to 45.1
ps after the partition's mean arrival (``u_bank5``), where its SDC promises
0 ps, because the top's registers are clocked later than the partitions'
flops at FF. Flat hold across the pins was still met by 5.5 ps. A partition
signed off alone therefore does not guarantee these paths in this top; flat
timing does. The table leaves out the scan ports, which carry no functional
data. In ``func`` the top's SDC still gives them 470 ps outside, and the
chain ends of the partitions to the top's ``scan_out`` ports are the worst
flat paths across the pins (-162.6 ps out of ``u_bank6``, and -52.2 ps from
``scan_in`` into it, run top-s8).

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

These are the open misses of the top in ``signoff/pending`` and the
README, with their runs. The partition has none.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - setup, ``func``
     - -294.0 ps at SS on 3,025 endpoints (head select into the sequencer's
       decode register, then the window's responses into its entries);
       -83.6 ps at TT
     - top-s8, sign-off
   * - hold
     - -9.7 ps at FF on one endpoint, a scan input in the window; the ECO
       stage met hold at every corner on top-s7's database
     - top-s8, sign-off; top-s7-eco
   * - flat timing over both levels
     - setup -294.7 ps at SS, hold -9.4 ps at FF; across the partition pins
       hold is met (+5.5 ps at least) and setup is -162.6 ps, from a chain
       end of ``u_bank6`` to its ``scan_out`` port
     - top-s8 on bank-s8, own flat timing
   * - clock insertion and skew
     - 670.8 ps (limit 595 ps) and 137.0 ps (limit 100 ps) at SS
     - top-s8 on bank-s8, own flat clock report
   * - clock slew
     - 230.1 ps at TT (limit 60 ps) on 526 of 7,780 top sinks, under the
       window's gated clocks
     - top-s8, sign-off
   * - slew
     - over 320 ps on 203 pins at SS, worst 721 ps
     - top-s8, sign-off
   * - static drop
     - 2.68% on VDD (top share 1.6%); 1.22% with the denser mesh, not yet
       in a full run
     - top-s7; top-ir-2
   * - rtl check
     - synthesis renamed register arrays; the changed synthesis passes on
       its synthesized and placed netlists and is not yet routed
     - top-s5c to top-s7; top-rtl-2 and top-rtl-3
   * - die area
     - 262,514 um2 over the goal of 240,000 um2; the 64 um strip gives
       230,363 um2
     - top-s7 and top-s8
   * - top cells
     - 47,671 at synthesis against the planned 17,000 (the limit allows
       51,000), about 23,000 of them in the reorder window; 68,496 after
       global route
     - top-s8

The result stores, the window of result locations and the 64 um strip of
the specification are meant to remove the window's wiring, which causes the
setup, clock slew and strip misses. Until a run of them is signed off, the
figures above stand.
