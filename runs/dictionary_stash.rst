Trial s18: a stash for the tokens that the walk cannot place
============================================================

Row D1 of the design review leaves needles refused when tokens of four
queries sit among tokens of one. We tried to close it for every set of up
to 6,000 needles, and found two things. Some sets cannot be stored in the
SRAMs under any rule, and the storage that does store them does not fit
the partition's outline at the specification's utilization. The trial is
not on main.

No placement for some sets
--------------------------

A token of four queries needs four postings, 36 bits, and a way's meta
field has room for three next to its valid and parity bits, so such a
token takes both ways of one of its two half-rows. With many of them the
half-rows act as buckets of one token with two choices, and a set of
tokens has a placement only if no group of them is confined to fewer
half-rows than it has tokens. We ran a bipartite matching of the
four-query tokens to their two half-rows for the token sets of
``model/capacity.py`` (seeds 0 to 19, every mix). Two sets of 1,500 tokens
on four queries have no placement at all: bank 4 of seed 8 holds 208 such
tokens and at most 207 get a half-row of their own, and bank 3 of seed 14
holds 223 with at most 222. No placement or relocation rule within the
SRAMs can store these two sets. A format that puts the fourth posting into
another way of the token's lookup rows instead of a whole half-row
needs two ways in the same two half-rows and has the same bound. In
every other set the four-query tokens can each have a half-row of their
own, which the matching shows but which does not by itself prove a
placement for the one-way tokens beside them.

The stash
---------

Commits 3249f3d and b5e2f18 (kept as ``runs/patches/dictionary_stash.patch``
on cf24be6, with the bench cases and capacity model that go with them)
give each bank a stash of eight tokens in registers, compared with every
lookup and needle beside the four ways. A two-way token that meets two
one-way tokens evicts the LFSR's pick and parks the other in the stash
while two entries are free. A step that fails puts its carried token into
the stash, and only a first chain with the stash full is undone. A chain
end reinserts a parked token, or once a write any stashed one.

.. list-table::
   :header-rows: 1

   * - figure
     - run s13 (cf24be6's RTL)
     - trial s18
   * - capacity model, sets refusing (20 a mix, both load orders)
     - every set with a tenth on four queries; 2 of 20 with 1,500 on four
     - none in any mix; at most 7 of the 8 stash entries in use
   * - partition bench (12 runs) and top bench (12 runs)
     - the trial's new cases fail: 9 partition runs, and the top's
       ``capacity`` and ``postings`` runs
     - every run passes
   * - synthesized cells
     - 20,735
     - 29,234
   * - flops
     - 6,414
     - 7,989 (285 a chain on average over 28 chains)
   * - synthesized area, SRAMs aside
     - 3,836.0 um2 (sequential 1,917.0)
     - 5,158.3 um2 (sequential 2,376.2)
   * - utilization in the fixed outline
     - 54.33%
     - 60.81%
   * - global route (after repair)
     - -
     - 0 overflow; setup -15.5 ps at SS (TNS -37.0 ps), hold +5.7 ps at FF

The floorplan stage stopped the first attempt with the flow's own check:

::

  Outline 130.032 x 163.620 um: utilization 60.81%
  Error: bank_floorplan.tcl, 157 utilization 60.81% is more than half a point off 54.0%

Commit b5e2f18 set the target to 60.8% for the trial only. The detailed
route was killed by the system's out-of-memory handler at 20% of its first
pass, while another job on the machine held most of the memory, and was
not run again. Nothing of the trial was signed off, and the top was not
laid out with its partition.

An independent implementation of the trial's rules, written from its
specification text, matched the model on every stream tried. Over 1,000
sets a mix it still found 2 to 5 sets that refuse (up to 6 needles) when
15 to 30% of the tokens are on four queries, with eight stash entries;
sixteen entries refused none in 2,000 sets. It also found 17 of 2 million
random 8-letter strings that share one whole 19-bit hash, so they share
both half-rows: 13 of them on one query, or 11 on four, overflow any
stash of eight. No hashed dictionary with a finite stash stores every
set, and a capacity figure can only be a measured rate.

Decision
--------

The requirements fix the partition's utilization at 54% with the outline,
and the outline is held by the die area limit of 21,280 um2. Run s13's
54.33% leaves 0.17 points, about 35 um2, inside the half-point band that
the floorplan keeps, and the stash's flops alone take 459 um2. A stash of
any useful size therefore misses the utilization target, and the
floorplan check in CI would fail. The stash was not taken, and the
capacity miss stays open as row D1 states. Storing every set needs room
outside the half-rows, which needs either a larger outline or a lower
utilization target.

How it was run
--------------

::

  git clone <repository> r18 && cd r18 && ln -s <folder> build   # at b5e2f18
  make bank-floorplan THREADS=8      # stopped at 60.81% with target 54.0
  make bank-abstract THREADS=8       # target 60.8%; killed in detailed route
  python3 model/capacity.py          # on the patched tree
  signoff run signoff/tse_bank.toml --only lock,design,bench --out <folder>
  signoff run signoff/tse_top.toml --only lock,design,bench --out <folder>
