"""Trial s20: whether each bank's tokens of the long four-query mixes have any placement in the SRAMs.

For every set (seeds 0 to 19; the load order does not change the set of tokens) and bank, an integer
program over the tokens' choices (left half-row, right half-row or the stash), with at most two ways a
half-row and at most S tokens in the stash, is given to the z3 solver (QF_LIA, 600 s time-out). A bank with
no placement at S = 0 is tried again at S = 1. Run from the project's root; z3 on the path."""

import argparse
import os
import random
import subprocess
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import capacity  # noqa: E402
import tse_model as model  # noqa: E402

MIXES = (8, 9)


def bank_tokens(mix_index, seed):
    """Return each bank's tokens as (ways, left row, right row)."""
    queries = {}
    for token, query in capacity.shared_needles(capacity.MIXES[mix_index][1], random.Random(seed)):
        queries.setdefault(token, set()).add(query)
    banks = [[] for _ in range(model.BANKS)]
    for token, listed in queries.items():
        ways = 2 if len(listed) == 4 and len(token) > model.PACK_LENGTH else 1
        left, right = model.hash_rows(token, len(token))
        banks[model.hash_bank(token, len(token))].append((ways, left, right))
    return banks


def placeable(arguments):
    tokens, stash = arguments
    lines = ["(set-logic QF_LIA)"]
    half_rows = {}
    for index, (ways, left, right) in enumerate(tokens):
        lines.append(f"(declare-const x{index} Int)")
        lines.append(f"(assert (and (>= x{index} 0) (<= x{index} 2)))")
        half_rows.setdefault((0, left), []).append((index, ways, 0))
        half_rows.setdefault((1, right), []).append((index, ways, 1))
    for members in half_rows.values():
        terms = " ".join(f"(ite (= x{index} {side}) {ways} 0)" for index, ways, side in members)
        lines.append(f"(assert (<= (+ 0 {terms}) 2))")
    terms = " ".join(f"(ite (= x{index} 2) 1 0)" for index in range(len(tokens)))
    lines.append(f"(assert (<= (+ 0 {terms}) {stash}))")
    lines.append("(check-sat)")
    answer = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines), capture_output=True, text=True,
                            check=False).stdout.strip()
    if answer not in ("sat", "unsat"):
        raise RuntimeError(f"z3 gave no answer: {answer!r}")
    return answer == "sat"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    cases = [(mix, seed, bank, tokens) for mix in MIXES for seed in range(20)
             for bank, tokens in enumerate(bank_tokens(mix, seed))]
    with Pool(arguments.jobs) as workers:
        without = workers.map(placeable, [(tokens, 0) for *_, tokens in cases])
        failing = [case for case, answer in zip(cases, without) if not answer]
        with_one = workers.map(placeable, [(tokens, 1) for *_, tokens in failing])
    for mix in MIXES:
        none = [(seed, bank) for (m, seed, bank, _), ok in zip(failing, with_one) if m == mix]
        still = [(seed, bank) for (m, seed, bank, _), ok in zip(failing, with_one) if m == mix and not ok]
        print(f"{capacity.MIXES[mix][0]:44s}  no placement without the stash: {len(none)} banks "
              f"(seed, bank: {none}); with a stash of one: {len(still)} banks {still}")


if __name__ == "__main__":
    main()
