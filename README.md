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

**Status: the partition is signed off; the top is not.** The last
`make signoff THREADS=8` from a clean checkout, runs bank-s8 and top-s8
on commit a0bdadb, rebuilt both levels to GDS (`runs/signoff_s8.rst`).
The partition gives `SIGNOFF PASS tse_bank` with 27 checks passed:
setup +4.3 ps at SS, hold +8.1 ps at FF, 32.19 mW, drop 0.30%, the same
figures as run bank-s7. The top routed with no violation and, with the
four-tap clock tree, skew over both levels of 89.1 ps at SS in the
flow's own extraction and 137.0 ps flat on sign-off's (limit 100 ps),
against 258.4 ps on run top-s7. It still misses setup (-294.0 ps at SS in the flow's own
extraction; -294.0 ps in sign-off), the 595 ps insertion limit (670.8 ps
at SS over both levels), slew on 203 pins and the static drop. The last complete sign-off of the top is
run top-s7's, `SIGNOFF OPEN tse_top` with 24 checks passed and rtl,
ir, slack, clocks and electrical open (`runs/top_s7.rst`); each miss
is in `signoff/pending`. Three changes came after run top-s8 and are
not yet in a full run: synthesis keeps the register arrays' names, with
which the rtl check passes on the synthesized and placed netlists
(`runs/top_rtl_check.rst`); a denser M8 and M9 mesh, which reads 1.22%
drop in sign-off on a copy of top-s7's database (`runs/top_ir.rst`);
and the top's ECO stage, which met hold at every corner on top-s7's
database (`runs/top_eco.rst`). The RTL is frozen (commit 2c06d1e; one
assertion-only change since).

![Routed top](doc/images/tse_top_routed.png)

