# Token search engine

A log search engine for ASAP7 at 1.0625 GHz (941 ps). It takes decompressed
log text on a 128-bit AXI4-Stream, cuts it into tokens in four lanes, looks
every token up in a hashed dictionary spread over eight banks, and reports
on a 64-bit AXI4-Stream each log record in which one of 32 phrase queries
matched. The top level, `tse_top`, holds eight placements of one hardened
partition, `tse_bank` (five 256x128 SRAMs each, 40 in all), with the
tokenizer, request crossbar, result stores, reorder window and sequencer in
a 64 um strip between the two rows of banks (574.128 x 401.240 um).

![Routed top](doc/images/tse_top_routed_release_1_1.png)

The routed top of release 1.2 (run release-1.2), without the supply grid:
the eight partitions, the strip, and the scan stretches on M7 in the
channels. Run release-1.2's picture is byte for byte the one of run
release-1.1, which is the file shown: both runs routed the same database,
and release 1.2's ECO stage changes no wire.

**Release 1.2 (commit 1e30801, tag `v1.2`): both levels are signed off.**
Run release-1.2 is one `make signoff THREADS=8` from an empty build folder
on a clean clone of that commit, whose checkout did not move
(`runs/release_1_2.rst`). It gives `SIGNOFF PASS tse_bank` (28 passed) and
`SIGNOFF PASS tse_top`, and the own checks pass; `signoff run --release` on that build passes at both levels. The top's ECO stage now
closes setup on the routed database by threshold swaps and slower clock
buffers, which keep every wire, so the ECO route beside held wiring that
left routing and DRC hits in releases 1.0 and 1.1 is gone
(`runs/top_eco.rst`). Releases 1.0 (commit d40e710, tag `v1.0`) and 1.1
(commit 30cfae2, tag `v1.1`) stay recorded.

## Targets and results

Figures from run release-1.2 unless another run is named.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.945 (945 per 1000 cycles; the model gives 0.946) | top bench `+test=workload`, sign-off's bench check in release-1.2 |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles; every stage of every bank's path meets setup (+4.3 ps) on the routed flat design | bench; `doc/floorplan.rst` latency table |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity` |
| partition cells | about 19,000 | 20,196 synthesized | release-1.2 |
| top cells | about 17,000 (limit 51,000 synthesized) | 46,355 synthesized (sign-off's count), 69,832 placed | release-1.2 |
| partition setup at SS, 5% OCV | met | +4.3 ps in sign-off | release-1.2 |
| partition hold | met | +8.1 ps in sign-off | release-1.2 |
| top setup at SS | met | +4.0 ps in sign-off after the ECO stage's threshold swaps and slower clock buffers (-87.6 ps on the routed database before it); TT +129.5 ps | release-1.2 |
| top hold at FF | met | +2.5 ps in sign-off; the ECO stage found no hold miss | release-1.2 |
| flat timing over both levels | met | func setup +4.0 ps at SS; hold +1.2 ps at FF | release-1.2, own flat timing |
| clock insertion, both levels | at most 595 ps | 560.0 ps at SS, 396.8 ps at FF | release-1.2, own clock report |
| skew over both levels | 100 ps | 79.7 ps at SS, 56.7 ps at FF | release-1.2, own clock report |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.30%, top 1.20% | release-1.2 |
| slew, capacitance, fanout | 320 ps slew | met (five slew drivers swapped to SLVT by the ECO stage) | release-1.2 |
| routing and DRC | clean | clean at both levels (0 router violations; no rule hit or deck marker in sign-off) | release-1.2 |
| partition utilization | 54% | 54.21% from the synthesized area with taps | release-1.2 |
| SLVT share | at most 35% of cells | 6.0% partition, 15.8% top (11,000 of 69,832 cells, after the ECO stage's swaps) | release-1.2 |
| scan chains | none over 300 flops | 264 chains of 232 to 295 flops, all 63,857 flops shifted through in the own simulation | release-1.2 |
| top die area | at most 240,000 um2 | 230,363 um2, 1.43:1 | release-1.2 |
| four-state simulation | no control output unknown after reset | passes at both levels | release-1.2 |
| `make signoff` run time | well under 6 h | 4 h 59 min at 8 threads, machine shared with trial sign-off runs and a CI dry run for its first 70 min | release-1.2 |

Earlier runs, among them release-1.0 and the trials of this release's
fixes, are in `runs/index.rst`.

## Outlines and RTL freeze

The RTL was frozen at commit 2c06d1e. The result stores and the head
register replaced the old reorder window's entries as a closure change, and
the stores' registered head read selects followed as another. The freeze
now stands at commit 5b31c18, which releases 1.1 and 1.2 have; release 1.0 (d40e710)
has the RTL of the freeze before it, ef7cc2b. ECOs are changes asked for after release. The
partition's RTL and netlist are unchanged since run bank-s8, and
release-1.0, release-1.1 and release-1.2 rebuilt it to the same figures. The partition's outline is set
by its floorplan script from the synthesized area with taps at 54%
utilization on a fixed width of 130.032 um: 130.032 x 163.620 um (21,276
um2). The top's outline follows from eight partitions, 12 um channels at the
west and east edges, 5 um at the north and south edges, 10 um channels
between partitions and a 64 um strip: 574.128 x 401.240 um (230,363 um2,
1.43:1).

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
| `make top-eco` | the top's timing ECO on its routed database, on sign-off's parasitics (runs `signoff run --only parasitics` first): setup by threshold swaps and slower clock buffers, which keep every wire, then hold and slew repair and an incremental route of the touched nets only where misses remain |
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

- Top setup margin: +4.0 ps at SS in sign-off, reached only in the ECO
  stage. The routed database itself misses by 87.6 ps (the strip reset
  register's fan-out, the head register's postings, the sequencer's state
  gate enable), because the strip's long wires come out 15% heavier than
  on the global route's estimate. The stage takes it back by 2,808
  threshold swaps to SLVT and six clock buffers one threshold slower
  (`runs/top_eco.rst`); a larger change upstream would need the global
  route stage to see the routed wire loads.
- Top hold at FF is +2.5 ps in sign-off, the smallest margin of the
  release.
- Top: 46,355 cells at synthesis against the plan's 17,000, mainly in the
  tokenizer, the sequencer and the result stores.
- Partition: 1,802 hold buffers at global route, almost all on scan hops
  between clock branches (finding C4); the partition was not rebuilt,
  since its interface is unchanged, so its chains are still ordered by
  placement alone.
- `make signoff` took 4 h 59 min in release-1.2 (4 h 20 min in release-1.1, 5 h 22 min in release-1.0).
- The pipeline protocol model checks its liveness properties at one
  window slot only, and one of its checks (a released entry holding
  another lookup's result) was never seen to fail on its own.
- The latency table's hold column includes scan hops between stage
  registers, so it can understate the lookup path's own hold slack.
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
