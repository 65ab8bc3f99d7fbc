#!/usr/bin/env python3
"""Generate the top-level testbench's vectors, tests/cases/top_*.hex, from the reference model.

Every file is generated; edit this script and run it again instead of editing a file:

    python3 model/gen_top_cases.py            # every run
    python3 model/gen_top_cases.py records    # some runs

A line is 40 hex digits (160 bits): kind in 159:152, flags in 151:144, keep or
extra operands in 143:128 and data in 127:0. The bench reads it with $readmemh.

    kind  line     operands
    0x0f  header   31:0 lines in the file, 63:32 expected words, 95:64 magic 0x54534531
    0x01  beat     flags bit 0 tuser, bit 1 tlast, bit 2 latency probe, bit 3 optional (withdrawn if the
                   input holds it for 50 cycles, and the optional beats after it skipped, before a
                   reset in mid-traffic); 143:128 tkeep; 127:0 tdata
    0x09  needle   the two beats of OP_NEEDLE: flags bit 0 and 1 tlast of each beat;
                   143:136 query, 135:133 position, 132:128 length, 127:0 key
    0x02  expect   flags bit 0 tuser, bit 1 tlast, bit 2 latency probe; 63:0 tdata
    0x03  idle     31:0 cycles with s_axis_tvalid low
    0x04  sync     wait for every expected word so far, then 31:0 more cycles
    0x05  reset    31:0 cycles of rst_n low; flags bit 0 offer a status beat during reset,
                   bit 1 drop the expected words still missing (reset in mid-traffic), bit 2 an
                   optional beat must have been withdrawn before it
    0x06  mode     7:0 percent of cycles with a beat offered, 15:8 percent with m_axis_tready high
    0x07  hold     m_axis_tready low for 31:0 cycles from now
    0x08  mark     7:0 1 workload start, 2 workload end, 3 full-rate start, 4 full-rate end,
                   5 end of a window held to the throughput model, 6 stall watch start, 7 stall watch end;
                   47:16 log beats of warm-up before the window opens at mark 3, cycles allowed over
                   one a beat at a full-rate end, the model's cycles at mark 5, or the longest input
                   stall that must have been seen at mark 7;
                   79:48 cycles allowed either side of the model's at mark 5
    0x00  end
"""

import json
import os
import random
import sys

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)
sys.path.insert(0, MODEL_DIR)

import capacity  # noqa: E402
import throughput  # noqa: E402
import tse_model as model  # noqa: E402
import workload  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")

LINE_END = 0x00
LINE_BEAT = 0x01
LINE_EXPECT = 0x02
LINE_IDLE = 0x03
LINE_SYNC = 0x04
LINE_RESET = 0x05
LINE_MODE = 0x06
LINE_HOLD = 0x07
LINE_MARK = 0x08
LINE_NEEDLE = 0x09
LINE_HEADER = 0x0F

MARK_WORKLOAD_START = 1
MARK_WORKLOAD_END = 2
MARK_RATE_START = 3
MARK_RATE_END = 4
MARK_MODEL_END = 5
MARK_STALL_START = 6
MARK_STALL_END = 7

VECTOR_MAGIC = 0x54534531
PROGRAM_LINES = 131072
EXPECTED_WORDS = 49152
RESET_CYCLES = 16
FULL_RATE_SLACK = 2
# A window held to the throughput model may differ from it by 4 cycles and 2%. It opens after a
# warm-up of 16 beats, by when a stalled front end is full, because the model holds fewer beats in
# the input slice and tokenizer than the RTL and so reaches the stall later.
MODEL_SLACK_CYCLES = 4
MODEL_SLACK_PERCENT = 2
MODEL_WARM_UP = 16

# Set of the capacity study's load-order tenth mix in the capacity run
TENTH_SEED = 11

# Set of the capacity study's load-order mix of long four-query tokens in the capacity run, and the stash
# that the model's banks are given for that load so that they store every needle, as the requirements ask
LONG_TENTH_SEED = 9
UNBOUNDED_STASH = 64

# Tokens of these lengths take a second way for a fourth query; shorter ones pack it
PAIR_LOW, PAIR_HIGH = 15, 16

LETTERS = b"abcdefghijklmnopqrstuvwxyz"
WORD_BYTES = LETTERS + b"0123456789_.-"


# Vector file

class Vectors:
    """One run's vector lines, with the model's expected words placed after the beats that cause them."""

    def __init__(self, name):
        self.name = name
        self.lines = []
        self.engine = model.Engine()
        self.expected = 0
        self.pending_key = False

    def _line(self, kind, flags=0, keep=0, data=0):
        self.lines.append(kind << 152 | flags << 144 | keep << 128 | data)

    def send(self, beats, probe=False, optional=False):
        """Offer beats in order; return the words the model expects from them.

        Optional beats are given to the model whole, since the reset in mid-traffic that must follow
        them drops the words of the beats that the engine refused.
        """
        beats = list(beats)
        index = 0
        while index < len(beats):
            tdata, tkeep, tlast, tuser = beats[index]
            if tuser and not optional and not self.pending_key and self._needle_pair(beats, index):
                key_beat = beats[index + 1]
                header = tdata.to_bytes(16, "little")
                extra = header[1] << 8 | header[2] << 5 | header[3]
                flags = int(tlast) | int(key_beat[2]) << 1
                self._line(LINE_NEEDLE, flags, extra, key_beat[0])
                index += 2
                continue
            if tuser:
                if self.pending_key:
                    self.pending_key = False
                elif tdata & 0xFF == model.OP_NEEDLE:
                    self.pending_key = True
            flags = int(tuser) | int(tlast) << 1 | int(probe) << 2 | int(optional) << 3
            self._line(LINE_BEAT, flags, tkeep, tdata)
            index += 1

        words = self.engine.run(beats)
        for tuser, tdata in words:
            self._line(LINE_EXPECT, int(tuser) | 1 << 1 | int(probe) << 2, 0, tdata)
            self.expected += 1
        return words

    @staticmethod
    def _needle_pair(beats, index):
        if index + 1 >= len(beats):
            return False
        tdata, tkeep, _, _ = beats[index]
        key_data, key_keep, _, key_user = beats[index + 1]
        header = tdata.to_bytes(16, "little")
        return (header[0] == model.OP_NEEDLE and tkeep == 0xFFFF and key_user and key_keep == 0xFFFF
                and not any(header[4:]) and header[2] < 8 and 1 <= header[3] <= 16)

    def text(self, data, last=False, probe=False):
        return self.send(model.log_beats(data, last), probe)

    def config(self, *commands):
        return self.send(model.cfg_packet(*commands))

    def idle(self, cycles):
        self._line(LINE_IDLE, data=cycles)

    def sync(self, cycles=0):
        self._line(LINE_SYNC, data=cycles)

    def reset(self, poison=True, cut=False, length=RESET_CYCLES, after_refusal=False):
        if not cut:
            self.sync()
        self._line(LINE_RESET, int(poison) | int(cut) << 1 | int(after_refusal) << 2, 0, length)
        self.engine.reset()
        self.pending_key = False

    def mode(self, offer_percent=100, ready_percent=100):
        self._line(LINE_MODE, data=offer_percent | ready_percent << 8)

    def hold(self, cycles):
        self._line(LINE_HOLD, data=cycles)

    def mark(self, mark, slack=0, tolerance=0):
        self._line(LINE_MARK, data=mark | slack << 16 | tolerance << 48)

    def full_rate(self, beats):
        """Stream beats that the specification lets through at one a cycle, and check the rate."""
        self.sync(20)
        self.mark(MARK_RATE_START)
        words = self.send(beats)
        self.mark(MARK_RATE_END, FULL_RATE_SLACK)
        return words

    def model_rate(self, beats):
        """Stream log beats from an empty pipeline and hold their cycles after a warm-up to the throughput
        model's. The model's first beats do not depend on later ones, so a run of the warm-up alone gives
        the cycles to subtract."""
        assert len(beats) > 2 * MODEL_WARM_UP
        self.sync(20)
        self.mark(MARK_RATE_START, MODEL_WARM_UP)
        tracing = self.engine.trace_enabled
        self.engine.trace_enabled = True
        start = len(self.engine.trace)
        words = self.send(beats)
        self.engine.trace_enabled = tracing
        trace = self.engine.trace[start:]
        count, cycles, statistics = throughput.simulate(trace, model.LANES)
        assert count == len(beats)
        cycles -= throughput.simulate(trace[:MODEL_WARM_UP + 1], model.LANES)[1] - 1
        tolerance = MODEL_SLACK_CYCLES + cycles * MODEL_SLACK_PERCENT // 100
        self.mark(MARK_MODEL_END, cycles, tolerance)
        return words, statistics

    def stall_watch(self, beats, longest):
        """Send beats and check that the input was held for at least longest cycles in a row."""
        self.mark(MARK_STALL_START)
        words = self.send(beats)
        self.mark(MARK_STALL_END, longest)
        return words

    def write(self):
        self._line(LINE_END)
        total = len(self.lines) + 1
        if total > PROGRAM_LINES or self.expected > EXPECTED_WORDS:
            raise ValueError(f"{self.name}: {total} lines and {self.expected} words exceed the bench's arrays")
        header = LINE_HEADER << 152 | VECTOR_MAGIC << 64 | self.expected << 32 | total
        path = os.path.join(CASES_DIR, f"top_{self.name}.hex")
        with open(path, "w", encoding="ascii") as handle:
            handle.write("// Generated by model/gen_top_cases.py from the reference model; do not edit.\n")
            handle.write(f"{header:040x}\n")
            for line in self.lines:
                handle.write(f"{line:040x}\n")
        return total


# Beats and tokens

def beat(data, keep_bytes=None, last=False, junk=b""):
    """One log beat of up to 16 bytes; bytes above keep_bytes are filled with junk that must be ignored."""
    data = bytes(data)
    if len(data) > 16:
        raise ValueError("beat longer than 16 bytes")
    if keep_bytes is None:
        keep_bytes = len(data)
    payload = (data[:keep_bytes] + junk)[:16].ljust(16, b"\0")
    return (int.from_bytes(payload, "little"), (1 << keep_bytes) - 1, bool(last), False)


def split_beats(data, last=False):
    """Full 16-byte beats of a byte string whose length is a multiple of 16."""
    if len(data) % 16:
        raise ValueError("not a whole number of beats")
    beats = [beat(data[start:start + 16]) for start in range(0, len(data), 16)]
    if last:
        tdata, tkeep, _, tuser = beats[-1]
        beats[-1] = (tdata, tkeep, True, tuser)
    return beats


def bank_of(token):
    return model.hash_bank(token, len(token))


def random_token(rng, low, high, alphabet=LETTERS):
    return bytes(rng.choice(alphabet) for _ in range(rng.randint(low, high)))


def token_in_bank(rng, bank, low=3, high=8, avoid=()):
    while True:
        token = random_token(rng, low, high)
        if bank_of(token) == bank and token not in avoid:
            return token


def needles(query, phrase):
    return model.phrase_needles(query, phrase)


def enable(query, phrase):
    """Commands that enable a query and load its phrase."""
    return [model.cfg_query(query, len(phrase), True), needles(query, phrase)]


def found(bank, token):
    """A token's lookup with its postings as a set, since a single token's slot follows its way."""
    hit, value, parity_error = bank.lookup(token)
    return hit, {pair for pair in model.split_postings(value) if pair[1]}, parity_error


def status_fields(word):
    tuser, tdata = word
    assert tuser
    return tdata >> 28 & 15, tdata >> 24 & 15, tdata >> 12 & 0xFFF, tdata & 0xFFF


# Runs

def case_latency():
    vectors = Vectors("latency")
    rng = random.Random(11)
    probes = [token_in_bank(rng, bank, 3, 3) for bank in range(8)]
    commands = []
    for bank, token in enumerate(probes):
        commands += enable(bank, [token])
    vectors.config(*commands)

    for order, last in ((range(8), False), (reversed(range(8)), True)):
        for bank in order:
            vectors.sync()
            vectors.idle(24)
            words = vectors.send([beat(probes[bank] + b"\n", last=last)], probe=True)
            assert words == [model.record_word(vectors.engine.record_number - 1, 1 << bank)]
    return vectors


