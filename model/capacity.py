"""Stored needles against the number of needles loaded, from random trials of the dictionary."""

import argparse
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

# Every byte but 0x00, the reset delimiters and the record end
TOKEN_BYTES = bytes(value for value in range(1, 256) if value not in (0x20, 0x09, 0x0D, 0x0A))

# Every tenth token in load order, tokens 0 to 4,600, takes queries 0 to 3; the other 4,156 take one
# query each, 4 + (index mod 28). That is 461 * 4 + 4,156 = 6,000 needles on 4,617 tokens.
TENTH_IN_LOAD_ORDER = "tenth in load order"
TENTH_TOKENS = 4617
TENTH_SHARED = 461

# The same load with the four-query tokens spread evenly, token floor(j * 4,617 / 461) for j = 0 to 460, and
# each of them 15 or 16 bytes long, so that it takes two ways; the other tokens are 1 to 16 bytes long.
LONG_TENTH_IN_LOAD_ORDER = "long tenth in load order"

# Token mixes of 6,000 needles: (name, list of (share of tokens, queries a token[, shortest length]),
# or a named load)
MIXES = (
    ("6,000 tokens on one query", ((1.0, 1),)),
    ("1,500 tokens on four queries", ((1.0, 4),)),
    ("4,800 on one query, 400 on three", None),
    ("a quarter of the tokens on three queries", ((0.75, 1), (0.25, 3))),
    ("a quarter of the tokens on two queries", ((0.75, 1), (0.25, 2))),
    ("one to four queries, evenly", ((0.25, 1), (0.25, 2), (0.25, 3), (0.25, 4))),
    ("a tenth of the tokens on four queries", ((0.9, 1), (0.1, 4))),
    ("a tenth on four queries, every tenth token", TENTH_IN_LOAD_ORDER),
    ("a tenth on four queries, of 15 or 16 bytes", ((0.9, 1), (0.1, 4, 15))),
    ("every tenth token on four, of 15 or 16 bytes", LONG_TENTH_IN_LOAD_ORDER),
)

# Rows of the specification's table
TABLE_NAMES = (
    "6,000 on one query",
    "1,500 on four queries",
    "4,800 on one query, 400 on three",
    "a quarter on three queries, the rest on one",
    "a quarter on two queries, the rest on one",
    "one to four queries, evenly",
    "a tenth on four queries, the rest on one",
    "every tenth token on four queries, the rest on one",
    "a tenth on four queries of 15 or 16 bytes, the rest on one",
    "every tenth token on four queries, of 15 or 16 bytes, the rest on one",
)


def random_token(rng, seen, shortest=2):
    while True:
        token = bytes(rng.choice(ALPHABET) for _ in range(rng.randint(shortest, 16)))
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


