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

**Status: the partition is signed off; the top is not.** The partition's
last full run, bank-s8 (`make signoff THREADS=8` on a clean clone of
commit a0bdadb, `runs/signoff_s8.rst`), gives `SIGNOFF PASS tse_bank` with
27 checks passed: setup +4.3 ps at SS, hold +8.1 ps at FF, 32.19 mW, drop
0.30%. The top has been rebuilt around result stores beside each bank in
place of the old reorder window's entries (specification, "Result stores,
reorder window and sequencer"; `runs/top_result_stores.rst`), on a 64 um
strip: the die is 574.128 x 401.240 um (1.43:1). Run top-s9f, the top's
flow at commit edb7360 on bank-s8's partition views, routes with no
global route overflow and no router violation. On the flow's own
extraction it meets insertion and skew over both levels (488.9 to
537.3 ps and 48.4 ps at SS). Sign-off's slack, clocks and electrical checks
(`signoff run --only parasitics,slack,clocks,electrical` on its finished
database) and the own flat checks on sign-off's extraction give: the
clocks check passed (clock slew and port register skew), insertion
(545.8 ps) and skew (98.3 ps) over both levels within the limits, setup
-85.9 ps at SS (649 endpoints, the worst on the head register's postings;
-294.0 ps on run top-s8), hold -7.3 ps at FF without the ECO stage, and
slew over the limit on 80 pins of the scan wires. The other sign-off
checks of the top last ran on run top-s7 and top-s8 with the old window,
and a `make signoff` of this design has not run.

![Routed top](doc/images/tse_top_routed.png)

