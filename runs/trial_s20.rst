Trial s20: room for four-query tokens of 15 or 16 bytes
========================================================

The requirements ask that any 6,000 needles be stored, and design review
row D10 leaves a mix that this dictionary refuses: a tenth of the tokens
on four queries, all of them 15 or 16 bytes long. Such a token takes a
whole half-row, and a walk that carries it into a half-row of two tokens in
one way each has no candidate, so it goes to the stash; with the stash
full, the walk is undone and the needle refused. This trial looked for a
rule or for room, within the locked targets, that stores every such set.
It found that a placement exists for every set with the one-entry stash,
but no walk rule that finds it and no room for the present walk. Nothing
of it is in the RTL.

The bench case
--------------

The capacity model gained the load-order form of the mix (every tenth of
4,617 tokens, token floor(j x 4,617 / 461) for j = 0 to 460, on queries
0 to 3 and 15 or 16 bytes long; the rest 1 to 16 bytes on query 4 +
(i mod 28)), and the top bench's capacity run ends with its set 9, each
needle in a packet of its own with a status request and every token then
looked up in a record of its own. The expected words store every needle.
On this RTL the run fails at the first refused needle::

  OPEN  bench        14 of 15 items passed, 62 s
        fail run/test=capacity: BENCH FAIL m_axis word 34237: got tuser 1 tlast 1 tdata 0000000014001000,
        expected tuser 1 tlast 1 tdata 0000000012000000 (test capacity, cycle 502523, vector line 96994)

(outcome 4 with one failed needle where outcome 2 is expected;
``signoff run signoff/tse_top.toml --only lock,design,bench,coverage,mutants``
at commit 7fcef45 with its pending rows; the same run without them gives
``SIGNOFF FAIL`` with coverage and mutants in error, since both need every
run to pass). The model refuses 16 needles of that set, 6 with outcome 4
and 10 with outcome 5, the first at needle 4,481.

What was tried
--------------

``runs/patches/trial_s20/walk_variants.py`` patches the reference model in
memory with other walk rules, stash sizes or a pool shared by the banks,
and loads the capacity model's sets (seeds 0 to 19, both load orders).
``run_all.sh`` beside it runs every case below and wrote ``results.txt``.
The variants:

* *drain*: after every write a token left in the stash is walked again
  from its other side;
* *park*: a token in two ways that meets two tokens in one way each evicts
  both, carries one and puts the other into the stash, when it is free;
* *swap*: a step that fails with the stash full swaps its token with the
  stashed one and goes on; only a walk that runs out of evictions is undone;
* *r4*: a fourth query whose walk is undone (write rule 4) moves its token,
  both ways, to its other half-row by a second walk.

.. list-table:: Sets that refuse, of 20, and the most needles refused in one set
   :header-rows: 1

   * - rules
     - random mix, token by token
     - random mix, query by query
     - load order, token by token
     - load order, query by query
   * - this RTL (stash of one)
     - 20, 14
     - 20, 22
     - 20, 16
     - 20, 23
   * - stash of two
     - 17, 8
     - 19, 14
     - 17, 14
     - 20, 13
   * - stash of four
     - 10, 4
     - 12, 5
     - 10, 2
     - 11, 4
   * - stash of eight
     - 0 (8 entries in use)
     - 0 (8)
     - 0 (8)
     - 0 (8)
   * - drain
     - 19, 11
     - 20, 18
     - 19, 15
     - 20, 22
   * - park
     - 19, 9
     - 20, 11
     - 20, 7
     - 20, 20
   * - swap
     - 14, 4
     - 20, 7
     - 18, 11
     - 19, 7
   * - r4
     - 20, 14
     - 20, 12
     - 20, 13
     - 20, 12
   * - park and swap
     - 3, 2
     - 5, 2
     - 3, 5
     - 4, 2
   * - drain, park and swap
     - 4, 2
     - 4, 2
     - 3, 2
     - 7, 2
   * - drain, park, swap and r4
     - 1, 1
     - 3, 1
     - 2, 2
     - 2, 1
   * - drain, park and swap, stash of two
     - 1, 2
     - 2, 1
     - 1, 1
     - 1, 1