def case_records():
    vectors = Vectors("records")
    rng = random.Random(21)

    # A lone tlast right after reset adds no record.
    vectors.send([beat(b"", last=True)])
    assert vectors.engine.record_number == 0

    hits = [token_in_bank(rng, bank, 2, 2) for bank in range(8)]
    misses = [token_in_bank(rng, bank, 2, 2, avoid=hits) for bank in range(8)]
    commands = []
    for query, token in enumerate(hits):
        commands += enable(query, [token])
    vectors.config(*commands)

    # Two to four record ends a beat at full rate, at most one matching record a beat
    beats = []
    for index in range(240):
        banks = rng.sample(range(8), 4)
        ends = rng.randint(2, 4)
        matching = rng.choice(list(range(ends)) + [None])
        parts = []
        for slot in range(4):
            token = hits[banks[slot]] if slot == matching else misses[banks[slot]]
            parts.append(token + (b"\n" if slot < ends else b" "))
        if index % 7 == 3:
            parts[1] = parts[1][:-1] + b"\n\n"
        data = b"".join(parts)[:16].ljust(16, b" ")
        beats.append(beat(data))
    vectors.full_rate(beats)
    vectors.sync()

    # Four matching records in one group
    vectors.text(hits[0] + b"\n" + hits[1] + b"\n" + hits[2] + b"\n" + hits[3] + b"\n    ")
    vectors.text(b"\n".join(hits[4:8]) + b"\n\n\n\n\n")

    # Empty records
    vectors.text(hits[0] + b"\n\n" + hits[1] + b"\n\n\n" + hits[2] + b"\n")
    vectors.text(b"\n\n\n\n\n\n\n\n\n\n\n\n\n\n\n\n")
    vectors.text(hits[3] + b"\n")

    # A record end at a beat's first byte, after a token and after a space
    vectors.send([beat(b"xxxxxxxxxxxxx " + hits[4]), beat(b"\n" + hits[5] + b" " + hits[6] + b" ")])
    vectors.send([beat(b"\n" + hits[7] + b"         ")])
    vectors.send([beat(b"yyyyyyyyyy " + hits[0] + b"\r"), beat(b"\n")])

    # CR LF across a beat edge, and a full beat of them
    vectors.send([beat(b"zzzzzzzzzzz " + hits[1] + b"\r"), beat(b"\n" + hits[2] + b"\r\n" + hits[3] + b"\r")])
    vectors.send([beat(b"\n" + b"\r\n" * 7 + b"\r"), beat(b"\n" + hits[4] + b"\n")])

    # tlast after a newline, tlast without one, and tlast on an empty beat
    vectors.send([beat(hits[5] + b"\n", last=True)])
    vectors.send([beat(hits[6], last=True)])
    vectors.send([beat(b"", last=True), beat(hits[6] + b"\n")])
    vectors.send([beat(hits[7] + b" ", last=True)])
    vectors.send([beat(hits[0] + b"\n"), beat(b"", last=True)])
    vectors.send([beat(hits[1] + b" " + hits[2]), beat(b"", last=True)])
    vectors.send([beat(hits[3] + b"\n" + hits[4] + b"\n", last=True), beat(hits[5] + b"\n")])

    # tlast in the middle of a token splits it
    split = hits[6] + hits[7]
    vectors.send([beat(split[:1], last=True), beat(split[1:] + b"\n")])

    # A long record that matches only at its end
    filler = b" ".join(misses * 4) + b" "
    vectors.text(filler + hits[2] + b"\n")

    # Records of every length from 1 to 40 bytes, back to back
    data = b""
    for length in range(41):
        if length >= 3:
            data += b"w" * (length - 3) + b" " + hits[length % 8] + b"\n"
        else:
            data += b"w" * length + b"\n"
    vectors.text(data, last=True)

    vectors.config(model.cfg_status())
    phrase_lanes(vectors, rng)
    return vectors


def phrase_lanes(vectors, rng):
    """Every query as a phrase of three and then of four tokens, each prefix and the whole phrase starting
    in every lane after none to three other tokens, so that each lane's phrase chain is checked for every
    query and phrase length. A record starts at a beat edge and a beat holds four tokens."""
    pool = []
    while len(pool) < 4 * model.QUERIES + 3:
        token = random_token(rng, 2, 2)
        if token not in pool:
            pool.append(token)
    fillers = pool[-3:]
    for length in (3, 4):
        phrases = [pool[query * length:(query + 1) * length] for query in range(model.QUERIES)]
        commands = [model.cfg_clear()]
        for query, phrase in enumerate(phrases):
            commands += enable(query, phrase)
        vectors.config(*commands)
        beats = []
        for phrase in phrases:
            for start in range(model.LANES):
                for count in range(1, length + 1):
                    tokens = fillers[:start] + phrase[:count]
                    for first in range(0, len(tokens), model.LANES):
                        part = tokens[first:first + model.LANES]
                        ending = b"\n" if first + model.LANES >= len(tokens) else b" "
                        beats.append(beat((b" ".join(part) + ending).ljust(16, b" ")))
        vectors.send(beats)


def case_tokens():
    vectors = Vectors("tokens")
    rng = random.Random(31)
    letters = [bytes([byte]) for byte in b"abcdefgh"]
    sixteen = b"sixteen_bytes_ok"
    seventeen_prefix = b"seventeen_bytesx"
    assert len(sixteen) == 16 and len(seventeen_prefix) == 16
    three_beats = b"crossing3"

    commands = []
    for query in range(8):
        commands += enable(query, [letters[query]])
    commands += enable(8, [b"c", b"d", b"e", b"f"])
    commands += enable(9, [b"e", b"f", b"g", b"h"])
    commands += enable(10, [sixteen])
    commands += enable(11, [seventeen_prefix])
    commands += enable(12, [b"x", b"y", b"z"])
    commands += enable(13, [three_beats])
    commands += enable(14, [b"alpha", b"beta"])
    vectors.config(*commands)

    # Beats with 5 to 8 tokens
    for count in range(5, 9):
        vectors.send([beat(b" ".join(letters[:count]) + b"\n")])
    vectors.send([beat(b"a b c d e f g h ")])
    vectors.send([beat(b"h g f e d c b a ")])
    vectors.send([beat(b"\n"), beat(b"a\nb c d e\nf g h")])
    vectors.send([beat(b"\n")])
    for _ in range(40):
        count = rng.randint(5, 8)
        vectors.send([beat(b" ".join(rng.choice(letters) for _ in range(count)).ljust(15) + b"\n")])
    vectors.send([beat(b"abcd efgh abcd e"), beat(b"\n")])

    # Nine tokens ending in one beat: a carried token ended at byte 0, then eight ended by tlast
    vectors.send([beat(b"xxxxxxxxxxxxxx c"), beat(b" d e f g h a b c", last=True)])
    vectors.send([beat(b"xxxxxxxxxxxxxxxx"), beat(b"xxxxxxxxxxxxxx e"), beat(b" f g h h g f e d", last=True)])

    # Tokens of 16 and 17 bytes, in one beat and across two
    vectors.send([beat(sixteen), beat(b"\n")])
    vectors.send([beat(b"x " + sixteen[:14]), beat(sixteen[14:] + b"\n")])
    vectors.send([beat(seventeen_prefix), beat(b"\n")])
    vectors.send([beat(seventeen_prefix), beat(b"y\n")])
    vectors.send([beat(b"x " + seventeen_prefix[:14]), beat(seventeen_prefix[14:] + b"y y z\n")])
    vectors.text(b"x y z\n")
    vectors.text(b"x " + b"o" * 17 + b" y z\n")
    vectors.text(b"x " + b"o" * 16 + b" y z\n")
    vectors.text(b"x y " + b"z" * 40 + b" z\n")

    # Tokens across two and three beats, with partial tkeep and junk above it
    vectors.send([beat(b"xxxxxxxxxxxxx cr"), beat(b"ossing3", 7, junk=b"\nd\n"), beat(b"\n")])
    vectors.send([beat(b"xxxxxxxxxxxxxx c"), beat(b"ross", 4, junk=b" a\n"), beat(b"ing3\n", 5, junk=b"b\n")])
    vectors.send([beat(b"cro", 3, junk=b"\n"), beat(b"", 0, junk=b"e\n"), beat(b"ssi", 3), beat(b"ng3 \n")])
    vectors.send([beat(b"c", 1), beat(b"r", 1), beat(b"o", 1), beat(b"s", 1), beat(b"sing3\n", 6)])
    vectors.send([beat(b"alp", 3, junk=b"\n" * 13), beat(b"ha be", 5, junk=b"\n" * 11), beat(b"ta\n", 3)])
    vectors.send([beat(b"alpha beta", 10, junk=b"\n" * 6, last=True)])

    # A 17-byte token spread over three beats
    vectors.send([beat(b"      seventeen_"), beat(b"bytes", 5), beat(b"xy\n")])
    vectors.send([beat(b"      seventeen_"), beat(b"bytes", 5), beat(b"x\n")])

    # Every delimiter byte, then a new set and record end
    vectors.text(b"alpha\tbeta\n alpha\rbeta\nalpha\x00beta\n")
    vectors.config(model.cfg_delimiters(b",;=:/|[]", ord("#")))
    vectors.config(*enable(15, [b"k\nv"]), *enable(16, [b"x y"]))
    vectors.text(b"a,b;c=d:e/f|g[h]#alpha beta#alpha,beta#k\nv#x y#")
    vectors.text(b"a\x00b\x00c d e f\n#x y z#", last=True)
    vectors.text(b"alpha\x00beta\n\n#\r\t#")
    vectors.config(model.cfg_delimiters(b" \t\r", ord("\n")))
    vectors.text(b"x y\nk\nv\nalpha beta\n")
    vectors.config(model.cfg_delimiters(b"", ord(";")))
    vectors.text(b"a\x00b;c\x00d;alpha beta;")
    vectors.config(model.cfg_delimiters(b" \t\r", ord("\n")))

    # Tokens carried across beat edges at full rate, each beat ending at most four in distinct banks
    vectors.full_rate(split_beats(carried_text(rng, letters + [b"alpha", b"beta", three_beats], 200)))

    # Beats that end no token pass at full rate while matching records wait for m_axis_tready
    vectors.sync(20)
    vectors.hold(600)
    vectors.send([beat(b"a\n"), beat(b"b\n"), beat(b"c\n"), beat(b"d\n"), beat(b"e\n"), beat(b"f\n")])
    vectors.mark(MARK_RATE_START)
    vectors.send([beat(b" " * 16)] * 24 + [beat(b"x" * 16)] * 24)
    vectors.mark(MARK_RATE_END, FULL_RATE_SLACK)
    vectors.text(b" g\n")

    # Random text over the token set
    pool = letters + [sixteen, seventeen_prefix, seventeen_prefix + b"z", three_beats, b"alpha", b"beta",
                      b"x", b"y", b"z", b"o" * 20]
    data = b""
    for _ in range(300):
        data += rng.choice(pool) + rng.choice([b" ", b" ", b"\t", b"\n", b"\r\n", b"  "])
    vectors.text(data, last=True)
    vectors.config(model.cfg_status())

    longest_in_lanes(vectors, rng)
    return vectors


def longest_in_lanes(vectors, rng):
    """Stored tokens of the longest length that each lane can carry, looked up in that lane of every bank.

    Lane l's token follows a carried token ended at byte 0 and l - 1 one-byte tokens, and tlast ends it,
    so it is 16 - 2l + (l > 0) bytes long. Each bank's tokens for a lane set and clear every key bit of
    that length between them, so a lane's row hash in any bank is checked bit by bit.
    """
    alphabet = bytes(byte for byte in range(1, 256) if byte not in (0x09, 0x0A, 0x0D, 0x20))
    commands = [model.cfg_clear()]
    beats = []
    count = 0
    for lane in range(model.LANES):
        length = 16 - 2 * lane + (lane > 0)
        for bank_index in range(model.BANKS):
            ones = [False] * (8 * length)
            zeros = [False] * (8 * length)
            while not (all(ones) and all(zeros)):
                token = bytes(rng.choice(alphabet) for _ in range(length))
                if bank_of(token) != bank_index:
                    continue
                word = model.key_word(token)
                bits = [word >> bit & 1 for bit in range(8 * length)]
                if not any(bit and not ones[index] or not bit and not zeros[index]
                           for index, bit in enumerate(bits)):
                    continue
                for index, bit in enumerate(bits):
                    ones[index] |= bool(bit)
                    zeros[index] |= not bit
                query = count % model.QUERIES
                commands.append(model.cfg_needle(query, 0, token))
                count += 1
                if lane == 0:
                    beats.append(beat(token, last=True))
                else:
                    prefix = b" " + b"".join(bytes([byte]) + b" " for byte in b"bcd"[:lane - 1])
                    beats += [beat(b"x", keep_bytes=1), beat(prefix + token, last=True)]
    commands += [model.cfg_query(query, 1, True) for query in range(model.QUERIES)]
    vectors.config(*commands)
    vectors.send(beats)
    vectors.config(model.cfg_status())


def carried_text(rng, hits, beats):
    """Text of whole beats in which every beat ends at most four tokens, in distinct banks.

    Tokens run over beat edges at random. A beat holds at most one record end, so no group closes two
    matching records.
    """
    pool = hits + [random_token(rng, 1, 12) for _ in range(60)]
    banks = {}
    newlines = set()
    data = bytearray()
    while len(data) < 16 * beats:
        token = rng.choice(pool)
        end = len(data) + len(token)
        beat_index = end // 16
        taken = banks.setdefault(beat_index, set())
        if bank_of(token) in taken or len(taken) == 4:
            data += b" "
            continue
        taken.add(bank_of(token))
        delimiter = b" "
        if rng.random() < 0.15 and beat_index not in newlines:
            newlines.add(beat_index)
            delimiter = b"\n"
        data += token + delimiter
    return bytes(data[:16 * beats - 1]) + b"\n"


