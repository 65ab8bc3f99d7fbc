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

![Top floorplan](doc/images/tse_top_floorplan.png)

The top's floorplan from its trial run: eight partition placements (north row R0, south row MX, ports facing the strip) and the unit regions of the strip. The picture predates the renaming of the placements to `u_bank0` to `u_bank7`.

**Status: not signed off.** The partition `tse_bank` has been taken
through every stage to GDS and its abstract, and routed with no
violation; its sign-off run and the misses it found are listed in
`signoff/pending`. The top has been placed only on a trial abstract of an
earlier placed partition; its placement on the final abstract, its clock
tree, routing and GDS are open (see "Open items").

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.946 (946 per 1000 cycles) | top bench `+test=workload`, RTL |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | top bench `+test=latency`, RTL |
| 6,000 distinct needles stored | all | all 6,000 stored and found | top bench `+test=capacity`, RTL |
| partition cells | about 19,000 | 20,208 synthesized, 21,760 placed, 4,634 hold buffers after the tree and global route | `runs/bank_tree_route.rst`, run bank-3171ba6 |
| top cells | about 17,000 (limit 51,000 synthesized) | 46,855 synthesized, 55,687 placed on a trial abstract (10,342 repeaters) | `runs/top_trial_place_cts_grt.rst` |
| partition setup at SS, 5% OCV | met | +5.8 ps after the tree, -3.9 ps at global route, +129.3 ps routed (platform extraction) | run bank-3171ba6 |
| partition hold at SS and FF | met | +6.0 / +0.3 ps after the tree, +6.2 / -9.0 ps at global route, -19.9 / -15.7 ps routed (platform extraction) | run bank-3171ba6 |
| partition clock | insertion at most 595 ps, skew 100 ps | flops 208.8 to 240.3 ps at SS (31.5 ps), 123.2 to 143.8 ps at FF | run bank-3171ba6, `5_cts_clock.rpt` |
| skew over both levels | 100 ps | not measured, the top has no routed tree; partition alone 38.4 ps (sign-off) | `runs/bank_signoff.rst` |
| partition utilization | 54% | 54.21% floorplan, 55.09% placed, 58.13% routed before fill | run bank-3171ba6 |
| SLVT share | at most 35% of cells | 7.7% partition at placement | run bank-3171ba6 |
| static IR drop | 2% (0.4% partition, 1.6% top) | 0.284% partition | `runs/bank_signoff.rst` |
| scan chains | none over 300 flops | partition 28 chains of 231 to 232 | run bank-3171ba6 |

Run bank-3171ba6 is `make bank-final bank-abstract THREADS=8` on commit
3171ba6. The throughput and latency figures come from the RTL testbench.

## Outlines

The partition's outline is set by its floorplan script from the
synthesized area with taps at 54% utilization, on a fixed width of
130.032 um: 130.032 x 163.620 um (21,276 um2) for the RTL of commit
abd72d5. The top's outline follows from eight such partitions, the 50 um
strip and the channels, and is not yet fixed. RTL freeze is not declared,
since the top has not been through its clock tree and routing.

## Using the repository

The project needs the tools of an ASAP7 physical design machine on the
path: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, Python 3 with pytest, and `signoff`, the project's sign-off command.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
| --- | --- |
| `make test` | the checks that CI runs on every landing (below) |
| `make bank-place` | the partition's flow through placement |
| `make bank-final` | the partition to GDS: tree, global and detailed route, fill, `build/tse_bank/final.gds` |
| `make bank-abstract` | the partition's LEF and Liberty views for the top, from its final database |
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

- Partition: the full sign-off run is OPEN with 26 checks passed and
  `slack` open: -16.0 ps setup at SS on 8 endpoints and -7.7 ps hold at FF
  on 19 scan hops (`runs/bank_signoff.rst`, rows in `signoff/pending`). An
  ECO stage on the routed database is the next step; a draft was written
  but not run and is not part of the repository.
- Partition: 4,634 hold buffers, almost all on scan hops between clock
  branches (`runs/bank_tree_route.rst`). Restitching the chains by clock
  arrival did not cut them much.
- Top: not yet placed on the final partition abstract (130.032 x 163.620
  um); the last placement used a trial abstract of an earlier, shorter
  partition and gave -104.1 ps at SS with 55,687 cells and 10,342
  repeaters. Its clock tree, global route with the congestion map (R5),
  detailed route, GDS, abstract-based sign-off and flat timing are open.
  The scripts `flow/top_route.tcl` and `flow/top_final.tcl` exist but
  have not been run.
- The top is 46,855 cells at synthesis against the plan's 17,000 (the
  limit allows 51,000). The reorder window alone is 23,000, because every
  window entry can be written from every bank.
- Flat timing, insertion delay and skew over both levels, the top's IR
  drop, SLVT share and scan shift simulation need the routed top and are
  open. The own scripts for them are in `scripts/` and have been run only
  on placed data.
- RTL freeze is not declared.
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench to show parity errors; it does nothing without it.