The routed top of run top-s8, without the supply grid: the eight
partitions and the strip between them.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.946 (946 per 1000 cycles) | top bench `+test=workload`, frozen RTL |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | top bench `+test=latency`, frozen RTL |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity`, RTL |
| partition cells | about 19,000 | 20,196 synthesized, 1,802 hold buffers at global route | runs bank-s7 and bank-s8; `runs/bank_hold_s7.rst` |
| top cells | about 17,000 (limit 51,000 synthesized) | 47,671 synthesized (flat); 68,496 after global route (5,542 hold cells, 12,687 repeaters) | run top-s8 (73,546 on run top-s7) |
| partition setup at SS, 5% OCV | met | +4.3 ps in sign-off | runs bank-s7 and bank-s8 |
| partition hold at SS, TT and FF | met | +8.1 ps in sign-off, no ECO swap needed | runs bank-s7 and bank-s8 |
| top setup at SS | met | -207.8 ps after the tree; -274.4 ps at global route after repair; **-294.0 ps** in sign-off (3,025 endpoints, head select into the decode register first) | run top-s8 (-347.1 ps on run top-s7) |
| top hold at FF | met | +7.5 ps at global route after repair; **-9.7 ps** in sign-off on one endpoint; met at every corner after the ECO stage on top-s7's database | runs top-s8 and top-s7-eco (-33.5 ps on run top-s7) |
| flat timing over both levels | met | setup **-294.7 ps** at SS; hold **-9.4 ps** at FF; across the partition pins hold met (+5.5 ps at least), setup -162.6 ps out of u_bank6 | run top-s8 on bank-s8, own flat timing (`runs/excerpts/top-s8_flat_timing.txt`) |
| clock insertion, both levels | at most 595 ps | **533.8 to 670.8 ps** at SS, 405.3 to 504.3 ps at FF, flat on sign-off's extraction | run top-s8 (`runs/excerpts/top-s8_clock_tree.txt`; 802.7 ps on run top-s7) |
| skew over both levels | 100 ps | **137.0 ps** at SS, 99.0 ps at FF flat on sign-off's extraction (89.1 ps at SS in the flow's own); partition alone 39.8 ps in sign-off | run top-s8 (258.4 ps on run top-s7) |
| partition utilization | 54% | 54.21% from the synthesized area with taps, 59.48% routed before fill | own check on run bank-s7 |
| SLVT share | at most 35% of cells | 6.0% partition, 13.3% top (routed) | own check on runs bank-s7 and top-s7 |
| static IR drop | 2% (0.4% partition, 1.6% top) | 0.302% partition in sign-off (run bank-s7); top **2.68%** in sign-off on run top-s7, 1.22% with the denser M8 and M9 mesh on a copy of top-s7's database, not yet in a full run | runs top-s7, top-ir-2 (`runs/top_ir.rst`) |
| scan chains | none over 300 flops | 252 chains of 231 to 278 flops over both levels, all 59,628 flops shifted through in the own simulation of the routed netlists | own check on runs top-s7 and bank-s7 |
| top global route | no overflow | 14 after the congestion iterations, cleared by the detailed router | run top-s8 |

Runs bank-s8 and top-s8 are one `make signoff THREADS=8` on a clean
clone of commit a0bdadb; the top's figures in sign-off come from a second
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

The RTL is frozen at commit 2c06d1e; later changes to `rtl/` are ECOs.
One change since touches assertions alone: the partition's assertions start
at the first reset cycle (commit 6ca6c81), since the top's gate
simulations start from random states and the partition's registered reset
is not yet low in the first cycles. The flag is read only by assertions,
which synthesis ignores; the partition's synthesized netlist still came
out 7 cells apart (run bank-s6 against bank-s5). Sign-off's rtl check
passes on run bank-s6 (final netlist against the RTL, by proof and 20,000
random cycles where the proof is incomplete).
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

- Top: not signed off; each miss is listed with its figure and cause in
  `signoff/pending`. The full sign-off of run top-s8 had not ended when
  this commit landed, so the rows still give run top-s7's sign-off
  figures where top-s8's were not yet measured.
- Top: setup misses by 294.0 ps at SS in the flow's extraction of run
  top-s8 (347.1 ps in sign-off on run top-s7). The failing endpoints lie
  in four groups (`runs/top_setup_paths.rst`): the window's responses
  into its entries, the head select into the sequencer's decode
  register, the response hits into the entries, and the tokenizer's
  skid into its carry and key registers. Holding the window's entries in
  one column per bit meets the response paths on the global route's
  estimate but makes the head path worse (trials win-0 to win-4,
  `runs/top_window_placement.rst`, kept as a patch); a copy of the head
  select for each half of the window would be an RTL ECO.
- Top: insertion reaches 670.8 ps at SS over both levels on run top-s8
  (limit 595 ps), and clock slew 230.1 ps at TT on 526 sinks under the
  window's gated clocks (limit 60 ps); the port register skew passes. The trunk held on M6 and M7 at double width meets the
  limit on the global route's estimate but raises the overflow from 11
  to 205, so it is kept as `runs/patches/top_clock_trunk.patch`
  (`runs/top_clock_trunk.rst`). Review row R6's double width is not met
  in the flow: the global-route stage drops the rule from the trunk's
  runs in the strip.
- Top: slew over 320 ps on 203 pins at SS in sign-off (run top-s8,
  worst 721 ps).
  The worst nets are repaired at global route and then rerouted round
  the congested centre by the closing incremental route, and the ECO
  stage reroutes them along the same guides (`runs/top_eco.rst`,
  `runs/top_setup_paths.rst`).
- Top: hold at FF was -9.7 ps in the flow's extraction of run top-s8;
  the ECO stage, not in that run, met hold at every corner in sign-off
  on top-s7's database and costs about 13 ps of setup at TT.
- Top: static IR drop 2.68% on VDD in sign-off on run top-s7, whose mesh
  run top-s8 also has. The denser mesh now in the flow reads 1.22% on a
  copy of top-s7's database and has not been through a full run.
- Top: the rtl check's differing registers came from synthesis renaming
  register arrays; the changed synthesis passes rtl on its synthesized
  and placed netlists and has not been routed.
- Top: 47,671 cells at synthesis against the plan's 17,000 (the limit
  allows 51,000). The reorder window alone is about 23,000.
- Partition: 1,802 hold buffers at global route on run bank-s7 (4,634 after
  the tree and global route on run bank-s5), almost all on scan hops
  between clock branches (`runs/bank_tree_route.rst`).
- Weakness: the partition's assertion start flag is written twice, in
  `tse_bank` and `tse_bank_queue` (duplicates tool); the tokenizer's
  stage 2 and stage 3 word fields are declared twice. Both are left as
  they are under the freeze. The top's ECO stage repeats the slack report
  of the partition's ECO and the fill step of the top's finish stage
  (duplicates tool); they are not yet shared, so that the partition's
  signed-off flow stays as it ran.
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench to show parity errors; it does nothing without it.