def case_postings():
    vectors = Vectors("postings")
    rng = random.Random(41)

    def needle_status(*commands):
        words = vectors.config(*commands, model.cfg_status())
        return status_fields(words[-1])

    # Phrase 0 0 0: one posting with three positions
    vectors.config(model.cfg_query(6, 3, True))
    assert needle_status(model.cfg_needle(6, 0, b"0"))[1] == model.STATUS_ADDED
    assert needle_status(model.cfg_needle(6, 1, b"0"))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(6, 2, b"0"))[1] == model.STATUS_MERGED
    vectors.text(b"0 0 0\n0 0\n0 0 0 0\n0 1 0 0\n1 0 0 0 1\n0\t0\r0\n0 0\n0\n")

    # A token on three and four queries, a duplicate, then a fifth query
    seconds = [b"disk", b"network", b"timeout", b"memory", b"power"]
    for query in range(1, len(seconds) + 1):
        vectors.config(model.cfg_query(query, 2, True))
    outcomes = []
    for query, second in enumerate(seconds[:4], start=1):
        outcomes.append(needle_status(model.cfg_needle(query, 0, b"error"), model.cfg_needle(query, 1, second)))
        if query == 3:
            vectors.text(b"error disk\nerror network\nerror timeout\nerror memory\n")
    assert [fields[2] for fields in outcomes] == [0, 0, 0, 0]
    vectors.text(b"error disk\nerror network\nerror timeout\nerror memory\nerror power\n")
    vectors.text(b"disk error\nerror error disk\nerror  \t timeout\n")

    # five bytes, so the fourth query is packed into the token's one way
    bank = vectors.engine.banks[bank_of(b"error")]
    rows = model.hash_rows(b"error", 5)
    stored = [bank.keys[way][rows[way // 2]] for way in range(4) if bank.way_entry(rows[way // 2], way)]
    stored = [word for word in stored if model.token_word(word) == model.key_word(b"error")]
    assert len(stored) == 1 and model.packed_word(stored[0])
    assert needle_status(model.cfg_needle(1, 0, b"error"))[1] == model.STATUS_DUPLICATE
    assert needle_status(model.cfg_needle(2, 1, b"network"))[1] == model.STATUS_DUPLICATE
    fifth = needle_status(model.cfg_needle(5, 0, b"error"), model.cfg_needle(5, 1, b"power"))
    assert fifth[1] == model.STATUS_ADDED and fifth[2] == 1
    fifth = needle_status(model.cfg_needle(5, 0, b"error"))
    assert fifth[1] == model.STATUS_POSTINGS_FULL and fifth[2] == 2
    vectors.text(b"error power\nerror disk power\nerror memory\n")

    # A second position for a query the token already has
    vectors.config(model.cfg_query(7, 4, True))
    for position, token in enumerate([b"ab", b"cd", b"ab", b"ef"]):
        vectors.config(model.cfg_needle(7, position, token))
    vectors.text(b"ab cd ab ef\nab cd cd ef\nab ab cd ab ef\ncd ab ef\n")

    # The fourth query of a token T of 15 or 16 bytes whose half-row neighbour is another token U
    filler, neighbour = relocation_tokens(rng)
    filler_hash = model.token_hash(filler, len(filler))
    token = token_on(rng, filler_hash & 7, filler_hash >> 3 & 0xFF, None, PAIR_LOW, PAIR_HIGH)
    for query in (8, 9, 10, 11):
        vectors.config(model.cfg_query(query, 1, True))
    bank = vectors.engine.banks[bank_of(token)]
    assert needle_status(model.cfg_needle(8, 0, token))[1] == model.STATUS_ADDED
    assert needle_status(model.cfg_needle(9, 0, token))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(10, 0, token))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(11, 0, filler))[1] == model.STATUS_ADDED
    assert needle_status(model.cfg_needle(11, 0, neighbour))[1] == model.STATUS_ADDED
    left = model.hash_rows(token, len(token))[0]
    assert bank.way_entry(left, 1) is not None and bank.way_entry(left, 1)[0] == model.key_word(neighbour)
    vectors.text(token + b" x\n" + neighbour + b"\n" + filler + b"\n")
    assert needle_status(model.cfg_needle(12, 0, token))[1] == model.STATUS_MERGED
    assert bank.last_evictions == 1
    assert bank.way_entry(left, 1)[0] == model.key_word(token)
    vectors.text(token + b"\n" + neighbour + b"\n" + filler + b"\n" + neighbour + b" " + token + b"\n")
    assert needle_status(model.cfg_needle(12, 1, token))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(13, 0, token))[1] == model.STATUS_POSTINGS_FULL
    vectors.config(model.cfg_query(12, 1, True), model.cfg_query(13, 1, True))
    vectors.text(token + b"\n")

    # A forced walk that stashes a token: U's other half-row holds a token in both ways, whose own other
    # half-row holds two tokens in one way each, so the pair goes into the stash. Its reinsertion moves U
    # back into T's half-row and T, in both ways, to its right half-row
    for query in range(14, 32):
        vectors.config(model.cfg_query(query, 1, True))
    bank_index = rng.randrange(model.BANKS)
    bank = vectors.engine.banks[bank_index]
    left, right, blocker_left, spare, token_right = empty_rows(rng, bank, 5)
    fill = []
    for _ in range(3):
        fill.append(token_on(rng, bank_index, blocker_left, spare, avoid=fill))
    for token in fill:
        assert needle_status(model.cfg_needle(14, 0, token))[1] == model.STATUS_ADDED
    blocker = token_on(rng, bank_index, blocker_left, right, PAIR_LOW, PAIR_HIGH)
    token = token_on(rng, bank_index, left, token_right, PAIR_LOW, PAIR_HIGH)
    neighbour = token_on(rng, bank_index, left, right)
    for query in (15, 16, 17, 18):
        assert needle_status(model.cfg_needle(query, 0, blocker))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    for query in (14, 15, 16):
        assert needle_status(model.cfg_needle(query, 0, token))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    assert needle_status(model.cfg_needle(19, 0, neighbour))[1] == model.STATUS_ADDED
    assert [bank.way_entry(right, way)[0] for way in (2, 3)] == [model.key_word(blocker)] * 2
    assert bank.way_entry(left, 1)[0] == model.key_word(neighbour)
    looked_up = [found(bank, item) for item in fill + [blocker, neighbour]]
    vectors.text(token + b"\n" + neighbour + b"\n" + blocker + b"\n")
    outcome = needle_status(model.cfg_needle(20, 0, token))
    assert outcome[1] == model.STATUS_MERGED and bank.last_evictions == 4 and bank.last_cycle == 9 + 4 * 4 + 5
    assert [found(bank, item) for item in fill + [blocker, neighbour]] == looked_up
    assert [bank.way_entry(token_right, way)[0] for way in (2, 3)] == [model.key_word(token)] * 2
    assert bank.way_entry(left, 0)[0] == model.key_word(neighbour) and bank.stash_used() == 0
    vectors.text(b"\n".join([token, neighbour, blocker, token + b" " + blocker] + fill) + b"\n")

    # A new token whose half-rows are held by tokens in both ways: the walk moves the pair of its left
    # half-row to that pair's free right half-row
    bank_index = rng.randrange(model.BANKS)
    bank = vectors.engine.banks[bank_index]
    left, single_right, pair_right = empty_rows(rng, bank, 3)
    single = token_on(rng, bank_index, left, single_right, PAIR_LOW, PAIR_HIGH)
    pair_first = token_on(rng, bank_index, left, pair_right, PAIR_LOW, PAIR_HIGH)
    pair_second = token_on(rng, bank_index, left, pair_right, avoid=(pair_first,))
    for query in (20, 21, 22, 23):
        assert needle_status(model.cfg_needle(query, 0, single))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    for query in (24, 25, 26, 27):
        assert needle_status(model.cfg_needle(query, 0, pair_first))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    assert [bank.way_entry(left, way)[0] for way in (0, 1)] == [model.key_word(single)] * 2
    added = needle_status(model.cfg_needle(28, 0, pair_second))
    assert added[1] == model.STATUS_ADDED and bank.last_evictions == 1
    assert [bank.way_entry(single_right, way)[0] for way in (2, 3)] == [model.key_word(single)] * 2
    vectors.text(single + b"\n" + pair_first + b"\n" + pair_second + b"\n")

    # A new token whose walk moves two pairs round until the 64th eviction, when the first pair is carried
    # and goes to the stash; it is looked up and written there
    bank_index = rng.randrange(model.BANKS)
    bank = vectors.engine.banks[bank_index]
    left, right = empty_rows(rng, bank, 2)
    walkers = []
    for low, high in ((PAIR_LOW, PAIR_HIGH), (PAIR_LOW, PAIR_HIGH), (4, 9)):
        walkers.append(token_on(rng, bank_index, left, right, low, high, avoid=walkers))
    first, second, token = walkers
    for query in (27, 28, 29, 30):
        assert needle_status(model.cfg_needle(query, 0, first))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    for query in (28, 29, 30, 31):
        assert needle_status(model.cfg_needle(query, 0, second))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    assert bank.way_entry(left, 1)[0] == model.key_word(first) and bank.way_entry(right, 3)[0] == model.key_word(second)
    full = needle_status(model.cfg_needle(31, 0, token))
    assert full[1] == model.STATUS_ADDED and bank.last_evictions == model.RELOCATION_STEPS
    assert bank.last_cycle == 9 + 4 * model.RELOCATION_STEPS
    assert [entry[0] for entry in bank.stash if entry is not None] == [model.key_word(first)]
    vectors.text(b"\n".join(walkers) + b"\n" + second + b" " + first + b"\n")
    assert needle_status(model.cfg_needle(29, 0, first))[1] == model.STATUS_DUPLICATE
    assert needle_status(model.cfg_needle(30, 3, first))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(20, 0, first))[1] == model.STATUS_POSTINGS_FULL
    vectors.text(first + b"\n" + token + b" " + first + b"\n")
    stashed = [first]

    # The write rules once in every bank, from an empty dictionary and stash
    vectors.config(model.cfg_clear(), *[model.cfg_query(query, 1, True) for query in range(32)])
    assert not vectors.text(b"\n".join(stashed) + b"\n")
    for bank_index in range(8):
        neighbours(vectors, needle_status, token_in_bank(rng, bank_index, 4, 9), bank_index)
    for bank_index in range(8):
        forced_walk_stash(vectors, needle_status, rng, bank_index)
    for bank_index in range(8):
        posting_layouts(vectors, needle_status, rng, bank_index)
    walk_rng = random.Random(43)
    for bank_index in range(8):
        moved_pair(vectors, needle_status, walk_rng, bank_index)
    stashed = []
    for bank_index in range(8):
        stash_from_right(vectors, needle_status, rng, bank_index)
        stashed += full_stash(vectors, needle_status, rng, bank_index)

    vectors.config(model.cfg_clear())
    assert not vectors.text(b"\n".join(stashed) + b"\n")
    dropped_needles(vectors, needle_status, rng)

    # Tokens of 16 bytes with byte 14 = 0x01 carried by walks, in every bank from an empty dictionary
    vectors.config(model.cfg_clear(), *[model.cfg_query(query, 1, True) for query in range(32)])
    carry_rng = random.Random(47)
    for bank_index in range(8):
        carried_byte_one(vectors, needle_status, carry_rng, bank_index)
    return vectors


def needle_beats(query, position, length, key):
    """The two beats of OP_NEEDLE with the length byte and the 16 key bytes given apart."""
    header = bytes([model.OP_NEEDLE, query, position, length]).ljust(16, b"\0")
    return [(int.from_bytes(header, "little"), 0xFFFF, False, True),
            (int.from_bytes(bytes(key).ljust(16, b"\0"), "little"), 0xFFFF, True, True)]


# Malformed needles as (length byte, key bytes)
MALFORMED_NEEDLES = [
    (5, b"ab"),
    (3, b"a\0b"),
    (2, b"abc"),
    (0, b""),
    (17, b"abcdefghijklmnop"),
    (200, b"abcdefgh"),
]


def dropped_needles(vectors, needle_status, rng):
    """Needles whose key is not a token of the stated length, each dropped with nothing written.

    A bank takes a stored token's length from its key, so a needle read at the rows of its stated
    length (five bits of it) would be written at the rows of its key's own length. A token of 15 or 16
    bytes on four queries holds both ways of that left half-row in the stated bank, and for ``ab`` a
    token of one query also holds a way of the right half-row. The length 200 keeps an 8-byte key whose
    low five length bits agree with it.
    """
    placed = []
    for length, key in MALFORMED_NEEDLES:
        word = model.key_word(key)
        stated = model.hash_rows(model.key_bytes(word), length & 31)
        own = model.hash_rows(model.key_bytes(word), model.word_length(word))
        if stated == own:
            continue
        bank_index = model.hash_bank(model.key_bytes(word), length & 31)
        bank = vectors.engine.banks[bank_index]
        assert all(bank.way_entry(row, way) is None for row, way in ((stated[0], 0), (stated[0], 1),
                                                                     (stated[1], 2), (stated[1], 3)))
        avoid = [token for _, token, _, _ in placed]
        shared = token_on(rng, bank_index, own[0], None, PAIR_LOW, PAIR_HIGH, avoid=avoid)
        placed.append((bank_index, shared, 4, ((own[0], 0), (own[0], 1))))
        if key == b"ab":
            single = token_on(rng, bank_index, own[0], own[1], avoid=avoid + [shared])
            placed.append((bank_index, single, 1, ((own[1], 2),)))

    # Tokens on those rows, and a duplicate as the last outcome
    stored = []
    first = 0
    for bank_index, token, count, places in placed:
        bank = vectors.engine.banks[bank_index]
        queries = range(first, first + count)
        outcomes = [needle_status(model.cfg_needle(query, 0, token))[1] for query in queries]
        assert outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * (count - 1)
        assert [bank.way_entry(row, way)[0] for row, way in places] == [model.key_word(token)] * len(places)
        stored.append((token, sum(1 << query for query in queries)))
        first += count
    assert first < 30
    baseline = needle_status(model.cfg_needle(0, 0, stored[0][0]))
    assert baseline[1] == model.STATUS_DUPLICATE

    def lookups():
        for token, mask in stored:
            words = vectors.text(token + b"\n")
            assert words == [model.record_word(vectors.engine.record_number - 1, mask)]
        known = {token for token, _ in stored}
        for _, key in MALFORMED_NEEDLES:
            for token in sorted({key, key.split(b"\0")[0], key.replace(b"\0", b"")} - known - {b""}):
                assert not vectors.text(token + b"\n")

    # Each needle alone with a status request, then the whole dictionary looked up
    banks = [(list(map(list, bank.keys)), list(bank.meta)) for bank in vectors.engine.banks]
    for length, key in MALFORMED_NEEDLES:
        assert needle_status(needle_beats(31, 0, length, key)) == baseline
    assert [(list(map(list, bank.keys)), list(bank.meta)) for bank in vectors.engine.banks] == banks
    lookups()

    # A needle of the same packet after a dropped one is written
    added = needle_status(needle_beats(31, 0, 5, b"ab"), model.cfg_needle(30, 0, b"ab"))
    assert added[1] == model.STATUS_ADDED and added[2] == baseline[2]
    assert vectors.text(b"ab\n") == [model.record_word(vectors.engine.record_number - 1, 1 << 30)]
    stored.append((b"ab", 1 << 30))
    again = [needle_beats(31, 1, length, key) for length, key in MALFORMED_NEEDLES]
    assert needle_status(*again) == added
    lookups()


