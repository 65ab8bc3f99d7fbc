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


# Tokens on chosen rows. H3 is linear, so the last two bytes of a token can be solved for rows.

TOKEN_BYTES = bytes(range(0x21, 0x7F))


class Tokens:
    """New tokens of one length on a given left row, right row or both, never the same twice."""

    def __init__(self, length=10):
        self.length = length
        self.count = 0
        empty = m.token_hash(b"", length)
        self.second = {value: m.token_hash(bytes(length - 2) + bytes([value]), length) ^ empty
                       for value in TOKEN_BYTES}
        self.last = {value: m.token_hash(bytes(length - 1) + bytes([value]), length) ^ empty
                     for value in TOKEN_BYTES}

    def make(self, left=None, right=None):
        mask = (0xFF << 3 if left is not None else 0) | (0xFF << 11 if right is not None else 0)
        target = (left or 0) << 3 | (right or 0) << 11
        by_last = {}
        for value, part in self.last.items():
            by_last.setdefault(part & mask, []).append(value)
        while True:
            self.count += 1
            prefix = (b"w%d." % self.count).ljust(self.length - 2, b"x")
            base = m.token_hash(prefix, self.length)
            for value, part in self.second.items():
                for last in by_last.get((target ^ base ^ part) & mask, []):
                    token = prefix + bytes([value, last])
                    rows = m.hash_rows(token, len(token))
                    assert left in (None, rows[0]) and right in (None, rows[1])
                    return token


def posting(query, position=0):
    return m.make_posting(query, 1 << position)


def slots(*postings):
    """rsp_postings from its four slots, slot 0 first."""
    return sum(value << (9 * index) for index, value in enumerate(postings))


def snapshot(bank):
    return [list(keys) for keys in bank.keys], list(bank.meta)


def written(bank, token, queries, outcomes, position=0):
    """Needles of one token, checking each outcome and the dictionary rules after each."""
    for query, outcome in zip(queries, outcomes, strict=True):
        assert bank.write(token, query, position) == outcome, (token, query)
        bank.check_rules()


def added(bank, token, queries=(0,), position=0):
    written(bank, token, queries, [m.STATUS_ADDED] + [m.STATUS_MERGED] * (len(queries) - 1), position)


def entry(bank, row, way):
    """(key bytes, postings) of a valid way, or None; a packed posting is a fourth posting."""
    found = bank.way_entry(row, way)
    if found is None:
        assert bank.keys[way][row] == 0 and bank.way_field(row, way) == 0
        return None
    postings = found[2:5] + ((found[5],) if found[5] else ())
    return m.key_bytes(found[0])[:found[1]], postings


def fill_left(bank, tokens, row, spare):
    """Fill the left half-row at row with two tokens, so that later tokens of that left row go right.

    The second of three tokens on (row, spare) goes to the right half-row spare, since the left one
    has fewer free ways by then."""
    first, second, third = (tokens.make(left=row, right=spare) for _ in range(3))
    for token in (first, second, third):
        added(bank, token, (31,))
    assert entry(bank, row, 0)[0] == first and entry(bank, row, 1)[0] == third
    assert entry(bank, spare, 2)[0] == second
    return [first, second, third]


def placed_right(bank, tokens, full_left, right, queries=(30,)):
    """A new token in the right half-row at row right, sent there by the full left half-row."""
    token = tokens.make(left=full_left, right=right)
    added(bank, token, queries)
    assert any(entry(bank, right, way) and entry(bank, right, way)[0] == token for way in (2, 3))
    return token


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
    assert bank.valid_ways() == 1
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


# One way, two ways and the packed posting

def test_fourth_posting_is_packed_into_a_token_of_up_to_14_bytes():
    for length, query, position in ((10, 21, 2), (14, 7, 0)):
        tokens = Tokens(length)
        bank = m.Bank()
        token = tokens.make(left=10, right=20)

        # three postings in one way, posting 0 up
        added(bank, token, (4, 5, 6))
        assert entry(bank, 10, 0) == (token, (posting(4), posting(5), posting(6)))

        # the fourth stays in the way, and the other way stays free
        written(bank, token, (query,), [m.STATUS_MERGED], position)
        assert bank.last_evictions == 0 and bank.last_cycle == 8
        assert entry(bank, 10, 0) == (token, (posting(4), posting(5), posting(6), posting(query, position)))
        assert entry(bank, 10, 1) is None and bank.valid_ways() == 1

        # key byte 15 holds the mask and query bits 3:0, meta bit 29 query bit 4
        word, field = bank.keys[0][10], bank.way_field(10, 0)
        assert m.key_bytes(word) == token.ljust(15, b"\0") + bytes([(query & 15) << 4 | 1 << position])
        assert field >> 29 == query >> 4
        assert m.packed_word(word) and m.token_word(word) == m.key_word(token)

        # even parity over the stored key word, the postings, bit 29 and the parity bit
        ones = bin(word).count("1") + bin(field >> 1 & 0x7FFFFFF).count("1") + (field >> 29 & 1)
        assert field >> 28 & 1 == ones & 1
        expected = slots(posting(4), posting(5), posting(6), posting(query, position))
        assert bank.lookup(token) == (True, expected, False)

    # a token of one byte packs as well
    bank = m.Bank()
    added(bank, b"k", (16, 17, 18, 19), position=3)
    assert bank.valid_ways() == 1
    assert bank.lookup(b"k") == (True, slots(*(posting(query, 3) for query in (16, 17, 18, 19))), False)


def test_rule_1_on_a_packed_posting_rewrites_the_key_word():
    tokens = Tokens()
    bank = m.Bank()
    token = tokens.make(left=30, right=40)
    added(bank, token, (4, 5, 6, 21), position=1)
    word, field = bank.keys[0][30], bank.way_field(30, 0)
    assert word >> 120 == 5 << 4 | 0b0010 and field >> 29 == 1

    # a new position of the packed query sets one more bit of byte 15, so the parity bit turns over
    written(bank, token, (21,), [m.STATUS_MERGED], position=3)
    assert bank.last_cycle == 8 and bank.last_evictions == 0
    assert bank.keys[0][30] == word | 0b1000 << 120
    assert bank.way_field(30, 0) == field ^ 1 << 28
    field = bank.way_field(30, 0)
    packed = m.make_posting(21, 0b1010)
    assert entry(bank, 30, 0) == (token, (posting(4, 1), posting(5, 1), posting(6, 1), packed))

    # duplicates of the packed posting and of a way's posting write nothing
    state = snapshot(bank)
    for query, position in ((21, 3), (21, 1), (5, 1)):
        written(bank, token, (query,), [m.STATUS_DUPLICATE], position)
        assert bank.last_cycle == 7 and snapshot(bank) == state

    # a posting of the way still merges in the meta field alone: its mask bit and the parity bit
    written(bank, token, (5,), [m.STATUS_MERGED], position=0)
    assert bank.keys[0][30] == word | 0b1000 << 120
    assert bank.way_field(30, 0) == field ^ 1 << (10 + 5) ^ 1 << 28

    # a fifth query is refused, with the packed posting's query bit 4 set or clear
    state = snapshot(bank)
    for query in (0, 20, 31):
        written(bank, token, (query,), [m.STATUS_POSTINGS_FULL], position=2)
        assert bank.last_cycle == 7 and bank.last_evictions == 0 and snapshot(bank) == state
    expected = slots(posting(4, 1), m.make_posting(5, 0b0011), posting(6, 1), packed)
    assert bank.lookup(token) == (True, expected, False)


def test_lookup_slots_of_packed_tokens_in_ways_a_and_b():
    tokens = Tokens()
    bank = m.Bank()

    # four tokens of one row pair take ways 0, 2, 1 and 3 in turn, and each packs a fourth posting
    group = [tokens.make(left=50, right=60) for _ in range(4)]
    for index, token in enumerate(group):
        added(bank, token, [4 * index + slot for slot in range(4)], position=index)
    assert [entry(bank, row, way)[0] for row, way in ((50, 0), (60, 2), (50, 1), (60, 3))] == group
    assert bank.valid_ways() == 4

    # way A gives the packed posting in slot 3, way B in slot 0 and its posting 0 in slot 3
    for index, token in enumerate(group):
        first, second, third, packed = (posting(4 * index + slot, index) for slot in range(4))
        if index < 2:
            expected = slots(first, second, third, packed)
        else:
            expected = slots(packed, second, third, first)
        assert bank.lookup(token) == (True, expected, False)


