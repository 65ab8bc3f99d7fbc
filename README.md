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
`tse_bank` was rebuilt from a clean checkout by `make signoff` (run
bank-s5, commit 025b21c): GDS, an ECO on its routed database, its
abstract, and a full sign-off run that gives `SIGNOFF PASS` with the same
figures as run bank-eco-17d7d10 (27 checks; less than a picosecond to spare
in setup at SS and hold at FF). The RTL is frozen (commit 2c06d1e). The
top's frozen RTL has been taken to GDS (run top-s5c: global route with 32
overflowing gcell edges, detailed route with no violation after 26
passes), but it misses setup by 306 ps at SS, hold by 71 ps at FF, and the
insertion and skew limits (798 ps and 163 ps at SS, routed). Its sign-off
run (`signoff run signoff/tse_top.toml --record` in that run's clone) fails
gatesim, rtl, lvs, drc, electrical, slack and clocks, each listed with its
cause in `signoff/pending`; ir and power had not ended when this landed.

![Routed top](doc/images/tse_top_routed.png)

The routed top of run top-s5c, without the supply grid: the eight
partitions and the strip between them.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.946 (946 per 1000 cycles) | top bench `+test=workload`, frozen RTL |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | top bench `+test=latency`, frozen RTL |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity`, RTL |
| partition cells | about 19,000 | 20,203 synthesized, 21,760 placed, 4,634 hold buffers after the tree and global route | run bank-s5; `runs/bank_tree_route.rst` |
| top cells | about 17,000 (limit 51,000 synthesized) | 47,671 synthesized (flat); 59,170 placed, 69,272 after global route (8,157 hold cells) | run top-s5c |
| partition setup at SS, 5% OCV | met | +0.006 ps in sign-off after the ECO (-16.0 ps before) | run bank-s5 (as bank-eco-17d7d10) |
| partition hold at SS, TT and FF | met | +0.5 ps at FF in sign-off after the ECO (-7.7 ps before) | run bank-s5 |
| top setup at SS | met | -133.4 ps placed; -235.4 ps after the tree; -305.8 ps routed (finish stage's extraction) | run top-s5c |
| top hold at FF | met | +8.0 ps after the tree; -71.4 ps routed (scan hops between window entries) | run top-s5c |
| clock insertion, both levels | at most 595 ps | 634.9 to 797.7 ps at SS, 455.7 to 608.6 ps at FF routed (531.6 to 627.7 ps estimated after the tree) | run top-s5c, `8_final_clock.rpt` |
| skew over both levels | 100 ps | 162.8 ps at SS, 152.9 ps at FF routed (96.1 ps estimated); partition alone 38.4 ps in sign-off | run top-s5c; `runs/bank_signoff.rst` |
| partition utilization | 54% | 54.21% from the synthesized area with taps, 58.13% routed before fill | own check on run bank-eco-17d7d10 |
| SLVT share | at most 35% of cells | 7.8% partition, 13.9% top (routed) | own check on runs bank-eco-17d7d10 and top-s5c |
| static IR drop | 2% (0.4% partition, 1.6% top) | 0.284% partition in sign-off; top 3.02% at SS in the flow's own analysis at the bumps (335 mW estimate, default activity) | run bank-s5; run top-s5c finish stage |
| scan chains | none over 300 flops | 252 chains of 231 to 278 flops over both levels, all 59,628 flops shifted through in the own simulation of the routed netlists | own check on run top-s5c |
| top global route | no overflow | 32 gcell edges after ten congestion iterations | run top-s5c |

Run bank-s5 is `make signoff THREADS=8` on a clean clone of commit
025b21c; its partition part ran to GDS, ECO, abstract and sign-off, and
its top part (RTL of 54481c6) stopped in global route (GRT-0229, since
fixed). Runs top-s5a to top-s5c are `make top-final` in clones of their
own on that partition (`runs/index.rst`, `runs/top_rtl_timing.rst`). Runs
bank-3171ba6 and bank-eco-17d7d10 are the earlier machine's partition runs
with the same results. The throughput and latency figures come from the
RTL testbench.

## Outlines and RTL freeze

The RTL is frozen at commit 2c06d1e; later changes to `rtl/` are ECOs.
The partition's outline is set by its floorplan script from the
synthesized area with taps at 54% utilization, on a fixed width of
130.032 um: 130.032 x 163.620 um (21,276 um2). The top's outline follows
from eight partitions, 12 um edge channels, 10 um channels between
partitions and a 120 um strip: 574.128 x 457.240 um (262,514 um2, 1.26:1).
The strip is 120 um rather than the planned 50 um because the reorder
window's wiring overflowed the global route at 50 and 100 um, so the die is
1.26:1 rather than about 1.4:1.

## Using the repository

The project needs the tools of an ASAP7 physical design machine on the
path: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3 with pytest, `xvfb-run` (Debian's `xvfb`, for the
top's congestion map and layout pictures), and `signoff`, the project's
sign-off command.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs on every landing (below) |
| `make bank-place` | the partition's flow through placement |
| `make bank-final` | the partition to GDS: tree, global and detailed route, fill, ECO, `build/tse_bank/final.gds` |
| `make bank-eco` | the partition's timing ECO on its routed database, on sign-off's parasitics (runs `signoff run --only parasitics` first) |
| `make bank-abstract` | the partition's LEF and Liberty views for the top, from its ECO database |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the top's flow with the partition's abstract, to `build/tse_top/final.gds` |
| `make signoff` | both levels from an empty build folder to GDS, `signoff run --record` at each level (the partition's beside the top's flow), then `make checks` |
| `make checks` | the own checks on both levels' final data: utilization, SLVT share, four-state and scan shift simulations, clock tree report, flat timing |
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

- Top: the sign-off run of run top-s5c is not signed off; its misses are
  listed in `signoff/pending`. Flat timing across the partitions and the
  clock report from sign-off's extraction (`make checks`) were not run.
- Top: setup misses by 306 ps at SS, routed.
  The worst paths run from the window's `head_select` through the head
  multiplexer into the sequencer's decode register, and from the input
  slice's data into the tokenizer's stage 1 counts. A head register in the
  window made it worse and was taken out (`runs/top_rtl_timing.rst`);
  a head queue whose ready is a flop is the next candidate, as an ECO.
- Top: hold misses by 71 ps at FF routed, on scan hops between window
  entries whose gated clocks detour through the congested centre; the
  repair at global route works on the placement's estimate.
- Top: insertion reaches 797.7 ps at SS over both levels routed (limit
  595 ps), skew 162.8 ps (limit 100 ps); the trunk reaches the partition
  pins at 437 ps routed against 324 ps estimated.
- Top: the flow's own drop analysis at the bumps reads 3.02% at SS on a
  335 mW estimate, against the top's 1.6% share.
- Top: the clock trunk's runs along the strip are at single width, since
  the global router dropped their double width one net at a time under the
  centre's congestion (review row R6 asks for double width).
- Top: 47,671 cells at synthesis against the plan's 17,000 (the limit
  allows 51,000). The reorder window alone is about 23,000.
- Partition: 4,634 hold buffers, almost all on scan hops between clock
  branches (`runs/bank_tree_route.rst`).
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench to show parity errors; it does nothing without it.
