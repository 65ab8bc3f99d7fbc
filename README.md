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

**Status: the partition is signed off; the top is not.** Run bank-s7
(commit 716da83) gives `SIGNOFF PASS tse_bank` with 27 checks passed:
setup +4.3 ps at SS, hold +8.1 ps at FF, 32.19 mW, drop 0.30%. Its
synthesis, floorplan, placement and tree came from run bank-s6b, whose
scripts for those stages are unchanged, so a `make signoff` from a clean
checkout of the current commit has not yet been run end to end. The last
such run, bank-s6/top-s6 on commit 441ca08, took both levels to GDS and
through every sign-off check. The top reaches GDS with the eight
partitions in place (global route without overflow, detailed route with
no violation), and misses setup by 328 ps at SS, hold by 138 ps at FF,
the insertion and skew limits, the port register skew and clock slew,
and static IR drop (2.67%); its misses are in `signoff/pending`. The RTL
is frozen (commit 2c06d1e; one assertion-only change since).

![Routed top](doc/images/tse_top_routed.png)

The routed top of run top-s6, without the supply grid: the eight
partitions and the strip between them.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.946 (946 per 1000 cycles) | top bench `+test=workload`, frozen RTL |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | top bench `+test=latency`, frozen RTL |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity`, RTL |
| partition cells | about 19,000 | 20,196 synthesized (20,203 on run bank-s5), 4,634 hold buffers after the tree and global route on run bank-s5 | run bank-s6; `runs/bank_tree_route.rst` |
| top cells | about 17,000 (limit 51,000 synthesized) | 47,671 synthesized (flat); 69,258 after global route (8,140 hold cells) | run top-s6 |
| partition setup at SS, 5% OCV | met | +4.3 ps in sign-off (+2.8 ps on run bank-s6) | run bank-s7 |
| partition hold at SS, TT and FF | met | +8.1 ps in sign-off, no ECO swap needed (-12.3 ps at FF on run bank-s6) | run bank-s7 |
| top setup at SS | met | -133.4 ps placed; -273.8 ps after the tree; -240.0 ps at global route; **-327.5 ps** routed (finish stage's extraction) | run top-s6 |
| top hold at FF | met | +8.0 ps after the tree; **-138.4 ps** routed (scan hops from the window into the issue stage, across 200 ps of clock skew) | run top-s6 |
| flat timing over both levels | met | setup **-327.5 ps** at SS, -11.3 ps at FF; hold **-141.5 ps** at SS, -138.4 ps at FF; worst across partition pins -202.6 ps setup (out of u_bank3) | run top-s6 on bank-s6, `make checks` (`runs/excerpts/top-s6_flat_timing.txt`) |
| clock insertion, both levels | at most 595 ps | **537.8 to 797.4 ps** at SS, 388.5 to 595.6 ps at FF, flat on sign-off's extraction (finish stage: 584.0 to 784.5 ps at SS) | run top-s6, `make checks` (`runs/excerpts/top-s6_clock_tree.txt`) |
| skew over both levels | 100 ps | **259.6 ps** at SS, 207.2 ps at FF flat on sign-off's extraction; partition alone 39.8 ps in sign-off (run bank-s7) | run top-s6, `make checks` |
| partition utilization | 54% | 54.21% from the synthesized area with taps, 58.13% routed before fill | own check on run bank-eco-17d7d10 |
| SLVT share | at most 35% of cells | 7.8% partition, 13.9% top (routed) | own check on runs bank-eco-17d7d10 and top-s5c |
| static IR drop | 2% (0.4% partition, 1.6% top) | 0.302% partition in sign-off (run bank-s7); top **2.67%** in sign-off at 277.7 mW (3.00% in the flow's own analysis at the bumps) | run top-s6 |
| scan chains | none over 300 flops | 252 chains of 231 to 278 flops over both levels, all 59,628 flops shifted through in the own simulation of the routed netlists | own check on run top-s5c |
| top global route | no overflow | 0 after the congestion iterations (32 on run top-s5c) | run top-s6 |

Runs bank-s6 and top-s6 are one `make signoff THREADS=8` on a clean clone
of commit 441ca08 (partition and top to GDS, both sign-off runs with
`--record`, then `make checks`). Run bank-s5 is the same command on commit
025b21c, whose top part stopped in global route (GRT-0229, since fixed);
runs top-s5a to top-s5c are `make top-final` in clones of their own on
that partition (`runs/index.rst`, `runs/top_rtl_timing.rst`). The
throughput and latency figures come from the RTL testbench.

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

- Top: the sign-off run of run top-s6 is not signed off; each miss is
  listed with its cause in `signoff/pending`. It was stopped after 20
  checks, and the rest ran in a second call on the same build folder
  (`runs/signoff_s6.rst`), so goals (which need the bench's figures of
  the same run) and record (which needs the stopped run's `--record`)
  could not be judged. The rtl check's 5,221
  differing registers (equiv passes) have no cause found.
- Top: setup misses by 328 ps at SS routed (run top-s6). The worst paths
  run from the window's responses into its entries and from the head
  select into the sequencer's decode register. A head register in the
  window made it worse and was taken out (`runs/top_rtl_timing.rst`); a
  head queue whose ready is a flop is the next candidate, as an ECO.
- Top: hold misses by 138 ps at FF routed (run top-s6), scan hops between
  registers whose clocks differ by up to 200 ps. The flow after commit
  441ca08 repairs after global route on the global route's estimate, which
  met hold at +4.4 ps at FF in trial grt-s6 (`runs/top_grt_repair.rst`),
  and gives each constant partition pin its own tie cell (the slew misses
  on tie nets). Neither is in run top-s6.
- Top: insertion reaches 784.5 ps at SS over both levels routed (limit
  595 ps), skew 200.6 ps (limit 100 ps), run top-s6.
- Top: static IR drop 2.67% on VDD and 2.66% on VSS in sign-off at
  277.7 mW (the flow's own analysis at the bumps read 3.00% on a 390 mW
  estimate), against the top's 1.6% share (run top-s6); the cause is not
  yet analysed.
- Top: the clock trunk's runs along the strip are at single width, since
  the global router dropped their double width one net at a time under the
  centre's congestion (review row R6 asks for double width). The rule
  doubles width on M6 and M7 only, since even multiples of the minimum
  width break M4.W.3 and M5.W.3.
- Top: 47,671 cells at synthesis against the plan's 17,000 (the limit
  allows 51,000). The reorder window alone is about 23,000.
- Partition: 1,802 hold buffers at global route on run bank-s7 (4,634 after
  the tree and global route on run bank-s5), almost all on scan hops
  between clock branches (`runs/bank_tree_route.rst`).
- Weakness: the partition's assertion start flag is written twice, in
  `tse_bank` and `tse_bank_queue` (duplicates tool); the tokenizer's
  stage 2 and stage 3 word fields are declared twice. Both are left as
  they are under the freeze.
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench to show parity errors; it does nothing without it.