def test_tokens_of_15_and_16_bytes_take_a_second_way():
    for length in (15, 16):
        tokens = Tokens(length)
        bank = m.Bank()
        token = tokens.make(left=10, right=20)

        # three postings in one way, posting 0 up
        added(bank, token, (4, 5, 6))
        assert entry(bank, 10, 0) == (token, (posting(4), posting(5), posting(6)))
        assert entry(bank, 10, 1) is None and bank.valid_ways() == 1

        # the fourth goes to posting 0 of the other way, and byte 15 is never a packed posting
        written(bank, token, (7,), [m.STATUS_MERGED], position=2)
        assert bank.last_evictions == 0 and bank.last_cycle == 8
        assert entry(bank, 10, 1) == (token, (posting(7, 2), 0, 0))
        assert bank.keys[0][10] == bank.keys[1][10] == m.key_word(token)
        assert bank.way_field(10, 0) >> 29 == bank.way_field(10, 1) >> 29 == 0
        assert bank.lookup(token) == (True, slots(posting(4), posting(5), posting(6), posting(7, 2)), False)

        # new positions merge in either way, and a fifth query is refused
        written(bank, token, (7, 5), [m.STATUS_MERGED, m.STATUS_DUPLICATE], position=0)
        written(bank, token, (5,), [m.STATUS_MERGED], position=3)
        expected = slots(posting(4), m.make_posting(5, 0b1001), posting(6), m.make_posting(7, 0b0101))
        assert bank.lookup(token) == (True, expected, False)
        before = snapshot(bank)
        for query, position in ((8, 0), (31, 3)):
            written(bank, token, (query,), [m.STATUS_POSTINGS_FULL], position)
            assert snapshot(bank) == before and bank.last_evictions == 0 and bank.last_cycle == 7
        written(bank, token, (4,), [m.STATUS_DUPLICATE])
        assert bank.last_cycle == 7
        assert bank.lookup(token) == (True, expected, False)


def test_relocation_of_neighbouring_token():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    fill_left(bank, tokens, 30, 31)

    # T and U share left half-row 50; U's right half-row 40 already holds one token
    other = placed_right(bank, tokens, 30, 40)
    token = pairs.make(left=50, right=60)
    neighbour = tokens.make(left=50, right=40)
    added(bank, token, (1, 3, 4))
    added(bank, neighbour, (2,))
    assert entry(bank, 50, 0)[0] == token and entry(bank, 50, 1)[0] == neighbour

    # T's fourth query moves U to way 3 of its right half-row; the first eviction is forced, so an
    # LFSR bit that would pick way 0 changes nothing
    bank.lfsr = 0x1234
    written(bank, token, (5,), [m.STATUS_MERGED])
    assert bank.last_evictions == 1 and bank.lfsr == m.lfsr_next(0x1234)
    assert bank.last_cycle == 9 + 4 * 1
    assert entry(bank, 50, 1) == (token, (posting(5), 0, 0))
    assert entry(bank, 40, 2)[0] == other and entry(bank, 40, 3) == (neighbour, (posting(2), 0, 0))
    assert bank.lookup(neighbour) == (True, slots(0, 0, 0, posting(2)), False)
    assert bank.lookup(token) == (True, slots(posting(1), posting(3), posting(4), posting(5)), False)


def test_lookup_slots_of_a_token_in_two_ways_in_either_order():
    tokens = Tokens()
    pairs = Tokens(16)
    bank = m.Bank()

    # three postings in the first way, then in the second: A.p0, A.p1 | B.p1, A.p2 | B.p2, B.p0
    first = pairs.make(left=10, right=11)
    added(bank, first, (1, 2, 3, 4), position=1)
    assert bank.lookup(first) == (True, slots(posting(1, 1), posting(2, 1), posting(3, 1), posting(4, 1)), False)

    resident = tokens.make(left=20, right=21)
    added(bank, resident, (9,))
    fill_left(bank, tokens, 40, 41)
    placed_right(bank, tokens, 40, 22)
    second = pairs.make(left=20, right=22)
    added(bank, second, (5, 6, 7), position=2)
    assert entry(bank, 20, 1)[0] == second
    written(bank, second, (8,), [m.STATUS_MERGED], position=3)
    assert entry(bank, 20, 0) == (second, (posting(8, 3), 0, 0))
    assert entry(bank, 20, 1) == (second, (posting(5, 2), posting(6, 2), posting(7, 2)))
    assert bank.lookup(second) == (True, slots(posting(8, 3), posting(6, 2), posting(7, 2), posting(5, 2)), False)
    assert entry(bank, 21, 2) == (resident, (posting(9), 0, 0))

    # a merge into either way leaves the layout
    written(bank, second, (5, 8), [m.STATUS_MERGED, m.STATUS_MERGED], position=0)
    assert bank.lookup(second) == (True, slots(m.make_posting(8, 9), posting(6, 2), posting(7, 2),
                                               m.make_posting(5, 5)), False)


def two_way_setup(tokens, bank):
    """Left half-row 50 full, so that tokens (50, x) go right; right half-row 60 holds two tokens in one
    way each, so that a new token on (50 or 70, 60) must walk from its left half-row."""
    fill_left(bank, tokens, 50, 51)
    return [placed_right(bank, tokens, 50, 60) for _ in range(2)]


def test_walk_moves_a_token_in_two_ways_to_a_free_half_row():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    full = two_way_setup(tokens, bank)
    pair = pairs.make(left=70, right=80)
    added(bank, pair, (1, 2, 3, 4))
    looked_up = bank.lookup(pair)
    assert looked_up[1] == slots(posting(1), posting(2), posting(3), posting(4))

    # the new token takes way 0 and clears way 1; the pair moves to the right half-row in its order
    token = tokens.make(left=70, right=60)
    lfsr = bank.lfsr
    written(bank, token, (5,), [m.STATUS_ADDED])
    assert bank.last_evictions == 1 and bank.lfsr == m.lfsr_next(lfsr)
    assert entry(bank, 70, 0) == (token, (posting(5), 0, 0)) and entry(bank, 70, 1) is None
    assert entry(bank, 80, 2) == (pair, (posting(1), posting(2), posting(3)))
    assert entry(bank, 80, 3) == (pair, (posting(4), 0, 0))
    assert bank.lookup(pair) == looked_up
    assert all(bank.lookup(other)[0] for other in full + [token])

    # the cleared way is free again: a token on the same rows takes it without a walk
    late = tokens.make(left=70, right=60)
    written(bank, late, (6,), [m.STATUS_ADDED])
    assert bank.last_evictions == 0 and entry(bank, 70, 1) == (late, (posting(6), 0, 0))


def test_walk_carries_a_token_in_two_ways_past_a_token_in_one_way():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    two_way_setup(tokens, bank)

    # one token in right half-row 40 beside a free way; its left half-row 90 keeps a free way
    added(bank, tokens.make(left=90, right=91), (9,))
    single = tokens.make(left=90, right=40)
    added(bank, single, (10,))
    assert entry(bank, 40, 2)[0] == single

    # a pair in left half-row 70 whose three postings are in way 1
    resident = tokens.make(left=70, right=71)
    added(bank, resident, (11,))
    pair = pairs.make(left=70, right=40)
    added(bank, pair, (1, 2, 3))
    written(bank, pair, (4,), [m.STATUS_MERGED])
    assert bank.last_evictions == 1 and entry(bank, 71, 2)[0] == resident
    assert entry(bank, 70, 0) == (pair, (posting(4), 0, 0))
    looked_up = bank.lookup(pair)
    assert looked_up[1] == slots(posting(4), posting(2), posting(3), posting(1))

    # the new token evicts the pair, which evicts the single token and keeps its order
    token = tokens.make(left=70, right=60)
    lfsr = bank.lfsr
    written(bank, token, (5,), [m.STATUS_ADDED])
    assert bank.last_evictions == 2 and bank.lfsr == m.lfsr_next(m.lfsr_next(lfsr))
    assert entry(bank, 70, 0) == (token, (posting(5), 0, 0)) and entry(bank, 70, 1) is None
    assert entry(bank, 40, 2) == (pair, (posting(4), 0, 0))
    assert entry(bank, 40, 3) == (pair, (posting(1), posting(2), posting(3)))
    assert entry(bank, 90, 1) == (single, (posting(10), 0, 0))
    assert bank.lookup(pair) == looked_up
    assert bank.lookup(single) == (True, slots(0, 0, 0, posting(10)), False)