_LETTER_PAIRS = {}


def _letter_pairs(length, mask):
    """The last three letters of a token of a length: {hash bits of the first two under mask: [pairs]} and
    {third letter: its hash bits}, both without the length's share."""
    key = (length, mask)
    if key not in _LETTER_PAIRS:
        empty = model.token_hash(b"", length)
        parts = [{letter: model.token_hash(bytes(position) + bytes([letter]), length) ^ empty for letter in LETTERS}
                 for position in range(length - 3, length)]
        pairs = {}
        for one, first in parts[0].items():
            for two, second in parts[1].items():
                pairs.setdefault((first ^ second) & mask, []).append(bytes([one, two]))
        _LETTER_PAIRS[key] = pairs, parts[2]
    return _LETTER_PAIRS[key]


def token_on(rng, bank, left=None, right=None, low=4, high=9, avoid=()):
    """A token of letters in a bank and on a given left row, right row or both. The hash is linear in the
    key bits, so the last three letters are solved for the rows after a random prefix."""
    mask = 7 | (0xFF << 3 if left is not None else 0) | (0xFF << 11 if right is not None else 0)
    target = bank | (left or 0) << 3 | (right or 0) << 11
    while True:
        length = rng.randint(max(low, 4), high)
        pairs, thirds = _letter_pairs(length, mask)
        prefix = random_token(rng, length - 3, length - 3)
        base = model.token_hash(prefix, length)
        for three, third in thirds.items():
            found = pairs.get((target ^ base ^ third) & mask)
            if found:
                token = prefix + rng.choice(found) + bytes([three])
                assert model.token_hash(token, length) & mask == target
                if token not in avoid:
                    return token


_BYTE_ONE_PAIRS = {}


def byte_one_token(rng, bank, left=None, right=None, avoid=()):
    """A token of 16 bytes, letters but for byte 14, which is 0x01, in a bank and on a given left row,
    right row or both. The carried token's hash clears byte 15 of a packed word, which byte 14 = 0x00
    marks; 0x01 differs from that mark in bit 0 alone, and byte 15 of this token is key. Bytes 12, 13
    and 15 are solved for the rows after a random prefix."""
    mask = 7 | (0xFF << 3 if left is not None else 0) | (0xFF << 11 if right is not None else 0)
    target = bank | (left or 0) << 3 | (right or 0) << 11
    empty = model.token_hash(b"", 16)
    if mask not in _BYTE_ONE_PAIRS:
        parts = [{letter: model.token_hash(bytes(position) + bytes([letter]), 16) ^ empty for letter in LETTERS}
                 for position in (12, 13, 15)]
        pairs = {}
        for one, first in parts[0].items():
            for two, second in parts[1].items():
                pairs.setdefault((first ^ second) & mask, []).append(bytes([one, two]))
        _BYTE_ONE_PAIRS[mask] = pairs, parts[2]
    pairs, lasts = _BYTE_ONE_PAIRS[mask]
    while True:
        prefix = random_token(rng, 12, 12)
        base = model.token_hash(prefix + b"\0\0\x01", 16)
        for last, part in lasts.items():
            found = pairs.get((target ^ base ^ part) & mask)
            if found:
                token = prefix + rng.choice(found) + b"\x01" + bytes([last])
                assert len(token) == 16 and model.token_hash(token, 16) & mask == target
                if token not in avoid:
                    return token


def empty_rows(rng, bank, count):
    """Distinct rows of a bank's model whose four ways are all free."""
    rows = [row for row in range(model.ROWS) if all(bank.way_entry(row, way) is None for way in range(4))]
    return rng.sample(rows, count)


def free_token(rng, bank, bank_index, left=None, low=4, high=9):
    """A token of a bank on empty half-rows, or on a given left row and an empty right half-row."""
    while True:
        token = random_token(rng, low, high)
        value = model.token_hash(token, len(token))
        token_left, token_right = value >> 3 & 0xFF, value >> 11
        if value & 7 != bank_index or (left is not None and token_left != left):
            continue
        if (left is not None or all(bank.way_entry(token_left, way) is None for way in (0, 1))) and \
                all(bank.way_entry(token_right, way) is None for way in (2, 3)):
            return token, token_left, token_right


def posting_layouts(vectors, needle_status, rng, bank_index):
    """Every posting of a token in both ways of each half-row, and of packed tokens in ways A and B, found
    by duplicates and merges.

    The first token, of 15 or 16 bytes, fills ways 0 and 1 of its left half-row, three postings and one.
    The second fills ways 2 and 3 of its right half-row, because the filler took its left row first. The
    next token goes to way 1 beside the neighbour, since the blocker, a token of the same hash, holds one
    way of its right half-row. Its fourth query moves the neighbour out, so its copy in way 0 holds one
    posting and way 1 the first three, the other order of the lookup's slots. Two tokens of up to 14
    bytes then pack a fourth posting, one in way 0 of an empty left half-row and one in way 1 beside
    another neighbour, with the packed query's bit 4 set in meta bit 29 for the second.
    """
    bank = vectors.engine.banks[bank_index]

    def load(token, queries, places, position=0):
        outcomes = [needle_status(model.cfg_needle(query, position, token))[1] for query in queries]
        assert outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * (len(queries) - 1)
        for row, way in places:
            assert model.token_word(bank.way_entry(row, way)[0]) == model.key_word(token)

    # Postings load at position 1, so that the single-token queries match only once a probe has
    # merged position 0 into the right posting
    def probe(token, queries, full_query):
        for query in queries:
            assert needle_status(model.cfg_needle(query, 1, token))[1] == model.STATUS_DUPLICATE
        assert not vectors.text(token + b"\n")
        for query in queries:
            assert needle_status(model.cfg_needle(query, 0, token))[1] == model.STATUS_MERGED
        assert needle_status(model.cfg_needle(full_query, 0, token))[1] == model.STATUS_POSTINGS_FULL
        assert vectors.text(token + b"\n")

    first, first_left, _ = free_token(rng, bank, bank_index, low=PAIR_LOW, high=PAIR_HIGH)
    load(first, (2, 3, 4, 5), ((first_left, 0), (first_left, 1)), 1)
    probe(first, (2, 3, 4, 5), 6)

    filler, filler_left, _ = free_token(rng, bank, bank_index)
    load(filler, (15,), ((filler_left, 0),))
    second, _, second_right = free_token(rng, bank, bank_index, left=filler_left, low=PAIR_LOW, high=PAIR_HIGH)
    load(second, (10, 11, 12, 13), ((second_right, 2), (second_right, 3)), 1)
    probe(second, (10, 11, 12, 13), 14)

    blocker, shared_left, token_right = free_token(rng, bank, bank_index)
    token = token_on(rng, bank_index, shared_left, token_right, PAIR_LOW, PAIR_HIGH)
    neighbour = free_token(rng, bank, bank_index, left=shared_left)[0]
    load(neighbour, (15,), ((shared_left, 0),))
    load(blocker, (15,), ((token_right, 2),))
    load(token, (0, 7, 8, 9), ((shared_left, 1), (shared_left, 0)))
    assert bank.last_evictions == 1
    assert needle_status(model.cfg_needle(0, 0, token))[1] == model.STATUS_DUPLICATE
    assert needle_status(model.cfg_needle(0, 1, token))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(9, 1, token))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(8, 2, token))[1] == model.STATUS_MERGED

    # packed tokens in way 0 and in way 1
    lower, lower_left, _ = free_token(rng, bank, bank_index, low=5, high=14)
    load(lower, (16, 17, 18, 19), ((lower_left, 0),), 1)
    assert bank.way_entry(lower_left, 1) is None and model.packed_word(bank.keys[0][lower_left])
    probe(lower, (16, 17, 18, 19), 20)
    other_blocker, other_left, other_right = free_token(rng, bank, bank_index)
    upper = token_on(rng, bank_index, other_left, other_right, 5, 14)
    other_neighbour = free_token(rng, bank, bank_index, left=other_left)[0]
    load(other_neighbour, (21,), ((other_left, 0),))
    load(other_blocker, (21,), ((other_right, 2),))
    load(upper, (22, 23, 24, 25), ((other_left, 1),), 1)
    assert bank.way_field(other_left, 1) >> 29 == 1 and bank.last_evictions == 0
    probe(upper, (22, 23, 24, 25), 26)
    vectors.text(b"\n".join([first, second, filler, neighbour, blocker, token, lower, upper, other_neighbour,
                             other_blocker]) + b"\n")


def moved_pair(vectors, needle_status, rng, bank_index):
    """A token of 15 or 16 bytes in both ways with its three postings in the upper way, moved by a walk,
    then looked up.

    The neighbour takes way 0 of the token's left half-row and the blocker, of the token's hash, way 2 of
    its right half-row, so the token lands in way 1 and its fourth query moves the neighbour out. Way 1
    then holds queries 22, 23 and 24, an odd one in posting 1, and way 0 query 25. A new token on the
    same left row, whose right half-row holds two tokens, evicts the pair, which evicts the blocker and
    takes both ways of the right half-row in its order. The blocker goes back to way 1 of the left row.
    """
    bank = vectors.engine.banks[bank_index]
    left, right, neighbour_right, pair_left, pair_right, fill_right = empty_rows(rng, bank, 6)
    neighbour = token_on(rng, bank_index, left, neighbour_right)
    blocker = token_on(rng, bank_index, left, right)
    token = token_on(rng, bank_index, left, right, PAIR_LOW, PAIR_HIGH)
    pair = token_on(rng, bank_index, pair_left, pair_right, PAIR_LOW, PAIR_HIGH)
    first_fill = token_on(rng, bank_index, pair_left, fill_right)
    second_fill = token_on(rng, bank_index, pair_left, fill_right, avoid=(first_fill,))
    newcomer = token_on(rng, bank_index, left, fill_right)

    def entries(row, ways):
        return [bank.way_entry(row, way) for way in ways]

    # The token in ways 1 and 0 of its left half-row
    assert needle_status(model.cfg_needle(20, 0, neighbour))[1] == model.STATUS_ADDED
    assert needle_status(model.cfg_needle(21, 0, blocker))[1] == model.STATUS_ADDED
    assert bank.way_entry(left, 0)[0] == model.key_word(neighbour)
    assert bank.way_entry(right, 2)[0] == model.key_word(blocker)
    outcomes = [needle_status(model.cfg_needle(query, 0, token))[1] for query in (22, 23, 24, 25)]
    assert outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * 3 and bank.last_evictions == 1
    word = model.key_word(token)
    upper = (word, len(token), model.make_posting(22, 1), model.make_posting(23, 1), model.make_posting(24, 1), 0)
    lower = (word, len(token), model.make_posting(25, 1), 0, 0, 0)
    assert entries(left, (0, 1)) == [lower, upper]
    assert bank.way_entry(neighbour_right, 2)[0] == model.key_word(neighbour)

    # A pair and two single tokens fill the newcomer's right half-row
    outcomes = [needle_status(model.cfg_needle(query, 0, pair))[1] for query in (26, 27, 28, 29)]
    assert outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * 3
    for fill in (first_fill, second_fill):
        assert needle_status(model.cfg_needle(30, 0, fill))[1] == model.STATUS_ADDED
    assert [entry[0] for entry in entries(fill_right, (2, 3))] == [model.key_word(first_fill),
                                                                   model.key_word(second_fill)]

    # The walk moves the pair with both fields
    assert needle_status(model.cfg_needle(31, 0, newcomer))[1] == model.STATUS_ADDED
    assert bank.last_evictions == 2
    assert entries(right, (2, 3)) == [lower, upper]
    assert [entry[0] for entry in entries(left, (0, 1))] == [model.key_word(newcomer), model.key_word(blocker)]
    words = vectors.text(b"\n".join([token, newcomer, blocker, neighbour, first_fill, second_fill, pair]) + b"\n")
    first = vectors.engine.record_number - 7
    assert words[0] == model.record_word(first, 0xF << 22)
    assert len(words) == 7


