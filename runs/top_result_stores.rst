Top: result stores beside the banks (runs top-s9a to top-s9c)
=============================================================

The top's setup misses of runs top-s7 and top-s8 came from the reorder
window. Its 2,304 entry flops each chose among all eight banks' response
registers, so every response bit was a net of 64 sinks across the strip,
and the head select, the 16-way head multiplexer and the sequencer's decode
shared one cycle (run record "Where the top's setup misses come from").
The window's wiring had also held the strip at 120 um. The design now
stores each result beside the bank that answered it and keeps only each
lane's bank and entry in the window (specification, "Result stores,
reorder window and sequencer"). This record follows the change from
synthesis to the first routed run.

All runs are ``make`` targets of the top on the partition views of run
bank-s8, at 8 threads, in the working tree of the commits named.

Synthesis
---------

Cells by unit from the synthesis report that keeps the hierarchy
(``scripts/synth_units.py build/tse_top/reports/synth_stat.txt``), and the
flat netlist's cells and flops:

.. list-table::
   :header-rows: 1

   * - unit
     - top-s8
     - top-s9a
     - top-s9b
   * - ``u_reorder`` result stores
     - 0
     - 14,691
     - 15,435
   * - ``u_reorder`` window, prefetch and head
     - 23,825
     - 2,829
     - 3,136
   * - ``u_tokenizer``
     - 10,433
     - 10,486
     - 10,474
   * - ``u_sequencer``
     - 6,901
     - 6,959
     - 6,922
   * - ``u_issue``
     - 2,774
     - 3,866
     - 3,896
   * - ``u_hash``, ``u_config``, ``u_axis_in``, ``u_axis_out``, glue
     - 5,290
     - 5,313
     - 5,299
   * - total with the hierarchy kept
     - 49,223
     - 44,144
     - 45,162
   * - flat netlist
     - 47,671
     - 42,513
     - 43,165
   * - flops
     - 7,780
     - 11,278
     - 11,441

The window and its response side went from 23,825 cells to 18,571,
although the stores hold twice the window's flops, since no entry selects
among banks any more. The top is still 2.5 times the plan's estimate of
17,000, mainly in the tokenizer and the sequencer, which this change does
not touch. The top's flops no longer fit 28 chains of 300, so the top has
40 chains (commit fc1b356).

Placement and the tree
----------------------

The strip is 64 um, so the top is 574.128 x 401.240 um (230,363 um2,
1.43:1). The stores' entry flops and response flops (4,896) are held in
one column per posting bit beside each bank's response pins through
global placement, and then legalised with the rest.

.. list-table::
   :header-rows: 1

   * - run
     - commit and change
     - after placement, SS
     - failing endpoints
   * - top-s9a, density 0.20
     - cbb4309 with 0.20
     - -1,312.0 ps: 6,829 cells in the margin rows north and south of the
       partitions
     - 2,731
   * - top-s9a
     - cbb4309, density 0.30
     - -78.0 ps, from a store's row select through the head load to
       another store's lane select
     - 330
   * - top-s9b
     - 397323b: load enables, room flags, two prefetch sets
     - -188.1 ps; global placement diverged at 15% overflow and reverted
     - 1,946
   * - d035 (trial, 4 threads)
     - 397323b, density 0.35
     - -223.9 ps, issue's need count and room mux into the credit
       counters
     - 1,914
   * - phi (trial, 3 threads)
     - ef7cc2b with a step bound of 1.03: registered entries and room
       flags, local head set
     - -31.1 ps
     - 773

After run top-s9a's tree (``reports/5_cts_*``), the worst paths were clock
gate enables, whose gates sit high in the tree and see the clock about
200 ps before their flops: the head register's gate at -240.8 ps, the
tokenizer's carry gate and the issue stage's lane gates, both on the issue
rule, at -191.4 and -150.3 ps. The head load into a far store's lane
selects was -150.6 ps, 99 ps of it skew between store 0 (640.8 ps) and
store 4 (541.9 ps). The tree met skew over both levels (48.1 ps at SS)
but not insertion (607.3 ps at SS, limit 595 ps).