def tenth_tokens(rng, long=False):
    """The load-order tenth mixes: (token, its queries) in load order. With long, the four-query tokens are
    tokens floor(j * 4,617 / 461) and 15 or 16 bytes long; else tokens 0, 10, ... 4,600 of 1 to 16 bytes."""
    shared = {j * TENTH_TOKENS // TENTH_SHARED for j in range(TENTH_SHARED)} if long else \
        set(range(0, 10 * TENTH_SHARED, 10))
    seen = set()
    tokens = []
    while len(tokens) < TENTH_TOKENS:
        index = len(tokens)
        low = 15 if long and index in shared else 1
        token = bytes(rng.choice(TOKEN_BYTES) for _ in range(rng.randint(low, 16)))
        if token in seen:
            continue
        seen.add(token)
        if index in shared:
            tokens.append((token, [0, 1, 2, 3]))
        else:
            tokens.append((token, [4 + index % 28]))
    return tokens


def shared_needles(mix, rng, order=ORDERS[0]):
    """Return the 6,000 needles of a mix, token after token or each token's first, second, third and
    fourth query in turn. A token of the random mixes takes queries 0 up."""
    seen = set()
    if mix in (TENTH_IN_LOAD_ORDER, LONG_TENTH_IN_LOAD_ORDER):
        tokens = tenth_tokens(rng, mix == LONG_TENTH_IN_LOAD_ORDER)
    elif mix is None:
        tokens = [(random_token(rng, seen), 1) for _ in range(4800)]
        tokens += [(random_token(rng, seen), 3) for _ in range(400)]
        rng.shuffle(tokens)
    else:
        tokens = []
        total = 0
        while total < 6000:
            pick = rng.random()
            for share, queries, *shortest in mix:
                if pick < share:
                    break
                pick -= share
            queries = min(queries, 6000 - total)
            total += queries
            tokens.append((random_token(rng, seen, *shortest), queries))
    tokens = [(token, queries if isinstance(queries, list) else list(range(queries))) for token, queries in tokens]
    if order == ORDERS[0]:
        return [(token, query) for token, queries in tokens for query in queries]
    return [(token, queries[rank]) for rank in range(4) for token, queries in tokens if rank < len(queries)]


def shared_trial(mix, seed, order=ORDERS[0]):
    """Return (refused with outcome 4, refused with outcome 5, first refusal, longest walk, most stash entries
    in a bank after a write, latest response cycle)."""
    rng = random.Random(seed)
    banks = [model.Bank() for _ in range(model.BANKS)]
    refused = {model.STATUS_POSTINGS_FULL: 0, model.STATUS_DICTIONARY_FULL: 0}
    first = None
    longest = 0
    stash = 0
    latest = 0
    for index, (token, query) in enumerate(shared_needles(mix, rng, order)):
        bank = banks[model.hash_bank(token, len(token))]
        outcome = bank.write(token, query, 0)
        longest = max(longest, bank.last_evictions)
        stash = max(stash, bank.stash_used())
        latest = max(latest, bank.last_cycle)
        if outcome in refused:
            refused[outcome] += 1
            if first is None:
                first = index + 1
    for bank in banks:
        bank.check_rules()
    return (refused[model.STATUS_POSTINGS_FULL], refused[model.STATUS_DICTIONARY_FULL], first, longest,
            stash, latest)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, nargs=2, metavar=("FIRST", "LAST"),
                        help="only count the sets that refuse among seeds FIRST to LAST, for every mix and order")
    arguments = parser.parse_args()
    if arguments.seeds:
        first_seed, last_seed = arguments.seeds
        print(f"6,000 needles on shared tokens, seeds {first_seed} to {last_seed}")
        for name, mix in MIXES:
            for order in ORDERS:
                results = [shared_trial(mix, seed, order) for seed in range(first_seed, last_seed + 1)]
                refusing = [seed for seed, result in zip(range(first_seed, last_seed + 1), results)
                            if result[0] + result[1]]
                worst = max(result[0] + result[1] for result in results)
                print(f"{name:44s}  {order:15s}  {len(refusing):4d} of {len(results)} sets refuse, "
                      f"at most {worst} needles (seeds {refusing})")
        return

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
    print("mix                                         order            sets refusing  refused (4 + 5, worst)"
          "  first refusal  longest walk  stash peak  latest cycle")
    summary = []
    for name, mix in MIXES:
        row = []
        for order in ORDERS:
            results = [shared_trial(mix, seed, order) for seed in range(SHARED_TRIALS)]
            refusing = sum(1 for result in results if result[0] + result[1])
            worst = max(results, key=lambda result: result[0] + result[1])
            firsts = [result[2] for result in results if result[2] is not None]
            first = min(firsts) if firsts else "-"
            longest = max(result[3] for result in results)
            stash = max(result[4] for result in results)
            latest = max(result[5] for result in results)
            print(f"{name:44s}  {order:15s}  {refusing:5d} of {SHARED_TRIALS:2d}  {worst[0]:9d} + {worst[1]:5d}"
                  f"  {first!s:>13}  {longest:12d}  {stash:10d}  {latest:12d}")
            row.append((refusing, worst[0] + worst[1], stash))
        summary.append(row)

    # The specification's table
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    columns = ["tokens", "sets with a refusal, token by token", "sets with a refusal, query by query",
               "most needles refused in one set", "most stash entries in a bank, token by token",
               "most stash entries in a bank, query by query"]
    for index, column in enumerate(columns):
        print(f"   {'*' if index == 0 else ' '} - {column}")
    for table_name, row in zip(TABLE_NAMES, summary):
        cells = [table_name, row[0][0], row[1][0], max(row[0][1], row[1][1]), row[0][2], row[1][2]]
        for index, cell in enumerate(cells):
            print(f"   {'*' if index == 0 else ' '} - {cell}")


if __name__ == "__main__":
    main()