def test_walk_swaps_two_tokens_in_two_ways():
    tokens = Tokens()
    pairs = Tokens(16)
    bank = m.Bank()
    two_way_setup(tokens, bank)

    # a pair in right half-row 80, sent there by a token in its left half-row 100, and a pair in 70
    single = tokens.make(left=100, right=101)
    added(bank, single, (9,))
    held = pairs.make(left=100, right=80)
    added(bank, held, (1, 2, 3, 4))
    assert entry(bank, 80, 2)[0] == held and entry(bank, 80, 3) == (held, (posting(4), 0, 0))
    pair = pairs.make(left=70, right=80)
    added(bank, pair, (5, 6, 7, 8))
    assert entry(bank, 70, 1) == (pair, (posting(8), 0, 0))
    looked_up = {token: bank.lookup(token) for token in (held, pair)}

    # the new token evicts the pair, the pair takes the other pair's ways, and that pair evicts the
    # single token beside the free way of its left half-row
    token = tokens.make(left=70, right=60)
    written(bank, token, (10,), [m.STATUS_ADDED])
    assert bank.last_evictions == 3 and bank.last_cycle == 9 + 4 * 3
    assert entry(bank, 70, 0) == (token, (posting(10), 0, 0)) and entry(bank, 70, 1) is None
    assert entry(bank, 80, 2) == (pair, (posting(5), posting(6), posting(7)))
    assert entry(bank, 80, 3) == (pair, (posting(8), 0, 0))
    assert entry(bank, 100, 0) == (held, (posting(1), posting(2), posting(3)))
    assert entry(bank, 100, 1) == (held, (posting(4), 0, 0))
    assert entry(bank, 101, 2) == (single, (posting(9), 0, 0))
    assert {token: bank.lookup(token) for token in looked_up} == looked_up


def test_walk_moves_a_packed_token_to_the_row_of_its_token_key_word():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    fill_left(bank, tokens, 30, 31)
    other = placed_right(bank, tokens, 30, 40)
    placed_right(bank, tokens, 30, 60)

    # a packed token in way 0 of left half-row 50 beside a token of 15 bytes on three queries
    packed = tokens.make(left=50, right=40)
    added(bank, packed, (4, 5, 6, 20), position=3)
    owner = pairs.make(left=50, right=60)
    added(bank, owner, (1, 2, 3))
    assert entry(bank, 50, 0)[0] == packed and entry(bank, 50, 1)[0] == owner
    raw = (bank.keys[0][50], bank.way_field(50, 0))
    assert bank.lookup(packed) == (True, slots(*(posting(query, 3) for query in (4, 5, 6, 20))), False)

    # the owner's fourth query evicts it, and the bank takes its right row from the token key word;
    # the stored word, byte 15 included, would give another row
    written(bank, owner, (7,), [m.STATUS_MERGED])
    assert bank.last_evictions == 1 and bank.last_cycle == 9 + 4 * 1
    assert entry(bank, 50, 0) == (owner, (posting(7), 0, 0))
    assert entry(bank, 40, 2)[0] == other
    assert (bank.keys[3][40], bank.way_field(40, 3)) == raw
    assert m.hash_rows(m.key_bytes(raw[0]), len(packed))[1] != 40

    # in way B its packed posting moves to slot 0 and its posting 0 to slot 3
    expected = slots(posting(20, 3), posting(5, 3), posting(6, 3), posting(4, 3))
    assert bank.lookup(packed) == (True, expected, False)
    assert bank.lookup(owner) == (True, slots(posting(7), posting(2), posting(3), posting(1)), False)


def test_parity_upsets_on_packed_ways():
    tokens = Tokens()
    bank = m.Bank()

    # ways 0, 2 and 1 of one row pair, each packed
    lower, right, upper = (tokens.make(left=70, right=80) for _ in range(3))
    added(bank, lower, (1, 2, 3, 7), position=2)
    added(bank, right, (4, 5, 6, 16))
    added(bank, upper, (8, 9, 10, 27), position=1)
    assert [entry(bank, row, way)[0] for row, way in ((70, 0), (80, 2), (70, 1))] == [lower, right, upper]
    looked_up = {token: bank.lookup(token) for token in (lower, right, upper)}

    # bit 0 of the packed query in key byte 15 of way 0: the way still matches on its token key word,
    # and is dropped; the token in way 1 of the same half-row still hits
    bank.corrupt(70, 0, key_bit=124)
    assert bank.lookup(lower) == (False, 0, True)
    assert bank.lookup(upper) == looked_up[upper]

    # writes ignore parity: query 7 now reads as 6, whose new position rewrites the key word with
    # even parity
    written(bank, lower, (6,), [m.STATUS_MERGED], position=0)
    assert bank.keys[0][70] >> 120 == 6 << 4 | 0b0101
    assert bank.lookup(lower) == (True, slots(posting(1, 2), posting(2, 2), posting(3, 2),
                                              m.make_posting(6, 0b0101)), False)

    # meta bit 29 of way 1, the packed posting's query bit 4
    bank.corrupt(70, 1, meta_bit=29)
    assert bank.lookup(upper) == (False, 0, True)

    # the packed posting (16, 0001) leaves byte 15 one bit: with that bit upset the word reads as not
    # packed, and still matches with odd parity
    assert bank.keys[2][80] >> 120 == 0x01 and bank.way_field(80, 2) >> 29 == 1
    bank.corrupt(80, 2, key_bit=120)
    assert not m.packed_word(bank.keys[2][80])
    assert bank.lookup(right) == (False, 0, True)


def steer(bank, bits):
    """Load the LFSR so that eviction j of the next write reads bit 0 as bits[j], None for either value."""
    for seed in range(1, 1 << 16):
        value = seed
        for bit in bits:
            if bit is not None and value & 1 != bit:
                break
            value = m.lfsr_next(value)
        else:
            bank.lfsr = seed
            return seed
    raise AssertionError("no LFSR state reads these bits")


def advanced(value, count):
    for _ in range(count):
        value = m.lfsr_next(value)
    return value


def found(bank, token):
    """A lookup with its postings as a set, since a single token's slot follows its way."""
    hit, value, parity_error = bank.lookup(token)
    return hit, {pair for pair in m.split_postings(value) if pair[1]}, parity_error


def stash_state(bank):
    return [None if item is None else tuple(item) for item in bank.stash]


def stashed(bank, token):
    """Whether the stash holds a token."""
    word = m.key_word(token)
    return any(item is not None and m.token_word(item[0]) == word for item in bank.stash)


def crowded_rows(bank, pairs, left, right, queries=(1, 2, 3, 4, 5, 6, 7, 8)):
    """Two tokens in two ways in left half-row left and right half-row right, and a third token of those
    rows, unwritten.

    The third token needs five ways of four, so its walk moves the three round until the 64th eviction.
    The carried token is then the first pair, bound for its left half-row."""
    first, second, third = (pairs.make(left=left, right=right) for _ in range(3))
    added(bank, first, queries[:4])
    added(bank, second, queries[4:])
    assert entry(bank, left, 1)[0] == first and entry(bank, right, 3)[0] == second
    return first, second, third