The routed top of run top-s9f, without the supply grid: the eight
partitions and the 64 um strip between them.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.945 (945 per 1000 cycles; the model gives 0.946) | top bench `+test=workload` on the result stores' RTL (commit ef7cc2b) |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | top bench `+test=latency`, commit ef7cc2b |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity`, RTL |
| partition cells | about 19,000 | 20,196 synthesized, 1,802 hold buffers at global route | runs bank-s7 and bank-s8; `runs/bank_hold_s7.rst` |
| top cells | about 17,000 (limit 51,000 synthesized) | 43,526 synthesized (flat, sign-off's count; 46,693 with the hierarchy kept, 16,654 of them in the result stores); 65,220 after global route (6,651 hold cells, 11,939 repeaters) | run top-s9f (47,671 and 68,496 on run top-s8 with the old window) |
| partition setup at SS, 5% OCV | met | +4.3 ps in sign-off | runs bank-s7 and bank-s8 |
| partition hold at SS, TT and FF | met | +8.1 ps in sign-off, no ECO swap needed | runs bank-s7 and bank-s8 |
| top setup at SS | met | -31.2 ps after placement, -133.5 ps after the tree, -52.8 ps at global route after repair; **-85.9 ps** routed in sign-off (649 of 27,829 endpoints; the worst 143 are the head register's postings from the stores); TT setup and scan_out pass | run top-s9f, no ECO stage (-294.0 ps on run top-s8 with the old window) |
| top hold at FF | met | +8.0 ps at global route after repair; **-7.3 ps** routed in sign-off on 16 endpoints (scan inputs between stores), without the ECO stage | run top-s9f (-9.7 ps on run top-s8) |
| flat timing over both levels | met | func setup **-85.9 ps** at SS, hold **-8.3 ps** at FF; shift hold -7.6 ps at FF; into the partitions setup -25.5 to -48.8 ps at SS | run top-s9f on bank-s8, own flat timing on sign-off's extraction |
| clock insertion, both levels | at most 595 ps | 545.8 ps at SS and 399.4 ps at FF at the latest, flat on sign-off's extraction (trunk at double width on M6 and M7) | run top-s9f on bank-s8, own clock report (670.8 ps on run top-s8) |
| skew over both levels | 100 ps | 98.3 ps at SS, 73.5 ps at FF flat on sign-off's extraction (48.4 ps at SS on the flow's) | run top-s9f on bank-s8, own clock report (137.0 ps on run top-s8) |
| partition utilization | 54% | 54.21% from the synthesized area with taps, 59.48% routed before fill | own check on run bank-s7 |
| SLVT share | at most 35% of cells | 6.0% partition (run bank-s7), 21.2% top (13,858 of 65,220 logic cells, routed) | own check on runs bank-s7 and top-s9f |
| static IR drop | 2% (0.4% partition, 1.6% top) | 0.302% partition in sign-off (run bank-s7); top 0.68% on VDD and **5.34% on VSS** in sign-off on the 401 um outline, worst at the result store of bank 4 (run top-s9f; the finish stage's own analysis reads 2.13% and 7.28%) | runs bank-s7 and top-s9f |
| scan chains | none over 300 flops | 264 chains of 232 to 289 flops over both levels: the top's 40 of 288 to 289, and the 224 partition chains, each ending on a top flop in the strip; all 63,601 flops shifted through in the own simulation of the routed netlists | own check on runs top-s9f and bank-s8 |
| top global route | no overflow | 0 after the congestion iterations | runs top-s9e and top-s9f (14 on run top-s8) |
| top die area | at most 240,000 um2 | 230,363 um2, 574.128 x 401.240 um, 1.43:1 | floorplan of runs top-s9a to top-s9f (262,514 um2 before) |
| four-state simulation | no control output unknown after reset | passes, 337 cycles, `s_axis_tready` high 262 cycles after reset | own check on the routed netlists of runs top-s9f and bank-s8 |

Runs top-s9e and top-s9f are the top's flow (`make top-grt` and `make
build/tse_top/8_final.odb`, 8 threads) in the working tree at commits
0a1a6a7 and edb7360, on copied views of run bank-s8's partition; top-s9f
has the clock trunk at double width and the chain end flops, top-s9e has
neither (`runs/top_result_stores.rst`). Runs bank-s8 and top-s8 are one
`make signoff THREADS=8` on a clean clone of commit a0bdadb; the top's figures in sign-off come from a second
`signoff run --only parasitics,slack,clocks,electrical,ir` on its build
folder, and the own checks from the command lines of `make checks` on that
output (`runs/signoff_s8.rst`). Run bank-s7 is `make bank-final bank-abstract THREADS=8` on commit 716da83
from run bank-s6b's tree, with `signoff run --record`. Run top-s7 is `make
top-final THREADS=8` of the top's scripts as they stand at commit 1c7844d
on run bank-s6's views (synthesis to the tree in run s6c), signed off with
`--record` on bank-s7's views, and the own checks run by hand with the
command lines of `make checks` (`runs/top_s7.rst`). Runs bank-s6 and
top-s6 are one `make signoff THREADS=8` on a clean clone of commit
441ca08 (`runs/signoff_s6.rst`). Runs clk-1 to clk-4 and trunk-1 to
trunk-7 are trials of the top's clock tree at the tree stage and on the
global route's estimate (`runs/top_clock_tree.rst`,
`runs/top_clock_trunk.rst`). The throughput and latency figures come
from the RTL testbench.

## Outlines and RTL freeze

The RTL was frozen at commit 2c06d1e. The result stores, the prefetch sets
and the head register replaced the old window's entries as a closure
change, with the reason from the record of the top's setup paths, and the
freeze now stands at commit ef7cc2b, the last of them. ECOs are changes asked for
after release. The partition's RTL and netlist are unchanged since run
bank-s8. The partition's outline is set by its floorplan script from the
synthesized area with taps at 54% utilization, on a fixed width of
130.032 um: 130.032 x 163.620 um (21,276 um2). The top's outline follows
from eight partitions, 12 um channels at the west and east edges, 5 um at
the north and south edges, 10 um channels between partitions and a 64 um
strip: 574.128 x 401.240 um (230,363 um2, 1.43:1). The old window's wiring
had held the strip at 120 um (1.26:1).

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
| `make bank-abstract` | the partition's LEF for the top from its power grid stage, checked against the ECO database's, and its Liberty views from the ECO database |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the top's flow with the partition's abstract, to `build/tse_top/final.gds`, ECO included; it builds the partition's views first, or takes copied ones from a folder outside `build/tse_bank` named in `TOP_BANK_VIEWS`, `TOP_BANK_CLOCK_REPORT` and `TOP_BANK_GDS` |
| `make top-eco` | the top's timing ECO on its routed database, on sign-off's parasitics (runs `signoff run --only parasitics` first): hold and slew repair, then an incremental route of the touched nets |
| `make signoff` | both levels from an empty build folder to GDS, `signoff run --record` at each level and `make checks`, with the work off the critical path run beside it (the top's first stages beside the partition, the partition's sign-off and checks beside the top's flow, the top's checks beside its sign-off) |
| `make checks` | the own checks on both levels' final data: utilization, SLVT share, four-state and scan shift simulations, clock tree report, flat timing (also `checks-bank`, `checks-top`, `checks-flat`) |
| `make handoff` | the views for chip integration in `build/handoff/` from both levels' final databases and sign-off's extraction: top GDS with the partitions merged in and checked against the floorplan's placements, partition LEF and Liberty per corner, netlists, SPEF per corner and SDC by mode of both levels, and `MANIFEST.txt`; it rebuilds nothing |
| `make handoff-selftest` | the hand-off checks on a flipped partition, a netlist against the other level's extraction and a swapped Liberty view |
| `make budget-table TABLE_RUN=NAME`, `make latency-table TABLE_RUN=NAME` | the partition port budget table and the lookup latency table from the flat timing of a run, into `doc/generated/` |
| `make tables-selftest` | both table scripts on damaged path reports |
| `make model` | the three Rumur protocol models (about six minutes on two threads, outside CI) |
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
| `scripts/` | own checks: floorplan, scan shift, four-state simulation, flat timing, Vt share, utilization; hand-off views and the budget and latency tables |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | specification, interface, design review, floorplan and integration notes; `doc/generated/` holds tables written by scripts from a named run |
| `runs/` | run table and run records |

## Open items

- Top: not signed off. The result-store design has been through the
  flow (runs top-s9e and top-s9f) but not through sign-off; the rows of
  `signoff/pending` still give run top-s8's sign-off figures on the old
  window where no newer sign-off figure exists. A `make signoff` of this
  design has not run.
- Top: setup misses by 85.9 ps at SS on the flow's extraction of the
  routed run top-s9f (52.8 ps at global route), worst on the head
  register's postings (648 endpoints in all, the others within 56 ps:
  the input's ready chain, the tokenizer's skid, the reset's fan-out),
  the head register clocked 95 ps before the far stores: the head set's
  fan-out to a store's read selects and the way from the far stores to the
  middle of the strip (`runs/top_result_stores.rst`). After the tree the
  worst paths were clock gate enables (the sequencer's state gate, the
  tokenizer's carry gate, the hash stage's data gate, the issue stage's
  lane gates), whose gates see the clock about 150 ps before their flops;
  load enables or a gate per placed group are the next step.
- Top: slew on 80 pins of the scan wires from the chain end flops down
  the channels (worst 489 ps at SS in sign-off), and static drop on VSS,
  5.34% in sign-off at the store of bank 4 on the south edge of the strip
  (VDD 0.68%, run top-s9f): the VSS feed of the new outline's strip.
- Top: the chain end flops and the clock trunk at double width are in run
  top-s9f only to global route so far; sign-off's port register skew
  has not seen the end flops.
- Top: 43,526 cells at synthesis against the plan's 17,000, mainly in the
  tokenizer (10.5k), the sequencer (6.9k) and the result stores (16.7k).
- Partition: 1,802 hold buffers at global route on run bank-s7, almost
  all on scan hops between clock branches (finding C4); the partition was
  not rebuilt, since its interface is unchanged, so its chains are still
  ordered by placement alone.
- `make signoff` is estimated at about 6 h at 8 threads after its
  restructuring (`runs/signoff_runtime.rst`), not measured.
- The pipeline protocol model checks its liveness properties at one
  window slot only, and one of its checks (a released entry holding
  another lookup's result) was never seen to fail on its own.
- Weakness: the partition's assertion start flag is written twice, in
  `tse_bank` and `tse_bank_queue` (duplicates tool); the tokenizer's
  stage 2 and stage 3 word fields are declared twice. Both are left as
  they are under the freeze. The top's ECO stage repeats the slack report
  of the partition's ECO and the fill step of the top's finish stage
  (duplicates tool); they are not yet shared, so that the partition's
  signed-off flow stays as it ran.
- Weakness (duplicates tool): the hand-off self-test's bad-case helper
  repeats the one in `scripts/checks_selftest.sh`, and the pipeline
  model repeats one rule body for its two lanes.
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench to show parity errors; it does nothing without it.
