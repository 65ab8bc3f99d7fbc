Run s13: the dictionary, SRAM read and status repairs laid out
=============================================================

Run s13 lays out both levels again after three RTL repairs made after
release 1.2. The dictionary now holds three postings a way and moves tokens
of two ways, so that 6,000 needles fit on tokens shared by several queries.
The relocation walk no longer uses SRAM read data across an edge with every
SRAM disabled. A status reply carries the counters of its own command. The
configuration unit also drops a needle whose key is not a token of its
length byte, which the new dictionary made harmful.

How the run was made
--------------------

One clone of the repository in ``/var/cache/tse_runs/r13``, with ``build``
a link to a folder beside it and 8 threads throughout. The checkout was
moved forward with ``git pull`` between stages, each time only by commits
that no finished stage had read, as listed below.

::

  git clone <repository> r13 && cd r13 && ln -s <folder> build
  make -j2 bank-final bank-abstract THREADS=8        # at e929109, 12:34 to 13:41
  make top-pdn THREADS=8                             # at c1af698
  make -j2 bank-final bank-abstract THREADS=8        # at 876912d: ECO and views again
  make -j2 top-final THREADS=8                       # at 6867f86, from 14:53
  signoff run signoff/tse_bank.toml --record --out build/signoff/tse_bank
  make checks-bank
  signoff run signoff/tse_top.toml --record --out build/signoff/tse_top
  make checks-top checks-flat

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
     - stages it touched
   * - e929109
     - partition RTL (three postings a way, movable two-way tokens, the
       walk's second read, the cleared way's key in the hash cycle), the
       partition's fixed outline, the scan_in minimum input delay
     - the partition from synthesis
   * - c1af698 and earlier
     - status replies (top RTL), benches, model, documents
     - the top from synthesis
   * - 4d7c326, a61ec03, 6867f86
     - the configuration unit's needle drop (top RTL), in three forms
     - the top from synthesis each time
   * - 876912d
     - the partition ECO's slew driver swaps
     - the partition's ECO stage and views
   * - 8b61ca3, 8b2ac80, 0c2bf1e
     - benches, model tests, documents
     - no flow stage; the partition's sign-off ran on 876912d's bench

Five top flows were started and four stopped: at c1af698 in placement for
the needle drop, at 4d7c326 in the tree stage while the partition's ECO
stage and views were made again, and at 876912d and a61ec03 after their
trees for the drop's timing (below). The first partition floorplan sized
the outline from the grown netlist, 130.032 x 164.700 um (21,416 um2),
over the 21,280 um2 fixed at RTL freeze, so that run was stopped in detailed
route; the floorplan now takes the frozen outline and stops if the area is
more than half a point off 54% (54.33%). The partition's first sign-off
failed electrical on one pin alone (below).

Partition
---------

The partition synthesized to 20,735 cells (20,196 in release 1.2), with a
second posting log of 64 flops, the carried token's second meta field and
the walk's pair flags as the main growth. Detailed route took 49 min and
ended with 0 violations.

The first sign-off failed ``electrical`` on one pin: the D input of
``u_input.input_request[473]`` at 322.1 ps against 320 at SS, driven by the
port buffer ``input349`` (BUFx2, LVT) over a long wire. The ECO stage now
swaps every driver over the slew limit to its SLVT twin, which keeps the
outline, pins and wires, as the top's ECO stage already did. It swapped
that one driver, beside 96 threshold swaps for setup and hold.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - run s13
   * - cells, synthesized
     - 20,196
     - 20,735
   * - logic cells placed (taps and fill left out)
     - 31,178
     - 29,927
   * - hold buffers
     - not counted
     - 6,248 (4,908 driving a scan input, 1,151 in chains in front of
       those)
   * - utilization, floorplan / as built
     - 54.21%
     - 54.33% / 59.00%
   * - setup at SS, sign-off
     - +4.3 ps
     - +1.6 ps
   * - hold at FF, sign-off
     - +8.1 ps
     - +0.9 ps
   * - slew at SS
     - met
     - met after one driver swap (322.1 ps before)
   * - static IR drop
     - 0.30%
     - 0.28%
   * - power
     - 32.18 mW
     - 32.64 mW
   * - SLVT share
     - 6.0%
     - 8.6%
   * - scan chains
     - 28
     - 28 of 229 to 230 flops, 6,414 flops shifted through

``signoff run signoff/tse_bank.toml --record``: ``SIGNOFF PASS tse_bank``,
27 passed (lock was not applicable in the clone's folder, which has no
locked limits beside it; ``--only lock`` there after a link was made:
PASS). The mutant check reports survivors 14, 95 and 100, listed in the
README. Own checks: utilization, SLVT share, four-state and scan shift pass.

Top
---

