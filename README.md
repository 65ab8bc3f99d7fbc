# Token search engine

A log search engine for ASAP7 at 1.0625 GHz (941 ps). It takes decompressed
log text on a 128-bit AXI4-Stream, cuts it into tokens in four lanes, looks
every token up in a hashed dictionary spread over eight banks, and reports
on a 64-bit AXI4-Stream each log record in which one of 32 phrase queries
matched. The top level, `tse_top`, holds eight placements of one hardened
partition, `tse_bank` (five 256x128 SRAMs each, 40 in all), with the
tokenizer, request crossbar, result stores, reorder window and sequencer in
a 64 um strip between the two rows of banks (574.128 x 401.240 um).

![Routed top](doc/images/tse_top_routed_s17.png)

The routed top of run s17 (finish stage, before the ECO stage), without
the supply grid: the eight partitions, the strip, and the scan stretches
on M7 in the channels. Short excerpts of its reports are in
`runs/excerpts/s17_top_*.txt`.

**The partition of this RTL is signed off; its top is not, and the last
layout signed off at both levels is of commit b1020ee. The dictionary
misses the requirement of 6,000 needles when four-query tokens are 15 or
16 bytes long.** A token of 14 bytes or less keeps its fourth posting in
its own way, a one-entry stash a bank takes the token of a walk step that
fails, and a new token whose first walk is undone gets a second walk from
its right half-row; the partition's row hash is built from shared XOR
terms to pay for the area, so the outline and the 54% utilization stay
(commits c1be77d to 30c38be; run record "Run s19: the packed fourth
posting and the one-entry stash"). The mixes of the capacity model in
which the four-query tokens are 15 or 16 bytes long still refuse needles,
and the top bench's capacity run, which ends with such a load, fails on
this RTL (open items; run record "Trial s20: room for four-query tokens
of 15 or 16 bytes").

Run s19 laid out this RTL (`make signoff THREADS=8` from a clean checkout
of 30c38be). Its partition failed sign-off's equivalence through a fault
of the scan restitch (fixed in a06ff5b); run bank-s19b laid the partition
out again from s19's placement and gives `SIGNOFF PASS tse_bank` (28
passed, setup +3.0 ps at SS, hold +2.9 ps at FF). The top of run s19
reached its ECO stage (+3.6 ps setup at SS, 0.0 ps hold at FF) and was
not finished. Run s20 (`make signoff THREADS=10` from a clean checkout of
5120114, this RTL) gives the same partition, `SIGNOFF PASS tse_bank`
with the same figures; its top was routed with 0 violations, and its ECO
stage reached +3.7 ps setup at SS and +2.6 ps hold at FF on sign-off's
extraction, but the ECO stage's route of the whole top was still running
when this commit landed (run record "Run s20: this RTL laid out again from a clean
checkout"). A whole `make signoff` takes longer than the time that run
had. While the top bench's capacity run fails, the top of this RTL cannot
give `SIGNOFF PASS`.

Commit b1020ee, with the old dictionary rules, is signed off at both
levels. Run s13 laid out the partition (`SIGNOFF PASS tse_bank`, 28
passed in run s14's clone; run record "Run s13: the dictionary, SRAM read
and status repairs laid out"). Run s17 laid out the top's closure change
(RTL f15d325) on that partition, and sign-off at b1020ee, with the scan
ports' functional setup made false (92bfe4b, b1020ee), gives `SIGNOFF PASS
tse_top` (29 passed, setup +4.1 ps at SS, hold +3.3 ps at FF, 264
endpoints excepted; run record "Runs s16 and s17: the strip reset's
fan-out built again by location"). The eight-entry stash of trial s18 was
not taken (run record "Trial s18: a stash for the tokens that the walk
cannot place"; `runs/patches/dictionary_stash.patch` applies to commit
cf24be6). Releases 1.0 (commit d40e710, tag `v1.0`), 1.1 (30cfae2,
`v1.1`) and 1.2 (1e30801, `v1.2`) stay recorded; they have the old
dictionary rules.

## Targets and results

Function figures (throughput, latency, needles) are of this commit, from
its benches and model. Layout figures are of commit b1020ee's signed-off
layout where the top of this RTL has none: from run s13 unless another run is named.
Run s13's top is the layout of RTL commit 6867f86, before the top's
closure change; run s17's is the layout of f15d325, signed off at e05a485
and again at b1020ee with the scan ports' functional setup made false.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sustained throughput | at least 0.9 beats a cycle | 0.945 (945 per 1000 cycles; the model gives 0.946) | top bench `+test=workload`, sign-off's bench check |
| lookup latency | at most 7 cycles, equal for every bank | 7 to 7 cycles | bench `+test=latency` |
| up to 6,000 needles stored | all | missed: with a tenth of the tokens on four queries, all of them 15 or 16 bytes long, every one of the capacity model's 20 token sets refuses some needles, in a random mix (at most 14 token by token, 22 query by query) and in load order, every tenth token (at most 16 and 23); every other mix stores all 6,000 needles in its 20 sets and both load orders, tokens of 2 to 16 bytes (1 to 16 for the load-order mixes), and 3 of 3,200 further sets of those mixes (seeds 20 to 219) refuse one needle each | `model/capacity.py`; top bench `+test=capacity` (1,500 four-query tokens, 4,800 one-query with 400 three-query, every tenth token on four queries, then every tenth token on four queries of 15 or 16 bytes, which fails at word 34,237) |
| partition cells | about 19,000 | missed: 30,277 placed logic cells (1.59 times; taps and fill left out), 21,386 synthesized | bank-s19b, own SLVT check and sign-off's count |
| top cells | about 17,000 (limit 51,000 synthesized) | missed: 70,335 logic cells at global route (4.1 times), 46,885 synthesized (sign-off's count) | s17 |
| engine cells as placed | about 170,000 | missed: 312,629 (8 x 30,277 + 70,413, 1.84 times) | bank-s19b partition, top-s19 top at global route |
| partition setup at SS, 5% OCV | met | +3.0 ps in sign-off | bank-s19b |
| partition hold | met | +2.9 ps at FF in sign-off | bank-s19b |
| top setup at SS | met | +4.1 ps in sign-off after the ECO and slew stages; -78.4 ps on the routed database before them | s17 at e05a485 and b1020ee |
| top hold at FF | met | +3.3 ps in sign-off | s17 at e05a485 and b1020ee |
| flat timing over both levels | met | met: func setup +4.1 ps at SS, hold +3.3 ps at FF; shift hold +4.3 ps at FF, shift setup met by over 6 ns | s17 with the SDC of 92bfe4b, own flat timing (at e05a485's SDC: func setup -2.8 ps on one scan input) |
| clock insertion, both levels | at most 595 ps | 576.1 ps at SS, 403.5 ps at FF | s17, own clock report |
| skew over both levels | 100 ps | 89.5 ps at SS, 59.2 ps at FF | s17, own clock report |
| static IR drop | 2% (0.4% partition, 1.6% top) | partition 0.28% (s13), top passed (figure in the sign-off report) | s17 at e05a485 |
| slew, capacitance, fanout | 320 ps slew | met (one partition driver and four top drivers swapped to SLVT by the ECO stages) | s13 |
| routing and DRC | clean | 0 router violations at both levels; routing and DRC clean in sign-off at both levels | s13 partition, s17 top at e05a485 |
| partition utilization | 54% | 54.17% from the synthesized area with taps in the outline fixed at RTL freeze (54.33% in s13) | s19 floorplan stage |
| SLVT share | at most 35% of cells | 8.6% partition (s13), 14.9% top (10,496 of 70,335 logic cells) | s17, own check on the signed-off database |
| scan chains | none over 300 flops | 28 chains of 229 to 230 flops a partition (s13); 264 chains of 230 to 298 flops at the top, all 63,432 flops shifted through in the own simulation | s17, own check on the signed-off database |
| top die area | at most 240,000 um2 | 230,363 um2, 1.43:1 | s13 |
| four-state simulation | no control output unknown after reset | passes at both levels | s13 |
| `make signoff` run time | well under 6 h | 4 h 59 min at 8 threads in release-1.2; run s13 was made stage by stage (run record "Run s13: the dictionary, SRAM read and status repairs laid out") | release-1.2 |

Earlier runs, among them the three releases, are in the run index ("Runs").

## Outlines and RTL freeze

The RTL was frozen at commit 2c06d1e. The result stores and the head
register replaced the old reorder window's entries as a closure change, and
the stores' registered head read selects followed as another (commit
5b31c18, which releases 1.1 and 1.2 have; release 1.0, d40e710, has the
freeze before it, ef7cc2b). The repairs after release 1.2 were laid out
again at both levels as a new run, run s13. The input slice's command
class and the local `beat_ready` (commits 2fd93b4 to f15d325) are a
closure change at the top, laid out in runs s14 and s15, and the freeze
now stands at commit f15d325. ECOs are changes asked for after release. The partition's
outline was set at the freeze from the synthesized area with taps at 54%
utilization on a fixed width of 130.032 um: 130.032 x 163.620 um (21,276
um2), which the floorplan keeps (54.33% utilization in run s13). The
top's outline follows from eight partitions, 12 um channels at the west and
east edges, 5 um at the north and south edges, 10 um channels between
partitions and a 64 um strip: 574.128 x 401.240 um (230,363 um2, 1.43:1).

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
| `make top-eco` | the top's timing ECO on its routed database, on sign-off's parasitics (runs `signoff run --only parasitics` first): setup by threshold swaps and slower clock buffers, which keep every wire, then sizing and buffering of gates on paths that still miss setup, hold and slew repair, and an incremental route of the touched nets, each only where misses remain |
| `make signoff` | both levels from an empty build folder to GDS, `signoff run --record` at each level and `make checks`, with the work off the critical path run beside it (the top's first stages beside the partition, the partition's sign-off and checks beside the top's flow, the top's checks beside its sign-off) |
| `make checks` | the own checks on both levels' final data: utilization, SLVT share, four-state and scan shift simulations, clock tree report, flat timing (also `checks-bank`, `checks-top`, `checks-flat`) |
| `make handoff` | the views for chip integration in `build/handoff/` from both levels' final databases and sign-off's extraction: top GDS with the partitions merged in and checked against the floorplan's placements, partition LEF and Liberty per corner, netlists, SPEF per corner and SDC by mode of both levels, and `MANIFEST.txt`; it rebuilds nothing |
| `make handoff-selftest` | the hand-off checks on a flipped partition, a netlist against the other level's extraction and a swapped Liberty view |
| `make budget-table TABLE_RUN=NAME`, `make latency-table TABLE_RUN=NAME` | the partition port budget table and the lookup latency table from the flat timing of a run, into `doc/generated/` |
| `make tables-selftest` | both table scripts on damaged path reports |
| `make model` | the three Rumur protocol models (about six minutes on two threads, outside CI) |
| `make model-throughput` | the model's beats a cycle at 3, 4 and 5 lanes |
| `python3 model/capacity.py` | stored needles against load, and refusals over 20 token sets for each shared-token mix (the specification's capacity table; about 90 s); `--seeds 20 219` counts the refusing sets of other seeds |
| `make bank-hash` | `rtl/tse_bank_hash.sv`, the partition's row hash as shared XOR terms, regenerated from the H3 matrix in the package (`scripts/gen_bank_hash.py`) |
| `make bank-hash-check` | the row hash checked against its generator and, with Yosys, against `token_hash()` |

`make test` runs `signoff run ... --only lock,design,bench,coverage,mutants` at both
levels, the model's unit tests, the partition's flow through placement with
early sign-off on its placed database, the own floorplan check and its
self-test, and the top's synthesis with early sign-off on its netlist. It
prints one line a step and closes with `ci: N passed, M failed`. A step
passes on `SIGNOFF OPEN` or `PARTIAL`, whose failures are all on the
pending list: at this commit the top's function step is open on its
capacity run, coverage and mutants (open items).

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

- Run s17's layout was made with the functional SDC before 92bfe4b, so
  its repairs still timed the scan ports' setup in that mode; a rebuild
  from this commit's files repairs without it. A clean `make signoff` of
  this commit has not been run.
- The path with least setup margin at the top, lane 0's column clock
  gate enable, runs through a four-level buffer tree from synthesis, like
  the strip reset did before 3952edc; the ECO stage closes it by sizing.
- Layout: the top of this commit's layout (run top-s19, on the views of
  run bank-s19b from its finish stage on) has not been signed off. It was
  routed with 0 violations (-71.7 ps setup at SS), and its ECO stage
  reached +3.6 ps setup at SS and 0.0 ps hold at FF; the ECO stage's
  route of the whole top was running when this commit landed. Until both
  levels are signed off, the layout signed off at both levels is that of
  commit b1020ee.
- Run time: from run s19's stage times a whole `make signoff` of this
  commit takes about 7.5 hours at 8 threads (estimate; the top's global
  route repair 70 minutes, its detailed route 78 minutes and the ECO
  stage's second whole route about as long), against the target of well
  under 6 hours. Run s20 at 10 threads took 60 minutes for the top's
  global route with repair and 73 for its detailed route, and 72 minutes
  for the partition's flow beside the top's first stages.
- Miss: up to 6,000 needles. Four-query tokens of 15 or 16 bytes take a
  whole half-row, because a 16-byte key leaves no byte for a packed
  posting and a packed 15-byte word could not be told from a 16-byte token
  before the meta read, and such a token cannot displace two tokens in one
  way each. With a tenth of the tokens on four queries, all of them that
  long, every one of 20 token sets refuses some needles: at most 14 token
  by token and 22 query by query in a random mix, 16 and 23 with every
  tenth token in load order (the specification's capacity table, design
  review row D10). Trial s20 found that every one of these sets has a
  placement in the SRAMs with the one-entry stash (z3 on each bank), but
  that the walk does not find it: no walk rule tried stores every set, a
  larger stash in the partition (eight entries store every set) misses its
  54% utilization, and a pool shared by the banks at the top needs up to
  23 entries with the present walk, about 32,000 cells against the 4,100
  that the top's synthesized limit leaves (run record "Trial s20: room for four-query
  tokens of 15 or 16 bytes"). Row `capacity_long_four_queries` of
  `signoff/pending`.
- Miss: the top bench's capacity run fails on this RTL. It ends with set 9
  of the load-order mix above, whose expected words store every needle,
  and stops at the first refused needle (m_axis word 34,237). While it
  fails, sign-off judges neither the top's coverage nor its mutants, which
  need every run to pass, and the top cannot give `SIGNOFF PASS`. Rows
  `tse_top:bench:run/test=capacity`, `tse_top:coverage` and
  `tse_top:mutants` of `signoff/pending`. The top's bench runs now take 47
  s together on this RTL, over the 40 s that sign-off asks for.
- Miss: cells as placed. The engine places 312,629 logic cells against the
  requirement's about 170,000 (1.84 times; run bank-s19b's partition and
  run top-s19's top at global route). In the partition, 30,277 against
  about 19,000: 21,386 synthesized (the lane queues, the SRAM datapath and
  the relocation walk with its undo log), and in run s13 6,248 hold
  buffers (row C4), about 1,400 repair buffers and 881 clock buffers. In
  the top, 70,413 against about 17,000: 46,893 synthesized, mainly the
  tokenizer, the sequencer and the result stores, and the rest added by
  repair (10,583 hold cells, 9,923 repeaters) and the clock tree (2,062
  buffers). Row `cells_as_placed` of `signoff/pending`.
- Partition: 6,248 hold buffers, 4,908 of them driving a scan input and
  1,151 more in chains in front of those. The tree stage restitches every
  chain by each flop's clock arrival before hold repair, but a scan hop is
  still a short wire, and the derates and the 12 ps repair margin leave
  it short of the hold requirement (row C4).
- Smallest margins: partition setup +3.0 ps at SS and hold +2.9 ps at FF
  in sign-off (runs bank-s19b and s20); top setup +4.1 ps at SS and hold
  +3.3 ps at FF in sign-off (run s17, the last signed-off top).
- Surviving mutants. Partition: 98 changes the first-empty-posting
  search only when a valid way has an empty posting 0, which the rules
  never allow and only a parity upset on a posting mask could make; the
  bench's fault hook allows one upset a run, and the run list has no free
  run for the one that would be needed. 103 keeps the response register's
  clock gate on, which changes only fields that the specification leaves
  undefined while `rsp_valid` is low. Top (judged last at commit
  5120114, whose RTL this commit has; not judged now, see above): 24, 29 and 105 change no
  reachable output (a store entry that only a configuration tag could
  select, a room check bit that its values never use, a full lane queue
  that round robin and the credits prevent); 30 changes bit 16 of field B
  of a one-way token in bank 6's stash, which nothing reads while B's
  valid bit is 0; 94 holds bank 4's key parity register constant, which
  both writes and checks every parity bit of that bank, so the constant
  cancels.
- A wrap status word takes the counters when it is queued, so its parity
  errors may already count lookups of the records after the wrap.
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
- Weakness: a needle write recomputes the parity of the way it writes
  from what it read, so after an upset on a posting mask the next needle
  can merge into the posting that now reads empty, and the lost posting
  is not reported (writes ignore parity, as the specification states).
- Weakness: the model hashes a moved key only up to its first zero byte,
  while the store's hash takes the whole key word with only byte 15 of a
  packed word cleared. They differ only for a key with an upset (for
  example `user@host` with bit 6 of byte 4 flipped), and no bench run
  shows a difference (design review row D15).
- Weakness (duplicates tool): the store's needle decision repeats its
  rule 1 branches (a posting of the query, the packed posting) for a token
  in the stash and one in the ways (`tse_bank_store`, about 11 lines); it
  is left as run s19 lays it out.
- Weakness (duplicates tool): the hand-off self-test's bad-case helper
  repeats the one in `scripts/checks_selftest.sh`, and the pipeline
  model repeats one rule body for its two lanes.
- The own SRAM model takes `+sram_flip`, a fault hook used by the
  partition bench and the top's barrier run to show parity errors; it does
  nothing without it. Its read data goes unknown at an edge with `ce_in`
  low, as the kit's model states.