def forced_pair(bank, tokens, pairs, row):
    """A token of 15 bytes on three queries beside a neighbour. Its fourth query carries the neighbour into
    the right half-row row + 10 of a pair, and that pair into left half-row row, which holds two single
    tokens."""
    singles = fill_left(bank, tokens, row, row + 1)
    blocker = placed_right(bank, pairs, row, row + 10, (1, 2, 3, 4))
    owner = pairs.make(left=row + 20, right=row + 21)
    added(bank, owner, (6, 7, 8))
    neighbour = tokens.make(left=row + 20, right=row + 10)
    added(bank, neighbour, (9,))
    assert entry(bank, row + 20, 1)[0] == neighbour and entry(bank, row + 10, 3)[0] == blocker
    return singles, blocker, owner, neighbour


def test_pair_against_two_single_tokens_goes_into_the_stash_and_back():
    for bit in (0, 1):
        tokens = Tokens()
        pairs = Tokens(15)
        bank = m.Bank()

        # a pair in left half-row 50 whose right half-row 40 holds two single tokens of left half-row 30,
        # which a token in two ways holds
        holder = pairs.make(left=30, right=31)
        added(bank, holder, (1, 2, 3, 4))
        singles = [tokens.make(left=30, right=40) for _ in range(2)]
        for query, single in zip((5, 6), singles):
            added(bank, single, (query,))
        pair = pairs.make(left=50, right=40)
        added(bank, pair, (7, 8, 9, 10))
        fillers = [placed_right(bank, tokens, 30, 60) for _ in range(2)]
        assert [entry(bank, 40, way)[0] for way in (2, 3)] == singles
        assert [entry(bank, 50, way)[0] for way in (0, 1)] == [pair, pair]
        looked_up = {item: found(bank, item) for item in [holder, pair] + singles + fillers}

        # The new token evicts the pair, which finds no candidate in 40 and goes into the stash with side
        # bit 1. The chain end reinserts it into its left half-row, where it evicts the new token; that
        # evicts the filler that bit 0 picks, which takes the holder's lower way, and the holder moves on
        # to its free right half-row.
        token = tokens.make(left=50, right=60)
        lfsr = steer(bank, [None, None, bit])
        written(bank, token, (11,), [m.STATUS_ADDED])
        assert bank.last_evictions == 4 and bank.last_cycle == 9 + 4 * 4 + 5 * 1
        assert bank.lfsr == advanced(lfsr, 4)
        assert [entry(bank, 50, way)[0] for way in (0, 1)] == [pair, pair]
        assert entry(bank, 60, 2 + bit) == (token, (posting(11), 0, 0))
        assert entry(bank, 60, 3 - bit)[0] == fillers[1 - bit]
        assert entry(bank, 30, 0)[0] == fillers[bit] and entry(bank, 30, 1) is None
        assert [entry(bank, 31, way)[0] for way in (2, 3)] == [holder, holder]
        assert [entry(bank, 40, way)[0] for way in (2, 3)] == singles
        assert stash_state(bank) == [None] * m.STASH_ENTRIES == [None]
        assert {item: found(bank, item) for item in looked_up} == looked_up


def test_forced_walk_stashes_a_pair_and_reinserts_it():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    singles, blocker, owner, neighbour = forced_pair(bank, tokens, pairs, 120)
    looked_up = {item: found(bank, item) for item in singles + [blocker, neighbour]}

    # The neighbour takes the blocker's lower way, and the blocker meets two single tokens in left
    # half-row 120, so it goes into the stash. Reinserted into right half-row 130, it evicts the
    # neighbour again, which evicts the owner, now in both ways of 140, to its free right half-row.
    # No step has two candidates.
    lfsr = bank.lfsr
    written(bank, owner, (10,), [m.STATUS_MERGED])
    assert bank.last_evictions == 4 and bank.last_cycle == 9 + 4 * 4 + 5 * 1
    assert bank.lfsr == advanced(lfsr, 4)
    assert [entry(bank, 120, way)[0] for way in (0, 1)] == [singles[0], singles[2]]
    assert [entry(bank, 130, way)[0] for way in (2, 3)] == [blocker, blocker]
    assert entry(bank, 140, 0) == (neighbour, (posting(9), 0, 0)) and entry(bank, 140, 1) is None
    assert entry(bank, 141, 2) == (owner, (posting(6), posting(7), posting(8)))
    assert entry(bank, 141, 3) == (owner, (posting(10), 0, 0))
    assert bank.stash_used() == 0
    assert {item: found(bank, item) for item in looked_up} == looked_up
    assert bank.lookup(owner) == (True, slots(posting(6), posting(7), posting(8), posting(10)), False)


def test_reinsertion_is_once_a_write():
    tokens = Tokens()
    pairs = Tokens(16)
    bank = m.Bank()

    # a pair in left half-row 90 and two single tokens in right half-row 91, all of one row pair
    pair = pairs.make(left=90, right=91)
    added(bank, pair, (1, 2, 3, 4))
    singles = [tokens.make(left=90, right=91) for _ in range(2)]
    for query, single in zip((5, 6), singles):
        added(bank, single, (query,))
    assert [entry(bank, 91, way)[0] for way in (2, 3)] == singles
    fields = (bank.way_field(90, 0), bank.way_field(90, 1))

    # The new token evicts the pair, which fails against the singles and is stashed. Reinserted into 90,
    # it evicts the new token, which evicts the single that bit 0 picks; that evicts the pair again, which
    # fails once more and stays in the stash, since a write reinserts once.
    for bit in (0, 1):
        trial = m.Bank()
        trial.keys, trial.meta = [list(keys) for keys in bank.keys], list(bank.meta)
        token = tokens.make(left=90, right=91)
        lfsr = steer(trial, [None, None, bit])
        written(trial, token, (7,), [m.STATUS_ADDED])
        assert trial.last_evictions == 4 and trial.last_cycle == 9 + 4 * 4 + 5 * 1
        assert trial.lfsr == advanced(lfsr, 4)
        assert stash_state(trial) == [(m.key_word(pair), *fields, 1)]
        assert entry(trial, 90, 0)[0] == singles[bit] and entry(trial, 90, 1) is None
        expected = [token, singles[1]] if bit == 0 else [singles[0], token]
        assert [entry(trial, 91, way)[0] for way in (2, 3)] == expected
        assert trial.lookup(pair) == (True, slots(posting(1), posting(2), posting(3), posting(4)), False)
        assert all(trial.lookup(item)[0] for item in singles + [token])


def test_walk_stops_at_64_evictions_and_stashes_the_carried_token():
    pairs = Tokens(15)
    bank = m.Bank()
    first, second, token = crowded_rows(bank, pairs, 150, 160)
    fields = (bank.way_field(150, 0), bank.way_field(150, 1))
    looked_up = bank.lookup(first)

    # every sixth eviction repeats the dictionary; at the 64th the first pair is bound for left half-row
    # 150, which the second pair holds, so it goes into the stash with side bit 0. The write has made 64
    # evictions, so nothing is reinserted.
    lfsr = bank.lfsr
    written(bank, token, (9,), [m.STATUS_ADDED])
    assert bank.last_evictions == m.RELOCATION_STEPS == 64
    assert bank.last_cycle == 9 + 4 * 64
    assert bank.lfsr == advanced(lfsr, 64)
    assert entry(bank, 150, 0) == (second, (posting(5), posting(6), posting(7)))
    assert entry(bank, 150, 1) == (second, (posting(8), 0, 0))
    assert entry(bank, 160, 2) == (token, (posting(9), 0, 0)) and entry(bank, 160, 3) is None
    assert stash_state(bank) == [(m.key_word(first), *fields, 0)]
    assert bank.lookup(first) == looked_up
    assert bank.lookup(token) == (True, slots(posting(9)), False)
    assert bank.tokens()[first] == [(1, 1), (2, 1), (3, 1), (4, 1)]


