Partition: timing ECO on the routed database
============================================

The first sign-off run of ``tse_bank`` (run ``bank-3171ba6``, see
run record "Partition: first full sign-off run") passed every check but slack. This run repairs the
routed, filled database ``8_final.odb`` with ``make bank-eco THREADS=8``
(run ``bank-eco-17d7d10``), timed on sign-off's own parasitics of that database,
and gives ``9_eco.odb``, from which ``final.def``, ``final.v``,
``final.gds`` and the abstract are now written.

Cause
-----

Setup missed at SS on the path from a key SRAM's read data through the
key compare to the meta SRAM's address. The read data net of key SRAM 0
is long, and sign-off extracted 37 fF on it and 140 ps of wire delay to
the first XNOR::

  u_store.g_key[0].u_key_sram.u_macro/rd_out[3]   37.1 fF   422.2 ps
  _19039_/A (XNOR2x2_ASAP7_75t_R)                 +139.9    562.1 ps
  ... OR4 / OR5 tree, NAND2, INV, OA21 x 2, NOR2 ...
  u_store.u_meta_sram.u_macro/addr_in[0]                   1083.9 ps
  slack                                                     -16.0 ps

Hold missed at FF and TT on scan hops, a queue entry flop's QN straight
into the next flop's SI, where the two flops hang on different clock
branches (capture clock 151.8 ps against 117.5 ps at launch, -7.7 ps).

The finish stage had read the same database at +129.3 ps of SS setup. The
gap is not in the derates, the SDC or the extraction rules. In this build
of OpenROAD, ``extract_parasitics`` fills the database's RC network but
does not annotate the timer: ``report_parasitic_annotation`` right after
it found 28,743 unannotated drivers, so the finish stage timed every net
on pin capacitance alone (2.9 fF and 0 ps of wire on the net above). The
same extraction written with ``write_spef`` and read back with
``read_spef`` gave -16.0 ps on the same path, equal to sign-off's figure
to the tenth of a picosecond. The via resistances that sign-off sets are
those of the technology LEF already. The abstract stage uses the same two
commands, so its timing views are most likely written without wire
parasitics too; that was not checked in the Liberty files.

Fix
---

``flow/bank_eco.tcl`` loads SS, TT and FF and reads sign-off's SPEF of the
finished database for each corner (``spef_8_final/``, from
``signoff run --only parasitics -D bank_stage=8_final``). It then changes
only threshold flavours, which keep each cell's layout and pins, so every
route and the fill stay as they are:

* every cell on a path short of 5 ps of setup at SS goes to SLVT;
* the scan flop that launches a path short of the 6 ps hold margin at any
  corner goes from LVT to RVT, about 7 ps more clock-to-output at FF;
* where the flop is RVT already, its leaf clock buffer goes to RVT, which
  delays the flops of that leaf by a few picoseconds.

The stage then writes ``9_eco.odb``, ``.def`` and ``.v``, extracts its own
result with the platform's rules, writes and reads back that SPEF, and
reports timing and clock insertion on it. ``final.def``, ``final.v``,
``final.gds`` and the abstract are written from ``9_eco.odb``.

Timing before the ECO
---------------------

On sign-off's parasitics of ``8_final.odb``, in the ECO's own session
(``9_eco_before_timing.rpt``), equal to sign-off's run::

  ss  setup WNS    -16.0 ps  TNS      -83.3 ps    8 endpoints  hold WNS     -0.1 ps    1 endpoints
  tt  setup WNS    132.4 ps  TNS        0.0 ps    0 endpoints  hold WNS     -1.4 ps    3 endpoints
  ff  setup WNS    214.2 ps  TNS        0.0 ps    0 endpoints  hold WNS     -7.7 ps   19 endpoints

Clock insertion on the same parasitics (``9_eco_before_clock.rpt``)::

  ss flops: 6481 sinks, insertion min 201.0 mean 218.0 max 239.4 ps, skew 38.4 ps
  ff flops: 6481 sinks, insertion min 118.9 mean 132.4 max 145.6 ps, skew 26.6 ps

