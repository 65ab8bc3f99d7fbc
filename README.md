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

The routed top of release 1.1 (run release-1.1), without the supply grid:
the eight partitions, the strip, and the scan stretches on M7 in the
channels.

**Release 1.1 (commit 30cfae2, tag `v1.1`): the partition is signed off;
the top is not.** Run release-1.1 is one `make signoff THREADS=8` from an
empty build folder, 4 h 20 min (`runs/release_1_1.rst`, which also says
how its checkout moved forward once, during the top's global route, ahead
of the ECO stage that the new commit changed). It gives `SIGNOFF PASS
tse_bank` (28 passed) and `SIGNOFF FAIL tse_top` with 25 checks passed:
setup misses by 88.5 ps at SS, on the strip reset register's fan-out, and
sign-off's routing and DRC checks find 175 and 101 hits where the ECO
stage routed 58 nets beside held wiring. Hold, slew, the static drop, the
clocks check, LVS and power pass, and so do the own checks except flat
timing (the same setup miss): the skew over both levels is 79.7 ps and
the insertion 560.0 ps. `make handoff` built every view from that run.
Release 1.0 (commit d40e710, tag `v1.0`, `runs/release_1_0.rst`) stays
recorded.

## Targets and results

Figures from run release-1.1 unless another run is named.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.945 (945 per 1000 cycles; the model gives 0.946) | top bench `+test=workload`, sign-off's bench check in release-1.1 |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles; every stage of every bank's path meets setup (+4.3 ps) on the routed flat design | bench; `doc/floorplan.rst` latency table |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity` |
| partition cells | about 19,000 | 20,196 synthesized | release-1.1 |
| top cells | about 17,000 (limit 51,000 synthesized) | 46,355 synthesized (sign-off's count), 69,862 placed | release-1.1 |
| partition setup at SS, 5% OCV | met | +4.3 ps in sign-off | release-1.1 |
| partition hold | met | +8.1 ps in sign-off | release-1.1 |
| top setup at SS | met | **-88.5 ps** in sign-off (314 of 28,341 endpoints), the strip reset's fan-out; TT +110.7 ps | release-1.1 |
| top hold at FF | met | +2.5 ps in sign-off; the ECO stage found no hold miss | release-1.1 |
| flat timing over both levels | met | func setup **-88.5 ps** at SS; hold +1.6 ps at FF; shift met | release-1.1, own flat timing |
| clock insertion, both levels | at most 595 ps | 560.0 ps at SS, 396.7 ps at FF | release-1.1, own clock report |
| skew over both levels | 100 ps | 79.7 ps at SS, 56.7 ps at FF | release-1.1, own clock report |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.30%, top 1.20% | release-1.1 |
| slew, capacitance, fanout | 320 ps slew | met | release-1.1 |
| routing and DRC | clean | **175** routing rule hits, **101** DRC markers (top), beside the ECO stage's held wiring; partition clean | release-1.1 |
| partition utilization | 54% | 54.21% from the synthesized area with taps | release-1.1 |
| SLVT share | at most 35% of cells | 6.0% partition, 11.7% top | release-1.1 |
| scan chains | none over 300 flops | 264 chains of 232 to 295 flops, all 63,857 flops shifted through in the own simulation | release-1.1 |
| top die area | at most 240,000 um2 | 230,363 um2, 1.43:1 | release-1.1 |
| four-state simulation | no control output unknown after reset | passes at both levels | release-1.1 |
| `make signoff` run time | well under 6 h | 4 h 20 min at 8 threads, machine shared with trials for its first 3 h | release-1.1 |

Earlier runs, among them release-1.0 and the trials of this release's
fixes, are in `runs/index.rst`.

## Outlines and RTL freeze

The RTL was frozen at commit 2c06d1e. The result stores and the head
register replaced the old reorder window's entries as a closure change, and
the stores' registered head read selects followed as another. The freeze
now stands at commit 5b31c18, which release 1.1 has; release 1.0 (d40e710)
has the RTL of the freeze before it, ef7cc2b. ECOs are changes asked for after release. The
partition's RTL and netlist are unchanged since run bank-s8, and
release-1.0 and release-1.1 rebuilt it to the same figures. The partition's outline is set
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

- Top: not signed off (release-1.1). The misses and their causes are in
  `signoff/pending`.
- Top setup: -88.5 ps at SS, the strip reset register's fan-out over the
  whole strip in one cycle (about 100 endpoints), then the head register's
  postings from the stores' registered row selects (-52.1 ps) and the
  sequencer's state gate enable (-53.9 ps). Global route read -15.8 ps
  after repair; the routed clock's 5% derates over some 500 ps of
  insertion cost the reset paths about 50 ps. Duplicating the high
  fan-out registers (trials dup-1, dup-2) and threshold swaps in the ECO
  stage (trial vt-swap-1, -86.1 to -73.8 ps on release-1.0) were tried and
  not taken (`runs/top_fanout_duplication.rst`, `runs/release_1_1.rst`).
- Top routing and DRC: the ECO stage's detailed route holds every routed
  net as fixed wiring, and the router does not check corner spacing and
  end-of-line rules against it (175 routing hits, 101 DRC markers beside
  58 rerouted nets in release-1.1). Routing the whole design instead
  stopped with DRT-1231, and routing again every net near the new ones
  was as slow as a full route (trials eco-rel-plain and eco-rel-hybrid,
  `runs/top_eco.rst`). The ECO stage now changes nothing unless sign-off's
  timing misses; in release-1.1 it had 17 slew misses to mend.
- Top: 46,355 cells at synthesis against the plan's 17,000, mainly in the
  tokenizer, the sequencer and the result stores.
- Partition: 1,802 hold buffers at global route, almost all on scan hops
  between clock branches (finding C4); the partition was not rebuilt,
  since its interface is unchanged, so its chains are still ordered by
  placement alone.
- `make signoff` took 4 h 20 min in release-1.1 (5 h 22 min in release-1.0).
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