def carried_byte_one(vectors, needle_status, rng, bank_index):
    """Walks carry tokens of 16 bytes whose byte 14 is 0x01, whose carried hash must keep byte 15.

    A token of four queries fills both ways of its left half-row; a new token whose right half-row holds
    two tokens evicts it to its empty right half-row. Two such tokens of one query fill one way each of
    another left half-row, the second there because its right half-row holds a token; a new token
    evicts one of them, whichever the LFSR picks, to the free way of its right half-row. Every token is
    then looked up in a record of its own.
    """
    bank = vectors.engine.banks[bank_index]
    left, right, fill_right, held_right, second_left, first_right = empty_rows(rng, bank, 6)
    tokens = []

    def load(token, queries):
        outcomes = [needle_status(model.cfg_needle(query, 0, token))[1] for query in queries]
        assert outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * (len(queries) - 1)
        tokens.append((token, sum(1 << query for query in queries)))

    def entry(row, way):
        return model.token_word(bank.way_entry(row, way)[0])

    pair = byte_one_token(rng, bank_index, left, right)
    load(pair, (0, 1, 2, 3))
    assert [entry(left, way) for way in (0, 1)] == [model.key_word(pair)] * 2
    fills = []
    for _ in range(2):
        fills.append(token_on(rng, bank_index, left, fill_right, avoid=fills))
        load(fills[-1], (4,))
    assert [entry(fill_right, way) for way in (2, 3)] == [model.key_word(fill) for fill in fills]
    held = token_on(rng, bank_index, left, held_right, avoid=fills)
    load(held, (5,))
    assert entry(held_right, 2) == model.key_word(held)
    newcomer = token_on(rng, bank_index, left, fill_right, avoid=fills + [held])
    load(newcomer, (6,))
    assert bank.last_evictions == 1 and entry(left, 0) == model.key_word(newcomer)
    assert bank.way_entry(left, 1) is None
    assert [entry(right, way) for way in (2, 3)] == [model.key_word(pair)] * 2

    first = byte_one_token(rng, bank_index, second_left, first_right, avoid=(pair,))
    second = byte_one_token(rng, bank_index, second_left, held_right, avoid=(pair, first))
    load(first, (7,))
    load(second, (8,))
    assert [entry(second_left, way) for way in (0, 1)] == [model.key_word(first), model.key_word(second)]
    other = token_on(rng, bank_index, second_left, fill_right, avoid=fills + [held, newcomer])
    load(other, (9,))
    assert bank.last_evictions == 1
    moved = [token for token, row, way in ((first, first_right, 2), (second, held_right, 3))
             if bank.way_entry(row, way) is not None and entry(row, way) == model.key_word(token)]
    assert len(moved) == 1

    for token, mask in tokens:
        words = vectors.text(token + b"\n")
        assert words == [model.record_word(vectors.engine.record_number - 1, mask)]


def neighbours(vectors, needle_status, token, bank_index):
    """Queries 2k + 1 and 2k on one token, then a duplicate and a second position of the same query."""
    odd = 2 * bank_index + 1
    even = 2 * bank_index
    assert needle_status(model.cfg_needle(odd, 0, token))[1] == model.STATUS_ADDED
    assert needle_status(model.cfg_needle(even, 0, token))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(odd, 0, token))[1] == model.STATUS_DUPLICATE
    assert needle_status(model.cfg_needle(even, 2, token))[1] == model.STATUS_MERGED
    assert needle_status(model.cfg_needle(even, 0, token))[1] == model.STATUS_DUPLICATE
    words = vectors.text(token + b"\n")
    assert words == [model.record_word(vectors.engine.record_number - 1, 3 << even)]


def forced_walk_stash(vectors, needle_status, rng, bank_index):
    """A forced walk that stashes a pair and reinserts it, moving a packed token twice, then a fifth query
    refused.

    Three fill tokens share a left row and a spare right row, so two of them fill that left half-row. The
    blocker, of 15 or 16 bytes, is of the fill tokens' left row and sits in both ways of its right
    half-row. The token, also of 15 or 16 bytes, holds three queries in way 0 of its left half-row, and the
    mover, packed on four queries, way 1, with the blocker's right row. The token's fourth query evicts
    the mover, which takes the blocker's lower way, and the blocker meets the two fill tokens, so it goes
    into the stash. Reinserted into its right half-row, it evicts the mover again, which evicts the token,
    now in both ways, to its free right half-row. The keys are 5 to 16 bytes long, so the walk also
    depends on the length that the bank takes from each key.
    """
    bank = vectors.engine.banks[bank_index]
    fill_row, spare, right_row, left_row, token_right = empty_rows(rng, bank, 5)
    fill = []
    for _ in range(3):
        fill.append(token_on(rng, bank_index, fill_row, spare, 5, 9, avoid=fill))
    blocker = token_on(rng, bank_index, fill_row, right_row, PAIR_LOW, PAIR_HIGH)
    token = token_on(rng, bank_index, left_row, token_right, PAIR_LOW, PAIR_HIGH)
    mover = token_on(rng, bank_index, left_row, right_row, 5, 9)
    for entry in fill:
        assert needle_status(model.cfg_needle(16, 0, entry))[1] == model.STATUS_ADDED
    for query in (16, 17, 18, 19):
        assert needle_status(model.cfg_needle(query, 0, blocker))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    assert [bank.way_entry(right_row, way)[0] for way in (2, 3)] == [model.key_word(blocker)] * 2
    for query in (20, 21, 22):
        assert needle_status(model.cfg_needle(query, 0, token))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    for query in (23, 24, 25, 26):
        assert needle_status(model.cfg_needle(query, 0, mover))[1] in (model.STATUS_ADDED, model.STATUS_MERGED)
    assert [model.token_word(bank.way_entry(left_row, way)[0]) for way in (0, 1)] == \
        [model.key_word(token), model.key_word(mover)]
    assert model.packed_word(bank.keys[1][left_row])
    vectors.text(b"\n".join([token, mover, blocker]) + b"\n")
    outcome = needle_status(model.cfg_needle(27, 0, token))
    assert outcome[1] == model.STATUS_MERGED and bank.last_evictions == 4 and bank.last_cycle == 9 + 4 * 4 + 5
    assert [bank.way_entry(right_row, way)[0] for way in (2, 3)] == [model.key_word(blocker)] * 2
    assert [bank.way_entry(token_right, way)[0] for way in (2, 3)] == [model.key_word(token)] * 2
    assert model.token_word(bank.way_entry(left_row, 0)[0]) == model.key_word(mover)
    assert bank.stash_used() == 0
    vectors.text(b"\n".join([blocker, token, mover] + fill) + b"\n")
    outcome = needle_status(model.cfg_needle(28, 0, token))
    assert outcome[1] == model.STATUS_POSTINGS_FULL and bank.last_evictions == 0
    vectors.text(token + b"\n")


def stash_from_right(vectors, needle_status, rng, bank_index):
    """A pair stashed from its right half-row and reinserted into its left one, which leaves the stash empty.

    The pair holds both ways of the new token's left half-row and meets two single tokens in its right
    half-row, so it goes into the stash with the side bit set. The reinsertion from the left half-row
    evicts the new token, which evicts a second pair from the new token's right half-row. That pair took
    its right half-row because a single token held a way of its left one, and it now evicts that token
    to a free right half-row. Reinserted into its right half-row again, the pair would meet the two
    single tokens and stay in the stash.
    """
    bank = vectors.engine.banks[bank_index]
    assert bank.stash_used() == 0
    left, pair_right, token_right, other_left, single_right = empty_rows(rng, bank, 5)
    single = token_on(rng, bank_index, other_left, single_right)
    other = token_on(rng, bank_index, other_left, token_right, PAIR_LOW, PAIR_HIGH)
    pair = token_on(rng, bank_index, left, pair_right, PAIR_LOW, PAIR_HIGH)
    blockers = [token_on(rng, bank_index, left, pair_right)]
    blockers.append(token_on(rng, bank_index, left, pair_right, avoid=blockers))
    token = token_on(rng, bank_index, left, token_right, avoid=blockers)

    def load(item, queries):
        outcomes = [needle_status(model.cfg_needle(query, 0, item))[1] for query in queries]
        assert outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * (len(queries) - 1)

    def words(row, side):
        return [bank.keys[way][row] if bank.way_entry(row, way) else 0 for way in (2 * side, 2 * side + 1)]

    load(single, (23,))
    load(other, (24, 25, 26, 27))
    load(pair, (28, 29, 30, 31))
    for blocker in blockers:
        load(blocker, (23,))
    assert words(token_right, 1) == [model.key_word(other)] * 2 and words(left, 0) == [model.key_word(pair)] * 2
    assert words(pair_right, 1) == [model.key_word(blocker) for blocker in blockers]
    load(token, (22,))
    assert bank.last_evictions == 4 and bank.last_cycle == 9 + 4 * 4 + 5 and bank.stash_used() == 0
    assert words(left, 0) == [model.key_word(pair)] * 2 and words(token_right, 1) == [model.key_word(token), 0]
    assert words(other_left, 0) == [model.key_word(other)] * 2
    assert words(single_right, 1) == [model.key_word(single), 0]
    vectors.text(b"\n".join([token, pair, other, single] + blockers) + b"\n")


def full_stash(vectors, needle_status, rng, bank_index):
    """One bank's stash filled, written and then held full while walks are undone, with outcomes 5 and 4.
    Return the stashed token.

    Five single tokens of 15 or 16 bytes on one row pair need five ways of four, so the fifth token's
    walk goes round until the 64th eviction and stashes the token that it carries, in field A alone.
    Two needles fill the empty postings of field A, which a lookup then shows, a third needle writes
    field B, and a fourth is refused. With the stash full, the walks of a crowded row pair's third
    token from both of its half-rows are undone, each after 64 evictions, and so is a forced walk whose
    pair meets two single tokens.
    """
    bank = vectors.engine.banks[bank_index]
    assert bank.stash_used() == 0
    placed = []

    def load(token, queries):
        outcomes = [needle_status(model.cfg_needle(query, 0, token))[1] for query in queries]
        assert outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * (len(queries) - 1)
        placed.append(token)

    def crowded():
        left, right = empty_rows(rng, bank, 2)
        first = token_on(rng, bank_index, left, right, PAIR_LOW, PAIR_HIGH, avoid=placed)
        load(first, (0, 1, 2, 3))
        second = token_on(rng, bank_index, left, right, PAIR_LOW, PAIR_HIGH, avoid=placed)
        load(second, (4, 5, 6, 7))
        assert bank.way_entry(left, 1)[0] == model.key_word(first)
        assert bank.way_entry(right, 3)[0] == model.key_word(second)
        return first, token_on(rng, bank_index, left, right, avoid=placed)

    def forced():
        row, spare, blocker_right, owner_left, owner_right = empty_rows(rng, bank, 5)
        for query in (8, 9, 10):
            load(token_on(rng, bank_index, row, spare, avoid=placed), (query,))
        blocker = token_on(rng, bank_index, row, blocker_right, PAIR_LOW, PAIR_HIGH, avoid=placed)
        load(blocker, (11, 12, 13, 14))
        owner = token_on(rng, bank_index, owner_left, owner_right, PAIR_LOW, PAIR_HIGH, avoid=placed)
        load(owner, (15, 16, 17))
        neighbour = token_on(rng, bank_index, owner_left, blocker_right, avoid=placed)
        load(neighbour, (18,))
        assert [bank.way_entry(blocker_right, way)[0] for way in (2, 3)] == [model.key_word(blocker)] * 2
        assert bank.way_entry(owner_left, 1)[0] == model.key_word(neighbour)
        return blocker, owner

    # The fifth single token's walk stashes one of the five
    left, right = empty_rows(rng, bank, 2)
    for _ in range(5):
        load(token_on(rng, bank_index, left, right, PAIR_LOW, PAIR_HIGH, avoid=placed), (19,))
    assert bank.last_evictions == model.RELOCATION_STEPS and bank.last_cycle == 9 + 4 * 64
    held = [token for token in placed if [model.key_word(token)] == [entry[0] for entry in bank.stash]]
    assert len(held) == 1 and not bank.stash[0][2]
    stashed = held[0]

    # Fields A and B of the stashed token, then a fifth query refused
    for query in (20, 21):
        assert needle_status(model.cfg_needle(query, 0, stashed))[1] == model.STATUS_MERGED
    assert vectors.text(stashed + b"\n") == [model.record_word(vectors.engine.record_number - 1, 7 << 19)]
    assert needle_status(model.cfg_needle(22, 0, stashed))[1] == model.STATUS_MERGED
    assert bank.stash[0][2] & 1
    assert needle_status(model.cfg_needle(23, 0, stashed))[1] == model.STATUS_POSTINGS_FULL

    # Outcomes 5 and 4, each counted, with the dictionary and the stash as they were
    first, third = crowded()
    refused = needle_status(model.cfg_needle(21, 0, third))
    assert refused[1] == model.STATUS_DICTIONARY_FULL
    assert bank.last_evictions == 2 * model.RELOCATION_STEPS and bank.last_cycle == 3 + 7 * 64 + 8 + 7 * 64
    blocker, owner = forced()
    failed = needle_status(model.cfg_needle(22, 0, owner))
    assert failed[1] == model.STATUS_POSTINGS_FULL and failed[2] == refused[2] + 1
    assert bank.last_evictions == 2 and bank.last_cycle == 8 + 7 * 2
    assert [entry[0] for entry in bank.stash] == [model.key_word(stashed)]

    # Every token of the bank in a record of its own, the refused one too
    words = vectors.text(b"".join(token + b"\n" for token in placed + [third]))
    assert len(words) == len(placed) and bank.lookup(third) == (False, 0, False)
    return [stashed]


def relocation_tokens(rng):
    """Two tokens of 5 to 7 bytes of one hash."""
    places = {}
    while True:
        token = random_token(rng, 5, 7)
        value = model.token_hash(token, len(token))
        if places.setdefault(value, token) != token:
            return places[value], token


