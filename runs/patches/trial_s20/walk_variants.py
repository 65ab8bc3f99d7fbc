"""Trial s20: refusals of the capacity model's mixes under other walk rules, stash sizes and a shared pool.

Run from the project's root: python3 runs/patches/trial_s20/walk_variants.py. It patches the reference model
in memory only. Variants (joined with +):
  base   the specification's rules
  park   a token in two ways that meets two tokens in one way each evicts both, carries the LFSR's pick
         and puts the other into the stash, when a stash entry is free
  swap   a step that fails with the stash full swaps its carried token with the stashed one and goes on
         with that one from its other side, until the evictions run out; only then is the walk undone
  drain  after every write, a token left in the stash is walked again from its other side (no undo)
  r4     a fourth query's walk that is undone (write rule 4) moves the token, both ways, to its other
         half-row by a second walk
With --pool, needles that a bank refuses go to one pool shared by the banks (a token there takes all its
later needles), and the most pool entries in use are printed instead.
"""

import argparse
import copy
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import capacity  # noqa: E402
import tse_model as model  # noqa: E402
from tse_model import RELOCATION_STEPS, hash_rows, key_bytes, key_word, lfsr_next, make_posting, word_length  # noqa: E402

Bank = model.Bank


def walk(self, carried, side, row, forced_way=None, park=False, swap=False):
    carried = [self._raw(entry) for entry in carried]
    undo = []
    saved_stash = copy.deepcopy(self.stash)
    reinserted = False
    evictions = 0
    while True:
        done = False
        parked = None
        if evictions == 0 and forced_way is not None:
            evicted = [forced_way]
        else:
            free = self._free_ways(side, row)
            if len(free) >= len(carried):
                for way, raw in zip(free if len(carried) == 1 else self._ways(side), carried):
                    self._move_way(row, way, raw, undo)
                done = True
                evicted = None
            else:
                candidates = []
                for way in self._ways(side):
                    if self.way_entry(row, way) is None:
                        continue
                    ways = self._token_ways(row, way)
                    if ways not in candidates and len(free) + len(ways) >= len(carried):
                        candidates.append(ways)
                if candidates:
                    evicted = candidates[self.lfsr & 1] if len(candidates) == 2 else candidates[0]
                else:
                    evicted = []
                    if park and len(carried) == 2 and self._stash_free() >= 1:
                        pick = self._ways(side)[self.lfsr & 1]
                        parked = pick ^ 1
                        evicted = [pick]
                if evicted and evictions == RELOCATION_STEPS:
                    evicted = []
                    parked = None
                if not evicted:
                    if self._stash_free() >= 1:
                        self._stash_put(carried, side)
                        done = True
                    elif swap and evictions < RELOCATION_STEPS:
                        index = [i for i, entry in enumerate(self.stash) if entry is not None][0]
                        word, field, upper, stashed_side = self.stash[index]
                        self.stash[index] = None
                        self._stash_put(carried, side)
                        carried = [(word, field)] + ([(word, upper)] if upper & 1 else [])
                        side = 1 - stashed_side
                        row = self._row_of(word, word_length(word), side)
                        continue
                    else:
                        self._undo(undo)
                        self.stash = saved_stash
                        self.last_evictions = evictions
                        return False
        if done:
            stashed = [i for i, entry in enumerate(self.stash) if entry is not None]
            if reinserted or evictions >= RELOCATION_STEPS or not stashed:
                self.last_evictions = evictions
                return True
            reinserted = True
            word, field, upper, stashed_side = self.stash[stashed[0]]
            self.stash[stashed[0]] = None
            carried = [(word, field)] + ([(word, upper)] if upper & 1 else [])
            side = 1 - stashed_side
            row = self._row_of(word, word_length(word), side)
            continue
        self.lfsr = lfsr_next(self.lfsr)
        victim = [(self.keys[way][row], self.way_field(row, way)) for way in evicted]
        if parked is not None:
            raw = (self.keys[parked][row], self.way_field(row, parked))
            self._move_way(row, parked, (0, 0), undo)
            self._stash_put([raw], side)
        targets = [evicted[0]] if len(carried) == 1 else list(self._ways(side))
        for way in evicted:
            if way not in targets:
                self._move_way(row, way, (0, 0), undo)
        for way, raw in zip(targets, carried):
            self._move_way(row, way, raw, undo)
        evictions += 1
        carried = victim
        side = 1 - side
        row = self._row_of(victim[0][0], word_length(victim[0][0]), side)


