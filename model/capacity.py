"""Stored needles against the number of distinct needles loaded, from random trials."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tse_model as model  # noqa: E402

ALPHABET = b"abcdefghijklmnopqrstuvwxyz0123456789_.-"
LOADS = (5000, 6000, 6500, 7000, 7500, 8000)
TRIALS = 5


def trial(load, seed):
    """Load distinct random needles into eight banks; return (stored, longest walk)."""
    rng = random.Random(seed)
    banks = [model.Bank() for _ in range(model.BANKS)]
    seen = set()
    stored = 0
    longest = 0
    while len(seen) < load:
        token = bytes(rng.choice(ALPHABET) for _ in range(rng.randint(2, 16)))
        if token in seen:
            continue
        seen.add(token)
        bank = banks[model.hash_bank(token, len(token))]
        if bank.write(token, rng.randrange(32), rng.randrange(4)) == model.STATUS_ADDED:
            stored += 1
        longest = max(longest, bank.last_evictions)
    return stored, longest


def main():
    print("needles  fill   stored (min of trials)  failed (worst)  longest walk")
    for load in LOADS:
        results = [trial(load, seed) for seed in range(TRIALS)]
        stored = min(result[0] for result in results)
        longest = max(result[1] for result in results)
        print(f"{load:7d}  {load / (model.BANKS * model.ROWS * 4):4.0%}  {stored:22d}  {load - stored:14d}  "
              f"{longest:12d}")


if __name__ == "__main__":
    main()