def case_capacity():
    vectors = Vectors("capacity")
    rng = random.Random(51)
    commands = [model.cfg_query(query, 1, True) for query in range(32)]
    vectors.config(*commands)

    # 6,000 distinct needles, query i mod 32
    tokens = []
    seen = set()
    while len(tokens) < 6000:
        token = random_token(rng, 3, 16, WORD_BYTES)
        if token not in seen:
            seen.add(token)
            tokens.append(token)
    for start in range(0, len(tokens), 40):
        chunk = [model.cfg_needle(index % 32, 0, tokens[index]) for index in range(start, start + 40)]
        vectors.config(*chunk)
    words = vectors.config(model.cfg_status())
    assert status_fields(words[-1])[2] == 0, "the model stored fewer than 6,000 needles"
    assert vectors.engine.stored_needles() == 6000

    # Queued lookups of tokens in right half-rows, all four lanes at one bank, so that each lane's queue
    # in every bank offers a right row from each of its entries
    for bank_index in range(model.BANKS):
        bank = vectors.engine.banks[bank_index]
        right = sorted({model.key_bytes(entry[0])[:3] for entry in
                        (bank.way_entry(row, way) for row in range(model.ROWS) for way in (2, 3))
                        if entry is not None and entry[1] == 3})
        assert len(right) >= 8
        beats = [beat(b" ".join(rng.sample(right, 4)) + (b"\n" if index % 2 else b" ")) for index in range(32)]
        vectors.send(beats)

    # Every needle found: 32 of them a record, one for each query
    misses = []
    while len(misses) < 200:
        token = random_token(rng, 3, 16, WORD_BYTES)
        if token not in seen:
            misses.append(token)
    data = b""
    for start in range(0, len(tokens), 32):
        record = tokens[start:start + 32] + rng.sample(misses, 3)
        rng.shuffle(record)
        data += b" ".join(record) + b"\n"
    vectors.text(data)

    # Shared tokens on several queries next to other tokens in the full dictionary
    shared = [random_token(rng, 4, 10, LETTERS) for _ in range(6)]
    commands = []
    for index, token in enumerate(shared):
        for query in rng.sample(range(32), 2 + index % 3):
            commands.append(model.cfg_needle(query, 0, token))
    commands.append(model.cfg_status())
    vectors.config(*commands)
    data = b""
    for _ in range(60):
        data += rng.choice(tokens) + b" " + rng.choice(shared) + b" " + rng.choice(misses) + b"\n"
        data += rng.choice(shared) + b"\n"
    vectors.text(data, last=True)
    vectors.config(model.cfg_status())

    # The same run goes on with the tokens shared by queries, after a reset
    vectors.reset()
    capacity_shared(vectors)

    # and with four-query tokens of 15 or 16 bytes, after another reset
    vectors.reset()
    capacity_long(vectors)
    return vectors


def placed_by_second_walk(bank, outcome):
    """Whether the bank's last write placed a new token by the walk from its right half-row. Such a write
    answers 3 + 3k cycles later than one walk with as many evictions and reinsertions would, k >= 1 being
    the undone walk's evictions, so never 0 or 5 cycles after 9 + 4 cycles an eviction."""
    residue = bank.last_cycle - 9 - 4 * bank.last_evictions
    return outcome == model.STATUS_ADDED and bank.last_evictions > 0 and residue not in (0, 5)


def capacity_shared(vectors):
    """6,000 needles on shared tokens from reset, then again after each of two clears: 1,500 tokens on four
    queries; 4,800 tokens on one query and 400 on three, shuffled; and set 11 of the load-order tenth mix of
    the capacity study. Its walks put a token into a bank's stash and reinsert it later, one of its new
    tokens is placed by the walk from its right half-row after the walk from its left one is undone, and it
    leaves one token in a stash at the end. Every needle comes in a packet of its own followed by a status
    request, and every token is then looked up in a record of its own."""
    rng = random.Random(53)
    vectors.config(*[model.cfg_query(query, 1, True) for query in range(model.QUERIES)])
    loads = ((((1.0, 4),), 1500, rng), (None, 5200, rng),
             (capacity.TENTH_IN_LOAD_ORDER, capacity.TENTH_TOKENS, random.Random(TENTH_SEED)))
    banks = vectors.engine.banks
    for index, (mix, token_count, mix_rng) in enumerate(loads):
        if index:
            vectors.config(model.cfg_clear())
        queries = {}
        peak = 0
        second_walks = 0
        for token, query in capacity.shared_needles(mix, mix_rng):
            vectors.config(model.cfg_needle(query, 0, token))
            words = vectors.config(model.cfg_status())
            outcome, failed = status_fields(words[-1])[1:3]
            assert (outcome, failed) in ((model.STATUS_ADDED, 0), (model.STATUS_MERGED, 0)), \
                "the model refused a needle"
            queries.setdefault(token, []).append(query)
            peak = max(peak, banks[bank_of(token)].stash_used())
            second_walks += placed_by_second_walk(banks[bank_of(token)], outcome)
        assert len(queries) == token_count and sum(map(len, queries.values())) == 6000
        assert vectors.engine.stored_needles() == token_count
        if mix == capacity.TENTH_IN_LOAD_ORDER:
            assert peak == 1 and sum(bank.stash_used() for bank in banks) == 1 and second_walks == 1

        look_up_each(vectors, queries)
    vectors.config(model.cfg_status())
    return vectors


def look_up_each(vectors, queries):
    """Look every token of {token: its queries} up in a record of its own, each record matching them."""
    first = vectors.engine.record_number
    words = vectors.text(b"".join(token + b"\n" for token in queries))
    assert words == [model.record_word(first + number, sum(1 << query for query in listed))
                     for number, listed in enumerate(queries.values())]


def capacity_long(vectors):
    """From reset, the 32 queries, then 4,617 distinct tokens in load order, token floor(j * 4,617 / 461) for
    j = 0 to 460 of 15 or 16 bytes with needles for queries 0 to 3 at position 0, one after the other, and
    every other token of 1 to 16 bytes with one needle, for query 4 + (i mod 28): 6,000 needles, each in a
    packet of its own followed by a status request. Every token is then looked up in a record of its own.

    The expected words are those of a dictionary that stores every needle: every status reports
    STATUS_ADDED or STATUS_MERGED and no failed needle, and every record matches its token's queries. They
    come from the reference model with a stash of UNBOUNDED_STASH entries a bank for this load. The model
    with the specification's stash refuses needles of this set (the capacity study, set LONG_TENTH_SEED),
    so the run fails on a design that does."""
    vectors.config(*[model.cfg_query(query, 1, True) for query in range(model.QUERIES)])
    banks = vectors.engine.banks
    for bank in banks:
        bank.stash = [None] * UNBOUNDED_STASH
    queries = {}
    for token, query in capacity.shared_needles(capacity.LONG_TENTH_IN_LOAD_ORDER, random.Random(LONG_TENTH_SEED)):
        vectors.config(model.cfg_needle(query, 0, token))
        words = vectors.config(model.cfg_status())
        outcome, failed = status_fields(words[-1])[1:3]
        expected = model.STATUS_MERGED if token in queries else model.STATUS_ADDED
        assert (outcome, failed) == (expected, 0), "the model refused a needle"
        queries.setdefault(token, []).append(query)
    assert len(queries) == capacity.TENTH_TOKENS and sum(map(len, queries.values())) == 6000
    assert sum(len(listed) == 4 and len(token) >= 15 for token, listed in queries.items()) == capacity.TENTH_SHARED
    assert vectors.engine.stored_needles() == capacity.TENTH_TOKENS
    look_up_each(vectors, queries)
    vectors.config(model.cfg_status())
    return vectors


def case_barrier():
    vectors = Vectors("barrier")
    vectors.engine.trace_enabled = True

    # Held status replies from reset, then a reset before the barrier cases
    status_order(vectors)
    vectors.reset()
    vectors.config(*enable(0, [b"alarm"]), *enable(1, [b"disk", b"full"]), model.cfg_query(2, 1, True))

    # A query change and a status request under output back-pressure
    vectors.hold(400)
    for _ in range(12):
        vectors.text(b"alarm disk full\nalarm\n")
    vectors.config(model.cfg_query(0, 1, False), model.cfg_status())
    vectors.text(b"alarm\ndisk full\nalarm disk full\n")
    vectors.hold(300)
    vectors.text(b"disk full\n" * 4)
    vectors.config(model.cfg_status())
    vectors.config(model.cfg_query(0, 1, True))
    vectors.text(b"alarm\n")
    vectors.sync()

    # A configuration packet right behind a single record from idle
    for packet in ([model.cfg_query(0, 1, False)], [model.cfg_record_number(1000)],
                   [model.cfg_delimiters(b" \t\r", ord(";"))], [model.cfg_clear()], [model.cfg_status()]):
        vectors.sync(30)
        words = vectors.text(b"alarm\n")
        assert words and not words[0][0]
        vectors.config(*packet)
        vectors.text(b"alarm;" if packet[0][0][0] & 0xFF == model.OP_DELIMITERS else b"alarm\n")
        vectors.config(model.cfg_delimiters(b" \t\r", ord("\n")), *enable(0, [b"alarm"]),
                       model.cfg_record_number(2000))

    # A record in progress keeps its vectors and mask across a packet
    vectors.sync(30)
    vectors.text(b"alarm ")
    vectors.config(model.cfg_query(0, 1, False))
    vectors.text(b"\n")
    vectors.text(b"disk ")
    vectors.config(model.cfg_status())
    vectors.text(b"full\n")
    vectors.text(b"dis")
    vectors.config(model.cfg_status())
    vectors.text(b"k full\n")
    vectors.text(b"ful")
    vectors.config(model.cfg_delimiters(b" \t\rl", ord("\n")))
    vectors.text(b"l disk fu\n")
    vectors.config(model.cfg_delimiters(b" \t\r", ord("\n")), model.cfg_query(0, 1, True))

    # A needle write right behind a lookup of the same token, and a lookup right behind a write
    for token in [b"newtoken", b"second", b"third"]:
        vectors.sync(30)
        words = vectors.text(token + b"\n")
        assert not words
        vectors.config(model.cfg_needle(2, 0, token))
        words = vectors.text(token + b"\n")
        assert words
    vectors.text(b"late ")
    vectors.config(model.cfg_needle(2, 0, b"late"))
    vectors.text(b"late\n")
    vectors.config(model.cfg_needle(2, 0, b"fresh"))
    vectors.text(b"fresh\n")

    # Status requests among records under random back-pressure
    vectors.mode(100, 30)
    for index in range(40):
        vectors.text(b"alarm\ndisk full\n" + (b"x\n" * (index % 4)))
        if index % 3 == 0:
            vectors.config(model.cfg_status())
        if index % 5 == 0:
            vectors.config(model.cfg_query(0, 1, index % 2 == 0), model.cfg_status())
    vectors.mode()

    # A query change and a status request while results wait in the stores and the head register: the
    # output is held, one bank's store is full and the other banks hold entries when the packet arrives.
    rng = random.Random(51)
    text = BankText(rng, hot_banks=(5,))
    vectors.config(*text.commands())
    changed = [query for query, phrase in enumerate(text.phrases) if len(phrase) > 1][:2]
    for hold in (30, 60, 110, 180, 270, 400):
        vectors.sync(20)
        vectors.hold(hold)
        beats = [text.matching_beat(bank) for bank in range(model.BANKS)]
        beats += text.beats(8, lambda index: [5] * 4)
        beats += text.beats(4, lambda index: rng.sample(range(model.BANKS), 4))
        vectors.send(beats)
        vectors.config(model.cfg_query(changed[0], 1, True), model.cfg_query(changed[1], 1, False),
                       model.cfg_status())
        vectors.send(beats)
        vectors.config(*[model.cfg_query(query, len(text.phrases[query]), True) for query in changed])

    # Needle writes and clears answer with tag 5'b10000 and must write no store entry, so each bank's
    # allocation pointer is moved off entry 0 before its write and the lookups after it pass entry 0.
    # Each of those lookups follows an idle pipeline, so that a full bit set by a write would let the
    # head register load before the lookup's own result.
    for bank in range(model.BANKS):
        vectors.sync(20)
        used = sum(banks.count(bank) for banks, _ in vectors.engine.trace) % model.STORE_ENTRIES
        filler = [token for token in text.pools[bank] if token not in text.singles] or text.pools[bank]
        steps = (bank + 3 - used) % model.STORE_ENTRIES
        vectors.send([beat(rng.choice(filler) + b" ") for _ in range(steps)])
        token = token_in_bank(rng, bank, 4, 6)
        if bank % 2:
            vectors.config(model.cfg_needle(31, 0, token), model.cfg_query(31, 1, True))
        else:
            vectors.config(model.cfg_clear(), *text.commands()[1:], model.cfg_needle(31, 0, token),
                           model.cfg_query(31, 1, True))
        for index in range(18):
            vectors.send([beat(token + b"\n") if index % 2 else text.matching_beat(bank)])
            vectors.idle(12)
        vectors.send([text.beat([bank] * 4, 3) for _ in range(6)])
    return vectors


def case_wrap():
    vectors = Vectors("wrap")
    vectors.config(*enable(0, [b"hit"]), *enable(1, [b"two", b"words"]))

    vectors.config(model.cfg_record_number(0xFFFFFFFD))
    vectors.text(b"hit\nmiss\nhit\nhit\n")
    vectors.config(model.cfg_status())

    # Several records and the wrap in one group
    vectors.config(model.cfg_record_number(0xFFFFFFFE))
    vectors.send([beat(b"hit\nhit\nhit\nhit\n")])
    vectors.config(model.cfg_record_number(0xFFFFFFFE))
    vectors.send([beat(b"x\nhit\nhit\n\n\n\n\nx\n")])

    # The wrapping record ends at tlast, does not match, or is empty
    vectors.config(model.cfg_record_number(0xFFFFFFFF))
    vectors.send([beat(b"two words", last=True)])
    vectors.config(model.cfg_record_number(0xFFFFFFFF))
    vectors.text(b"miss\nhit\n")
    vectors.config(model.cfg_record_number(0xFFFFFFFF))
    vectors.text(b"\n\nhit\n")
    # A new number inside a record is the number of that record
    vectors.text(b"hit ")
    vectors.config(model.cfg_record_number(0xFFFFFFFF))
    vectors.text(b"two words\nhit\n")
    vectors.text(b"two ")
    vectors.config(model.cfg_record_number(0x12345678))
    vectors.text(b"words\n")

    vectors.config(model.cfg_record_number(0xFFFFFFF0))
    vectors.text(b"hit\n\n" * 10 + b"two\nwords\n", last=True)
    vectors.config(model.cfg_status())

    # Across the wrap under back-pressure, with status requests
    vectors.mode(80, 25)
    for round_index in range(6):
        vectors.config(model.cfg_record_number(0xFFFFFFFF - round_index))
        vectors.text(b"hit two words\n" * 3 + b"hit\n" * (round_index % 3) + b"\n")
        vectors.config(model.cfg_status())
    vectors.mode()
    return vectors


