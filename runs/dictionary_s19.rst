Run s19: the packed fourth posting and the one-entry stash
===========================================================

Design review row D1 left needles refused when tokens of four queries sit
among tokens of one. A four-query token took both ways of a half-row,
because four postings do not fit a way's meta field, and a two-way token
carried into a half-row of two one-way tokens has no candidate, so the
walk was undone (rules 4 and 7). With a tenth of the tokens on four
queries every one of the capacity model's 20 token sets refused, up to 45
needles, and two sets of 1,500 four-query tokens had no placement in the
SRAMs at all. Trial s18's eight-entry stash stored them but took the
partition to 60.81% utilization against the locked 54%.

Fix
---

We attacked the cause inside the SRAMs first, so that little room was
needed outside them.

* A token of 14 bytes or less leaves key bytes 14 and 15 zero, so its
  fourth posting goes into its own way: position mask and query bits 3:0
  in key byte 15, query bit 4 in meta bit 29. Byte 14 zero with byte 15
  non-zero marks the packed word, which no token has. The lookup compares
  bytes 0 to 14 and lets byte 15 differ for a short request, and the
  carried token's hash clears byte 15 of a packed word. Only four-query
  tokens of 15 or 16 bytes still take two ways.
* Each bank has a stash of one entry (key word and two meta fields). A
  walk step that fails puts its carried token there, and a chain end
  reinserts it once a walk. Trial s18's parking of a second one-way token
  is gone.
* A new token whose first walk is undone (stash full) gets a second walk
  from its right half-row. This removed the last refusal of the capacity
  model's 20 sets (set 11 of the load-order tenth mix refused one needle
  with the stash alone).
* The room comes from the partition's row hash. The five hash instances
  took 150.1 um2 each as separate XOR trees; ``scripts/gen_bank_hash.py``
  writes them as 446 XOR2 terms shared by the 16 row bits (1,067 as
  separate trees), each row bit within one level of a balanced tree (7 or
  8 levels). ``make bank-hash-check`` proves the module equal to the
  package's ``token_hash()``: Yosys rewrites each row bit of both into one
  XOR over its inputs and a SAT miter then finishes at once (a miter of
  the two structures as they are ran 30 minutes without an answer). A
  module with one term input changed fails the proof.

The hash lies on the partition's worst path, from a lane's input register
through its row hash and the row select to a key SRAM address. In
placement trials at 3 threads outside this run, a variant at the least
depth (465 terms, 6 or 7 levels, no ``keep`` attribute) ended placement at
+11.9 ps against +8.0 ps for the 446-term variant and +8.7 ps for the old
trees, and the ``keep`` attribute on the terms added about 114 inverters an
instance. Run s19 had started with the 446-term variant with ``keep``, so
it stays in this commit; the least-depth variant is the first remedy if
the partition's timing misses.

Before and after
----------------

Synthesis (``make bank-synth``, Yosys area report without the SRAMs) and
the floorplan stage of run s19:

.. list-table::
   :header-rows: 1

   * - figure
     - commit b1020ee
     - one-entry stash and packing, old hash
     - this run (30c38be)
   * - std-cell area of ``tse_bank``
     - 3,684.1 um2
     - 3,986.0 um2
     - 3,632.4 um2
   * - utilization in the fixed outline
     - 54.33% (run s13)
     - about 55.8% (estimated from the area; no floorplan run)
     - 54.17% (floorplan stage)

A two-entry stash with the shared hash synthesized to 3,785.2 um2, about
54.9%, outside the half-point band, so the stash stays at one entry and
the second walk does the rest.

``model/capacity.py``, 20 token sets a mix, both load orders:

.. list-table::
   :header-rows: 1

   * - tokens
     - b1020ee: sets refusing, most needles
     - this run: sets refusing
   * - 1,500 on four queries
     - 2 and 8 of 20, 6
     - 0
   * - one to four queries, evenly
     - 13 and 16 of 20, 5
     - 0
   * - a tenth on four queries
     - 20 and 20 of 20, 45
     - 0
   * - every tenth token on four queries (load order, 1 to 16 bytes)
     - not in the model
     - 0
   * - a tenth on four queries, all of 15 or 16 bytes
     - not in the model
     - 20 and 20 of 20, 22

The last row is design review row D10: the limit that remains.

Benches
-------

Both benches pass on this commit (``signoff run ... --only
lock,design,bench,coverage,mutants``). The new vectors fail on the RTL of
commit b1020ee (run with this commit's testbench and vectors in a copy of
that tree):

::

  FAIL  bench  13 of 15 items passed
    fail run/test=capacity: BENCH FAIL m_axis word 22576: got ... tdata 00001a2c15001000,
      expected ... tdata 00001a2c11000000 (test capacity, cycle 376853, vector line 68453)
    fail run/test=postings: BENCH FAIL m_axis word 58 ...
  tse_bank: fail run/test=stash ..., run/test=reset (write answered 455 cycles after
    its credit, not 264)