def test_walk_moves_a_way_with_a_parity_error_as_read():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    upset = tokens.make(left=10, right=20)
    added(bank, upset, (3, 6))
    bank.corrupt(10, 0, meta_bit=12)
    assert bank.lookup(upset) == (False, 0, True)

    # the fourth query of the token beside it evicts the upset token, which keeps its odd parity
    fill_left(bank, tokens, 40, 41)
    placed_right(bank, tokens, 40, 30)
    mover = pairs.make(left=10, right=30)
    added(bank, mover, (1, 2, 4, 5))
    assert bank.last_evictions == 1 and entry(bank, 10, 0)[0] == mover
    assert bank.keys[2][20] == m.key_word(upset)
    assert bank.lookup(upset) == (False, 0, True)

    # a write rebuilds the parity: query 6 reads as query 2 after the upset
    assert bank.write(upset, 2, 0) == m.STATUS_DUPLICATE
    assert bank.write(upset, 2, 3) == m.STATUS_MERGED
    assert bank.lookup(upset) == (True, slots(posting(3), m.make_posting(2, 0b1001), 0, 0), False)
    bank.check_rules()


def test_undefined_behaviour_of_a_key_shorter_than_its_length():
    """Undefined behaviour of a forbidden operand, as the model gives it: a needle key ``ab`` sent with
    length 5 is stored at the rows of hash(ab, 5), and a walk that evicts it takes the length from the
    key and moves it to a row of hash(ab, 2)."""
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    stated = m.hash_rows(b"ab", 5)
    own = m.hash_rows(b"ab", 2)
    assert stated[0] not in (50, 51) and len({*stated, *own, 50, 51, 60}) == 7

    # right half-row 60 full, so that a token of left row hash(ab, 5) takes the way beside the key
    fill_left(bank, tokens, 50, 51)
    placed_right(bank, tokens, 50, 60)
    placed_right(bank, tokens, 50, 60)

    assert bank.write(b"ab", 9, 1, length=5) == m.STATUS_ADDED
    assert entry(bank, stated[0], 0) == (b"ab", (posting(9, 1), 0, 0))
    assert bank.lookup(b"ab", 5) == (True, slots(posting(9, 1)), False)
    assert bank.lookup(b"ab") == (False, 0, False)
    with pytest.raises(AssertionError):
        bank.check_rules()

    # the fourth query of the token beside it evicts the key, which goes to the right row of length 2
    token = pairs.make(left=stated[0], right=60)
    for query, outcome in zip((1, 2, 3, 4), (m.STATUS_ADDED,) + (m.STATUS_MERGED,) * 3):
        assert bank.write(token, query, 0) == outcome
    assert bank.last_evictions == 1
    assert entry(bank, stated[0], 0) == (token, (posting(4), 0, 0))
    assert entry(bank, own[1], 2) == (b"ab", (posting(9, 1), 0, 0))
    assert bank.lookup(b"ab", 5) == (False, 0, False)
    assert bank.lookup(b"ab") == (True, slots(posting(9, 1)), False)
    bank.check_rules()

    # the same needle again finds nothing at its stated rows and stores a second copy of the key
    assert bank.write(b"ab", 9, 2, length=5) == m.STATUS_ADDED
    assert entry(bank, stated[1], 2) == (b"ab", (posting(9, 2), 0, 0))
    with pytest.raises(AssertionError):
        bank.check_rules()


def stash_ways(bank):
    return sum(1 + (item[2] & 1) for item in bank.stash if item is not None)


class WalkedBank(m.Bank):
    """The model's bank, noting each walk of a write: whether it placed its token, and its evictions."""

    def write(self, *args, **kwargs):
        self.walks = []
        return super().write(*args, **kwargs)

    def _walk(self, *args, **kwargs):
        placed = super()._walk(*args, **kwargs)
        self.walks.append((placed, self.last_evictions))
        return placed


def timed(bank, outcome):
    """Check a write's response cycle against its walks, their evictions and the outcome."""
    evictions, cycle = bank.last_evictions, bank.last_cycle
    assert cycle <= 907 and evictions == sum(count for _, count in bank.walks)
    assert all(count <= m.RELOCATION_STEPS for _, count in bank.walks)
    if not bank.walks:
        assert cycle == (7 if outcome in (m.STATUS_DUPLICATE, m.STATUS_POSTINGS_FULL) else 8)
        return

    # one walk, or a new token's walk from its left half-row undone and a second one from its right
    (first_placed, first), *second = bank.walks
    if not second:
        if first_placed:
            assert outcome in (m.STATUS_ADDED, m.STATUS_MERGED) and cycle - 9 - 4 * first in (0, 5)
        else:
            assert outcome == m.STATUS_POSTINGS_FULL and cycle == 8 + 7 * first
        return
    [(placed, count)] = second
    assert not first_placed and first > 0 and count > 0
    if placed:
        assert outcome == m.STATUS_ADDED and cycle - (3 + 7 * first) - 9 - 4 * count in (0, 5)
    else:
        assert outcome == m.STATUS_DICTIONARY_FULL and cycle == 3 + 7 * first + 8 + 7 * count


def test_overfilled_bank_of_shared_tokens_refuses_only_with_a_full_stash():
    """Tokens of 2 to 16 bytes on one to four queries into one bank until many needles are refused: a
    needle is refused only when the stash is full, and leaves the dictionary and the stash as they were;
    every needle taken is found, and only tokens of 15 or 16 bytes on four queries take two ways."""
    bank = WalkedBank()
    rng = random.Random(17)
    taken = {}
    outcomes = {}
    second_walks = [0, 0]
    index = 0
    while outcomes.get(m.STATUS_DICTIONARY_FULL, 0) + outcomes.get(m.STATUS_POSTINGS_FULL, 0) < 80:
        token = (b"s%d." % index).ljust(rng.choice((2, 8, 14, 15, 16)), b"y")
        index += 1
        if m.hash_bank(token, len(token)) != 0:
            continue
        for query in rng.sample(range(32), rng.randint(1, 4)):
            before = snapshot(bank), stash_state(bank)
            outcome = bank.write(token, query, 0)
            timed(bank, outcome)
            outcomes[outcome] = outcomes.get(outcome, 0) + 1
            if len(bank.walks) == 2:
                second_walks[bank.walks[1][0]] += 1
            if outcome in (m.STATUS_ADDED, m.STATUS_MERGED):
                taken.setdefault(token, set()).add(query)
            else:
                assert outcome in (m.STATUS_DICTIONARY_FULL, m.STATUS_POSTINGS_FULL)
                assert None not in before[1]
                assert (snapshot(bank), stash_state(bank)) == before
    bank.check_rules()
    assert outcomes[m.STATUS_DICTIONARY_FULL] and outcomes[m.STATUS_POSTINGS_FULL] and all(second_walks)
    for token, queries in taken.items():
        hit, value, parity_error = bank.lookup(token)
        assert hit and not parity_error
        assert {query for query, mask in m.split_postings(value) if mask} == queries
    assert bank.stash_used() == m.STASH_ENTRIES
    assert bank.valid_ways() + stash_ways(bank) == sum(1 + (len(queries) == 4 and len(token) > m.PACK_LENGTH)
                                                       for token, queries in taken.items())


def test_overfilled_bank_refuses_only_with_a_full_stash():
    dictionary = WalkedBank()
    rng = random.Random(11)
    added, outcomes = [], {}
    second_walks = [0, 0]
    index = 0
    while len(added) < 1300 and index < 40000:
        token = b"n%d" % index
        index += 1
        if m.hash_bank(token, len(token)) != 0:
            continue
        before = snapshot(dictionary), stash_state(dictionary)
        outcome = dictionary.write(token, rng.randrange(32), rng.randrange(4))
        timed(dictionary, outcome)
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
        if len(dictionary.walks) == 2:
            second_walks[dictionary.walks[1][0]] += 1
        if outcome == m.STATUS_ADDED:
            added.append(token)
        else:
            assert outcome == m.STATUS_DICTIONARY_FULL
            assert None not in before[1]
            assert (snapshot(dictionary), stash_state(dictionary)) == before
        if outcomes.get(m.STATUS_DICTIONARY_FULL, 0) > 50:
            break
    dictionary.check_rules()
    assert outcomes.get(m.STATUS_DICTIONARY_FULL, 0) > 0 and all(second_walks)
    assert all(dictionary.lookup(token)[0] for token in added)
    assert dictionary.valid_ways() + dictionary.stash_used() == len(added) > 900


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