def case_backpressure():
    vectors = Vectors("backpressure")
    rng = random.Random(61)
    pool, commands = query_set(rng, 24)
    vectors.config(*commands)
    for offer, ready, records in ((70, 50, 300), (100, 10, 150), (30, 90, 150), (100, 50, 200), (50, 3, 60)):
        vectors.mode(offer, ready)
        vectors.text(random_text(rng, pool, records, match_rate=0.6))
        if ready < 20:
            vectors.config(model.cfg_status())
    vectors.mode()

    # Four tokens of one bank in every beat, so that each lane's queue in that bank fills to its
    # credits and then drains
    for bank_index in range(8):
        hits = [token_in_bank(rng, bank_index, 2, 2) for _ in range(3)]
        vectors.config(*enable(24 + bank_index, [hits[0]]))
        beats = []
        for index in range(16):
            tokens = [rng.choice(hits) for _ in range(4)]
            ending = b"\n" if index % 4 == 3 else b" "
            beats.append(beat(b" ".join(tokens).ljust(15) + ending))
        vectors.send(beats)

    # Result stores, window and head register
    text = store_full(vectors, rng)
    lane_collisions(vectors, rng)
    held_window(vectors, rng, text)
    head_takes(vectors, rng, text)
    return vectors


def query_set(rng, queries):
    """Random phrase queries over a small token pool; returns (pool, configuration commands).

    The pool ends with the phrases themselves, joined by spaces, so that random text holds whole phrases.
    """
    words = [random_token(rng, 1, 12) for _ in range(24)]
    phrases = []
    commands = []
    for query in range(queries):
        phrase = [rng.choice(words) for _ in range(rng.choice([1, 1, 2, 2, 3, 4]))]
        phrases.append(b" ".join(phrase))
        commands += enable(query, phrase)
    return words + phrases, commands


def random_text(rng, pool, records, match_rate=0.5):
    data = b""
    for _ in range(records):
        tokens = [rng.choice(pool) if rng.random() < match_rate else random_token(rng, 1, 20)
                  for _ in range(rng.randint(0, 6))]
        separators = [rng.choice([b" ", b" ", b"  ", b"\t", b"\r"]) for _ in tokens]
        data += b"".join(token + separator for token, separator in zip(tokens, separators))
        data += rng.choice([b"\n", b"\n", b"\r\n", b"\n\n"])
    return data


class BankText:
    """Token pools by bank and phrase queries over them, for beats whose lanes look up in chosen banks.

    Tokens are two or three bytes, so four of them and their delimiters fit one beat.
    """

    def __init__(self, rng, hot_banks=(), hot_tokens=8, cold_tokens=3):
        self.rng = rng
        self.pools = {}
        seen = set()
        for bank in range(model.BANKS):
            pool = []
            for _ in range(hot_tokens if bank in hot_banks else cold_tokens):
                token = token_in_bank(rng, bank, 2, 3, avoid=seen)
                seen.add(token)
                pool.append(token)
            self.pools[bank] = pool

        # Eight singles, then phrases inside each bank's pool and across banks, at most four queries a token
        use = {token: 0 for token in seen}
        phrases = []
        banks = list(hot_banks) + [bank for bank in range(model.BANKS) if bank not in hot_banks]
        while len(phrases) < model.QUERIES:
            bank = banks[len(phrases) % len(banks)]
            other = rng.choice(banks)
            length = 1 if len(phrases) < 8 else rng.choice([1, 2, 2, 2, 3])
            candidates = [token for token in self.pools[bank] + self.pools[other] if use[token] < 4]
            if len(candidates) < length:
                length = 1
                candidates = [token for token in seen if use[token] < 4]
            phrase = rng.sample(sorted(candidates), length)
            for token in phrase:
                use[token] += 1
            phrases.append(phrase)
        self.phrases = phrases
        self.singles = [phrase[0] for phrase in phrases if len(phrase) == 1]

    def commands(self):
        """A clear, then every query with its phrase."""
        commands = [model.cfg_clear()]
        for query, phrase in enumerate(self.phrases):
            commands += enable(query, phrase)
        return commands

    def beat(self, banks, end=None):
        """One beat that ends a token for each entry of banks, with a record end after lane end."""
        tokens = [self.rng.choice(self.pools[bank]) for bank in banks]
        data = b"".join(token + (b"\n" if lane == end else b" ") for lane, token in enumerate(tokens))
        return beat(data.ljust(16, b" "))

    def beats(self, count, pattern, end_rate=0.8):
        """count beats whose lanes go to the banks that pattern(index) gives, at most one record end a beat."""
        result = []
        for index in range(count):
            banks = pattern(index)
            end = self.rng.randrange(len(banks)) if self.rng.random() < end_rate else None
            result.append(self.beat(banks, end))
        return result

    def matching_beat(self, bank):
        """A one-token record that matches a single-token query, in the given bank when it has one."""
        tokens = [token for token in self.singles if bank_of(token) == bank] or self.singles
        return beat(self.rng.choice(tokens) + b"\n")


class RecordText:
    """Tokens on a query of their own, eight in one bank and one in each other bank, for beats of four
    one-token records, so that a result read from the wrong entry shows in the record words."""

    def __init__(self, rng, bank):
        self.rng = rng
        self.hot = []
        while len(self.hot) < 8:
            self.hot.append(token_in_bank(rng, bank, 3, 3, avoid=self.hot))
        self.cold = [token_in_bank(rng, other, 3, 3) for other in range(model.BANKS) if other != bank]

    def commands(self):
        commands = [model.cfg_clear()]
        for query, token in enumerate(self.hot + self.cold):
            commands += enable(query, [token])
        return commands

    def beat(self, count):
        """Four one-token records, count of them in the hot bank."""
        tokens = self.rng.sample(self.hot, count) + self.rng.sample(self.cold, 4 - count)
        self.rng.shuffle(tokens)
        return beat(b"".join(token + b"\n" for token in tokens))


def other_bank(rng, hot):
    return rng.choice([bank for bank in range(model.BANKS) if bank not in hot])


def grant_cycles(groups, pointers):
    """Grant cycles of the lookups of groups that issue in consecutive cycles, from known round-robin turns.

    A request issued in cycle c is in the bank input register at c + 1 and may be granted there. Returns
    {(group, lane): cycle} and the pointers (last granted lane of each bank) afterwards.
    """
    pointers = list(pointers)
    waiting = [[[] for _ in range(model.LANES)] for _ in range(model.BANKS)]
    arrivals = {}
    for index, banks in enumerate(groups):
        for lane, bank in enumerate(banks):
            if bank is not None:
                arrivals.setdefault(index + 1, []).append((bank, lane, index))
    remaining = sum(len(entries) for entries in arrivals.values())
    grants = {}
    cycle = 0
    while remaining:
        for bank, lane, index in arrivals.pop(cycle, []):
            waiting[bank][lane].append(index)
        for bank in range(model.BANKS):
            lanes = [lane for lane in range(model.LANES) if waiting[bank][lane]]
            if lanes:
                lane = min(lanes, key=lambda candidate: (candidate - pointers[bank] - 1) % model.LANES)
                pointers[bank] = lane
                grants[(waiting[bank][lane].pop(0), lane)] = cycle
                remaining -= 1
        cycle += 1
    return grants, pointers


def burst_events(groups, pointers):
    """Per the grant order: the largest number of banks that answer one lane in one cycle for each lane,
    and for each group after the first, its last grant less the previous group's."""
    grants, _ = grant_cycles(groups, pointers)
    answering = {}
    for (index, lane), cycle in grants.items():
        answering.setdefault((cycle, lane), set()).add(groups[index][lane])
    most = [0] * model.LANES
    for (_, lane), banks in answering.items():
        most[lane] = max(most[lane], len(banks))
    last = [max(cycle for (index, _), cycle in grants.items() if index == group) for group in range(len(groups))]
    return most, [last[index] - last[index - 1] for index in range(1, len(groups))]


def priming_beats(text):
    """Two beats whose lookups reach every bank alone, lane l at banks l and l + 4, so that each bank's
    last granted lane is known: bank b's is lane b mod 4."""
    return [text.beat([lane for lane in range(model.LANES)]),
            text.beat([lane + model.LANES for lane in range(model.LANES)])]


def store_full(vectors, rng):
    """Consecutive groups whose lookups crowd one or two banks, so that issue waits for store room."""
    text = BankText(rng, hot_banks=(3, 6))
    vectors.config(*text.commands())
    patterns = [
        ("four lanes at bank 3", lambda index: [3] * 4),
        ("four lanes at bank 6", lambda index: [6] * 4),
        ("three lanes at bank 3", lambda index: [other_bank(rng, (3,)) if lane == index % 4 else 3
                                                 for lane in range(4)]),
        ("two lanes at bank 6", lambda index: [6 if (lane + index) % 2 else other_bank(rng, (6,))
                                               for lane in range(4)]),
        ("banks 3 and 6 alternating", lambda index: [3, 6, 3, 6] if index % 2 else [6, 6, 3, 3]),
        ("bank 3 in 40% of lanes", lambda index: [3 if rng.random() < 0.4 else other_bank(rng, (3,))
                                                  for _ in range(4)]),
    ]
    stalled = 0
    for name, pattern in patterns:
        _, statistics = vectors.model_rate(text.beats(48, pattern))
        assert statistics["store_stall"] > 0, name
        stalled += statistics["store_stall"]
    assert stalled > 100

    # Groups of one to three tokens in a store-bound stream
    beats = []
    for index in range(60):
        banks = [3] * rng.randint(1, 4) if index % 3 else [3, 3, other_bank(rng, (3,))]
        beats.append(text.beat(banks, rng.randrange(len(banks))))
    vectors.model_rate(beats)
    return text


def lane_collisions(vectors, rng):
    """Short bursts, each from known round-robin turns, in which several banks answer one lane in one cycle
    and groups complete out of order, in order and at once; the pipeline drains between bursts."""
    text = BankText(rng, hot_banks=range(model.BANKS), hot_tokens=4)
    vectors.config(*text.commands())
    start = [bank % model.LANES for bank in range(model.BANKS)]
    best = [0] * model.LANES
    steps = {"earlier": 0, "same": 0, "next": 0}
    bursts = 0
    tries = 0
    while min(best) < 3 or max(best) < 4 or min(steps.values()) < 8 or bursts < 12:
        tries += 1
        assert tries < 200000, "no burst search converged"
        busy = rng.sample(range(model.BANKS), rng.randint(2, 4))
        groups = []
        for _ in range(rng.randint(3, 6)):
            groups.append([rng.choice(busy) if rng.random() < 0.6 else rng.randrange(model.BANKS)
                           for _ in range(model.LANES)])
        per_bank = [sum(group.count(bank) for group in groups) for bank in range(model.BANKS)]
        if max(per_bank) > model.STORE_ENTRIES:
            continue
        most, differences = burst_events(groups, start)
        gain = any(most[lane] > best[lane] and most[lane] >= 3 for lane in range(model.LANES))
        gain = gain or (max(most) == 4 and max(best) < 4)
        earlier = sum(difference < 0 for difference in differences)
        same = differences.count(0)
        following = differences.count(1)
        gain = gain or (earlier and steps["earlier"] < 8) or (same and steps["same"] < 8)
        gain = gain or (following and steps["next"] < 8)
        if not gain and bursts >= 12:
            continue
        bursts += 1
        best = [max(old, new) for old, new in zip(best, most)]
        steps["earlier"] += earlier
        steps["same"] += same
        steps["next"] += following
        vectors.idle(30)
        vectors.send(priming_beats(text))
        vectors.idle(30)
        vectors.send([text.beat(group, rng.choice([None, rng.randrange(model.LANES)])) for group in groups])
    return bursts


def held_window(vectors, rng, text):
    """m_axis_tready low for long stretches: the output queue, head register, window and stores fill and
    the input stalls; then the output is released."""
    vectors.config(*text.commands())
    hold = 2500
    first = [text.matching_beat(bank) for bank in range(4)]
    fills = [
        [text.matching_beat(index % model.BANKS) for index in range(60)],
        first + [text.beat([3] * 4, index % 4) for index in range(40)],
        [text.matching_beat(index % model.BANKS) if index % 2 else beat(b"\n\n") for index in range(60)],
        first + [many_tokens(text, 5, (6,)) for _ in range(24)],
    ]
    for beats in fills:
        vectors.sync(20)
        vectors.hold(hold)
        vectors.stall_watch(beats, hold - 300)

    # Short releases inside a long stretch
    vectors.sync(20)
    for index in range(12):
        vectors.hold(rng.randint(20, 200))
        vectors.send(text.beats(6, lambda lane_index: [3, 3, other_bank(rng, (3,)), 6]))
    vectors.sync()

    # One to four lookups of a group in bank 3, so that a result written over one that still waits in a
    # store shows in the record words
    records = RecordText(rng, 3)
    vectors.config(*records.commands())
    for hold in (2500, 400, 150, 60, 20):
        vectors.sync(20)
        vectors.hold(hold)
        beats = [records.beat(rng.randint(1, 4)) for _ in range(24)]
        if hold > 1000:
            vectors.stall_watch(beats, hold - 300)
        else:
            vectors.send(beats)
    vectors.sync()