Drain, park and swap refuse nothing in the other eight mixes either
(``results.txt``). No rule tried stores every set with the one-entry
stash. A randomized search (``placement_search.py``: after each load with
a stash large enough for all, 3,000 further chains a bank of up to 3,000
evictions with random choices, parking allowed) still left up to 4 tokens
outside the SRAMs in 4 of the 40 random-mix sets and 8 of the 40
load-order sets, all 4 in one bank at most.

An exact check settles whether a placement exists
(``placement_exact.py``: for each set and bank, an integer program of the
tokens' choices of half-row or stash, at most two ways a half-row, given to
the z3 solver). Without a stash, 2 banks of the 20 random-mix sets (seed
10 bank 3, seed 16 bank 2) and 4 banks of the 20 load-order sets (seed 1
bank 7, seed 2 bank 2, seed 13 bank 3, seed 16 bank 3) have no placement
at all; with a stash of one token every bank of all 40 sets has one. So
the SRAMs and the one-entry stash can hold every set of both mixes; what
refuses is the walk, a random chain of local moves that does not find the
placement that exists. A breadth-first search of eviction chains in place
of the walk (``chain_search.py``, up to 1,024 half-rows, from both of the
carried token's half-rows, a stashed token searched for again after every
write) refuses in 14 and 20 of the random-mix sets and 17 and 20 of the
load-order sets (at most 15 and 17 needles): a chain moves one token at a
time, and a token in two ways still needs a move that splits a half-row of
two tokens in one way, which no chain makes. Letting such a token evict
both when one of them has a free way in its other half-row (``SPLIT=1``,
256 half-rows) still refuses in 6 and 11 of 20 and 2 and 10 of 20 sets (at
most 3 and 5 needles).

Room
----

A pool of tokens shared by the eight banks, at the top, compared with
every lane's key, would take the needles that a bank refuses. With this
RTL's walk it needs up to 23 entries in the 20 sets (11 and 22 for the
random mix, 12 and 23 in load order); with drain, park and swap in the
partition, 2 in the 20 sets but up to 12 in one set of seeds 0 to 199
(load order, token by token; 4 in the other three cases).
``pool_synth.sh`` synthesizes the lookup side of such a pool
(``pool.sv``, four lanes, no control) with the kit's RVT cells at SS:

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - flops
   * - 2
     - 3,202
     - 478
   * - 4
     - 6,640
     - 808
   * - 8
     - 11,581
     - 1,468
   * - 23
     - 31,982
     - 3,943

The top synthesizes to 46,893 cells and sign-off allows 1.5 times its
planned 34,000, 51,000, so about 4,100 cells are left: 23 entries do not
fit, and 2 entries fit only beside partition rules that are not built,
with nothing left for the pool's control and too few entries for other
seeds. In the partition, the outline and 54%
utilization leave 0.33 points (about 67 um2) within the floorplan's
half-point band; a second stash entry took 153 um2 (run record "Run s19:
the packed fourth posting and the one-entry stash") and eight entries
60.81% (run record "Trial s18: a stash for the tokens that the walk cannot
place").

Decision
--------

The mend was not made. The placements exist within the SRAMs and the
one-entry stash, but no walk rule tried finds them, and the room that
makes the present walk store every set, an eight-entry stash in each
partition or a pool of about 23 entries at the top, does not fit the
locked targets. A search in the partition that finds a placement whenever
one exists, with moves that split a half-row's two tokens, was not
designed, and its area was not estimated. The
miss stays open (design review row D10, the README's open items,
``signoff/pending``), and the top bench's capacity run stays in, failing.

Not done or not checked
-----------------------

* No walk rule of this trial was written in RTL, synthesized or laid out;
  their area in the partition is not known.
* The pool's control (filling it from refused writes, the choice between
  a bank's outcome 4 for a token of three postings and one of four) was
  not designed, so its cells are more than the table's.
* The exact check covers the 20 sets of each long mix only, not seeds 20
  to 219 or the other mixes.

How it was run
--------------

::

  runs/patches/trial_s20/run_all.sh          # JOBS=8; writes results.txt (its last
                                             # three sections came from placement_exact.py and
                                             # chain_search.py alone)
  NODES=1024 J=4 python3 runs/patches/trial_s20/chain_search.py 8,9 0 20
  SPLIT=1 NODES=256 J=4 python3 runs/patches/trial_s20/chain_search.py 8,9 0 20
  runs/patches/trial_s20/pool_synth.sh
  python3 model/capacity.py
  python3 model/capacity.py --seeds 20 219