# Stash

def test_writes_on_a_stashed_token_in_one_way():
    """A token of 10 bytes packs its fourth posting into the stash entry's key word, one of 15 bytes
    writes field B."""
    for length in (10, 15):
        tokens = Tokens(length)
        bank = m.Bank()

        # five single tokens on one row pair; the walk of the fifth stashes one of them at the 64th eviction
        crowd = [tokens.make(left=80, right=80) for _ in range(5)]
        for query, token in enumerate(crowd[:4], start=1):
            added(bank, token, (query,))
        written(bank, crowd[4], (5,), [m.STATUS_ADDED])
        assert bank.last_evictions == 64 and bank.last_cycle == 9 + 4 * 64
        assert bank.stash_used() == 1 and bank.valid_ways() == 4
        [(word, lower, upper, _)] = stash_state(bank)
        token = m.key_bytes(word)[:length]
        query = crowd.index(token) + 1
        assert upper == 0 and lower >> 1 & 0x1FF == posting(query)
        for other in crowd:
            assert found(bank, other) == (True, {(crowd.index(other) + 1, 1)}, False)
        before = snapshot(bank)

        def stash_write(item, outcome, cycle, *postings):
            assert bank.write(token, *item) == outcome
            assert bank.last_cycle == cycle and bank.last_evictions == 0
            bank.check_rules()
            assert snapshot(bank) == before and stashed(bank, token)
            assert bank.lookup(token) == (True, slots(*postings), False)

        # rule 1, then the first empty posting of field A
        stash_write((query, 0), m.STATUS_DUPLICATE, 7, posting(query))
        merged = m.make_posting(query, 0b0101)
        stash_write((query, 2), m.STATUS_MERGED, 8, merged)
        stash_write((20, 1), m.STATUS_MERGED, 8, merged, posting(20, 1))
        stash_write((21, 0), m.STATUS_MERGED, 8, merged, posting(20, 1), posting(21))

        # then the packed posting, or field B
        stash_write((22, 3), m.STATUS_MERGED, 8, merged, posting(20, 1), posting(21), posting(22, 3))
        word, lower, upper, _ = bank.stash[0]
        if length <= m.PACK_LENGTH:
            assert word >> 112 == (6 << 4 | 0b1000) << 8 and lower >> 29 == 1 and upper == 0
        else:
            assert word == m.key_word(token) and lower >> 29 == 0
            assert upper & 1 and upper >> 1 & 0x1FF == posting(22, 3)
        both = m.make_posting(22, 0b1001)
        stash_write((22, 0), m.STATUS_MERGED, 8, merged, posting(20, 1), posting(21), both)
        stash_write((22, 3), m.STATUS_DUPLICATE, 7, merged, posting(20, 1), posting(21), both)
        stash_write((20, 1), m.STATUS_DUPLICATE, 7, merged, posting(20, 1), posting(21), both)
        stash_write((23, 0), m.STATUS_POSTINGS_FULL, 7, merged, posting(20, 1), posting(21), both)
        assert sorted(bank.tokens()[token]) == [(query, 0b0101), (20, 2), (21, 1), (22, 0b1001)]


def test_packed_token_in_the_stash():
    tokens = Tokens()
    bank = m.Bank()

    # four packed tokens on one row pair, and a fifth whose walk carries one of them at the 64th eviction
    crowd = [tokens.make(left=80, right=80) for _ in range(5)]
    for index, token in enumerate(crowd[:4]):
        added(bank, token, [4 * index + slot for slot in range(4)], position=index)
    ways = {entry(bank, 80, way)[0]: (bank.keys[way][80], bank.way_field(80, way)) for way in range(4)}
    looked_up = {token: found(bank, token) for token in crowd[:4]}
    written(bank, crowd[4], (16,), [m.STATUS_ADDED])
    assert bank.last_evictions == 64 and bank.last_cycle == 9 + 4 * 64

    # the entry holds the stored word, byte 15 included, and field A as they were read
    [(word, lower, upper, side)] = stash_state(bank)
    token = m.key_bytes(word)[:m.word_length(word)]
    assert m.packed_word(word) and (word, lower) == ways[token] and upper == 0
    assert bank.valid_ways() == 4 and not any(entry(bank, 80, way)[0] == token for way in range(4))

    # a lookup finds it there, the packed posting in slot 3 as for way A
    index = crowd.index(token)
    first, second, third, packed = (posting(4 * index + slot, index) for slot in range(4))
    assert bank.lookup(token) == (True, slots(first, second, third, packed), False)
    assert {item: found(bank, item) for item in looked_up} == looked_up

    # rule 1 on the packed posting writes the entry's key word, and a fifth query is refused
    written(bank, token, (4 * index + 3,), [m.STATUS_DUPLICATE], index)
    changed = 1 << (index + 1) % 4
    written(bank, token, (4 * index + 3,), [m.STATUS_MERGED], (index + 1) % 4)
    assert bank.last_cycle == 8 and bank.stash[0][0] == word | changed << 120
    assert bank.stash[0][1] == lower ^ 1 << 28 and bank.stash[0][3] == side
    written(bank, token, (30,), [m.STATUS_POSTINGS_FULL])
    assert bank.last_cycle == 7
    packed |= changed << 5
    assert bank.lookup(token) == (True, slots(first, second, third, packed), False)

    # The next walk's chain end reinserts it into the crowded row pair, where the walk runs on to the
    # write's 64th eviction and stashes the token then carried. Every token is still found.
    looked_up[token] = found(bank, token)
    fill_left(bank, tokens, 20, 21)
    placed_right(bank, tokens, 20, 22)
    placed_right(bank, tokens, 20, 22)
    trigger = tokens.make(left=20, right=22)
    written(bank, trigger, (31,), [m.STATUS_ADDED])
    assert bank.last_evictions == 64 and bank.last_cycle == 9 + 4 * 64 + 5 * 1
    assert bank.stash_used() == 1
    assert {item: found(bank, item) for item in looked_up} == looked_up


def test_stashed_token_in_two_ways_keeps_its_order_and_a_parity_error():
    tokens = Tokens()
    pairs = Tokens(16)
    bank = m.Bank()

    # the first pair of left half-row 90 has its three postings in way 1, and so does the second pair of
    # right half-row 95 in way 3: each got its fourth query beside another token
    fill_left(bank, tokens, 60, 61)
    resident = tokens.make(left=90, right=91)
    added(bank, resident, (20,))
    placed_right(bank, tokens, 60, 95)
    first, second, token = (pairs.make(left=90, right=95) for _ in range(3))
    added(bank, first, (1, 2, 3, 4))
    assert bank.last_evictions == 1 and entry(bank, 91, 2)[0] == resident
    added(bank, second, (5, 6, 7, 8))
    assert bank.last_evictions == 2
    assert entry(bank, 90, 0) == (first, (posting(4), 0, 0))
    assert entry(bank, 90, 1) == (first, (posting(1), posting(2), posting(3)))
    assert entry(bank, 95, 2) == (second, (posting(8), 0, 0))
    assert entry(bank, 95, 3) == (second, (posting(5), posting(6), posting(7)))

    # way 1 of the first pair is upset, so a lookup sees only field A
    bank.corrupt(90, 1, meta_bit=28)
    upset = (True, slots(posting(4)), True)
    assert bank.lookup(first) == upset
    fields = (bank.way_field(90, 0), bank.way_field(90, 1))

    # the walk stashes the first pair with its fields as read, parity bit included
    written(bank, token, (9,), [m.STATUS_ADDED])
    assert bank.last_evictions == 64 and bank.last_cycle == 9 + 4 * 64
    assert stash_state(bank) == [(m.key_word(first), *fields, 0)]
    assert bank.lookup(first) == upset
    assert bank.lookup(second) == (True, slots(posting(8), posting(6), posting(7), posting(5)), False)

    # writes on fields A and B: a merge into B writes its parity again, and a fifth query is refused
    before = snapshot(bank)
    written(bank, first, (4,), [m.STATUS_DUPLICATE])
    assert bank.last_cycle == 7
    written(bank, first, (1,), [m.STATUS_MERGED], position=2)
    assert bank.last_cycle == 8
    assert bank.lookup(first) == (True, slots(posting(4), posting(2), posting(3), m.make_posting(1, 0b0101)), False)
    written(bank, first, (4,), [m.STATUS_MERGED], position=1)
    written(bank, first, (10,), [m.STATUS_POSTINGS_FULL])
    assert bank.last_cycle == 7 and bank.last_evictions == 0
    assert bank.lookup(first) == (True, slots(m.make_posting(4, 0b0011), posting(2), posting(3),
                                              m.make_posting(1, 0b0101)), False)
    assert snapshot(bank) == before and bank.stash_used() == 1


