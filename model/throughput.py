"""Beats per cycle of the sustained workload from a cycle-level model of the front end."""

import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tse_model as model  # noqa: E402
import workload  # noqa: E402

QUEUE_DEPTH = model.QUEUE_DEPTH
WINDOW_GROUPS = model.WINDOW_GROUPS
BANKS = model.BANKS

# Cycles from the tokenizer's group output to the lane request register (edges 2 to 5)
GROUP_TO_ISSUE = 3
# Groups held between the tokenizer and the lane request register (edges 2, 3 and 4)
GROUP_REGISTERS = 3
# A credit is usable by an issue this many cycles after its grant
CREDIT_RETURN = 4
# Window entry written this many cycles after the grant (lookup cycle 7 for a grant in cycle 1)
GRANT_TO_WINDOW = 6
# Window entry of a group without lookups, counted from its issue like an uncontended lookup
ISSUE_TO_WINDOW = 7


def simulate(trace, lanes):
    """Run the per-beat token banks of a trace; return (beats, cycles, statistics)."""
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
    window_free_at = deque()
    group_results = {}
    group_ready = {}
    next_group = 0

    beat_index = 0
    beat_group = 0
    beat_start = [None] * len(beats)
    statistics = {"credit_stall": 0, "window_stall": 0, "group_stall": 0, "queue_max": 0}

    cycle = 0
    while beat_index < len(beats) or staged or window:
        # credits returned four cycles after their grants
        for lane, bank in credit_events.pop(cycle, []):
            credits[lane][bank] += 1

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
                group_ready[group] = max(group_ready[group], cycle + GRANT_TO_WINDOW)
            for lane in range(lanes):
                if bank_input[bank][lane] is not None:
                    queues[lane].append(bank_input[bank][lane])
                    bank_input[bank][lane] = None
                statistics["queue_max"] = max(statistics["queue_max"], len(queues[lane]))
                if len(queues[lane]) > QUEUE_DEPTH:
                    raise AssertionError("queue overflow: credits do not cover the queue")

        # retire the head group once every result is in the window
        if window and group_results[window[0]] == 0 and group_ready[window[0]] < cycle:
            retired = window.popleft()
            del group_results[retired]
            del group_ready[retired]
            window_free_at.append(cycle + 1)
        while window_free_at and window_free_at[0] <= cycle:
            window_free_at.popleft()

        # issue the oldest staged group when credits and a window slot allow
        if staged and staged[0][0] <= cycle:
            _, tokens = staged[0]
            needed = {}
            for lane, bank in enumerate(tokens):
                if bank is not None:
                    needed[(lane, bank)] = needed.get((lane, bank), 0) + 1
            if len(window) + len(window_free_at) >= WINDOW_GROUPS:
                statistics["window_stall"] += 1
            elif any(credits[lane][bank] < count for (lane, bank), count in needed.items()):
                statistics["credit_stall"] += 1
            else:
                staged.popleft()
                group = next_group
                next_group += 1
                window.append(group)
                group_results[group] = len(needed)
                group_ready[group] = cycle + ISSUE_TO_WINDOW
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


def figures(lanes_list=(3, 4, 5), records=workload.RECORDS, seed=workload.SEED):
    """Return {lanes: (beats, cycles, statistics)} for the workload."""
    engine, _ = workload.run(records=records, seed=seed)
    return {lanes: simulate(engine.trace, lanes) for lanes in lanes_list}


def main():
    for lanes, (beats, cycles, statistics) in figures().items():
        print(f"LANES {lanes}: {beats} beats in {cycles} cycles, {beats / cycles:.3f} beats per cycle "
              f"(issue stalls: credit {statistics['credit_stall']}, window {statistics['window_stall']}; "
              f"deepest queue {statistics['queue_max']})")


if __name__ == "__main__":
    main()