The top's first flow at 4d7c326 was stopped in placement. Its second, at
876912d, put the needle check's flop in front of the state decode: after
the tree the worst path ran from ``u_config.needle_token`` (placed beside
the key registers at the west edge) through ``beat_ready`` to the input
slice's clock gates, -216.5 ps at SS, 52 ps behind the next. A first
mend (a registered drop flag, a61ec03) moved it onto the write valid
instead: -235.4 ps into lane 0's request clock gate after the tree. In
6867f86 the check picks the next state when the needle is hashed, so the
write valid and ``beat_ready`` decode registers alone as in release 1.2,
and the third flow ran from there.

The third flow placed, built the tree and routed globally with no
overflow. Setup at SS read -40.4 ps after the global route stage's repair
(TNS -3.24 ns; -15.8 ps in release-1.1 at the same stage) and -105.8 ps on
the routed database (TNS -26.87 ns, 645 endpoints; -87.6 ps in
release-1.2), with 0 router violations after detailed route. The ECO stage
swapped 3,444 cells to SLVT (63 more undone for hold), slowed 23 clock
buffers and swapped 4 slew drivers, and reached -76.2 ps on sign-off's
parasitics (TNS -5.88 ns, 259 endpoints); hold +3.4 ps at FF, TT +109.7 ps,
no slew miss. Its swaps stopped gaining after the first round.

The failing paths are wire, not logic. The worst class runs from the input
slice's beat register (``u_axis_in.beat_data``, at the west edge) through
the configuration unit's opcode decode to ``beat_ready`` and back into the
slice's ready and skid registers. About a dozen repeaters (BUFx5 to
BUFx16) and the wires between them take some 450 ps of the 890 ps path
(``9_eco_repaired_setup_paths_ss.rpt``)::

  547.7 ^ u_axis_in.beat_data[1]$_DFFE_PP_/CLK
   681.3 v _43268_/Y (BUFx5), then three BUFx16 repeaters to 876.9
   965.6 v _56175_/Y (OR5x1), then BUFx10 and BUFx16 to 1062.2
  1197.7 v _62508_/Y (AO32x2), then five buffers back west to 1345.5
  1438.1   data arrival, -76.2 ps slack

In release 1.2 this round trip met setup and the strip reset register's
fan-out was the worst class; the reset fan-out (to ``u_config`` and the
tokenizer) is the second class here. The configuration unit's netlist
changed with the needle drop (one more state, the key check in front of
the state register); why the placer put its decode this far from the input
slice was not traced. Registering the opcode class at the input slice, or
fencing the decode beside it, is the next step for this class.

``signoff run signoff/tse_top.toml --record`` on the ECO database:
``SIGNOFF FAIL tse_top``, 28 passed, failed slack alone. Setup at SS -76.2 ps
(``u_axis_in.beat_data[1]`` to ``u_axis_in.ready_register``, 259 of 28,394
endpoints, 5.88 ns in all); TT +109.7 ps; hold +14.7 ps at SS, +2.8 ps at
FF; shift met. Electrical, DRC, LVS, rtl, equiv, gatesim (24 runs),
mutants, crossings, power (284.1 mW), corners, ir (drop 1.21%), routing
and the goals pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - run s13
   * - cells, synthesized (sign-off's count)
     - 46,355
     - 47,040
   * - logic cells placed
     - 69,832
     - 69,787
   * - setup at SS, global route after repair
     - -15.8 ps (release-1.1)
     - -40.4 ps
   * - setup at SS, routed database
     - -87.6 ps
     - -105.8 ps
   * - setup at SS, sign-off after the ECO stage
     - +4.0 ps
     - -76.2 ps
   * - hold at FF, sign-off
     - +2.5 ps
     - +2.8 ps
   * - ECO stage
     - 2,808 swaps, 6 clock buffers
     - 3,444 swaps, 23 clock buffers, 4 slew drivers
   * - SLVT share
     - 15.8%
     - 17.4%
   * - insertion / skew over both levels at SS
     - 560.0 / 79.7 ps
     - 576.1 / 85.4 ps

Own checks: SLVT share, four-state and scan shift (264 chains of 230 to 296
flops, 63,347 flops) pass; the clock tree report passes (insertion 576.1 ps
and skew 85.4 ps at SS, 403.6 and 56.5 ps at FF); flat timing fails with
setup -76.2 ps at SS and hold -1.0 ps at FF, the latter on the top's
``s_axis_tdata`` inputs into ``u_axis_in.beat_data``, where the top's own
sign-off reads hold met. Hold across the partition pins is met (at least
+4.9 ps). Excerpts: ``excerpts/s13_*.txt``.

Not done on this run: ``make handoff``, the budget and latency tables and
``signoff run --release``, since the top is not signed off; the hand-off
views stay those of release 1.2.