def reinsert(self):
    """Walk the stashed token again from its other side, with no undo; a failing step stashes its token."""
    index = [i for i, entry in enumerate(self.stash) if entry is not None][0]
    word, field, upper, stashed_side = self.stash[index]
    self.stash[index] = None
    carried = [(word, field)] + ([(word, upper)] if upper & 1 else [])
    side = 1 - stashed_side
    row = self._row_of(word, word_length(word), side)
    for _ in range(RELOCATION_STEPS + 1):
        free = self._free_ways(side, row)
        if len(free) >= len(carried):
            for way, raw in zip(free if len(carried) == 1 else self._ways(side), carried):
                self._move_way(row, way, raw, None)
            return
        candidates = []
        for way in self._ways(side):
            if self.way_entry(row, way) is not None:
                ways = self._token_ways(row, way)
                if ways not in candidates and len(free) + len(ways) >= len(carried):
                    candidates.append(ways)
        if not candidates:
            break
        evicted = candidates[self.lfsr & 1] if len(candidates) == 2 else candidates[0]
        self.lfsr = lfsr_next(self.lfsr)
        victim = [(self.keys[way][row], self.way_field(row, way)) for way in evicted]
        targets = [evicted[0]] if len(carried) == 1 else list(self._ways(side))
        for way in evicted:
            if way not in targets:
                self._move_way(row, way, (0, 0), None)
        for way, raw in zip(targets, carried):
            self._move_way(row, way, raw, None)
        carried = victim
        side = 1 - side
        row = self._row_of(victim[0][0], word_length(victim[0][0]), side)
    self._stash_put(carried, side)


def move_whole(self, key, query, position, length, found):
    """Rule 4 undone: move the token, with its new posting in a second way, to its other half-row."""
    side, row, ways = found
    word = key_word(key)
    left, right = hash_rows(key_bytes(word), length)
    raw = (self.keys[ways[0]][row], self.way_field(row, ways[0]))
    saved = ([list(keys) for keys in self.keys], list(self.meta), copy.deepcopy(self.stash))
    self._store(row, ways[0], 0, 0)
    pair = [raw, self._raw((word, length, make_posting(query, 1 << position), 0, 0))]
    raw_of = self._raw
    self._raw = lambda entry: entry
    try:
        placed = self._walk(pair, 1 - side, right if side == 0 else left)
    finally:
        self._raw = raw_of
    if not placed:
        self.keys, self.meta, self.stash = saved
    return placed


def apply(variant, stash):
    model.STASH_ENTRIES = stash
    options = dict(park="park" in variant, swap="swap" in variant)
    if options["park"] or options["swap"]:
        Bank._walk = lambda self, carried, side, row, forced_way=None: walk(self, carried, side, row, forced_way,
                                                                           **options)
    inner = Bank.write

    def write(self, key, query, position, length=None):
        length = len(key) if length is None else length
        word = key_word(key)
        found = self._find(word, *hash_rows(key_bytes(word), length))
        outcome = inner(self, key, query, position, length)
        if "r4" in variant and outcome == model.STATUS_POSTINGS_FULL and found and len(found[2]) == 1 \
                and length > model.PACK_LENGTH:
            entry = self.way_entry(found[1], found[2][0])
            postings = [posting for posting in entry[2:5] if posting >> 5]
            if len(postings) == 3 and not entry[5] and all(posting & 31 != query for posting in postings):
                if move_whole(self, key, query, position, length, found):
                    outcome = model.STATUS_MERGED
        if "drain" in variant and self.stash_used():
            reinsert(self)
        return outcome

    Bank.write = write


def trial(arguments):
    variant, stash, pooled, mix_index, seed, order = arguments
    apply(variant, stash)
    mix = capacity.MIXES[mix_index][1]
    banks = [model.Bank() for _ in range(model.BANKS)]
    pool = set()
    refused = 0
    peak = 0
    for token, query in capacity.shared_needles(mix, random.Random(seed), capacity.ORDERS[order]):
        if token in pool:
            continue
        outcome = banks[model.hash_bank(token, len(token))].write(token, query, 0)
        if outcome in (model.STATUS_POSTINGS_FULL, model.STATUS_DICTIONARY_FULL):
            refused += 1
            if pooled:
                pool.add(token)
        peak = max(peak, max(bank.stash_used() for bank in banks))
    for bank in banks:
        bank.check_rules()
    return refused, len(pool), peak


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("variant")
    parser.add_argument("--stash", type=int, default=1)
    parser.add_argument("--pool", action="store_true")
    parser.add_argument("--mixes", default="8,9")
    parser.add_argument("--seeds", type=int, nargs=2, default=(0, 19))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    mixes = [int(mix) for mix in arguments.mixes.split(",")]
    seeds = range(arguments.seeds[0], arguments.seeds[1] + 1)
    jobs = [(arguments.variant, arguments.stash, arguments.pool, mix, seed, order)
            for mix in mixes for seed in seeds for order in (0, 1)]
    with Pool(arguments.jobs) as workers:
        results = workers.map(trial, jobs)
    for mix in mixes:
        for order in (0, 1):
            rows = [result for job, result in zip(jobs, results) if job[3] == mix and job[5] == order]
            what = (f"pool entries at most {max(row[1] for row in rows)}, sets using it "
                    f"{sum(1 for row in rows if row[1])}") if arguments.pool else \
                (f"sets refusing {sum(1 for row in rows if row[0])} of {len(rows)}, "
                 f"at most {max(row[0] for row in rows)} needles")
            print(f"{arguments.variant} stash {arguments.stash}  {capacity.MIXES[mix][0]:44s}  "
                  f"{capacity.ORDERS[order]:15s}  {what}, stash entries in a bank at most "
                  f"{max(row[2] for row in rows)}")


if __name__ == "__main__":
    main()