The tree report of the clock tree stage (placement estimate) gave a mean
of 221.9 ps at SS and 132.6 ps at FF, which the top is balanced to.

Result
------

Run ``make bank-final bank-eco bank-abstract THREADS=8`` on commit
17d7d10 (about 3.5 minutes for the stage). Swaps, from ``9_eco_cells.rpt``::

  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R      20
  OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL     12
  NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL      4
  XNOR2x2, OR4x1, NAND2x2 to SLVT              3
  BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R     1 (a leaf clock buffer)

On the stage's own extraction read back from SPEF (``9_eco_timing.rpt``)::

  ss  setup WNS      0.0 ps  TNS        0.0 ps    0 endpoints  hold WNS     -0.1 ps    1 endpoints
  tt  setup WNS    158.9 ps  TNS        0.0 ps    0 endpoints  hold WNS      4.7 ps    0 endpoints
  ff  setup WNS    230.7 ps  TNS        0.0 ps    0 endpoints  hold WNS      0.5 ps    0 endpoints

Clock insertion is unchanged (``9_eco_clock.rpt``): flops 201.0 to 239.4
ps at SS (mean 218.0) and 118.9 to 145.6 ps at FF (mean 132.4).

A variant that also swapped the capturing flop to RVT made hold worse
(-4.0 ps at SS, -0.9 ps at FF), since an RVT scan input needs more hold
time for falling data, and was dropped.

Sign-off
--------

``signoff run signoff/tse_bank.toml --record --out build/signoff/tse_bank``
on ``9_eco.odb`` and the GDS streamed from it gave ``SIGNOFF PASS
tse_bank: 27 passed`` (not applicable: frozen, antenna, rebuilt, levels,
goals, faults, record). Its figures, also in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +0.006 ps
   * - hold slack, func SS / TT / FF
     - +6.2 / +8.2 / +0.5 ps
   * - clock latency (mean) SS / FF, skew
     - 218.0 / 132.4 ps, 38.4 ps
   * - power
     - 32.2 mW (30.0 mW in the SRAMs)
   * - static IR drop
     - 0.284% (1.99 mV)
   * - DRC, router violations
     - 0, 0
   * - placed cells, utilization
     - 27,476, 58.13%

Both setup at SS and hold at FF pass with well under a picosecond, so any
change to the partition must be signed off again. The same run before,
with the five slack rows still in ``signoff/pending``, failed only because
nothing failed under them any more; the rows were removed.

The own checks on the same data pass: utilization 54.21% from the
synthesized area with taps, SLVT 7.8% of cells, 28 scan chains of 231 to
232 flops shifted through in simulation, and no unknown control output
after reset in the four-state simulation of ``final.v``.

Repair with new cells, tried first
----------------------------------

The first version of the stage repaired with ``repair_timing``, which
resized 4 cells and inserted 169 BUFx2 hold buffers (on sign-off's
parasitics, before routing: setup +7.6 ps, hold +6.0 ps at every corner).
Routing the 346 touched nets did not finish. The first run stopped 56 minutes into detailed routing, in the third pass, on a pin
whose net the repair had not touched::

  [INFO DRT-0199]   Number of violations = 583.     (first pass, 25 min)
  [INFO DRT-0199]   Number of violations = 452.     (second pass, 26 min)
  [ERROR DRT-1231] Pin g_queue\[0\].u_queue.entries\[909\]$_DFF_P_/D does not have access point

The router computed the pin access of every instance afresh in that run,
so dropping the stored access points did not help. A second run, with
that net (``input_request[21]``) unwired first, had 584 violations after
its first pass and was stopped. Each route pass over the whole partition takes about 25
minutes at 8 threads, though few nets changed, because the router works
over every tile in its first passes.

The new cells sat in filler sites under old wires, which is the likely
cause of the violations; it was not traced further. The approach was
given up for the swaps above.

