# Token search engine

A log search engine for ASAP7 at 1.0625 GHz (941 ps). It takes decompressed
log text on a 128-bit AXI4-Stream, cuts it into tokens in four lanes, looks
every token up in a hashed dictionary spread over eight banks, and reports
on a 64-bit AXI4-Stream each log record in which one of 32 phrase queries
matched. The top level, `tse_top`, holds eight placements of one hardened
partition, `tse_bank` (five 256x128 SRAMs each, 40 in all), with the
tokenizer, request crossbar, reorder window and sequencer in a strip between
the two rows of banks.

![Partition layout](doc/images/tse_bank_layout.png)

The routed partition of run bank-3171ba6, without the supply grid and fill.

**Status: the partition is signed off, the top is not.** The partition
`tse_bank` has been taken through every stage to GDS, an ECO on its
routed database and its abstract, and its full sign-off run gives
`SIGNOFF PASS` (run bank-eco-17d7d10, `runs/bank_eco.rst`), with less than
a picosecond to spare in setup at SS and hold at FF. The top has been
placed and given its clock tree on the partition's final views. Its
global route no longer fails across the whole strip: the overflow after
two congestion iterations fell from 34,763 gcell edges to 3,990, all in the
centre of the strip around the reorder window (`runs/top_global_route.rst`,
`runs/top_first_pass.rst`, run top-s4d). The top's detailed route, GDS,
sign-off run and flat timing had not ended when this was written, and
the top misses setup by about 290 ps after its tree and the 595 ps
insertion limit by up to 70 ps (runs top-s4a to top-s4c). RTL freeze is
not declared.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.946 (946 per 1000 cycles) | top bench `+test=workload`, RTL |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | top bench `+test=latency`, RTL |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity`, RTL |
| partition cells | about 19,000 | 20,208 synthesized, 21,760 placed, 4,634 hold buffers after the tree and global route | `runs/bank_tree_route.rst`, run bank-3171ba6 |
| top cells | about 17,000 (limit 51,000 synthesized) | 46,049 synthesized; 59,263 placed, 68,990 after the tree (8,016 hold buffers) | runs top-s4b (placed), top-s4a (tree) |
| partition setup at SS, 5% OCV | met | +0.006 ps in sign-off after the ECO (-16.0 ps before) | run bank-eco-17d7d10, `runs/bank_eco.rst` |
| partition hold at SS, TT and FF | met | +6.2 / +8.2 / +0.5 ps in sign-off after the ECO (-7.7 ps at FF before) | run bank-eco-17d7d10 |
| top setup at SS | met | -92.3 ps placed; -292.8 ps after the tree before setup repair (clock-gate enables, configuration registers) | runs top-s4d (placed), top-s4c (tree) |
| clock insertion, both levels | at most 595 ps | 579 to 664 ps at SS, 384 to 457 ps at FF (estimated wires, after the tree) | run top-s4a, `5_cts_clock.rpt` |
| skew over both levels | 100 ps | 85.0 ps at SS, 73.5 ps at FF (estimated wires); partition alone 38.4 ps in sign-off | run top-s4a; `runs/bank_signoff.rst` |
| partition utilization | 54% | 54.21% from the synthesized area with taps, 58.13% routed before fill | own check on run bank-eco-17d7d10 |
| SLVT share | at most 35% of cells | 7.8% partition (routed), 12.2% top (after the tree) | own check on runs bank-eco-17d7d10 and top-b811aca |
| static IR drop | 2% (0.4% partition, 1.6% top) | 0.284% partition | `runs/bank_signoff.rst` |
| scan chains | none over 300 flops | partition 28 chains of 231 to 232, shifted through in the own simulation; top 28 chains of 265 to 266 | own check on run bank-eco-17d7d10; top placement |
| top global route | no overflow | 3,990 gcell edges after two congestion iterations (34,763 at the session's start) | run top-s4d, `runs/top_first_pass.rst` |

Run bank-3171ba6 is `make bank-final bank-abstract THREADS=8` on commit
3171ba6, and run bank-eco-17d7d10 is `make bank-final bank-eco
bank-abstract THREADS=8` on commit 17d7d10, which starts from it. Run
top-b811aca is `make top-cts THREADS=4` on commit b811aca with the
partition views of run bank-3171ba6. Runs top-s4a to top-s4d are `make
top-final THREADS=8` on commits cae2b79, f92d3c6, d3d470f and c719f1c with
the views of run bank-eco-17d7d10, each in a build folder of its own. The throughput and latency figures come from the RTL testbench.

## Outlines

The partition's outline is set by its floorplan script from the
synthesized area with taps at 54% utilization, on a fixed width of
130.032 um: 130.032 x 163.620 um (21,276 um2). The top's outline follows
from eight partitions, 12 um edge channels, 10 um channels between
partitions and a 120 um strip: 574.128 x 457.240 um (262,514 um2, 1.26:1).
RTL freeze is not declared: the top's timing after its tree calls for
RTL changes to clock-gate enables and to the configuration barrier.

## Using the repository

The project needs the tools of an ASAP7 physical design machine on the
path: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3 with pytest, and `signoff`, the project's sign-off command.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs on every landing (below) |
| `make bank-place` | the partition's flow through placement |
| `make bank-final` | the partition to GDS: tree, global and detailed route, fill, ECO, `build/tse_bank/final.gds` |
| `make bank-eco` | the partition's timing ECO on its routed database, on sign-off's parasitics (runs `signoff run --only parasitics` first) |
| `make bank-abstract` | the partition's LEF and Liberty views for the top, from its ECO database |
| `make top-place`, `make top-cts`, `make top-grt` | the top's flow with the partition's abstract |
| `make model` | both Rumur protocol models (about four minutes, outside CI) |
| `make model-throughput` | the model's beats a cycle at 3, 4 and 5 lanes |

`make test` runs `signoff run ... --only lock,design,bench,coverage,mutants` at both
levels, the model's unit tests, the partition's flow through placement with
early sign-off on its placed database, the own floorplan check and its
self-test, and the top's synthesis with early sign-off on its netlist. It
prints one line a step and closes with `ci: N passed, M failed`.

Build results go to `build/`, which is best made a link to a folder outside
the checkout. A stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, `tse_pkg` for sizes and the hash |
| `tb/` | the testbenches of both levels and the own SRAM model |
| `model/` | reference model, workload, throughput model, Rumur models, case generators |
| `tests/cases/` | generated bench vectors (from `model/gen_*_cases.py`) and the floorplan check's bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make fragments |
| `scripts/` | own checks: floorplan, scan shift, four-state simulation, flat timing, Vt share, utilization |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Open items

- Top: the global route still overflows in the centre of the strip
  around the reorder window (3,990 gcell edges after two iterations, run
  top-s4d). Channels, port edges and the partitions' scan wires were
  cleared (review row F7, `runs/top_global_route.rst`). The top's detailed
  route, GDS, sign-off run, flat timing, routed clock figures, IR drop and
  scan shift simulation are open until run top-s4d ends.
- Top: setup after the tree is about -290 ps at SS before setup repair.
  The worst endpoints are clock-gate enables (input slice, window entries,
  tokenizer, sequencer), which are clocked ahead of their flops, and the
  configuration registers, which wait for the output queue's count at the
  east edge. Both call for RTL changes (earlier enables, a registered
  queue-empty flag), which are not made.
- Top: insertion reaches 664 to 706 ps at SS over both levels (limit
  595 ps); the trunk reaches the partitions' clock pins at 374 ps against
  the plan's 300.
- Top: in the functional mode the partitions' `scan_in` pins keep their
  setup arcs in the partition's view, and their wires up the channels
  miss the 470 ps input budget; `scan_en` is held low there and no scan
  input reaches a register. The functional constraints do not yet say so.
- Top: 46,049 cells at synthesis against the plan's 17,000 (the limit
  allows 51,000). The reorder window alone is about 23,000.
- Partition: 4,634 hold buffers, almost all on scan hops between clock
  branches (`runs/bank_tree_route.rst`).
- The flow's own timing after the finish stage read +129.3 ps where
  sign-off read -16.0 ps, because `extract_parasitics` left the timer
  without wires. The finish and ECO stages and the abstract now write and
  read a SPEF; the finish stage's script, run alone on the routed database
  of run bank-3171ba6, then reads -16.0 ps at SS and -7.7 ps hold at FF,
  as sign-off did. The partition views that the top's last run used were
  written before this fix.
- RTL freeze is not declared (see Outlines).
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench to show parity errors; it does nothing without it.
