"""Stored needles against the number of needles loaded, from random trials of the dictionary."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tse_model as model  # noqa: E402

ALPHABET = b"abcdefghijklmnopqrstuvwxyz0123456789_.-"
LOADS = (5000, 6000, 6500, 7000, 7500, 8000)
TRIALS = 5
SHARED_TRIALS = 20
ORDERS = ("token by token", "query by query")

# Token mixes of 6,000 needles: (name, list of (share of tokens, queries a token))
MIXES = (
    ("6,000 tokens on one query", ((1.0, 1),)),
    ("1,500 tokens on four queries", ((1.0, 4),)),
    ("4,800 on one query, 400 on three", None),
    ("a quarter of the tokens on three queries", ((0.75, 1), (0.25, 3))),
    ("a quarter of the tokens on two queries", ((0.75, 1), (0.25, 2))),
    ("one to four queries, evenly", ((0.25, 1), (0.25, 2), (0.25, 3), (0.25, 4))),
    ("a tenth of the tokens on four queries", ((0.9, 1), (0.1, 4))),
)


def random_token(rng, seen):
    while True:
        token = bytes(rng.choice(ALPHABET) for _ in range(rng.randint(2, 16)))
        if token not in seen:
            seen.add(token)
            return token


def trial(load, seed):
    """Load distinct random needles into eight banks; return (stored, longest walk)."""
    rng = random.Random(seed)
    banks = [model.Bank() for _ in range(model.BANKS)]
    seen = set()
    stored = 0
    longest = 0
    while len(seen) < load:
        token = random_token(rng, seen)
        bank = banks[model.hash_bank(token, len(token))]
        if bank.write(token, rng.randrange(32), rng.randrange(4)) == model.STATUS_ADDED:
            stored += 1
        longest = max(longest, bank.last_evictions)
    return stored, longest


def shared_needles(mix, rng, order=ORDERS[0]):
    """Return the 6,000 needles of a mix, queries 0 up, token after token or each query in turn."""
    seen = set()
    if mix is None:
        tokens = [(random_token(rng, seen), 1) for _ in range(4800)]
        tokens += [(random_token(rng, seen), 3) for _ in range(400)]
        rng.shuffle(tokens)
    else:
        tokens = []
        total = 0
        while total < 6000:
            pick = rng.random()
            for share, queries in mix:
                if pick < share:
                    break
                pick -= share
            queries = min(queries, 6000 - total)
            total += queries
            tokens.append((random_token(rng, seen), queries))
    if order == ORDERS[0]:
        return [(token, query) for token, queries in tokens for query in range(queries)]
    return [(token, query) for query in range(4) for token, queries in tokens if query < queries]


def shared_trial(mix, seed, order=ORDERS[0]):
    """Return (refused with outcome 4, refused with outcome 5, first refusal, longest walk)."""
    rng = random.Random(seed)
    banks = [model.Bank() for _ in range(model.BANKS)]
    refused = {model.STATUS_POSTINGS_FULL: 0, model.STATUS_DICTIONARY_FULL: 0}
    first = None
    longest = 0
    for index, (token, query) in enumerate(shared_needles(mix, rng, order)):
        bank = banks[model.hash_bank(token, len(token))]
        outcome = bank.write(token, query, 0)
        longest = max(longest, bank.last_evictions)
        if outcome in refused:
            refused[outcome] += 1
            if first is None:
                first = index + 1
    for bank in banks:
        bank.check_rules()
    return refused[model.STATUS_POSTINGS_FULL], refused[model.STATUS_DICTIONARY_FULL], first, longest


def main():
    print("distinct needles, one query each")
    print("needles  fill   stored (min of trials)  failed (worst)  longest walk")
    for load in LOADS:
        results = [trial(load, seed) for seed in range(TRIALS)]
        stored = min(result[0] for result in results)
        longest = max(result[1] for result in results)
        print(f"{load:7d}  {load / (model.BANKS * model.ROWS * 4):4.0%}  {stored:22d}  {load - stored:14d}  "
              f"{longest:12d}")
    print()
    print(f"6,000 needles on shared tokens, seeds 0 to {SHARED_TRIALS - 1}")
    print("mix                                        order            sets refusing  refused (4 + 5, worst)"
          "  first refusal  longest walk")
    for name, mix in MIXES:
        for order in ORDERS:
            results = [shared_trial(mix, seed, order) for seed in range(SHARED_TRIALS)]
            refusing = sum(1 for result in results if result[0] + result[1])
            worst = max(results, key=lambda result: result[0] + result[1])
            firsts = [result[2] for result in results if result[2] is not None]
            first = min(firsts) if firsts else "-"
            longest = max(result[3] for result in results)
            print(f"{name:43s}  {order:15s}  {refusing:5d} of {SHARED_TRIALS:2d}  {worst[0]:9d} + {worst[1]:5d}"
                  f"  {first!s:>13}  {longest:12d}")


if __name__ == "__main__":
    main()