def head_takes(vectors, rng, text):
    """Back-to-back groups while the head is taken, held by the sequencer or refilled in the same cycle."""
    vectors.config(*text.commands())

    # Groups that complete in consecutive cycles, the head taken every cycle
    pattern = lambda index: rng.sample(range(model.BANKS), 4)
    vectors.model_rate(text.beats(64, pattern))

    # Beats of five to eight tokens give back-to-back groups from one beat
    vectors.send([many_tokens(text, rng.randint(5, 8), range(model.BANKS)) for _ in range(40)])

    # Groups that close two matching records, so that the sequencer holds the head for a cycle
    beats = []
    for _ in range(40):
        first, second = rng.sample(text.singles, 2)
        beats.append(beat((first + b"\n" + second + b"\n").ljust(16, b" ")))
    vectors.send(beats)
    for records in (2, 3, 4, 3, 2, 4) * 4:
        data = b"".join(token + b"\n" for token in rng.sample(text.singles, records))
        vectors.send([beat(data.ljust(16, b" "))])


def many_tokens(text, count, banks):
    """A beat that ends five to eight tokens, two-byte ones from the pools of banks and single letters."""
    pairs = [token for bank in banks for token in text.pools[bank] if len(token) == 2]
    doubles = min(count, 16 - 2 * count)
    tokens = [text.rng.choice(pairs) for _ in range(doubles)]
    tokens += [bytes([text.rng.choice(LETTERS)]) for _ in range(count - doubles)]
    text.rng.shuffle(tokens)
    return beat(b" ".join(tokens) + b"\n")


def case_reset():
    vectors = Vectors("reset")
    rng = random.Random(71)

    def load():
        pool, commands = query_set(rng, 12)
        vectors.config(*commands)
        return pool

    # The first beat is offered at the end of the bench's own reset.
    pool = load()
    vectors.text(random_text(rng, pool, 40, 0.7))

    # Reset alone, then traffic that must match
    vectors.reset()
    pool = load()
    vectors.text(random_text(rng, pool, 40, 0.7))

    # Reset in mid-traffic, with words in flight
    vectors.text(random_text(rng, pool, 20, 0.9))
    vectors.reset(cut=True)
    vectors.text(b"a b c\n")
    pool = load()
    vectors.text(random_text(rng, pool, 40, 0.7))

    # Reset with records held by m_axis_tready
    vectors.hold(200)
    vectors.text(random_text(rng, pool, 30, 0.9))
    vectors.reset(cut=True)
    pool = load()
    vectors.text(random_text(rng, pool, 20, 0.7))

    # Reset during the clear sweep of a reset, and of OP_CLEAR
    vectors.reset()
    vectors.idle(100)
    vectors.reset()
    pool = load()
    vectors.text(random_text(rng, pool, 20, 0.7))
    vectors.config(model.cfg_clear())
    vectors.idle(50)
    vectors.reset()
    pool = load()
    vectors.text(random_text(rng, pool, 20, 0.7))

    # Reset from a random start: random traffic and commands first
    for _ in range(3):
        vectors.mode(rng.randint(40, 100), rng.randint(20, 100))
        for _ in range(8):
            vectors.send(random_beats(rng, pool, 12))
            vectors.config(*random_commands(rng, pool, 3))
        vectors.reset(cut=True, poison=rng.random() < 0.5)
        vectors.mode()
        pool = load()
        vectors.text(random_text(rng, pool, 30, 0.7))
        vectors.config(model.cfg_status())

    # Reset of the minimum length with the output held, a full store and lookups still in flight, at
    # several points of the traffic. The first beat after it is offered in the first cycle after the reset
    # ends, and the traffic after the sweep crowds the same bank.
    records = RecordText(rng, 2)
    for delay in (0, 1, 3, 6, 10, 15):
        vectors.config(*records.commands())
        vectors.hold(700)
        vectors.send([records.beat(4) for _ in range(3 + delay % 3)])
        vectors.idle(delay)
        vectors.reset(cut=True, poison=delay % 2 == 0)
        vectors.send([records.beat(4)])
        vectors.config(*records.commands())
        vectors.send([records.beat(rng.randint(1, 4)) for _ in range(40)])
        vectors.config(model.cfg_status())
    text = BankText(rng, hot_banks=(2,))

    # Minimum-length reset while the input holds a beat: the output is held until the input stalls, and
    # the beat that waits in the input slice from before the reset must be discarded
    for poison in (False, True):
        vectors.config(*records.commands())
        vectors.hold(3000)
        vectors.send([records.beat(rng.randint(1, 4)) for _ in range(80)], optional=True)
        vectors.reset(cut=True, poison=poison, after_refusal=True)
        vectors.send([records.beat(4)])
        vectors.config(*records.commands())
        vectors.send([records.beat(rng.randint(1, 4)) for _ in range(20)])
        vectors.config(model.cfg_status())

    # Minimum-length reset from a random start with crowded stores and random back-pressure
    for _ in range(3):
        vectors.config(*text.commands())
        vectors.mode(rng.randint(60, 100), rng.randint(5, 60))
        for _ in range(4):
            vectors.send(text.beats(rng.randint(4, 12), lambda index: [2 if rng.random() < 0.6 else
                                                                      rng.randrange(model.BANKS)
                                                                      for _ in range(4)]))
            vectors.send(random_beats(rng, pool, 4))
            vectors.config(*random_commands(rng, pool, 2))
        vectors.idle(rng.randint(0, 12))
        vectors.reset(cut=True, poison=rng.random() < 0.5)
        vectors.mode()
        vectors.send(text.beats(1, lambda index: [2] * 4))
        vectors.config(*text.commands())
        vectors.send(text.beats(24, lambda index: [2] * 4))
        vectors.config(model.cfg_status())
    return vectors


def random_beats(rng, pool, count):
    """Beats of random text with random tkeep and tlast; bytes above tkeep are random too."""
    beats = []
    alphabet = b"abcdefghij \t\r\n\n\x00"
    for _ in range(count):
        if rng.random() < 0.5:
            data = b" ".join(rng.choice(pool) for _ in range(3))[:16]
        else:
            data = bytes(rng.choice(alphabet) for _ in range(16))
        keep = rng.choice([16, 16, 16, rng.randint(0, 16)])
        junk = bytes(rng.randrange(256) for _ in range(16))
        beats.append(beat(data, min(keep, len(data)), last=rng.random() < 0.1, junk=junk))
    return beats


def random_commands(rng, pool, count):
    commands = []
    for _ in range(count):
        choice = rng.randrange(7)
        if choice == 0:
            commands.append(model.cfg_query(rng.randrange(32), rng.randint(1, 4), rng.random() < 0.7))
        elif choice in (1, 2):
            token = rng.choice(pool).split()[0][:16]
            commands.append(model.cfg_needle(rng.randrange(32), rng.randrange(4), token))
        elif choice == 3:
            commands.append(model.cfg_status())
        elif choice == 4:
            commands.append(model.cfg_record_number(rng.choice([rng.randrange(1 << 32), 0xFFFFFFFE])))
        elif choice == 5:
            delimiters = bytes(rng.choice(b" \t\r,;:=") for _ in range(rng.randint(0, 8)))
            commands.append(model.cfg_delimiters(delimiters, rng.choice(b"\n\n\n;")))
        else:
            commands.append(model.cfg_clear() if rng.random() < 0.3 else model.cfg_status())
    return commands


def case_reload():
    vectors = Vectors("reload")
    phrases = {0: [b"disk", b"full"], 1: [b"alpha"], 2: [b"beta", b"gamma"], 3: [b"full"]}
    commands = []
    for query, phrase in phrases.items():
        commands += enable(query, phrase)
    vectors.config(*commands)
    stream = b"disk full\nalpha\nbeta gamma\nfan fail\ndisk full alpha\n"
    vectors.text(stream)

    # A clear with the stream right behind it: nothing matches until the reload
    vectors.config(model.cfg_clear())
    words = vectors.text(stream)
    assert not words
    vectors.config(model.cfg_status())

    # Query 0 replaced in mid-record: clear, new phrase, the other queries reloaded
    phrases[0] = [b"fan", b"fail"]
    commands = [model.cfg_query(0, 2, True), needles(0, phrases[0])]
    for query in (1, 2, 3):
        commands.append(needles(query, phrases[query]))
    vectors.config(*commands)
    vectors.text(stream)
    vectors.text(b"disk ")
    vectors.config(model.cfg_clear(), model.cfg_query(0, 2, True), needles(0, [b"disk", b"full"]),
                   needles(1, phrases[1]), model.cfg_status())
    vectors.text(b"full\n" + stream)

    for round_index in range(4):
        old = phrases[0]
        phrases[0] = [b"new%d" % round_index, b"phrase"]
        commands = [model.cfg_clear(), needles(0, phrases[0])]
        for query in (1, 2, 3):
            commands.append(needles(query, phrases[query]))
        commands.append(model.cfg_status())
        vectors.config(*commands)
        first = vectors.engine.record_number
        words = vectors.text(b" ".join(old) + b"\n" + b" ".join(phrases[0]) + b"\n" + stream)
        assert not any(word[1] >> 32 == first and word[1] & 1 for word in words if not word[0])
        assert any(word[1] >> 32 == first + 1 and word[1] & 1 for word in words if not word[0])
    return vectors


def case_random():
    vectors = Vectors("random")
    rng = random.Random(81)
    pool, commands = query_set(rng, 32)
    vectors.config(*commands)
    for _ in range(60):
        vectors.mode(rng.choice([100, 100, 80, 50]), rng.choice([100, 100, 70, 40, 10]))
        if rng.random() < 0.6:
            vectors.text(random_text(rng, pool, rng.randint(2, 15), 0.6), last=rng.random() < 0.3)
        else:
            vectors.send(random_beats(rng, pool, rng.randint(2, 20)))
        if rng.random() < 0.5:
            vectors.config(*random_commands(rng, pool, rng.randint(1, 4)))
        if rng.random() < 0.2:
            vectors.config(model.cfg_delimiters(b" \t\r", ord("\n")), *commands)
    vectors.mode()
    vectors.config(model.cfg_status())
    return vectors


def case_workload():
    vectors = Vectors("workload")
    setup, stream = workload.vectors()
    vectors.send(setup)
    vectors.sync(20)
    vectors.mark(MARK_WORKLOAD_START)
    vectors.send(stream)
    vectors.mark(MARK_WORKLOAD_END)
    vectors.config(model.cfg_status())
    return vectors


def status_order(vectors):
    """Status replies held at the output while later commands change the counters, from reset."""
    engine = vectors.engine
    token = b"full"
    bank = engine.banks[bank_of(token)]
    row = model.hash_rows(token, len(token))[0]
    assert bank_of(b"new") != bank_of(token)

    # One token on four queries, from reset, the fourth packed into its way
    vectors.config(*[model.cfg_needle(query, 0, token) for query in range(4)])
    assert engine.outcomes == [model.STATUS_ADDED] + [model.STATUS_MERGED] * 3
    assert model.packed_word(bank.keys[0][row]) and bank.way_entry(row, 1) is None

    # Each reply keeps the counters of its own command, although the needles after it have been
    # answered before m_axis_tready rises
    vectors.mode(100, 0)
    words = vectors.config(model.cfg_needle(4, 0, token), model.cfg_status(),
                           model.cfg_needle(0, 0, b"new"), model.cfg_status(),
                           model.cfg_needle(0, 0, b"new"), model.cfg_needle(5, 0, token))
    vectors.idle(200)
    vectors.mode()
    assert engine.outcomes[4:] == [model.STATUS_POSTINGS_FULL, model.STATUS_ADDED, model.STATUS_DUPLICATE,
                                   model.STATUS_POSTINGS_FULL]
    assert [status_fields(word) for word in words] == [(model.KIND_REPLY, model.STATUS_POSTINGS_FULL, 1, 0),
                                                       (model.KIND_REPLY, model.STATUS_ADDED, 1, 0)]

    # The run's +sram_flip upsets way 0 of the token's meta row right after the needle below, the
    # fifth write to that row, since the refused needles wrote nothing
    vectors.sync()
    vectors.config(model.cfg_needle(1, 1, token))
    assert engine.outcomes[-1] == model.STATUS_MERGED
    bit = 20
    bank.corrupt(row, 0, meta_bit=bit)
    upset = f"+sram_flip=u_bank{bank_of(token)}.u_store.u_meta_sram.u_macro,{row},{bit},5"
    with open(os.path.join(ROOT, "design.json"), encoding="ascii") as handle:
        runs = [entry.split() for entry in json.load(handle)["bench"]["plusargs"]]
    runs = [run for run in runs if f"+test={vectors.name}" in run]
    if not runs or any([word for word in run if word.startswith("+sram_flip=")] != [upset] for run in runs):
        raise SystemExit(f"design.json: every run of test {vectors.name} needs {upset}")

    # A parity error counted while two replies wait, and a reply after it
    vectors.hold(400)
    words = vectors.config(model.cfg_status(), model.cfg_status())
    words += vectors.text(token + b"\n")
    words += vectors.config(model.cfg_status())
    assert [status_fields(word) for word in words] == [(model.KIND_REPLY, model.STATUS_MERGED, 2, 0)] * 2 + \
        [(model.KIND_REPLY, model.STATUS_MERGED, 2, 1)]


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "capacity": case_capacity,
    "records": case_records,
    "postings": case_postings,
    "barrier": case_barrier,
    "wrap": case_wrap,
    "tokens": case_tokens,
    "backpressure": case_backpressure,
    "reset": case_reset,
    "reload": case_reload,
    "random": case_random,
}


def main(names):
    os.makedirs(CASES_DIR, exist_ok=True)
    for name in names or CASES:
        vectors = CASES[name]()
        lines = vectors.write()
        print(f"top_{name}.hex: {lines} lines, {vectors.expected} expected words")


if __name__ == "__main__":
    main(sys.argv[1:])