def test_stashed_token_is_reinserted_by_the_next_walk():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()

    # a chain of half-rows: half-row j is left row 10 + j for even j and right row 10 + j for odd j, and
    # the token placed in half-row j has half-row j + 1 as its other one
    def rows(j):
        return (10 + j, 11 + j) if j % 2 == 0 else (11 + j, 10 + j)

    end = pairs.make(left=74, right=201)
    added(bank, end, (1, 2, 3, 4))
    carried = pairs.make(*rows(63))
    added(bank, carried, (5, 6, 7, 8))
    exit_token = tokens.make(left=72, right=200)
    added(bank, exit_token, (9,))
    hop = tokens.make(*rows(62))
    added(bank, hop, (10,))
    spare = tokens.make(*rows(61))
    added(bank, spare, (11,))
    chain = {}
    for j in range(60, -1, -1):
        chain[j] = pairs.make(*rows(j))
        added(bank, chain[j], (12, 13, 14, 15))
    assert [entry(bank, 72, way)[0] for way in (0, 1)] == [exit_token, hop]
    assert entry(bank, 71, 2)[0] == spare and entry(bank, 73, 3)[0] == carried
    assert all(entry(bank, 10 + j, 2 * (j % 2) + 1)[0] == chain[j] for j in chain)

    # the new token pushes the chain of pairs on by one half-row; the last pair moves the spare token, which
    # takes the way of the hop, which moves the carried pair; the carried pair is stashed at the 64th eviction
    token = tokens.make(left=10, right=11)
    steer(bank, [None] * 62 + [1])
    written(bank, token, (16,), [m.STATUS_ADDED])
    assert bank.last_evictions == 64 and bank.last_cycle == 9 + 4 * 64
    assert entry(bank, 10, 0)[0] == token and entry(bank, 10, 1) is None
    assert all(entry(bank, 10 + j + 1, 2 * ((j + 1) % 2))[0] == chain[j] for j in chain)
    assert [entry(bank, 72, way)[0] for way in (0, 1)] == [exit_token, spare]
    assert entry(bank, 73, 2)[0] == hop and entry(bank, 73, 3) is None
    assert stashed(bank, carried) and bank.stash[0][3] == 0
    held = stash_state(bank)

    # writes without a walk leave the stash as it is
    late = tokens.make(left=230, right=231)
    written(bank, late, (17,), [m.STATUS_ADDED])
    written(bank, late, (18,), [m.STATUS_MERGED])
    assert bank.last_cycle == 8 and stash_state(bank) == held

    # a new token that evicts a pair, whose right half-row is free
    pair = pairs.make(left=220, right=221)
    added(bank, pair, (18, 19, 20, 21))
    placed_right(bank, pairs, 220, 222, (22, 23, 24, 25))
    trigger = tokens.make(left=220, right=222)
    looked_up = {item: found(bank, item) for item in [carried, exit_token, hop, spare, pair]}

    # the walk ends at once, and its chain end reinserts the carried pair towards right half-row 73: it
    # evicts the hop, which evicts the exit token, and that goes to its free right half-row
    steer(bank, [None, None, 0])
    written(bank, trigger, (26,), [m.STATUS_ADDED])
    assert bank.last_evictions == 3 and bank.last_cycle == 9 + 4 * 3 + 5 * 1
    assert [entry(bank, 221, way)[0] for way in (2, 3)] == [pair, pair]
    assert [entry(bank, 73, way)[0] for way in (2, 3)] == [carried, carried]
    assert [entry(bank, 72, way)[0] for way in (0, 1)] == [hop, spare]
    assert entry(bank, 200, 2)[0] == exit_token
    assert bank.stash_used() == 0
    assert {item: found(bank, item) for item in looked_up} == looked_up


def test_walk_is_undone_only_when_the_stash_is_full():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()

    # a crowded row pair leaves its first pair in the stash
    group = crowded_rows(bank, pairs, 100, 100)
    written(bank, group[2], (9,), [m.STATUS_ADDED])
    assert bank.last_evictions == 64 and stashed(bank, group[0])
    looked_up = {item: found(bank, item) for item in group}

    # a new token whose walks from both half-rows make 64 evictions each is refused with outcome 5 in
    # the last cycle that a write can take, the stash and the dictionary as they were, and the LFSR
    # moved on by both walks
    crowded = crowded_rows(bank, pairs, 107, 107)
    before = snapshot(bank), stash_state(bank)
    lfsr = bank.lfsr
    written(bank, crowded[2], (9,), [m.STATUS_DICTIONARY_FULL])
    assert bank.last_evictions == 2 * 64 and bank.last_cycle == 3 + 7 * 64 + 8 + 7 * 64 == 907
    assert (snapshot(bank), stash_state(bank)) == before
    assert bank.lfsr == advanced(lfsr, 2 * 64)
    assert bank.lookup(crowded[2]) == (False, 0, False)

    # and the fourth query of a token whose forced walk meets two single tokens with outcome 4
    singles, blocker, owner, neighbour = forced_pair(bank, tokens, pairs, 150)
    before = snapshot(bank), stash_state(bank)
    written(bank, owner, (10,), [m.STATUS_POSTINGS_FULL])
    assert bank.last_evictions == 2 and bank.last_cycle == 8 + 7 * 2
    assert (snapshot(bank), stash_state(bank)) == before
    assert bank.lookup(owner) == (True, slots(posting(6), posting(7), posting(8)), False)

    # writes without a walk still go in, the stash's own included
    late = tokens.make(left=240, right=241)
    written(bank, late, (11,), [m.STATUS_ADDED])
    assert bank.last_cycle == 8
    written(bank, group[0], (1,), [m.STATUS_MERGED], position=3)
    written(bank, group[0], (11,), [m.STATUS_POSTINGS_FULL])
    assert bank.stash_used() == m.STASH_ENTRIES
    looked_up[group[0]] = found(bank, group[0])
    assert {item: found(bank, item) for item in looked_up} == looked_up

    # the clear sweep empties the stash
    bank.clear()
    assert stash_state(bank) == [None] * m.STASH_ENTRIES
    assert bank.valid_ways() == 0 and bank.lfsr == m.LFSR_SEED
    assert bank.lookup(blocker) == (False, 0, False) and bank.lookup(group[0]) == (False, 0, False)
    bank.check_rules()


def pair_left_in_stash(bank, tokens, pairs, row, right):
    """A pair of rows (row, row + 1) that a write leaves in the stash, side bit 1, since its reinsertion
    fails as well. Left half-row row then holds the first of two single tokens of those rows, beside a
    free way. Before the write, while the pair holds that half-row, two tokens of left row row go to
    right half-row right; they are returned with the pair."""
    pair = pairs.make(left=row, right=row + 1)
    added(bank, pair, (1, 2, 3, 4))
    movers = [placed_right(bank, tokens, row, right, (query,)) for query in (5, 6)]
    singles = [tokens.make(left=row, right=row + 1) for _ in range(2)]
    for query, single in zip((7, 8), singles):
        added(bank, single, (query,))
    steer(bank, [None, None, 0])
    written(bank, tokens.make(left=row, right=row + 1), (9,), [m.STATUS_ADDED])
    assert bank.last_evictions == 4 and bank.stash[0][:1] == [m.key_word(pair)] and bank.stash[0][3] == 1
    assert entry(bank, row, 0)[0] == singles[0] and entry(bank, row, 1) is None
    return pair, movers


