"""Checks that the workload generator still gives the specification's figures."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import throughput  # noqa: E402
import tse_model as model  # noqa: E402
import workload  # noqa: E402

# Token lengths in percent, as the specification's table gives them
TOKEN_LENGTHS = {(1, 2): 36.9, (3, 4): 32.3, (5, 6): 16.9, (7, 8): 5.8, (9, 12): 7.6, (13, 16): 0.2,
                 (17, 255): 0.2}


def test_generator_is_fixed():
    text = workload.log_text()
    assert text == workload.log_text()
    assert len(text) == 220863
    assert text.count(b"\n") == workload.RECORDS
    assert text.endswith(b"\n")


def test_token_length_distribution():
    histogram = workload.token_lengths(workload.log_text())
    total = sum(histogram.values())
    assert total == 43397
    for (low, high), percent in TOKEN_LENGTHS.items():
        count = sum(value for length, value in histogram.items() if low <= length <= high)
        assert abs(100 * count / total - percent) < 0.05, (low, high)


def test_needles_all_stored():
    setup, stream = workload.vectors()
    assert len(stream) == 13804 and stream[-1][2] and not any(beat[2] for beat in stream[:-1])
    engine = model.Engine()
    engine.run(setup)
    assert len(engine.outcomes) == len(workload.needles()) == 1641
    assert set(engine.outcomes) <= {model.STATUS_ADDED, model.STATUS_MERGED}
    assert engine.failed_needles == 0
    assert all(engine.query_enable) and engine.query_length == [len(phrase) for phrase in workload.PHRASES]


def test_throughput_figures():
    figures = throughput.figures()
    rates = {lanes: beats / cycles for lanes, (beats, cycles, _) in figures.items()}
    assert 0.74 <= rates[3] <= 0.76
    assert rates[4] >= 0.9
    assert rates[5] >= rates[4] >= rates[3]


def test_throughput_without_conflicts_is_one_beat_a_cycle():
    for lanes in (3, 4, 5):
        trace = [(tuple(range(lanes)), 0)] * 500
        beats, cycles, _ = throughput.simulate(trace, lanes)
        assert beats == cycles


def test_one_bank_limits_throughput():
    trace = [((0, 0, 0, 0), 0)] * 500
    beats, cycles, statistics = throughput.simulate(trace, 4)
    assert abs(beats / cycles - 0.25) < 0.01
    assert statistics["queue_max"] <= model.QUEUE_DEPTH


def test_store_size_option():
    figures = throughput.store_figures(store_sizes=(8, 16))
    rates = {entries: beats / cycles for entries, (beats, cycles, _) in figures.items()}
    assert rates[16] >= rates[8]
    assert figures[8][2]["store_stall"] > figures[16][2]["store_stall"]
    assert figures[8][2]["store_max"] <= 8


def test_one_entry_store_stalls():
    # One lookup a beat at one bank: an entry leaves for the head register 8 edges after its
    # issue and is reused 3 edges later, so a single entry admits one lookup every 11 cycles.
    trace = [((0,), 0)]
    _, short, statistics = throughput.simulate(trace * 100, 4, store_entries=1)
    _, long, _ = throughput.simulate(trace * 200, 4, store_entries=1)
    assert statistics["store_stall"] > 0
    assert long - short == 100 * 11

    beats, cycles, statistics = throughput.simulate(trace * 100, 4, store_entries=model.STORE_ENTRIES)
    assert beats == cycles
    assert statistics["store_stall"] == 0


def test_group_larger_than_store_is_refused():
    with pytest.raises(ValueError):
        throughput.simulate([((0, 0), 0)] * 4, 4, store_entries=1)