The top's capacity run now also loads every tenth token of 4,617 on four
queries (set 11 of the capacity model's load-order mix), each needle in a
packet of its own with a status request, and looks every token up.

Scan restitch
-------------

The partition of run s19 failed sign-off (``SIGNOFF FAIL tse_bank``, 23
passed; failed gatesim, equiv, rtl, power, ir), with setup +1.9 ps and
hold +3.0 ps::

  FAIL  equiv  4 of 6 items passed
    fail registers: 27 of 6655 registers' next states differ from the
      synthesised netlist: g_queue[2].u_queue.entries[1095], ...
    fail macros: 4 of 695 macro inputs differ from the synthesised netlist:
      u_store.g_key[3].u_key_sram.u_macro/addr_in[1], ...
  FAIL  gatesim  12 of 24 items passed
    fail final/test=bypass: ... write command 81 on lane 2: status 1
      parity 0, expected status 2

Every differing point is fed by lane 2's key bit 59, the output of flop
``u_input.input_request[355]``. Tracing that net in each stage's database
showed the cause. After placement the flop drove the hash term directly
and, through one repair buffer, three functional loads (the inverter to the
queue entries, a hash term and the grant multiplexer) and the path to its
chain's ``scan_out``. After the clock tree stage the buffer hung on another
flop. The restitch walks back from ``scan_out`` through buffers to the
chain's last flop and moves the pin it reaches to the new last flop; here
that pin was the shared buffer's input, so the functional loads moved too.
The walk now stops below a buffer whose output has more than one load and
moves that net's scan-only pin (commit a06ff5b). The partition was laid out
again from the placement database of run s19 (run bank-s19b).

Layout
------

``make signoff THREADS=8`` from a clean clone of 30c38be started at 23:19.
The partition's flow took 67 minutes (detailed route 47 minutes) and
its sign-off failed as above. Run bank-s19b (``make bank-final
bank-abstract THREADS=8`` on a clone of a06ff5b, with run s19's build up
to placement, whose stamps matched) took 68 minutes from the clock tree
stage, and its results went into run s19's build while the top's detailed
route ran, so the top's finish stage and everything after it read
bank-s19b's views. Both partition runs have the same clock insertion
(225.1 ps mean at SS, 133.9 ps at FF), which the top's tree was built for.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-s19b
   * - sign-off
     - ``SIGNOFF PASS tse_bank``, 28 passed
   * - setup at SS, hold at FF (sign-off)
     - +3.0 ps, +2.9 ps
   * - worst setup path
     - lane input register through the row hash to key SRAM 0's address
   * - static IR drop
     - 0.34% VDD, 0.28% VSS (limit 0.4%)
   * - power (TT, workload ``test=bypass``)
     - 32.73 mW
   * - cells
     - 21,386 synthesized, 30,277 placed logic cells, 6,655 flops
   * - own checks
     - utilization 54.17% (58.75% as built), SLVT 7.7%, 28 chains of 237
       to 238 flops, four-state simulation passes

The top (RTL unchanged since b1020ee) went through its stages as below
(times from the make log). Its ECO stage reached +3.6 ps setup at SS and
0.0 ps hold at FF on sign-off's extraction (951 threshold swaps, 9 slower
clock buffers, 3 slew drivers, 13 new or resized cells). The stage then
routes the whole top again from its guides, which takes about as long as
the first detailed route; that route was running when this record was
written, and the top's sign-off had not started.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 77 s, 14 s, 175 s
     - 46,893 cells synthesized
   * - placement
     - 356 s
     - -2.7 ps setup at SS after repair
   * - clock tree
     - 927 s
     - -295.3 ps at SS before the global route repair (lane 0's column
       clock gate enable, as in earlier runs)
   * - global route with repair
     - 4,171 s
     - 0 overflow, -19.2 ps setup at SS, +14.5 ps hold at FF; 70,413
       cells (10,583 hold cells, 9,923 repeaters, 2,062 clock buffers)
   * - detailed route
     - 4,665 s
     - 0 violations
   * - finish, sign-off extraction, supply drop
     - 221 s, 1,142 s, 518 s (beside)
     - -71.7 ps setup at SS, +3.3 ps hold at FF; 1.43% drop in the flow's
       own analysis
   * - ECO
     - 911 s
     - +3.6 ps setup at SS, 0.0 ps hold at FF
   * - ECO route
     - not finished
     - the whole top routed again

Not done or not checked
-----------------------

* The top of this commit's layout is not finished and not signed off, so
  the top's sign-off, the own flat timing and clock report, the hand-off
  views and the budget and latency tables of this layout were not made.
  From the stage times above a whole ``make signoff`` of this commit
  takes about 7.5 hours at 8 threads (an estimate: 1.1 hours of partition
  flow, 3.4 hours of the top to its ECO stage, about 1.3 hours for the ECO
  route, about 1.3 hours of the top's sign-off and the checks after it),
  mostly in the top's two detailed routes and its global route repair.
* The top's ECO stage reached 0.0 ps hold at FF; whether sign-off's hold
  passes is not known.
* Four-query tokens of 15 or 16 bytes still refuse (row D10).
* Seeds 20 to 219 were counted for every mix as well (see the
  specification's capacity paragraph); no exact placement solver was run
  on the sets that refuse there.