The fixes, each in the RTL and the specification:

- prefetch and head registers on load enables (commit 5a06a62);
- two prefetch sets filled in turn only while empty, so that no store
  register waits for the head load (commit 00855d6); the stores read the
  postings of the head set only (commit 397323b), which saved the 6,000
  cells of a second read port;
- issue reads registered room flags chosen by at-least counts, and
  registered next entries plus 0 to 3 for the lanes' ranks, so that the
  issue rule and the tags carry no adder; each store keeps its own copy of
  the head set (commit ef7cc2b);
- global placement with a step bound of 1.03 (commit 0a1a6a7), since the
  default diverged at densities 0.25 to 0.35 with the stores held.

The phi trial's failing endpoints at SS after placement, by start and end
(own histogram of the placed database):

::

     56    -21.0 u_reorder.g_store[].u_store.head_set -> u_reorder.head_postings[]
     39    -13.9 u_tokenizer.skid_valid -> u_tokenizer.carry_data[]
     23    -24.7 u_hash.token_bank[] -> u_issue.credit_count[][]
     22    -12.4 u_tokenizer.skid_valid -> u_tokenizer.token_key[]
     12    -21.7 u_hash.token_bank[] -> u_issue.store_next_plus[][]
      5    -51.9 u_bank1/scan_out[] -> scan_out[]
      4    -67.5 u_bank3/scan_out[] -> scan_out[]

Run top-s9e to global route
---------------------------

Run top-s9e is ``make top-grt THREADS=8`` at commit 0a1a6a7 in the
working tree, without the clock trunk's double width (review row R6) and
the chain end flops of finding C5, which landed beside it. Its placement
equals the phi trial's.

.. list-table::
   :header-rows: 1

   * - figure
     - top-s8
     - top-s9e
   * - after placement, SS
     - (win-0 trial: -122.0 ps)
     - -31.1 ps, 773 endpoints
   * - after the tree, SS / FF hold
     - -207.8 ps / +8.0 ps
     - -157.4 ps / +7.9 ps, 6,880 hold cells
   * - insertion, both levels at SS (tree stage)
     - 570.6 to 659.7 ps at finish
     - 566.9 to 606.5 ps, skew 39.6 ps
   * - global route overflow
     - 14
     - 0
   * - global route, SS before repair
     - -391.3 ps
     - -203.4 ps
   * - global route, SS after repair / FF hold
     - -274.4 ps / +7.5 ps
     - -82.6 ps (TNS -13.5 ns) / +8.0 ps
   * - cells after global route
     - 68,496
     - 66,144 (12,003 repeaters, 7,751 hold cells, 1,986 clock buffers)

.. image:: ../doc/images/tse_top_congestion_s9e.png
   :width: 600

The congestion map of run top-s9e's global route. The strip is busy along
its whole length, with the worst at the stores of banks 2 and 6, but the
router's congestion iterations leave no overflow.

The worst internal paths after the repair, on the global route's
estimate with propagated clocks (own histogram of ``6_grt.odb``):

::

    137    -82.7 u_reorder.g_store[].u_store.head_set -> u_reorder.head_postings[]
    142    -42.1 u_axis_out.count[] -> u_axis_in.skid_fields[]
     66    -37.1 u_tokenizer.skid_valid -> u_tokenizer.carry_data[]
     62    -32.8 u_tokenizer.skid_valid -> u_tokenizer.token_key[]
     17    -12.9 u_hash.token_bank[] -> u_reorder.g_slot[].data_q[]

The worst path starts at store 0's head set, clocked at 643.4 ps, and ends
at the head register, clocked at 552.0 ps: 91 ps of the 82.7 ps is clock
skew between the west end of the strip and its middle, which the trunk of
review row R6 takes down (next section). The rest is the head set's fan
out to the store's read selects (250 ps of buffers) and the way to the
middle (240 ps).

Run top-s9f
-----------

