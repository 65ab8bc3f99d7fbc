"""Self-test of the reference model: the specification's examples and hand-worked cases."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tse_model as m  # noqa: E402


def words(engine, beats):
    return engine.run(beats)


def loaded_engine(queries, lanes=4):
    """Engine with queries {q: (phrase tokens, length)} enabled and their needles loaded."""
    engine = m.Engine(lanes=lanes, trace=True)
    commands = []
    for query, phrase in queries.items():
        commands.append(m.cfg_query(query, len(phrase), True))
        commands.append(m.phrase_needles(query, phrase))
    engine.run(m.cfg_packet(*commands))
    return engine


def records(engine, text, last=True):
    return [(tdata >> 32, tdata & 0xFFFFFFFF) for tuser, tdata in engine.run(m.log_beats(text, last))
            if not tuser]


def tokens_by_place(count=6000):
    """Deterministic tokens indexed by (bank, left row) and (bank, right row)."""
    by_left, by_right = {}, {}
    for index in range(count):
        token = b"t%d" % index
        value = m.token_hash(token, len(token))
        bank, left, right = value & 7, value >> 3 & 0xFF, value >> 11 & 0xFF
        by_left.setdefault((bank, left), []).append(token)
        by_right.setdefault((bank, right), []).append(token)
    return by_left, by_right


def place(token):
    value = m.token_hash(token, len(token))
    return value & 7, value >> 3 & 0xFF, value >> 11 & 0xFF


# Hash and LFSR

def test_hash_matches_matrix_bit_by_bit():
    rng = random.Random(5)
    for _ in range(200):
        length = rng.randint(1, 16)
        key = bytes(rng.randint(1, 255) for _ in range(length))
        expected = 0
        padded = key.ljust(16, b"\0")
        for bit in range(128):
            if padded[bit // 8] >> (bit % 8) & 1:
                expected ^= m.H3_MATRIX[bit]
        for bit in range(5):
            if length >> bit & 1:
                expected ^= m.H3_MATRIX[128 + bit]
        assert m.token_hash(key, length) == expected
    assert m.token_hash(b"", 0) == 0
    assert m.token_hash(b"a", 1) == m.H3_MATRIX[0] ^ m.H3_MATRIX[5] ^ m.H3_MATRIX[6] ^ m.H3_MATRIX[128]


def test_lfsr_is_maximal_length():
    value = m.LFSR_SEED
    assert m.lfsr_next(value) == (0xACE1 << 1 & 0xFFFF) | (1 ^ 1 ^ 0 ^ 1)
    period = 0
    while True:
        value = m.lfsr_next(value)
        period += 1
        if value == m.LFSR_SEED:
            break
    assert period == 65535


# Tokenizer and groups

def test_spec_group_examples():
    engine = m.Engine(lanes=4, trace=True)
    engine.run(m.log_beats(b"ab\ndisk full on", last=False))
    assert len(engine.trace[-1][0]) == 3 and engine.trace[-1][1] == 1
    assert engine.partial == bytearray(b"on")

    engine = m.Engine(lanes=4, trace=True)
    engine.run(m.log_beats(b"\n\n" + b" " * 14, last=False))
    assert engine.trace[-1] == ((), 2) and engine.records == 2
    assert engine.groups(0, 2) == 1 and engine.groups(0, 0) == 0

    engine = m.Engine(lanes=4, trace=True)
    engine.run(m.log_beats(b"a b c d e f g h ", last=False))
    tokens, ends = engine.trace[-1]
    assert len(tokens) == 8 and engine.groups(len(tokens), ends) == 2
    assert m.Engine(lanes=3).groups(8, 0) == 3


def test_beat_with_tlast_ends_nine_tokens():
    engine = m.Engine(lanes=4, trace=True)
    engine.run(m.log_beats(b"x" * 16, last=False) + m.log_beats(b" a b c d e f g h", last=True))
    tokens, ends = engine.trace[-1]
    assert len(tokens) == 9 and ends == 1
    assert engine.groups(len(tokens), ends) == 3


def test_record_number_set_inside_a_record():
    engine = loaded_engine({0: [b"abcdef"]})
    assert records(engine, b"abc", last=False) == []
    engine.run(m.cfg_record_number(100))
    assert records(engine, b"def\nx\n", last=False) == [(100, 1)]
    assert engine.record_number == 102


def test_token_of_16_bytes_matches_and_17_never():
    token16 = b"abcdefghijklmnop"
    engine = loaded_engine({0: [token16]})
    assert records(engine, b"x " + token16 + b" y\n") == [(0, 1)]
    assert records(engine, token16 + b"q\n") == []
    assert records(engine, b"aaaa" + token16 + b"\n") == []

    # a 16-byte token over three beats, and one of 17 over two
    beats = (m.log_beats(b"xx abcd", last=False) + m.log_beats(b"efghijkl", last=False)
             + m.log_beats(b"mnop\n", last=False))
    assert engine.run(beats) == [(False, 3 << 32 | 1)]
    beats = m.log_beats(b"abcdefgh", last=False) + m.log_beats(b"ijklmnopq\n", last=False)
    assert engine.run(beats) == []
    assert engine.record_number == 5


def test_record_ends_inside_groups():
    engine = loaded_engine({0: [b"a"], 1: [b"c"], 2: [b"d"]})
    assert records(engine, b"a\nb\nc\nd\n", last=False) == [(0, 1), (2, 2), (3, 4)]
    assert engine.trace[-1][1] == 4
    assert engine.record_number == 4


def test_empty_records_count():
    engine = loaded_engine({0: [b"b"]})
    assert records(engine, b"a\n\nb\n") == [(2, 1)]
    assert records(engine, b"\n\n\nb\n") == [(6, 1)]


def test_tlast_rules():
    engine = loaded_engine({0: [b"x"]})

    # a lone tlast after reset adds no record
    assert engine.run([(0, 0, True, False)]) == []
    assert engine.record_number == 0

    # tlast right after a newline adds nothing, otherwise it ends the record and the token
    assert records(engine, b"x\n", last=True) == [(0, 1)]
    assert engine.record_number == 1
    assert records(engine, b"a x", last=True) == [(1, 1)]
    assert engine.record_number == 2

    # record end at a beat's first byte, and tlast on an empty beat after it
    assert records(engine, b"x", last=False) == []
    assert records(engine, b"\n", last=False) == [(2, 1)]
    assert engine.run([(0, 0, True, False)]) == []
    assert engine.record_number == 3


def test_cr_lf_across_beat_edge():
    engine = loaded_engine({0: [b"ok"]})
    text = b"a" * 13 + b" ok\r" + b"\nb\n"
    assert records(engine, text) == [(0, 1)]
    assert engine.record_number == 2


def test_delimiters_and_partial_token_across_configuration():
    engine = loaded_engine({0: [b"abcd"]})
    assert records(engine, b"ab", last=False) == []
    engine.run(m.cfg_delimiters(b",", ord(";")))
    assert records(engine, b"cd;ab cd;", last=False) == [(0, 1)]
    assert engine.record_number == 2

    # space is now part of a token, and newline no longer ends a record
    assert records(engine, b"abcd\nx,abcd;", last=False) == [(2, 1)]


# Phrases and postings

def test_phrase_zero_zero_zero():
    engine = loaded_engine({5: [b"0", b"0", b"0"]})
    assert engine.outcomes == [m.STATUS_ADDED, m.STATUS_MERGED, m.STATUS_MERGED]
    bank = engine.banks[m.hash_bank(b"0", 1)]
    hit, postings, parity_error = bank.lookup(b"0")
    assert hit and not parity_error and m.split_postings(postings)[0] == (5, 0b0111)
    assert records(engine, b"0 0\n0 0 0\n1 0 0 0 0\n0 1 0 0\n") == [(1, 1 << 5), (2, 1 << 5)]


def test_overlapping_phrase_is_exact():
    engine = loaded_engine({0: [b"a", b"a", b"b"]})
    assert records(engine, b"a a a b\n") == [(0, 1)]
    assert records(engine, b"a b a b\n") == []


def test_token_on_three_and_four_queries_and_fifth():
    token = b"error"
    engine = m.Engine()
    outcomes = []
    for query in range(5):
        engine.run(m.cfg_query(query, 2, True))
        engine.run(m.cfg_needle(query, 0, token))
        outcomes.append(engine.last_outcome)
    engine.run(m.cfg_packet(*(m.cfg_needle(query, 1, b"w%d" % query) for query in range(5))))
    assert outcomes == [m.STATUS_ADDED, m.STATUS_MERGED, m.STATUS_MERGED, m.STATUS_MERGED,
                        m.STATUS_POSTINGS_FULL]
    bank = engine.banks[m.hash_bank(token, len(token))]
    stored = bank.tokens()[token]
    assert sorted(stored) == [(0, 1), (1, 1), (2, 1), (3, 1)]
    hit, postings, _ = bank.lookup(token)
    assert hit and sorted(m.split_postings(postings)) == [(0, 1), (1, 1), (2, 1), (3, 1)]

    text = b"".join(b"error w%d\n" % query for query in range(5))
    assert records(engine, text) == [(0, 1), (1, 2), (2, 4), (3, 8)]
    status = engine.run(m.cfg_status())
    assert status == [(True, 5 << 32 | m.KIND_REPLY << 28 | m.STATUS_ADDED << 24 | 1 << 12)]


def test_duplicate_needle():
    engine = m.Engine()
    engine.run(m.cfg_packet(m.cfg_needle(3, 1, b"disk"), m.cfg_needle(3, 1, b"disk"),
                            m.cfg_needle(3, 2, b"disk")))
    assert engine.outcomes == [m.STATUS_ADDED, m.STATUS_DUPLICATE, m.STATUS_MERGED]
    bank = engine.banks[m.hash_bank(b"disk", 4)]
    assert bank.tokens() == {b"disk": [(3, 0b0110)]}
    assert bank.valid_ways() == 1


def test_relocation_of_neighbouring_token():
    by_left, by_right = tokens_by_place()

    # T and U share a left half-row; X already holds one way of U's right half-row,
    # put there by Y, which fills one way of X's left half-row first
    for (bank, left), group in by_left.items():
        if len(group) < 2:
            continue
        token, neighbour = group[:2]
        _, _, neighbour_right = place(neighbour)
        for other in by_right.get((bank, neighbour_right), []):
            if other in (token, neighbour):
                continue
            _, other_left, _ = place(other)
            fillers = [y for y in by_left[(bank, other_left)] if y not in (token, neighbour, other)]
            if fillers and other_left != left:
                filler = fillers[0]
                break
        else:
            continue
        break
    else:
        pytest.fail("no token set found")

    dictionary = m.Bank()
    assert dictionary.write(filler, 0, 0) == m.STATUS_ADDED
    assert dictionary.write(other, 0, 0) == m.STATUS_ADDED
    _, _, other_right = place(other)
    assert dictionary.way_entry(other_right, 2) is not None
    assert dictionary.write(token, 1, 0) == m.STATUS_ADDED
    assert dictionary.write(neighbour, 2, 0) == m.STATUS_ADDED
    assert dictionary.way_entry(left, 0)[0] == m.key_word(token)
    assert dictionary.way_entry(left, 1)[0] == m.key_word(neighbour)

    # third query on T moves U to its right half-row; the first eviction is forced,
    # so an LFSR bit that would pick way 0 changes nothing
    assert dictionary.write(token, 3, 0) == m.STATUS_MERGED
    dictionary.lfsr = 0x1234
    lfsr = dictionary.lfsr
    assert dictionary.write(token, 5, 0) == m.STATUS_MERGED
    assert dictionary.last_evictions == 1
    assert dictionary.lfsr == m.lfsr_next(lfsr)
    assert dictionary.way_entry(left, 1)[0] == m.key_word(token)
    assert dictionary.way_entry(neighbour_right, 3)[0] == m.key_word(neighbour)
    assert dictionary.lookup(neighbour)[:2] == (True, m.make_posting(2, 1) << 18)
    assert dictionary.lookup(token)[0]
    dictionary.check_rules()


def test_dictionary_full_without_movable_token():
    by_left, by_right = tokens_by_place()
    for (bank, left), group in by_left.items():
        if len(group) < 2:
            continue
        token, left_owner = group[:2]
        _, _, right = place(token)
        right_group = [t for t in by_right.get((bank, right), []) if t not in (token, left_owner)]
        if not right_group:
            continue
        right_owner = right_group[0]
        _, right_owner_left, _ = place(right_owner)
        fillers = [t for t in by_left[(bank, right_owner_left)]
                   if t not in (token, left_owner, right_owner)]
        if fillers and right_owner_left != left:
            filler = fillers[0]
            break
    else:
        pytest.fail("no token set found")

    dictionary = m.Bank()
    assert dictionary.write(left_owner, 0, 0) == m.STATUS_ADDED
    assert dictionary.write(filler, 0, 0) == m.STATUS_ADDED
    assert dictionary.write(right_owner, 0, 0) == m.STATUS_ADDED
    for query in (1, 2):
        assert dictionary.write(left_owner, query, 0) == m.STATUS_MERGED
        assert dictionary.write(right_owner, query, 0) == m.STATUS_MERGED
    assert len(dictionary.tokens()) == 3 and dictionary.valid_ways() == 5

    keys, meta, lfsr = [list(k) for k in dictionary.keys], list(dictionary.meta), dictionary.lfsr
    assert dictionary.write(token, 0, 0) == m.STATUS_DICTIONARY_FULL
    assert dictionary.keys == keys and dictionary.meta == meta and dictionary.lfsr == lfsr


def test_overfilled_bank_undoes_failed_walks():
    dictionary = m.Bank()
    rng = random.Random(11)
    added, outcomes = [], {}
    index = 0
    while len(added) < 1300 and index < 40000:
        token = b"n%d" % index
        index += 1
        if m.hash_bank(token, len(token)) != 0:
            continue
        before = ([list(k) for k in dictionary.keys], list(dictionary.meta))
        outcome = dictionary.write(token, rng.randrange(32), rng.randrange(4))
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
        if outcome == m.STATUS_ADDED:
            added.append(token)
        else:
            assert outcome == m.STATUS_DICTIONARY_FULL
            assert ([list(k) for k in dictionary.keys], list(dictionary.meta)) == before
        if outcomes.get(m.STATUS_DICTIONARY_FULL, 0) > 50:
            break
    dictionary.check_rules()
    assert outcomes.get(m.STATUS_DICTIONARY_FULL, 0) > 0
    assert all(dictionary.lookup(token)[0] for token in added)
    assert dictionary.valid_ways() == len(added) > 900


def test_six_thousand_needles_all_stored():
    rng = random.Random(2024)
    alphabet = b"abcdefghijklmnopqrstuvwxyz0123456789_.-:/"
    needles = set()
    while len(needles) < 6000:
        needles.add(bytes(rng.choice(alphabet) for _ in range(rng.randint(2, 16))))
    needles = sorted(needles)
    engine = m.Engine()
    engine.run(m.cfg_query(7, 1, True))
    engine.run(m.cfg_packet(*(m.cfg_needle(7, 0, needle) for needle in needles)))
    assert engine.outcomes.count(m.STATUS_ADDED) == 6000
    assert engine.stored_needles() == 6000
    for bank in engine.banks:
        bank.check_rules()

    text = b"".join(needle + b"\n" for needle in needles)
    found = records(engine, text)
    assert len(found) == 6000 and all(mask == 1 << 7 for _, mask in found)


def test_record_number_wrap():
    engine = loaded_engine({0: [b"x"]})
    engine.run(m.cfg_record_number(0xFFFFFFFE))
    output = engine.run(m.log_beats(b"x\nx\ny\nx\n"))
    assert output == [
        (False, 0xFFFFFFFE << 32 | 1),
        (False, 0xFFFFFFFF << 32 | 1),
        (True, m.KIND_WRAP << 28 | m.STATUS_ADDED << 24),
        (False, 1 << 32 | 1),
    ]

    # a wrap without a match still sends its status word
    engine.run(m.cfg_record_number(0xFFFFFFFF))
    assert engine.run(m.log_beats(b"y\n")) == [(True, m.KIND_WRAP << 28 | m.STATUS_ADDED << 24)]


def test_clear_and_parity_error():
    engine = loaded_engine({0: [b"disk"]})
    bank = engine.banks[m.hash_bank(b"disk", 4)]
    left, _ = m.hash_rows(b"disk", 4)
    bank.corrupt(left, 0, meta_bit=7)
    assert bank.lookup(b"disk") == (False, 0, True)
    assert records(engine, b"disk disk\n") == []
    assert engine.run(m.cfg_status()) == [(True, 1 << 32 | m.KIND_REPLY << 28 | m.STATUS_ADDED << 24 | 2)]

    engine.run(m.cfg_clear())
    assert bank.valid_ways() == 0 and bank.lfsr == m.LFSR_SEED
    engine.run(m.cfg_needle(0, 0, b"disk"))
    assert records(engine, b"disk\n") == [(1, 1)]


def test_query_disable_and_record_state_kept():
    engine = loaded_engine({1: [b"a", b"b"]})
    assert records(engine, b"a", last=False) == []
    engine.run(m.cfg_query(1, 2, False))
    engine.run(m.cfg_query(1, 2, True))
    assert records(engine, b" b\n") == [(0, 2)]
    engine.run(m.cfg_query(1, 2, False))
    assert records(engine, b"a b\n") == []


def test_results_do_not_depend_on_lanes():
    rng = random.Random(3)
    text = b"".join(rng.choice([b"a", b"bb", b"disk", b"full", b"\n", b" ", b"  "]) for _ in range(3000))
    outputs = []
    for lanes in (3, 4, 5):
        engine = loaded_engine({0: [b"disk", b"full"], 1: [b"a"], 2: [b"bb", b"a", b"bb"]}, lanes)
        outputs.append(engine.run(m.log_beats(text)))
    assert outputs[0] == outputs[1] == outputs[2]
