# Token search engine

A log search engine for ASAP7 at 1.0625 GHz (941 ps). It takes decompressed
log text on a 128-bit AXI4-Stream, cuts it into tokens in four lanes, looks
every token up in a hashed dictionary spread over eight banks, and reports
on a 64-bit AXI4-Stream each log record in which one of 32 phrase queries
matched. The top level, `tse_top`, holds eight placements of one hardened
partition, `tse_bank` (five 256x128 SRAMs each, 40 in all), with the
tokenizer, request crossbar, reorder window and sequencer in a strip between
the two rows of banks.

![Top floorplan](doc/images/tse_top_floorplan.png)

The top's floorplan from its trial run: eight partition placements (north row R0, south row MX, ports facing the strip) and the unit regions of the strip. The picture predates the renaming of the placements to `u_bank0` to `u_bank7`.

**Status: not signed off.** Both levels are synthesized and placed at full
size on their designed floorplans, with trial clock trees. Routing, GDS and
the full sign-off run are the next work (see "Open items").

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.946 (946 per 1000 cycles) | top bench `+test=workload`, RTL |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | top bench `+test=latency`, RTL |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity`, RTL |
| partition cells | about 19,000 | 16,036 synthesized, 17,239 placed | `runs/index.rst`, run ci-cf6689f |
| top cells | about 17,000 | 46,855 synthesized, 54,868 placed (8,385 repeaters) | `runs/top_trial_place_cts_grt.rst` |
| setup at SS, 5% OCV | met | -6.1 ps partition, -37.6 ps top, at placement | run records |
| hold at SS and FF | met | not yet judged on a routed design | |
| clock insertion delay | at most 595 ps | trial trees only, see the run records | |
| skew over both levels | 100 ps | trial trees only | |
| partition utilization | 54% | 55.21% at placement | `runs/index.rst`, run ci-cf6689f |
| SLVT share | at most 35% of cells | 19.5% partition at placement | `runs/index.rst`, run ci-cf6689f |
| static IR drop | 2% (0.4% partition, 1.6% top) | not run | |
| scan chains | none over 300 flops | partition 28 chains of 213 to 214 | `runs/index.rst`, run ci-cf6689f |

The throughput and latency figures come from the RTL testbench. No figure
here comes from a routed or extracted design yet.

## Using the repository

The project needs the tools of an ASAP7 physical design machine on the
path: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3 with pytest, and `signoff`, the project's sign-off command.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs on every landing (below) |
| `make bank-place`, `make bank-cts` | the partition's flow to placement and its trial clock tree |
| `make bank-abstract` | the partition's LEF and Liberty views for the top |
| `make top-place`, `make top-cts`, `make top-grt` | the top's flow with the partition's abstract |
| `make model` | both Rumur protocol models (about four minutes, outside CI) |
| `make model-throughput` | the model's beats a cycle at 3, 4 and 5 lanes |

`make test` runs `signoff run ... --only lock,design,bench,mutants` at both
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

- Routing, GDS and the full `signoff run` at both levels have not been run.
- The top has been placed only on a hand-made stand-in of the partition's
  abstract; the flow that writes the real abstract is not finished.
- The top's global route did not finish (R5 congestion open), and the top
  registers reach 619 ps of insertion delay at SS in the trial tree, over
  the 595 ps limit (R6).
- The top is 46,855 cells at synthesis against the plan's 17,000 (the
  limit allows 51,000). The reorder window alone is 23,000, because every
  window entry can be written from every bank.
- Hold repair at the top, flat timing, insertion delay and skew from a
  routed design, IR drop, the SLVT share at the top and the scan shift
  simulation at the top are open.
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench to show parity errors; it does nothing without it.