Run top-s9f is ``make build/tse_top/8_final.odb THREADS=8`` on a clean clone
of commit edb7360, with ``TOP_BANK_VIEWS``, ``TOP_BANK_CLOCK_REPORT`` and
``TOP_BANK_GDS`` pointing at copied views of run bank-s8. Against top-s9e
it adds the clock trunk at double width on M6 and M7 (review row R6,
commit e4a1542) and the top flops that end the partitions' scan chains
(finding C5, commit 71bc12c).

.. list-table::
   :header-rows: 1

   * - figure
     - top-s9e
     - top-s9f
   * - after placement, SS / FF hold
     - -31.1 ps
     - -31.2 ps / -195.2 ps before the tree's hold repair
   * - insertion, both levels at SS after the tree
     - 566.9 to 606.5 ps
     - 508.0 to 547.6 ps
   * - skew, both levels at SS / FF after the tree
     - 39.6 ps / 49.2 ps
     - 39.6 ps / 33.5 ps
   * - after the tree, SS / FF hold
     - -157.4 ps / +7.9 ps
     - -133.5 ps / +7.9 ps
   * - global route overflow
     - 0
     - 0
   * - global route, SS before repair
     - -203.4 ps
     - -179.8 ps
   * - global route, SS after repair / FF hold
     - -82.6 ps / +8.0 ps
     - -52.8 ps / +8.0 ps
   * - cells after global route
     - 66,144
     - 65,220 (11,939 repeaters, 6,651 hold cells, 2,008 clock buffers)
   * - global route stage
     - 31 min
     - 15 min

The trunk takes about 60 ps off every register's insertion, so the stores
at the ends of the strip no longer clock 90 ps after the head register.
Every failing endpoint at global route is a bit of the head register's
postings (-52.8 to -40 ps): the head set's fan-out to a store's read
selects, and the way from the stores of banks 0, 3, 4 and 7 to the middle.

Sign-off's rtl and equiv checks pass on top-s9f's global route database
(``signoff run signoff/tse_top.toml --only rtl,equiv -D top_stage=6_grt``),
with the chain end flops, and so do size, structure, crossings,
placement and macros. Its grid check fails there only because the supplies
of late cells are connected in the finish stage.

Run top-s9f routed
------------------

The detailed route ended with no violation after 69 minutes (31,745
violations after the first pass, 4,909 after the second), and the finish
stage took 3.5 minutes. From the finish stage's reports, on the flow's own
extraction (``reports/8_final_*``):