def blocked_pair(bank, tokens, pairs, row, fill):
    """A pair in both ways of left half-row row, whose right half-row row + 1 holds two single tokens sent
    there by the full left half-row fill."""
    for query in (10, 11):
        placed_right(bank, tokens, fill, row + 1, (query,))
    pair = pairs.make(left=row, right=row + 1)
    added(bank, pair, (12, 13, 14, 15))
    assert [entry(bank, row, way)[0] for way in (0, 1)] == [pair, pair]
    return pair


def test_new_token_walks_again_from_its_right_half_row():
    for bit in (0, 1):
        tokens = Tokens()
        pairs = Tokens(15)
        bank = m.Bank()
        fill_left(bank, tokens, 40, 41)
        stashed, movers = pair_left_in_stash(bank, tokens, pairs, 90, 60)
        blocker = blocked_pair(bank, tokens, pairs, 30, 40)
        entry_before = list(bank.stash[0])
        looked_up = {item: found(bank, item) for item in bank.tokens()}

        # The walk from left half-row 30 evicts the pair, which meets two single tokens in 31, and the
        # full stash undoes it after one eviction. The second walk evicts the mover that bit 0 picks
        # from right half-row 60 into the free way of left half-row 90. The chain end then reinserts the
        # stashed pair into 90, which now holds two single tokens, so it goes back into the stash with
        # side bit 0.
        token = tokens.make(left=30, right=60)
        lfsr = steer(bank, [None, bit])
        written(bank, token, (16,), [m.STATUS_ADDED])
        assert bank.last_evictions == 1 + 1 and bank.last_cycle == 3 + 7 * 1 + 9 + 4 * 1 + 5 == 28
        assert bank.lfsr == advanced(lfsr, 2)
        assert [entry(bank, 30, way)[0] for way in (0, 1)] == [blocker, blocker]
        assert entry(bank, 60, 2 + bit) == (token, (posting(16), 0, 0))
        assert entry(bank, 60, 3 - bit)[0] == movers[1 - bit]
        assert entry(bank, 90, 1) == (movers[bit], (posting(5 + bit), 0, 0))
        assert stash_state(bank) == [tuple(entry_before[:3] + [0])]
        assert {item: found(bank, item) for item in looked_up} == looked_up
        assert found(bank, token) == (True, {(16, 1)}, False)


def test_new_token_refused_when_both_walks_are_undone():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    fill_left(bank, tokens, 40, 41)
    pair_left_in_stash(bank, tokens, pairs, 90, 50)

    # the walk from left half-row 30 is undone after one eviction, and the walk from right half-row 60
    # after two: a single token there evicts the pair of its left half-row 70, which meets two single
    # tokens in 71
    blocked_pair(bank, tokens, pairs, 30, 40)
    blocked_pair(bank, tokens, pairs, 70, 40)
    for query in (20, 21):
        placed_right(bank, tokens, 70, 60, (query,))
    token = tokens.make(left=30, right=60)
    before = snapshot(bank), stash_state(bank)
    lfsr = bank.lfsr
    written(bank, token, (22,), [m.STATUS_DICTIONARY_FULL])
    assert bank.last_evictions == 1 + 2 and bank.last_cycle == 3 + 7 * 1 + 8 + 7 * 2 == 32
    assert (snapshot(bank), stash_state(bank)) == before
    assert bank.lfsr == advanced(lfsr, 3)
    assert bank.lookup(token) == (False, 0, False)


def test_fourth_query_walk_is_not_retried():
    tokens = Tokens()
    pairs = Tokens(15)
    bank = m.Bank()
    pair_left_in_stash(bank, tokens, pairs, 90, 60)

    # The forced walk of the owner's fourth query is undone after two evictions with outcome 4, and
    # the owner keeps three queries, although its right half-row 171 is empty
    singles, blocker, owner, neighbour = forced_pair(bank, tokens, pairs, 150)
    assert all(entry(bank, 171, way) is None for way in (2, 3))
    before = snapshot(bank), stash_state(bank)
    lfsr = bank.lfsr
    written(bank, owner, (10,), [m.STATUS_POSTINGS_FULL])
    assert bank.last_evictions == 2 and bank.last_cycle == 8 + 7 * 2
    assert (snapshot(bank), stash_state(bank)) == before
    assert bank.lfsr == advanced(lfsr, 2)
    assert bank.lookup(owner) == (True, slots(posting(6), posting(7), posting(8)), False)


def needle_beats(query, position, length, key):
    """OP_NEEDLE with the length byte and the key bytes given apart."""
    header = bytes([m.OP_NEEDLE, query, position, length]).ljust(16, b"\0")
    return [(int.from_bytes(header, "little"), 0xFFFF, False, True),
            (int.from_bytes(key.ljust(16, b"\0"), "little"), 0xFFFF, True, True)]


def test_needle_whose_key_is_not_a_token_of_its_length_is_dropped():
    engine = loaded_engine({3: [b"disk"]})
    engine.run(m.cfg_needle(3, 0, b"disk"))
    baseline = engine.run(m.cfg_status())
    assert baseline == [(True, m.KIND_REPLY << 28 | m.STATUS_DUPLICATE << 24)]
    banks = [snapshot(bank) for bank in engine.banks]
    outcomes = list(engine.outcomes)

    # short key, zero inside the length, byte after it, lengths 0, 17 and 200
    malformed = [(5, b"ab"), (3, b"a\0b"), (2, b"abc"), (0, b""), (17, b"abcdefghijklmnop"), (200, b"abcdefgh")]
    for length, key in malformed:
        assert engine.run(m.cfg_packet(needle_beats(4, 0, length, key), m.cfg_status())) == baseline
        assert engine.pending_needle is None
    assert [snapshot(bank) for bank in engine.banks] == banks
    assert engine.outcomes == outcomes and engine.stored_needles() == 1

    engine.run(m.cfg_query(4, 1, True))
    assert records(engine, b"ab\na\nb\nabc\nabcdefghijklmnop\nabcdefgh\ndisk\n") == [(6, 1 << 3)]

    # the needle after a dropped one in the same packet is written
    reply = engine.run(m.cfg_packet(needle_beats(4, 0, 5, b"ab"), m.cfg_needle(4, 0, b"ab"), m.cfg_status()))
    assert reply == [(True, 7 << 32 | m.KIND_REPLY << 28 | m.STATUS_ADDED << 24)]
    assert records(engine, b"ab\ndisk\n") == [(7, 1 << 4), (8, 1 << 3)]
    for bank in engine.banks:
        bank.check_rules()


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


def test_capacity_load_order_mixes():
    import capacity

    for long in (False, True):
        tokens = capacity.tenth_tokens(random.Random(9), long)
        shared = [index for index, (_, queries) in enumerate(tokens) if queries == [0, 1, 2, 3]]
        assert len(tokens) == len({token for token, _ in tokens}) == capacity.TENTH_TOKENS
        assert sum(len(queries) for _, queries in tokens) == 6000
        if long:
            assert shared == [j * capacity.TENTH_TOKENS // capacity.TENTH_SHARED for j in range(capacity.TENTH_SHARED)]
            assert all(15 <= len(tokens[index][0]) <= 16 for index in shared)
        else:
            assert shared == list(range(0, 10 * capacity.TENTH_SHARED, 10))
        assert {len(token) for index, (token, _) in enumerate(tokens) if index not in shared} == set(range(1, 17))
        assert all(queries == [4 + index % 28] for index, (_, queries) in enumerate(tokens) if index not in shared)
        assert all(not set(token) & {0x00, 0x09, 0x0A, 0x0D, 0x20} for token, _ in tokens)
