"""Trial s20: after a load of the long four-query mixes with a stash large enough for every token, walk the
stashed tokens again and again (3,000 chains a bank of up to 3,000 evictions, random choices, and a token in
two ways may evict two tokens in one way each, one of which goes to the stash), and count the tokens that
are still not placed in the SRAMs. Run from the project's root."""

import argparse
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import capacity  # noqa: E402
import tse_model as model  # noqa: E402
from tse_model import word_length  # noqa: E402

CHAINS = 3000
EVICTIONS = 3000


def chain(bank, rng):
    index = [i for i, entry in enumerate(bank.stash) if entry is not None][0]
    word, field, upper, _ = bank.stash[index]
    bank.stash[index] = None
    carried = [(word, field)] + ([(word, upper)] if upper & 1 else [])
    side = rng.randrange(2)
    row = bank._row_of(word, word_length(word), side)
    for _ in range(EVICTIONS):
        free = bank._free_ways(side, row)
        if len(free) >= len(carried):
            for way, raw in zip(free if len(carried) == 1 else bank._ways(side), carried):
                bank._move_way(row, way, raw, None)
            return
        candidates = []
        for way in bank._ways(side):
            if bank.way_entry(row, way) is not None:
                ways = bank._token_ways(row, way)
                if ways not in candidates and len(free) + len(ways) >= len(carried):
                    candidates.append(ways)
        parked = None
        if candidates:
            evicted = rng.choice(candidates)
        else:
            pick = rng.choice(bank._ways(side))
            evicted, parked = [pick], pick ^ 1
        victim = [(bank.keys[way][row], bank.way_field(row, way)) for way in evicted]
        if parked is not None:
            raw = (bank.keys[parked][row], bank.way_field(row, parked))
            bank._move_way(row, parked, (0, 0), None)
            bank._stash_put([raw], side)
        targets = [evicted[0]] if len(carried) == 1 else list(bank._ways(side))
        for way in evicted:
            if way not in targets:
                bank._move_way(row, way, (0, 0), None)
        for way, raw in zip(targets, carried):
            bank._move_way(row, way, raw, None)
        carried = victim
        side = 1 - side
        row = bank._row_of(victim[0][0], word_length(victim[0][0]), side)
    bank._stash_put(carried, 1 - side)


def trial(arguments):
    mix_index, seed, order = arguments
    model.STASH_ENTRIES = 64
    banks = [model.Bank() for _ in range(model.BANKS)]
    for token, query in capacity.shared_needles(capacity.MIXES[mix_index][1], random.Random(seed),
                                                capacity.ORDERS[order]):
        outcome = banks[model.hash_bank(token, len(token))].write(token, query, 0)
        assert outcome not in (model.STATUS_POSTINGS_FULL, model.STATUS_DICTIONARY_FULL)
    before = sum(bank.stash_used() for bank in banks)
    rng = random.Random(1000 + seed)
    for bank in banks:
        for _ in range(CHAINS):
            if not bank.stash_used():
                break
            chain(bank, rng)
        bank.check_rules()
    return before, sum(bank.stash_used() for bank in banks), max(bank.stash_used() for bank in banks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    jobs = [(mix, seed, order) for mix in (8, 9) for seed in range(20) for order in (0, 1)]
    with Pool(arguments.jobs) as workers:
        results = workers.map(trial, jobs)
    for mix in (8, 9):
        rows = [result for job, result in zip(jobs, results) if job[0] == mix]
        print(f"{capacity.MIXES[mix][0]:44s}  stashed after the load: at most {max(r[0] for r in rows)} a set; "
              f"after the search: {sum(1 for r in rows if r[1])} of {len(rows)} sets keep tokens, at most "
              f"{max(r[1] for r in rows)} a set, {max(r[2] for r in rows)} in a bank")


if __name__ == "__main__":
    main()
