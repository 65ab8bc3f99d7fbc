"""Beats per cycle of the sustained workload from a cycle-level model of the front end."""

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tse_model as model  # noqa: E402
import workload  # noqa: E402

QUEUE_DEPTH = model.QUEUE_DEPTH
WINDOW_GROUPS = model.WINDOW_GROUPS
STORE_ENTRIES = model.STORE_ENTRIES
BANKS = model.BANKS

# Cycles from the tokenizer's group output to the lane request register (edges 2 to 5)
GROUP_TO_ISSUE = 3
# Groups held between the tokenizer and the lane request register (edges 2, 3 and 4)
GROUP_REGISTERS = 3
# A credit is usable by an issue this many cycles after its grant
CREDIT_RETURN = 4
# Store entry and full bit written this many cycles after the grant (lookup cycle 7 for a grant in cycle 1)
GRANT_TO_STORE = 6
# An entry that leaves for the head register at edge E has its full bit cleared at E + 1 and is
# counted free by the issue stage for a request register load at E + 3
HEAD_TO_REUSE = 3
# A window slot freed by the prefetch register at edge P takes an issue at P + 1
PREFETCH_TO_REUSE = 1
# Sweep of the store size at four lanes
STORE_SIZES = (8, 10, 12, 16)


def simulate(trace, lanes, store_entries=STORE_ENTRIES):
    """Run the per-beat token banks of a trace; return (beats, cycles, statistics)."""
    if store_entries < 1:
        raise ValueError(f"a result store needs at least one entry, not {store_entries}")
    beats = []
    for banks, ends in trace:
        if banks:
            count = -(-len(banks) // lanes)
            beats.append([list(banks[index * lanes:(index + 1) * lanes]) for index in range(count)])
        elif ends:
            beats.append([[]])
        else:
            beats.append([])

    credits = [[QUEUE_DEPTH] * BANKS for _ in range(lanes)]
    credit_events = {}
    bank_input = [[None] * lanes for _ in range(BANKS)]
    bank_queues = [[deque() for _ in range(lanes)] for _ in range(BANKS)]
    bank_pointer = [lanes - 1] * BANKS

    staged = deque()
    window = deque()
    slot_free_events = {}
    slots_used = 0
    prefetch = None
    group_issue = {}
    group_banks = {}
    group_results = {}
    group_ready = {}
    next_group = 0

    store_used = [0] * BANKS
    store_free_events = {}

    beat_index = 0
    beat_group = 0
    beat_start = [None] * len(beats)
    statistics = {"credit_stall": 0, "window_stall": 0, "store_stall": 0, "group_stall": 0, "queue_max": 0,
                  "store_max": 0}

    cycle = 0
    while beat_index < len(beats) or staged or window or prefetch is not None:
        # credits returned four cycles after their grants
        for lane, bank in credit_events.pop(cycle, []):
            credits[lane][bank] += 1

        # store entries and window slots counted free by the issue stage
        for bank, count in store_free_events.pop(cycle, []):
            store_used[bank] -= count
        slots_used -= slot_free_events.pop(cycle, 0)

        # bank grants, round robin over the lanes with a request
        for bank in range(BANKS):
            queues = bank_queues[bank]
            candidates = []
            for lane in range(lanes):
                if queues[lane] or bank_input[bank][lane] is not None:
                    candidates.append(lane)
            if candidates:
                pointer = bank_pointer[bank]
                lane = min(candidates, key=lambda candidate: (candidate - pointer - 1) % lanes)
                bank_pointer[bank] = lane
                if queues[lane]:
                    group = queues[lane].popleft()
                else:
                    group = bank_input[bank][lane]
                    bank_input[bank][lane] = None
                credit_events.setdefault(cycle + CREDIT_RETURN, []).append((lane, bank))
                group_results[group] -= 1
                group_ready[group] = max(group_ready[group], cycle + GRANT_TO_STORE)
            for lane in range(lanes):
                if bank_input[bank][lane] is not None:
                    queues[lane].append(bank_input[bank][lane])
                    bank_input[bank][lane] = None
                statistics["queue_max"] = max(statistics["queue_max"], len(queues[lane]))
                if len(queues[lane]) > QUEUE_DEPTH:
                    raise AssertionError("queue overflow: credits do not cover the queue")

        # head register: the prefetched group loads once every full bit it selects is set. The
        # sequencer is taken to empty it every cycle, so its stall on two records in a group is left out.
        moves_on = False
        if prefetch is not None and group_results[prefetch] == 0 and group_ready[prefetch] < cycle:
            for bank, count in group_banks[prefetch].items():
                store_free_events.setdefault(cycle + HEAD_TO_REUSE, []).append((bank, count))
            for table in (group_issue, group_banks, group_results, group_ready):
                del table[prefetch]
            moves_on = True

        # prefetch register takes the oldest slot, written at an earlier edge
        if prefetch is None or moves_on:
            prefetch = None
            if window and group_issue[window[0]] < cycle:
                prefetch = window.popleft()
                reuse = cycle + PREFETCH_TO_REUSE
                slot_free_events[reuse] = slot_free_events.get(reuse, 0) + 1

        # issue the oldest staged group when credits, a window slot and store entries allow
        if staged and staged[0][0] <= cycle:
            _, tokens = staged[0]
            needed = {}
            at_bank = {}
            for lane, bank in enumerate(tokens):
                if bank is not None:
                    needed[(lane, bank)] = needed.get((lane, bank), 0) + 1
                    at_bank[bank] = at_bank.get(bank, 0) + 1
            if any(count > store_entries for count in at_bank.values()):
                raise ValueError(f"a group with {max(at_bank.values())} lookups at one bank never fits "
                                 f"a store of {store_entries} entries")
            window_full = slots_used >= WINDOW_GROUPS
            credit_short = any(credits[lane][bank] < count for (lane, bank), count in needed.items())
            store_short = any(store_used[bank] + count > store_entries for bank, count in at_bank.items())
            statistics["window_stall"] += window_full
            statistics["credit_stall"] += credit_short
            statistics["store_stall"] += store_short
            if not (window_full or credit_short or store_short):
                staged.popleft()
                group = next_group
                next_group += 1
                window.append(group)
                slots_used += 1
                group_issue[group] = cycle
                group_banks[group] = at_bank
                group_results[group] = len(needed)
                group_ready[group] = -1
                for bank, count in at_bank.items():
                    store_used[bank] += count
                    statistics["store_max"] = max(statistics["store_max"], store_used[bank])
                for lane, bank in needed:
                    credits[lane][bank] -= 1
                    bank_input[bank][lane] = group

        # tokenizer: one beat a cycle, one group a cycle
        if beat_index < len(beats):
            groups = beats[beat_index]
            if beat_group == 0 and beat_start[beat_index] is None:
                beat_start[beat_index] = cycle
            if not groups:
                beat_index += 1
            elif len(staged) < GROUP_REGISTERS:
                staged.append((cycle + GROUP_TO_ISSUE, groups[beat_group]))
                beat_group += 1
                if beat_group == len(groups):
                    beat_index += 1
                    beat_group = 0
            else:
                statistics["group_stall"] += 1
        cycle += 1

    cycles = beat_start[-1] - beat_start[0] + 1
    return len(beats), cycles, statistics


def figures(lanes_list=(3, 4, 5), records=workload.RECORDS, seed=workload.SEED, store_entries=STORE_ENTRIES):
    """Return {lanes: (beats, cycles, statistics)} for the workload."""
    engine, _ = workload.run(records=records, seed=seed)
    return {lanes: simulate(engine.trace, lanes, store_entries) for lanes in lanes_list}


def store_figures(store_sizes=STORE_SIZES, lanes=4, records=workload.RECORDS, seed=workload.SEED):
    """Return {store entries: (beats, cycles, statistics)} for the workload at one lane count."""
    engine, _ = workload.run(records=records, seed=seed)
    return {entries: simulate(engine.trace, lanes, entries) for entries in store_sizes}


def report(lanes, entries, beats, cycles, statistics):
    return (f"LANES {lanes}, STORE_ENTRIES {entries}: {beats} beats in {cycles} cycles, "
            f"{beats / cycles:.3f} beats per cycle (issue stalls: credit {statistics['credit_stall']}, "
            f"window {statistics['window_stall']}, store {statistics['store_stall']}; "
            f"deepest queue {statistics['queue_max']}, most store entries in use {statistics['store_max']})")


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--store-entries", type=int, default=STORE_ENTRIES,
                        help="result store entries a bank for the lane figures")
    parser.add_argument("--store-sizes", type=int, nargs="*", default=list(STORE_SIZES),
                        help="store sizes to run at four lanes (none to skip)")
    options = parser.parse_args(arguments)

    engine, _ = workload.run()
    for lanes in options.lanes:
        print(report(lanes, options.store_entries, *simulate(engine.trace, lanes, options.store_entries)))
    for entries in options.store_sizes:
        print(report(4, entries, *simulate(engine.trace, 4, entries)))


if __name__ == "__main__":
    main()