.. list-table::
   :header-rows: 1

   * - figure
     - top-s8
     - top-s9f
   * - setup at SS
     - -294.0 ps
     - -85.9 ps, TNS -14.3 ns, 648 endpoints (the worst 143 on the head
       register's postings)
   * - hold at FF
     - -9.7 ps
     - -7.3 ps
   * - insertion over both levels, SS
     - 570.6 to 659.7 ps
     - 488.9 to 537.3 ps
   * - skew over both levels, SS / FF
     - 89.1 ps / 83.2 ps
     - 48.4 ps / 54.4 ps
   * - slew over 320 ps
     - 209 pins, worst 721 ps
     - 81 pins, worst 489 ps; 44 on the scan channel buffers' inputs and
       33 on scan output port buffers
   * - cells (without fill)
     - 68,496
     - 65,220

.. image:: ../doc/images/tse_top_routed.png
   :width: 600

The routed top of run top-s9f, without the supply grid.

The worst path, from the finish stage's report:

::

  u_reorder.g_store[7].u_store.head_set/CLK      clock 561.9 ps
    head set's fan-out to the read selects     651.6 -> 976.0
    sub-bank read (OA222, OAI21)               976.0 -> 1069.9
    way to the middle (five wire buffers)     1069.9 -> 1250.0
    lane pick and the OR over the stores      1250.0 -> 1501.7
  u_reorder.head_postings[109]/D                 clock 466.8 ps
  slack -85.9 ps (CRPR +54.7 ps)

All 648 failing endpoints of the routed database on the flow's extraction,
by start and end (own histogram with the finish stage's SPEF):

::

    143    -85.9 u_reorder.g_store[].u_store.head_set -> u_reorder.head_postings[]
    118    -21.9 u_sequencer.word_pending[] -> u_axis_in.skid_fields[]
    115    -32.3 u_tokenizer.skid_valid -> u_tokenizer.token_key[]
     70    -40.0 u_tokenizer.skid_valid -> u_tokenizer.carry_data[]
     35    -10.6 u_sequencer.word_pending[] -> u_axis_in.beat_data[]
     34    -29.8 reset_n -> u_sequencer.vector[]
     23    -30.7 reset_n -> u_sequencer.number[]
     14    -21.7 u_reorder.head_select[] -> u_reorder.g_store[].u_store.row_select[][]
      3    -33.2 u_reorder.head_ends_before[] -> u_sequencer.decode_offset[][]
      1    -55.2 reset_n -> u_sequencer.word_pending[]

The head register is clocked 95 ps before store 7's head set. Useful skew
on the head register's clock, a head set copy for each sub-bank to cut the
fan-out, or both, are the next steps, with the clock gate enables of the
tree stage. The slew misses sit on the scan wires that run down the
channels from the chain end flops and on the scan output port buffers,
which repair leaves alone since the channel stretches are kept from it.

Run top-s9f in sign-off and the own checks
------------------------------------------

``signoff run signoff/tse_top.toml --only parasitics,slack,clocks,electrical
-D top_stage=8_final`` with its own output folder, on the finished
database (no ECO stage), and the own checks with the command lines of
``make checks`` on that output and run bank-s8's sign-off output:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - parasitics
     - passes (18 minutes)
   * - slack
     - open, 27 of 30 items: setup -85.9 ps at SS in func mode (649 of
       27,829 endpoints), hold -7.3 ps at FF in both modes (16 endpoints,
       scan inputs between stores); TT setup and scan_out pass
   * - clocks
     - passes all 11 items (clock slew, port register skew and the rest;
       230.1 ps of clock slew at TT on run top-s8), 34 minutes
   * - electrical
     - open, 7 of 13 items: slew on 80 pins at SS (75 at TT, 73 at FF),
       worst 489 ps at ``buffer_scan_channel_144/A``; capacitance and
       fanout pass
   * - own flat timing
     - fails: func setup -85.9 ps at SS, hold -8.3 ps at FF, shift hold
       -7.6 ps at FF
   * - own flat clock report
     - passes: insertion 545.8 ps at SS and 399.4 ps at FF, skew 98.3 ps
       and 73.5 ps
   * - own scan shift simulation
     - passes: 264 chains of 232 to 289 flops, all 63,601 flops
   * - own four-state simulation
     - passes: 337 cycles, ``s_axis_tready`` high 262 cycles after reset
   * - own SLVT share
     - passes: 21.2% of 65,220 logic cells

Sign-off's ir check could not run on top-s9f with the committed feed
points, which were written for the old outline (``power.sources: ['M9',
10.28, 417.0] lies on no wire of VDD``). The finish stage's drop analysis
(``make build/tse_top/reports/8_final_ir.rpt``, 8 minutes) writes the
bump points of the new outline, and ``signoff/tse_top.power.toml`` is
generated again from them by ``scripts/top_power_sources.py``. That
analysis reads a worst drop of 14.9 mV (2.13%) on VDD and 51.0 mV (7.28%)
on VSS at SS, with the M8 and M9 mesh of commit 7f09059.

With those feed points, ``signoff run signoff/tse_top.toml --only ir -D
top_stage=8_final`` (16 minutes) passes VDD at 0.68% (4.73 mV) and fails
VSS at 5.34% (37.4 mV) at ``u_reorder.g_store[4].u_store.response_postings[18]``
(78.5, 170.6 um), in the store band at the south edge of the strip under
bank 4. The VSS feed of the strip on the new outline is the next thing to
look at, with the finish stage's own figure of 7.28%.
