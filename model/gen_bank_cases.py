#!/usr/bin/env python3
"""Write the dictionary-bank testbench vectors, tests/cases/bank_*.hex, from the reference model.

The vector files are generated: change this script and run it again rather than editing them.
"""

import argparse
import copy
import json
import os
import random
import sys

import tse_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

# Command words, 256 bits, opcode in bits 255:252
OP_END = 0x0
OP_REQUEST = 0x1
OP_QUIET = 0x2
OP_IDLE = 0x3
OP_RESET = 0x4
OP_PHASE = 0x5
OP_HEADER = 0xF
MAGIC = 0x42414E4B

# Phase checks (argument bits of OP_PHASE)
PHASE_STREAM = 1
PHASE_ROTATION = 2
PHASE_BOUND = 4

LANES = model.LANES
RESET_CYCLES = 16
EPOCH_LIMIT = 1 << 12

# Bytes of generated tokens: printable, never a zero byte
ALPHABET = list(range(0x21, 0x7F))

# Byte contributions to the hash; H3 is linear, so a key's hash is the
# XOR of its bytes' contributions and the length's.
_EMPTY = {length: model.token_hash(b"", length) for length in range(1, 17)}
_CONTRIBUTION = [[model.token_hash(bytes(position) + bytes([value]), 16) ^ _EMPTY[16]
                  for value in range(256)] for position in range(16)]

ROW_MASK_LEFT = 0xFF << 3
ROW_MASK_RIGHT = 0xFF << 11

# Single-bit upsets, made by the SRAM model's +sram_flip=INSTANCE,ROW,BIT,WRITES in a run's
# plusargs. A one-byte token with one set bit is the only key that an upset of a zero word can equal.
# The stash run's upset is meta bit 29 of way 0, the query bit 4 of a packed posting.
UPSET_TOKEN = b"@"
PARITY_ROW = 90
STASH_PARITY_ROW = 140
UPSETS = {
    "writes": ("g_key[1].u_key_sram.u_macro", model.hash_rows(UPSET_TOKEN, 1)[0], 6, 0),
    "clear": ("u_meta_sram.u_macro", PARITY_ROW, 12, 4),
    "stash": ("u_meta_sram.u_macro", STASH_PARITY_ROW, 29, 4),
}
DESIGN = os.path.join(ROOT, "designs", "tse_bank.json")


def result_bits(hit, postings, status, parity):
    return (int(hit) << 40) | (postings << 4) | (status << 1) | int(parity)


class TracedBank(model.Bank):
    """The model's bank, noting every token that goes into the stash during a write, and each walk of the
    write: whether it placed its token, its evictions and the cycle that it alone would answer in."""

    def clear(self):
        super().clear()
        self.events = []
        self.walks = []

    def _stash_put(self, raws, side):
        self.events.append({"word": raws[0][0], "side": side, "ways": len(raws)})
        super()._stash_put(raws, side)

    def _walk(self, *args, **kwargs):
        placed = super()._walk(*args, **kwargs)
        self.walks.append((placed, self.last_evictions, self.last_cycle))
        return placed


def walk_cycle(evictions, reinsertions):
    """Cycle of rsp_valid, counted from the grant, for a walk that is not undone."""
    return 9 + 4 * evictions + 5 * reinsertions


def undo_cycle(evictions):
    """Cycle of rsp_valid for a walk undone after its evictions."""
    return 8 + 7 * evictions


def second_walk_cycle(first, evictions, reinsertions):
    """Cycle of rsp_valid for a new token whose walk from its left half-row was undone after first
    evictions, and whose walk from its right half-row ends."""
    return 3 + 7 * first + walk_cycle(evictions, reinsertions)


def refused_cycle(first, second):
    """Cycle of rsp_valid for a new token whose walks from both half-rows are undone."""
    return 3 + 7 * first + undo_cycle(second)


# Tokens of these lengths take a second way for a fourth query; shorter ones pack it
PAIR_LENGTHS = (15, 16)


class Stream:
    """One test: a list of bench commands with the model's expected results."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.bank = TracedBank()
        self.commands = []
        self.region = []
        self.epoch = 0
        self.used = set()
        self.requests = 0
        self.statuses = {}
        self.upsets = 0

    # Tokens

    def new_token(self, length=None):
        while True:
            size = length or self.rng.randint(1, 16)
            token = bytes(self.rng.choice(ALPHABET) for _ in range(size))
            if token not in self.used:
                self.used.add(token)
                return token

    def pair_token(self, left=None, right=None):
        """A token of 15 or 16 bytes, which takes two ways for four queries."""
        return self.find_token(left, right, self.rng.choice(PAIR_LENGTHS))

    def packed_token(self, left=None, right=None):
        """A token of up to 14 bytes, which packs a fourth posting into its way."""
        return self.find_token(left, right, self.rng.randint(5, model.PACK_LENGTH))

    def find_token(self, left=None, right=None, length=None):
        """Search random tokens for one whose rows are the given left and right rows."""
        mask = (ROW_MASK_LEFT if left is not None else 0) | (ROW_MASK_RIGHT if right is not None else 0)
        target = ((left or 0) << 3 | (right or 0) << 11) & mask
        while True:
            size = length or self.rng.randint(5, 16)
            prefix = bytes(self.rng.choice(ALPHABET) for _ in range(size - 3))
            base = model.token_hash(prefix, size)
            first, second, third = size - 3, size - 2, size - 1
            pairs = {}
            for one in ALPHABET:
                for two in ALPHABET:
                    value = (_CONTRIBUTION[first][one] ^ _CONTRIBUTION[second][two]) & mask
                    pairs.setdefault(value, []).append((one, two))
            thirds = list(ALPHABET)
            self.rng.shuffle(thirds)
            for three in thirds:
                need = (target ^ base ^ _CONTRIBUTION[third][three]) & mask
                for one, two in pairs.get(need, []):
                    token = prefix + bytes([one, two, three])
                    rows = model.hash_rows(token, size)
                    assert left is None or rows[0] == left
                    assert right is None or rows[1] == right
                    if token not in self.used:
                        self.used.add(token)
                        return token

    def byte_one_token(self, left=None, right=None):
        """A token of 16 bytes whose byte 14 is 0x01, on the given rows. The carried token's hash
        clears byte 15 of a packed word, which byte 14 = 0x00 marks; 0x01 differs from that mark in
        bit 0 alone, and byte 15 of this token is key. Bytes 12, 13 and 15 are solved for the rows."""
        mask = (ROW_MASK_LEFT if left is not None else 0) | (ROW_MASK_RIGHT if right is not None else 0)
        target = ((left or 0) << 3 | (right or 0) << 11) & mask
        while True:
            prefix = bytes(self.rng.choice(ALPHABET) for _ in range(12))
            base = model.token_hash(prefix + b"\0\0\x01", 16)
            pairs = {}
            for one in ALPHABET:
                for two in ALPHABET:
                    value = (_CONTRIBUTION[12][one] ^ _CONTRIBUTION[13][two]) & mask
                    pairs.setdefault(value, []).append((one, two))
            lasts = list(ALPHABET)
            self.rng.shuffle(lasts)
            for last in lasts:
                need = (target ^ base ^ _CONTRIBUTION[15][last]) & mask
                for one, two in pairs.get(need, []):
                    token = prefix + bytes([one, two, 0x01, last])
                    rows = model.hash_rows(token, 16)
                    assert left is None or rows[0] == left
                    assert right is None or rows[1] == right
                    if token not in self.used:
                        self.used.add(token)
                        return token

    def fresh_rows(self, count):
        """Rows that no earlier scenario of this stream used and that hold nothing on either side."""
        if not hasattr(self, "free_rows"):
            self.free_rows = list(range(model.ROWS))
            self.rng.shuffle(self.free_rows)
        self.free_rows = [row for row in self.free_rows
                          if all(self.bank.way_entry(row, way) is None for way in range(4))]
        assert len(self.free_rows) >= count
        rows, self.free_rows = self.free_rows[:count], self.free_rows[count:]
        return rows

    def take_row(self, row):
        """A given row for a scenario, as fresh_rows would give it."""
        self.fresh_rows(0)
        assert row in self.free_rows
        self.free_rows.remove(row)
        return row

    def where(self, token):
        """Return (side, row, ways) of a stored token in the model, or None."""
        word = model.key_word(token)
        left, right = model.hash_rows(token, len(token))
        for side, row in ((0, left), (1, right)):
            ways = [way for way in (2 * side, 2 * side + 1)
                    if (entry := self.bank.way_entry(row, way)) is not None
                    and model.token_word(entry[0]) == word and entry[1] == len(token)]
            if ways:
                return side, row, ways
        return None

    def stashed(self, token):
        """Return the stash entry that holds a token in the model, or None."""
        word = model.key_word(token)
        for index, entry in enumerate(self.bank.stash):
            if entry is not None and model.token_word(entry[0]) == word:
                return index
        return None

    def packed(self, token):
        """Return whether a stored or stashed token holds a packed posting."""
        if self.stashed(token) is not None:
            return model.packed_word(self.bank.stash[self.stashed(token)][0])
        side, row, ways = self.where(token)
        return len(ways) == 1 and model.packed_word(self.bank.keys[ways[0]][row])

    def stash_tokens(self):
        """Return the tokens of the valid stash entries, by entry."""
        return {index: model.key_bytes(entry[0])[:model.word_length(entry[0])]
                for index, entry in enumerate(self.bank.stash) if entry is not None}

    # Commands

    def command(self, op, argument=0, note=""):
        self.commands.append({"op": op, "argument": argument, "note": note})

    def quiet(self):
        self.resolve()
        self.command(OP_QUIET, note="quiet")

    def idle(self, cycles):
        self.command(OP_IDLE, cycles, note=f"idle {cycles}")

    def phase(self, checks=0, lanes=0):
        self.command(OP_PHASE, checks | lanes << 8, note=f"phase {checks} lanes {lanes}")

    def reset(self, cycles=RESET_CYCLES):
        self.resolve()
        self.command(OP_RESET, cycles, note=f"reset {cycles}")
        self.bank = TracedBank()
        self.epoch = 0

    def issue(self, group, latency=False):
        """One group of requests presented in one cycle: [(lane, token, posting or None), ...].

        A posting of None is a lookup, an int a write (mask zero for a clear)."""
        lanes = [lane for lane, _, _ in group]
        assert len(set(lanes)) == len(lanes)
        for index, (lane, token, posting) in enumerate(group):
            request = {"op": OP_REQUEST, "lane": lane, "token": token,
                       "write": posting is not None, "posting": posting or 0,
                       "chain": index < len(group) - 1, "latency": latency}
            self.region.append(request)
            self.commands.append(request)
            self.requests += 1

    def lookup(self, lane, token, latency=False):
        self.issue([(lane, token, None)], latency)

    def write(self, lane, token, query, position, expect=None, cycle=None):
        """A needle write on its own, as the top sends it; returns the model's outcome."""
        self.quiet()
        self.issue([(lane, token, model.make_posting(query, 1 << position))])
        self.quiet()
        status = self.last_status
        if expect is not None:
            assert status == expect, (self.name, token, query, position, status, expect)
        if cycle is not None:
            assert self.bank.last_cycle == cycle, (self.name, token, self.bank.last_cycle, cycle)
        return status

    def clear(self, lane, token=b"", query=0):
        self.quiet()
        self.issue([(lane, token, model.make_posting(query, 0))])
        self.quiet()
        assert self.last_status == model.STATUS_CLEARED

    # Expected results

    def apply(self, request):
        token, posting = request["token"], request["posting"]
        if posting >> 5 == 0:
            self.bank.clear()
            status = model.STATUS_CLEARED
        else:
            position = (posting >> 5).bit_length() - 1
            self.bank.events = []
            self.bank.walks = []
            status = self.bank.write(token, posting & 31, position)

            # the bench counts from the credit, one cycle after the grant
            request["time"] = self.bank.last_cycle - 1
            assert 6 <= request["time"] < 1 << 10
        self.statuses[status] = self.statuses.get(status, 0) + 1
        self.last_status = status
        return result_bits(False, 0, status, False)

    def upset(self, row, way, key_bit=None, meta_bit=None):
        """The bit that the run's +sram_flip turns over at this point, in the model as well."""
        self.quiet()
        self.bank.corrupt(row, way, key_bit, meta_bit)
        self.upsets += 1

    def looked_up(self, token):
        hit, postings, parity = self.bank.lookup(token)
        assert self.upsets or not parity
        return result_bits(hit, postings, model.STATUS_LOOKUP, parity)

    def resolve(self):
        """Give each request of the region since the last quiet point its expected results.

        Writes take effect in bank grant order, which the bench tracks by counting
        write responses (the epoch). With one write in a region, a lookup on another
        lane may be granted before or after it, so it carries both results."""
        region, self.region = self.region, []
        writes = [request for request in region if request["write"]]
        write_lanes = {request["lane"] for request in writes}
        assert len(write_lanes) <= 1, "writes of one region must share a lane"
        if len(writes) > 1:
            assert all(request["lane"] in write_lanes for request in region)

        if len(writes) == 1:
            lane = writes[0]["lane"]
            before = {id(request): self.looked_up(request["token"]) for request in region if not request["write"]}
            writes[0]["epoch"] = self.epoch
            writes[0]["expect"] = (self.apply(writes[0]), 0)
            writes[0]["window"] = False
            seen_write = False
            for request in region:
                if request["write"]:
                    seen_write = True
                    continue
                after = self.looked_up(request["token"])
                if request["lane"] != lane:
                    request.update(epoch=self.epoch, window=True, expect=(before[id(request)], after))
                elif seen_write:
                    request.update(epoch=self.epoch + 1, window=False, expect=(after, 0))
                else:
                    request.update(epoch=self.epoch, window=False, expect=(before[id(request)], 0))
            self.epoch += 1
        else:
            for request in region:
                if request["write"]:
                    request.update(epoch=self.epoch, window=False, expect=(self.apply(request), 0))
                    self.epoch += 1
                else:
                    request.update(epoch=self.epoch, window=False, expect=(self.looked_up(request["token"]), 0))
        assert self.epoch < EPOCH_LIMIT

    # Output

    # Request word: opcode 255:252, lane 251:250, write 249, chained to the next request 248,
    # latency check 247, result window 246, epoch 245:234, key 233:106, length 105:101,
    # posting 100:92, result at the epoch 91:51, result one write later 50:10, and for a needle write
    # the cycles from its credit to its response 9:0. A result is hit 40, postings 39:4, status 3:1,
    # parity error 0. Other words carry an argument in 31:0.
    def encode(self, entry):
        op = entry["op"]
        if op != OP_REQUEST:
            return op << 252 | entry["argument"], entry["note"]
        token = entry["token"]
        expect0, expect1 = entry["expect"]
        word = (OP_REQUEST << 252 | entry["lane"] << 250 | int(entry["write"]) << 249
                | int(entry["chain"]) << 248 | int(entry["latency"]) << 247 | int(entry["window"]) << 246
                | entry["epoch"] << 234 | model.key_word(token) << 106 | len(token) << 101
                | entry["posting"] << 92 | expect0 << 51 | expect1 << 10 | entry.get("time", 0))
        kind = "write" if entry["write"] else "lookup"
        text = token.decode("ascii").replace("/", ".").replace("*", ".")
        return word, f"lane {entry['lane']} {kind} {text}"

    def save(self, folder):
        self.quiet()
        self.command(OP_END, note="end")
        lines = [f"// {self.name}: generated by model/gen_bank_cases.py from the reference model, do not edit"]
        lines.append(f"{OP_HEADER << 252 | len(self.commands) << 32 | MAGIC:064x} // header")
        for entry in self.commands:
            word, note = self.encode(entry)
            lines.append(f"{word:064x} // {note}")
        path = os.path.join(folder, f"bank_{self.name}.hex")
        with open(path, "w", encoding="ascii") as handle:
            handle.write("\n".join(lines) + "\n")
        return path


# Building blocks

def preload(stream, count, lane=None, postings=1):
    """Write count new tokens with one to postings queries each; return them."""
    tokens = []
    for index in range(count):
        token = stream.new_token()
        queries = stream.rng.sample(range(model.QUERIES), stream.rng.randint(1, postings))
        for query in queries:
            stream.write(lane if lane is not None else index % LANES, token, query, stream.rng.randrange(4))
        tokens.append(token)
    return tokens


def full_groups(stream, lanes, count, pool):
    for _ in range(count):
        stream.issue([(lane, stream.rng.choice(pool), None) for lane in lanes])


def feeder(stream):
    """Fill a left half-row z so that later tokens of left row z go to their right half-rows."""
    z, spare = stream.fresh_rows(2)
    first = stream.find_token(left=z, right=spare)
    second = stream.find_token(left=z, right=spare)
    third = stream.find_token(left=z, right=spare)
    stream.write(0, first, 30, 0, model.STATUS_ADDED)
    stream.write(1, second, 30, 1, model.STATUS_ADDED)
    stream.write(2, third, 30, 2, model.STATUS_ADDED)
    assert stream.where(first) == (0, z, [0])
    assert stream.where(second) == (1, spare, [2])
    assert stream.where(third) == (0, z, [1])
    return z


def place_right(stream, z, right, query, lane=0, length=None):
    """A new token stored in the right half-row at row right, fed through the full left row z."""
    token = stream.find_token(left=z, right=right, length=length)
    stream.write(lane, token, query, 0, model.STATUS_ADDED)
    assert stream.where(token)[:2] == (1, right)
    return token


def chain_walk(stream, shared_meta_row=False, drained=False):
    """Scenario: a new token whose walk takes exactly three evictions whatever the LFSR picks. With a
    token in the stash, the chain end reinserts it, and its walk runs until the write has made 64
    evictions, when the token then carried goes into the stash."""
    z = feeder(stream)
    a, b, d, e1, e2 = stream.fresh_rows(5)
    c = a if shared_meta_row else stream.fresh_rows(1)[0]

    place_right(stream, z, e2, 20)
    r1 = stream.find_token(left=d, right=e1)
    r2 = stream.find_token(left=d, right=e2)
    stream.write(0, r1, 1, 0, model.STATUS_ADDED)
    stream.write(1, r2, 2, 1, model.STATUS_ADDED)
    assert stream.where(r1) == (0, d, [0]) and stream.where(r2) == (0, d, [1])

    q1 = stream.find_token(left=d, right=c)
    q2 = stream.find_token(left=d, right=c)
    stream.write(2, q1, 3, 2, model.STATUS_ADDED)
    stream.write(3, q2, 4, 3, model.STATUS_ADDED)
    assert stream.where(q1) == (1, c, [2]) and stream.where(q2) == (1, c, [3])

    p1 = stream.find_token(left=a, right=c)
    p2 = stream.find_token(left=a, right=c)
    stream.write(0, p1, 5, 0, model.STATUS_ADDED)
    stream.write(0, p2, 6, 1, model.STATUS_ADDED)
    assert stream.where(p1) == (0, a, [0]) and stream.where(p2) == (0, a, [1])

    place_right(stream, z, b, 7)
    place_right(stream, z, b, 8)

    token = stream.find_token(left=a, right=b)
    used = stream.bank.stash_used()
    assert drained == (used > 0)
    if drained:
        stream.write(1, token, 9, 2, model.STATUS_ADDED, cycle=walk_cycle(model.RELOCATION_STEPS, 1))
        assert len(stream.bank.events) == 1 and stream.bank.stash_used() == 1
    else:
        stream.write(1, token, 9, 2, model.STATUS_ADDED, cycle=walk_cycle(3, 0))
    assert stream.where(token) in ((0, a, [0]), (0, a, [1]))
    return [r1, r2, q1, q2, p1, p2, token]


def ping_pong(stream, issue_last=True, undone=False, packed=False, length=None):
    """Scenario: four tokens of one row pair fill both half-rows, and a fifth walks 64 steps. The token
    that it then carries goes into the stash. With the stash full every move is undone, and so is the
    second walk, from the right half-row, which answers in the last cycle that a write can take. With
    packed, the four hold four queries each, and their fourth postings are packed."""
    a, b = stream.fresh_rows(2)
    if packed:
        tokens = [stream.packed_token(left=a, right=b) for _ in range(5)]
    else:
        tokens = [stream.find_token(left=a, right=b, length=length) for _ in range(5)]
    for index, token in enumerate(tokens[:4]):
        queries = [10 + index, 16 + index, 22 + index, 28 + index] if packed else [10 + index]
        give(stream, token, queries, lane=index, position=index)
    assert stream.where(tokens[0]) == (0, a, [0]) and stream.where(tokens[1]) == (1, b, [2])
    assert stream.where(tokens[2]) == (0, a, [1]) and stream.where(tokens[3]) == (1, b, [3])
    assert all(stream.packed(token) == packed for token in tokens[:4])
    if issue_last:
        check_ping_pong(stream, tokens, undone)
    return tokens


def check_ping_pong(stream, tokens, undone=False):
    """Write the fifth token of a ping_pong and check the end of its walk."""
    used = stream.bank.stash_used()
    assert undone == (used == model.STASH_ENTRIES)
    steps = model.RELOCATION_STEPS
    if undone:
        places = [stream.where(token) for token in tokens]
        stream.write(0, tokens[4], 14, 0, model.STATUS_DICTIONARY_FULL, cycle=refused_cycle(steps, steps))
        assert refused_cycle(steps, steps) == 907
        assert [stream.where(token) for token in tokens] == places and not stream.bank.events
        assert stream.bank.last_evictions == 2 * steps
    else:
        stream.write(0, tokens[4], 14, 0, model.STATUS_ADDED, cycle=walk_cycle(steps, 0))
        [event] = stream.bank.events
        assert event["ways"] == 1
        left = [token for token in tokens if stream.stashed(token) is not None]
        assert len(left) == 1 and stream.where(left[0]) is None
        assert stream.bank.stash_used() == used + 1
        assert stream.bank.last_evictions == steps
    return tokens


def give(stream, token, queries, lane=0, position=0, first=model.STATUS_ADDED):
    """Needles of one token on the given queries, the first with outcome first and the rest merged."""
    for index, query in enumerate(queries):
        stream.write((lane + index) % LANES, token, query, position,
                     first if index == 0 else model.STATUS_MERGED)


def neighbour_move(stream):
    """Scenario: the fourth query of a token of 15 or 16 bytes moves the token that holds the other way of
    its half-row. A token of up to 14 bytes in the same place packs its fourth query and moves nothing."""
    z = feeder(stream)
    a, b, c, d = stream.fresh_rows(4)
    token = stream.pair_token(left=a, right=b)
    stream.write(0, token, 1, 0, model.STATUS_ADDED)
    w1 = stream.find_token(left=d, right=c)
    w2 = stream.find_token(left=d, right=c)
    stream.write(1, w1, 2, 0, model.STATUS_ADDED)
    stream.write(2, w2, 3, 0, model.STATUS_ADDED)
    assert stream.where(w2) == (1, c, [2])
    neighbour = stream.find_token(left=a, right=c)
    stream.write(3, neighbour, 4, 1, model.STATUS_ADDED)
    assert stream.where(neighbour) == (0, a, [1])
    give(stream, token, (5, 6, 13), position=1, first=model.STATUS_MERGED)
    assert stream.where(token) == (0, a, [0, 1]) and stream.where(neighbour) == (1, c, [3])
    assert stream.bank.last_evictions == 1 and stream.bank.last_cycle == walk_cycle(1, 0)
    moved = [token, neighbour]

    # longer: the neighbour's other half-row is full, and the walk goes on through z
    a, b, c = stream.fresh_rows(3)
    token = stream.pair_token(left=a, right=b)
    stream.write(1, token, 7, 0, model.STATUS_ADDED)
    place_right(stream, z, c, 8)
    neighbour = stream.find_token(left=a, right=c)
    stream.write(2, neighbour, 9, 0, model.STATUS_ADDED)
    place_right(stream, z, c, 10)
    assert stream.where(neighbour) == (0, a, [1])
    give(stream, token, (11, 12), lane=1, position=3, first=model.STATUS_MERGED)
    assert stream.where(token) == (0, a, [0]) and stream.bank.last_evictions == 0
    stream.write(1, token, 14, 3, model.STATUS_MERGED)
    assert stream.where(token) == (0, a, [0, 1]) and stream.bank.last_evictions == 3
    moved += [token, neighbour]

    # a short token beside a neighbour
    a, b, c = stream.fresh_rows(3)
    place_right(stream, z, c, 15)
    token = stream.packed_token(left=a, right=b)
    stream.write(2, token, 16, 2, model.STATUS_ADDED)
    neighbour = stream.find_token(left=a, right=c)
    stream.write(3, neighbour, 17, 0, model.STATUS_ADDED)
    assert stream.where(neighbour) == (0, a, [1])
    give(stream, token, (18, 19), lane=0, position=2, first=model.STATUS_MERGED)
    stream.write(2, token, 20, 1, model.STATUS_MERGED, cycle=8)
    assert stream.where(token) == (0, a, [0]) and stream.where(neighbour) == (0, a, [1])
    assert stream.packed(token) and stream.bank.last_evictions == 0
    return moved + [token, neighbour]


def lfsr_after(stream, steps):
    """The bank's LFSR after the given number of evictions."""
    value = stream.bank.lfsr
    for _ in range(steps):
        value = model.lfsr_next(value)
    return value


def lfsr_step(stream):
    """A new token whose walk makes exactly one eviction, to move the LFSR on by one."""
    assert stream.bank.stash_used() == 0
    row = getattr(stream, "full_right", None)
    if row is None or any(stream.bank.way_entry(row, way) is None for way in (2, 3)):
        z = feeder(stream)
        (row,) = stream.fresh_rows(1)
        place_right(stream, z, row, 28)
        place_right(stream, z, row, 29)
        stream.full_right = row
    h, e = stream.fresh_rows(2)
    pair = stream.pair_token(left=h, right=e)
    give(stream, pair, (1, 2, 3, 4))
    token = stream.find_token(left=h, right=row)
    before = stream.bank.lfsr
    stream.write(0, token, 5, 0, model.STATUS_ADDED, cycle=walk_cycle(1, 0))
    assert stream.bank.lfsr == model.lfsr_next(before) and stream.where(pair) == (1, e, [2, 3])


def feeder_tokens(stream, z):
    """The two tokens that a feeder put into its left half-row z, by way."""
    return [model.key_bytes(stream.bank.keys[way][z])[:model.word_length(stream.bank.keys[way][z])]
            for way in (0, 1)]


def neighbour_stuck(stream, undone=False):
    """Scenario: the neighbour's other half-row holds a token in both ways. The neighbour takes its lower
    way and clears the upper one, and that pair finds two tokens in one way each in its left half-row z,
    so it goes into the stash. The chain end reinserts it into its right half-row, where it evicts the
    neighbour again, which evicts the token, now in both ways, to its free right half-row. With the stash
    full the walk fails instead and both moves are undone, and no second walk follows, although the
    token's right half-row is free."""
    z = feeder(stream)
    a, b, c = stream.fresh_rows(3)
    token = stream.pair_token(left=a, right=b)
    stream.write(0, token, 1, 0, model.STATUS_ADDED)
    blocker = place_right(stream, z, c, 2, length=stream.rng.choice(PAIR_LENGTHS))
    give(stream, blocker, (3, 4, 15), lane=1, position=2, first=model.STATUS_MERGED)
    assert stream.where(blocker) == (1, c, [2, 3])
    neighbour = stream.find_token(left=a, right=c)
    stream.write(3, neighbour, 5, 0, model.STATUS_ADDED)
    assert stream.where(neighbour) == (0, a, [1])
    give(stream, token, (6, 16), first=model.STATUS_MERGED)
    singles = feeder_tokens(stream, z)

    if undone:
        assert stream.bank.stash_used() == model.STASH_ENTRIES
        assert all(stream.bank.way_entry(b, way) is None for way in (2, 3))
        stream.write(0, token, 7, 0, model.STATUS_POSTINGS_FULL, cycle=undo_cycle(2))
        assert stream.bank.last_evictions == 2 and not stream.bank.events
        assert [placed for placed, _, _ in stream.bank.walks] == [False]
        assert stream.where(token) == (0, a, [0]) and stream.where(neighbour) == (0, a, [1])
        assert stream.where(blocker) == (1, c, [2, 3])
    else:
        assert stream.bank.stash_used() == 0
        stream.write(0, token, 7, 0, model.STATUS_MERGED, cycle=walk_cycle(4, 1))
        [event] = stream.bank.events
        assert event == {"word": model.key_word(blocker), "side": 0, "ways": 2}
        assert stream.where(token) == (1, b, [2, 3]) and stream.where(neighbour) == (0, a, [0])
        assert stream.where(blocker) == (1, c, [2, 3]) and feeder_tokens(stream, z) == singles
        assert stream.bank.stash_used() == 0
    look_all(stream, [token, blocker, neighbour] + singles)

    # the blocker's upper way still holds its fourth posting
    stream.write(2, blocker, 15, 0, model.STATUS_MERGED)
    stream.write(3, blocker, 15, 2, model.STATUS_DUPLICATE)
    return [token, blocker, neighbour] + singles


def pair_evicted(stream):
    """Scenario: a new token finds its left half-row held by a token in both ways. It takes way 0, way 1 is
    cleared, key and meta, and the pair moves to its free right half-row e in its order."""
    z = feeder(stream)
    a, b, e = stream.fresh_rows(3)
    owner = stream.pair_token(left=a, right=e)
    for query in (1, 2, 3, 4):
        stream.write(query % LANES, owner, query, query - 1)
    assert stream.where(owner) == (0, a, [0, 1])
    s2 = place_right(stream, z, b, 5, lane=1)
    s3 = place_right(stream, z, b, 6, lane=2)
    assert stream.where(s2) == (1, b, [2]) and stream.where(s3) == (1, b, [3])

    # distinct tokens in the other halves of both rows, so no key word pair there is equal by chance
    r1, r2 = stream.fresh_rows(2)
    place_right(stream, z, r2, 8)
    x1 = stream.find_token(left=b, right=r1)
    x2 = stream.find_token(left=b, right=r2)
    stream.write(0, x1, 9, 0, model.STATUS_ADDED)
    stream.write(1, x2, 10, 0, model.STATUS_ADDED)
    assert stream.where(x1) == (0, b, [0]) and stream.where(x2) == (0, b, [1])
    y1 = place_right(stream, z, a, 11)
    y2 = place_right(stream, z, a, 12)

    token = stream.find_token(left=a, right=b)
    stream.write(3, token, 7, 0, model.STATUS_ADDED)
    assert stream.bank.last_evictions == 1
    assert stream.where(token) == (0, a, [0]) and stream.where(owner) == (1, e, [2, 3])

    # A key left in way 1 would make the owner miss, since a key match picks the half-row, and a
    # valid bit left there would send the next token of these rows on a walk
    look_all(stream, [owner, token, s2, s3, x1, x2, y1, y2], latency=True)
    late = stream.find_token(left=a, right=b)
    stream.write(0, late, 13, 1, model.STATUS_ADDED)
    assert stream.where(late) == (0, a, [1]) and stream.bank.last_evictions == 0
    return [owner, s2, s3, x1, x2, y1, y2, token, late]


def pair_past_single(stream, issue_last=True):
    """Scenario: a new token evicts a pair whose three postings are in way 1. The pair evicts the token in
    one way beside the free way of its right half-row b, keeps its order there, and the evicted token
    moves to the free way of its own left half-row y."""
    z = feeder(stream)
    a, b, c, u, y, f = stream.fresh_rows(6)
    full = [place_right(stream, z, c, 20, lane=1), place_right(stream, z, c, 21, lane=2)]
    filler = stream.find_token(left=y, right=f)
    stream.write(0, filler, 22, 0, model.STATUS_ADDED)
    single = stream.find_token(left=y, right=b)
    stream.write(1, single, 23, 1, model.STATUS_ADDED)
    assert stream.where(filler) == (0, y, [0]) and stream.where(single) == (1, b, [2])
    resident = stream.find_token(left=a, right=u)
    stream.write(2, resident, 24, 2, model.STATUS_ADDED)
    pair = stream.pair_token(left=a, right=b)
    give(stream, pair, (1, 2, 3), lane=3, position=1)
    assert stream.where(resident) == (0, a, [0]) and stream.where(pair) == (0, a, [1])
    stream.write(0, pair, 4, 2, model.STATUS_MERGED)
    assert stream.bank.last_evictions == 1
    assert stream.where(pair) == (0, a, [0, 1]) and stream.where(resident) == (1, u, [2])
    tokens = full + [filler, single, resident, pair]
    look_all(stream, tokens)

    token = stream.find_token(left=a, right=c)
    if issue_last:
        stream.write(1, token, 5, 3, model.STATUS_ADDED)
        check_pair_past_single(stream, token, pair, single)
    return tokens + [token]


def check_pair_past_single(stream, token, pair, single):
    a = model.hash_rows(token, len(token))[0]
    b = model.hash_rows(pair, len(pair))[1]
    y = model.hash_rows(single, len(single))[0]
    assert stream.bank.last_evictions == 2
    assert stream.where(token) == (0, a, [0]) and stream.where(pair) == (1, b, [2, 3])
    assert stream.where(single) == (0, y, [1])


def pair_swap(stream):
    """Scenario: a new token evicts a pair, which takes the ways of another pair in its right half-row b.
    That pair goes to its left half-row w, where it evicts the token beside the free way."""
    z = feeder(stream)
    a, b, c, w, v = stream.fresh_rows(5)
    full = [place_right(stream, z, c, 25, lane=2), place_right(stream, z, c, 26, lane=3)]
    single = stream.find_token(left=w, right=v)
    stream.write(0, single, 27, 3, model.STATUS_ADDED)
    held = stream.pair_token(left=w, right=b)
    give(stream, held, (1, 2, 3, 4), lane=1, position=2)
    assert stream.where(single) == (0, w, [0]) and stream.where(held) == (1, b, [2, 3])
    pair = stream.pair_token(left=a, right=b)
    give(stream, pair, (5, 6, 7, 8), lane=2, position=3)
    assert stream.where(pair) == (0, a, [0, 1])
    look_all(stream, [held, pair])

    token = stream.find_token(left=a, right=c)
    stream.write(3, token, 9, 0, model.STATUS_ADDED)
    assert stream.bank.last_evictions == 3
    assert stream.where(token) == (0, a, [0]) and stream.where(pair) == (1, b, [2, 3])
    assert stream.where(held) == (0, w, [0, 1]) and stream.where(single) == (1, v, [2])
    return full + [single, held, pair, token]


def pair_blocked(stream, stash="empty", picks=(None, None), issue_last=True):
    """Scenario: a new token evicts a pair, which finds two tokens in one way each in its right half-row b
    and goes into the stash. The chain end reinserts it into its left half-row, where it evicts the new
    token again. That evicts the token of its right half-row c that bit 0 picks, which evicts the feeder
    token of left half-row z that the next bit picks, and that one goes to its right half-row's free way.
    With the stash full the walk is undone instead, and the pair's way 1, cleared by the walk, is
    restored. The second walk then carries the new token into c, from where it takes the same path as
    above, and its chain end reinserts the stashed token."""
    z = feeder(stream)
    a, b, c = stream.fresh_rows(3)
    full = [place_right(stream, z, c, 17, lane=1), place_right(stream, z, c, 18, lane=2)]
    first = place_right(stream, z, b, 19, lane=3)
    second = place_right(stream, z, b, 20, lane=0)
    pair = stream.pair_token(left=a, right=b)
    give(stream, pair, (1, 2, 3, 4), lane=1, position=1)
    assert stream.where(pair) == (0, a, [0, 1])
    token = stream.find_token(left=a, right=c)

    # the reinsertion's picks are evictions 3 and 4
    if stash == "empty":
        assert stream.bank.stash_used() == 0
        while any(bit is not None and lfsr_after(stream, 2 + index) & 1 != bit for index, bit in enumerate(picks)):
            lfsr_step(stream)
    tokens = full + [first, second, pair] + feeder_tokens(stream, z)
    if issue_last:
        expect = blocked_expect(stream, tokens, stash)
        stream.write(2, token, 5, 0)
        check_pair_blocked(stream, tokens + [token], expect)
    return tokens + [token]


def blocked_expect(stream, tokens, stash):
    """Before the write of a pair_blocked: the token of c and the feeder token that the walk evicts, after
    the three evictions of the pair, the stashed pair and the new token, or after the pair's eviction in
    the walk that the full stash undoes."""
    full, feeders = tokens[:2], tokens[5:7]
    if stash == "empty":
        return full[lfsr_after(stream, 2) & 1], feeders[lfsr_after(stream, 3) & 1], False
    assert stream.bank.stash_used() == model.STASH_ENTRIES
    return full[lfsr_after(stream, 1) & 1], feeders[lfsr_after(stream, 2) & 1], True


def check_pair_blocked(stream, tokens, expect):
    full, (first, second, pair), feeders, token = tokens[:2], tokens[2:5], tokens[5:7], tokens[7]
    a, c = model.hash_rows(token, len(token))
    b = model.hash_rows(pair, len(pair))[1]
    z, spare = model.hash_rows(feeders[0], len(feeders[0]))
    assert stream.where(first) == (1, b, [2]) and stream.where(second) == (1, b, [3])
    assert stream.where(pair) == (0, a, [0, 1])
    evicted, moved, second_walk = expect
    assert stream.last_status == model.STATUS_ADDED
    if not second_walk:
        assert stream.bank.last_evictions == 4 and stream.bank.last_cycle == walk_cycle(4, 1)
        assert stream.bank.events == [{"word": model.key_word(pair), "side": 1, "ways": 2}]
        assert stream.bank.stash_used() == 0
    else:
        # The second walk makes two evictions, and its chain end reinserts the stashed token, whose
        # evictions count with the second walk's. The stash then holds what that walk left there.
        [(placed_first, first_evictions, _), (placed, evictions, _)] = stream.bank.walks
        assert (placed_first, first_evictions, placed) == (False, 1, True) and evictions >= 2
        assert stream.bank.last_evictions == 1 + evictions
        assert stream.bank.last_cycle == second_walk_cycle(1, evictions, 1)
        stash = [entry[0] for entry in stream.bank.stash if entry is not None]
        assert stash == [event["word"] for event in stream.bank.events]
    assert stream.where(token) == (1, c, [2 + full.index(evicted)])
    assert stream.where(evicted) == (0, z, [feeders.index(moved)])
    assert stream.where(moved) == (1, spare, [3])
    look_all(stream, tokens, latency=True)

    # way B holds the pair's fourth posting
    stream.write(3, pair, 4, 3, model.STATUS_MERGED)
    stream.write(0, pair, 1, 1, model.STATUS_DUPLICATE)
    look_all(stream, tokens)


def blocked_both(stream):
    """Scenario: with the stash full, both walks of a new token are undone. In its left half-row a, a pair
    meets two single tokens in its right half-row b, so the first walk is undone after one eviction. The
    second walk evicts one of two single tokens of the right half-row c into their left half-row d, where
    the token evicts the pair of d and the pair meets two single tokens in its right half-row f, so it is
    undone after two evictions. Every way is restored."""
    assert stream.bank.stash_used() == model.STASH_ENTRIES
    z = feeder(stream)
    a, b, c, d, f = stream.fresh_rows(5)
    singles = [place_right(stream, z, row, query, lane=query % LANES) for row in (b, f) for query in (1, 2)]
    pairs = []
    for index, (left, right) in enumerate(((a, b), (d, f))):
        pairs.append(stream.pair_token(left=left, right=right))
        give(stream, pairs[-1], (3 + 4 * index, 4 + 4 * index, 5 + 4 * index, 6 + 4 * index), lane=index)
        assert stream.where(pairs[-1]) == (0, left, [0, 1])
    movers = [place_right(stream, d, c, query, lane=query % LANES) for query in (11, 12)]
    tokens = singles + pairs + movers
    look_all(stream, tokens)

    token = stream.find_token(left=a, right=c)
    places = [stream.where(item) for item in tokens]
    stash = copy.deepcopy(stream.bank.stash)
    lfsr = lfsr_after(stream, 3)
    stream.write(1, token, 13, 2, model.STATUS_DICTIONARY_FULL, cycle=refused_cycle(1, 2))
    assert [(placed, evictions) for placed, evictions, _ in stream.bank.walks] == [(False, 1), (False, 2)]
    assert [stream.where(item) for item in tokens] == places and stream.bank.stash == stash
    assert stream.bank.lfsr == lfsr and not stream.bank.events
    look_all(stream, tokens + [token], latency=True)
    return tokens + [token]


def pair_ping_pong(stream, issue_last=True, undone=False):
    """Scenario: two pairs of one row pair fill both half-rows, so a third token of those rows moves them
    round for 64 evictions. Every step has one candidate, and the first pair is carried at the end. It
    goes into the stash in both ways. With the stash full every way is restored, and the second walk,
    from the right half-row, goes round for 64 evictions as well and is undone."""
    a, b = stream.fresh_rows(2)
    first, second = [stream.pair_token(left=a, right=b) for _ in range(2)]
    token = stream.find_token(left=a, right=b)
    give(stream, first, (1, 2, 3, 4), position=0)
    give(stream, second, (5, 6, 7, 8), lane=2, position=3)
    assert stream.where(first) == (0, a, [0, 1]) and stream.where(second) == (1, b, [2, 3])
    if issue_last:
        check_pair_ping_pong(stream, [first, second, token], undone)
    return [first, second, token]


def check_pair_ping_pong(stream, tokens, undone=False, query=9):
    first, second, token = tokens
    steps = model.RELOCATION_STEPS
    if undone:
        stream.write(1, token, query, 1, model.STATUS_DICTIONARY_FULL, cycle=refused_cycle(steps, steps))
        assert stream.where(first)[2] == [0, 1] and stream.where(second)[2] == [2, 3]
        assert stream.bank.last_evictions == 2 * steps
    else:
        stream.write(1, token, query, 1, model.STATUS_ADDED, cycle=walk_cycle(steps, 0))
        [event] = stream.bank.events
        assert event["ways"] == 2 and event["side"] == 0
        assert event["word"] == model.key_word(first) and stream.where(first) is None
        assert stream.where(second)[2] in ([0, 1], [2, 3]) and len(stream.where(token)[2]) == 1
        assert stream.bank.last_evictions == steps


def stash_writes(stream, token):
    """Scenario: needles on a token in one way in the stash, with one posting. Its field A takes them
    as a way would, the fourth query is packed into the entry's key word for a token of up to 14 bytes
    and written into field B for a longer one, and a fifth is refused. Lookups between them leave at the
    same cycle as from the SRAMs."""
    entry = stream.stashed(token)
    assert entry is not None and stream.where(token) is None
    [(query, mask)] = [pair for pair in model.split_postings(stream.bank.lookup(token)[1]) if pair[1]]
    position = mask.bit_length() - 1
    other = (position + 1) % 4
    look_all(stream, [token], latency=True)

    stream.write(0, token, query, position, model.STATUS_DUPLICATE, cycle=7)
    stream.write(1, token, query, other, model.STATUS_MERGED, cycle=8)
    stream.write(2, token, 20, 1, model.STATUS_MERGED, cycle=8)
    look_all(stream, [token], latency=True)
    stream.write(3, token, 21, 2, model.STATUS_MERGED, cycle=8)
    look_all(stream, [token], latency=True)
    stream.write(0, token, 22, 3, model.STATUS_MERGED, cycle=8)
    word, lower, upper, _ = stream.bank.stash[entry]
    if len(token) <= model.PACK_LENGTH:
        assert word >> 112 == 0x6800 and lower >> 29 == 1 and upper == 0
    else:
        assert word == model.key_word(token) and upper & 1
    slots = model.split_postings(stream.bank.lookup(token)[1])
    assert slots == [(query, 1 << position | 1 << other), (20, 2), (21, 4), (22, 8)]
    look_all(stream, [token], latency=True)
    stream.write(1, token, 22, 0, model.STATUS_MERGED, cycle=8)
    stream.write(2, token, 22, 3, model.STATUS_DUPLICATE, cycle=7)
    stream.write(3, token, 21, 3, model.STATUS_MERGED, cycle=8)
    stream.write(0, token, 23, 0, model.STATUS_POSTINGS_FULL, cycle=7)
    stream.write(1, token, 20, 1, model.STATUS_DUPLICATE, cycle=7)
    assert stream.stashed(token) == entry and stream.where(token) is None
    look_all(stream, [token], latency=True)

    # misses: a token of the same rows, and the stashed key one byte short
    a, b = model.hash_rows(token, len(token))
    absent = [stream.find_token(left=a, right=b), token[:-1]]
    assert token[:-1] not in stream.used
    stream.used.add(token[:-1])
    look_all(stream, absent + [token], latency=True)
    return absent


def upper_way_first(stream, z):
    """Scenario: a token of 15 or 16 bytes that took way 3 first fills its postings there, then its fourth
    query moves the token in way 2 out and puts the copy there. Later positions merge into either way."""
    c, y, d, e = stream.fresh_rows(4)
    resident = stream.find_token(left=y, right=d)
    stream.write(0, resident, 3, 0, model.STATUS_ADDED)
    lower = stream.find_token(left=y, right=c)
    stream.write(1, lower, 1, 0, model.STATUS_ADDED)
    upper = place_right(stream, z, c, 2, length=stream.rng.choice(PAIR_LENGTHS))
    assert stream.where(lower) == (1, c, [2]) and stream.where(upper) == (1, c, [3])

    # the merge must not take its slot from an earlier write's right half-row
    stream.write(2, upper, 5, 1, model.STATUS_MERGED)
    other = stream.find_token(left=d, right=e)
    stream.write(3, other, 9, 0, model.STATUS_ADDED)
    stream.write(0, upper, 5, 2, model.STATUS_MERGED)
    stream.write(1, upper, 7, 0, model.STATUS_MERGED)
    look_all(stream, [lower, upper, other])

    stream.write(2, upper, 8, 3, model.STATUS_MERGED)
    assert stream.where(upper) == (1, c, [2, 3]) and stream.where(lower) == (0, y, [1])
    assert stream.bank.last_evictions == 1
    stream.write(3, upper, 8, 0, model.STATUS_MERGED)
    stream.write(0, upper, 7, 2, model.STATUS_MERGED)
    stream.write(1, upper, 5, 1, model.STATUS_DUPLICATE)
    stream.write(2, upper, 9, 1, model.STATUS_POSTINGS_FULL)
    look_all(stream, [resident, lower, upper, other], latency=True)
    return [resident, lower, upper, other]


def packed_ways(stream):
    """Scenario: four tokens of up to 14 bytes on one row pair take ways 0, 2, 1 and 3, and each packs a
    fourth query. Way A gives its packed posting in slot 3 and way B in slot 0. Rule 1 then merges into
    each packed posting, which rewrites the key word, duplicates write nothing, and a fifth query is
    refused. Queries 16 to 31 set the packed query's bit 4, meta bit 29."""
    a, b = stream.fresh_rows(2)
    tokens = [stream.packed_token(left=a, right=b) for _ in range(4)]
    packed = [20, 9, 31, 14]
    for index, token in enumerate(tokens):
        give(stream, token, (index, 4 + index), lane=index, position=index)
    assert [stream.where(token) for token in tokens] == [(0, a, [0]), (1, b, [2]), (0, a, [1]), (1, b, [3])]
    look_all(stream, tokens, latency=True)

    # the third posting, with its lookups before the fourth
    for index, token in enumerate(tokens):
        stream.write(index, token, 24 + index, (index + 1) % 4, model.STATUS_MERGED, cycle=8)
    look_all(stream, tokens)
    ways = stream.bank.valid_ways()
    for index, token in enumerate(tokens):
        stream.write(index, token, packed[index], (index + 2) % 4, model.STATUS_MERGED, cycle=8)
        assert stream.packed(token)
    assert stream.bank.valid_ways() == ways
    for index, token in enumerate(tokens):
        slots = model.split_postings(stream.bank.lookup(token)[1])
        own = (packed[index], 1 << (index + 2) % 4)
        assert slots[3 if index < 2 else 0] == own
    look_all(stream, tokens, latency=True)

    # rule 1 on the packed postings, duplicates and a fifth query
    for index, token in enumerate(tokens):
        lane = (index + 1) % LANES
        stream.write(lane, token, packed[index], (index + 3) % 4, model.STATUS_MERGED, cycle=8)
        stream.write(lane, token, packed[index], (index + 2) % 4, model.STATUS_DUPLICATE, cycle=7)
        stream.write(lane, token, index, index, model.STATUS_DUPLICATE, cycle=7)
        stream.write(lane, token, 10 + index, 0, model.STATUS_POSTINGS_FULL, cycle=7)
    look_all(stream, tokens, latency=True)

    # a posting of the way merges beside the packed posting, and every way is still one way
    for index, token in enumerate(tokens):
        stream.write(index, token, 4 + index, (index + 1) % 4, model.STATUS_MERGED, cycle=8)
        assert stream.where(token)[2] == [[0], [2], [1], [3]][index]
    look_all(stream, tokens, latency=True)
    return tokens


def packed_walk(stream):
    """Scenario: walks that move packed tokens. The fourth query of a token of 15 or 16 bytes evicts the
    packed token beside it in way 0, which moves to way 3 of its right half-row r, a row that the bank
    takes from the token key word with byte 15 cleared. Then a new token's walk picks a packed token in
    way 1 of a left half-row by LFSR and carries it into a full right half-row, from which it moves a
    token on through the feeder's left half-row."""
    z = feeder(stream)
    a, r, c = stream.fresh_rows(3)
    single = place_right(stream, z, r, 21)
    packed = stream.packed_token(left=a, right=r)
    give(stream, packed, (22, 23, 24, 25), position=1)
    place_right(stream, z, c, 26)
    owner = stream.pair_token(left=a, right=c)
    give(stream, owner, (27, 28, 29), lane=1, position=2)
    assert stream.where(packed) == (0, a, [0]) and stream.where(owner) == (0, a, [1])
    raw = (stream.bank.keys[0][a], stream.bank.way_field(a, 0))
    assert model.hash_rows(model.key_bytes(raw[0]), len(packed))[1] != r
    look_all(stream, [packed, owner, single], latency=True)
    stream.write(2, owner, 30, 3, model.STATUS_MERGED, cycle=walk_cycle(1, 0))
    assert stream.where(packed) == (1, r, [3]) and stream.where(owner) == (0, a, [0, 1])
    assert (stream.bank.keys[3][r], stream.bank.way_field(r, 3)) == raw
    moved = [packed, owner, single]
    look_all(stream, moved, latency=True)

    # a packed token picked by the LFSR from way 1, into a right half-row of two single tokens
    d, e, f, g = stream.fresh_rows(4)
    resident = stream.find_token(left=d, right=f)
    stream.write(0, resident, 1, 0, model.STATUS_ADDED)
    place_right(stream, z, e, 2)
    carried = stream.packed_token(left=d, right=e)
    give(stream, carried, (16, 17, 18, 19), lane=1, position=3)
    assert stream.where(resident) == (0, d, [0]) and stream.where(carried) == (0, d, [1])
    place_right(stream, z, e, 3)
    place_right(stream, z, g, 4)
    place_right(stream, z, g, 5)
    token = stream.find_token(left=d, right=g)
    while lfsr_after(stream, 0) & 1 != 1:
        lfsr_step(stream)
    raw = (stream.bank.keys[1][d], stream.bank.way_field(d, 1))
    stream.write(3, token, 6, 0, model.STATUS_ADDED)
    assert stream.where(token) == (0, d, [1]) and stream.where(carried)[:2] == (1, e)
    side, row, [way] = stream.where(carried)
    assert (stream.bank.keys[way][row], stream.bank.way_field(row, way)) == raw
    assert stream.bank.last_cycle == walk_cycle(3, 0) and stream.bank.stash_used() == 0
    moved += [resident, carried, token] + feeder_tokens(stream, z)
    look_all(stream, moved, latency=True)
    return moved


def posting_order(stream):
    """Scenario: a token in each of ways 0 to 3, in one way with one posting, takes a second query and then
    a third. Each must fill the lowest empty posting, so the lookups between them find slot 2 still empty."""
    a, spare, c = stream.fresh_rows(3)
    tokens = [stream.find_token(left=a, right=spare) for _ in range(3)]
    tokens += [stream.find_token(left=a, right=c) for _ in range(2)]
    for index, token in enumerate(tokens):
        stream.write(index % LANES, token, index, index % 4, model.STATUS_ADDED)
    places = [(0, a, [0]), (1, spare, [2]), (0, a, [1]), (1, c, [2]), (1, c, [3])]
    assert [stream.where(token) for token in tokens] == places

    for count in (2, 3):
        for index, token in enumerate(tokens):
            lane = (index + count) % LANES
            stream.write(lane, token, 8 * count + index, lane, model.STATUS_MERGED)
        for token in tokens:
            masks = [mask for _, mask in model.split_postings(stream.bank.lookup(token)[1])]
            assert all(masks[1:count]) and not any(masks[count:3])
        look_all(stream, tokens)
    return tokens


def upset_repair(stream):
    """Scenario: an upset in a valid way is dropped and reported, and the next needle repairs it."""
    _, row, bit, writes = UPSETS["clear"]

    # The fourth write to the meta row is the neighbour's, in the right half-row, and the token then
    # holds two postings in way 0. Bit 12 is bit 2 of the query of way 0's posting 1, so query 6
    # reads as query 2 and the parity is odd.
    token = stream.pair_token(left=row)
    stream.write(0, token, 3, 0, model.STATUS_ADDED)
    stream.write(1, token, 6, 1, model.STATUS_MERGED)
    z = feeder(stream)
    neighbour = stream.find_token(left=z, right=row)
    stream.write(2, neighbour, 8, 0, model.STATUS_ADDED)
    stream.write(3, neighbour, 9, 2, model.STATUS_MERGED)
    assert stream.where(token) == (0, row, [0]) and stream.where(neighbour) == (1, row, [2])
    assert writes == 4 and bit == 10 + 2
    stream.upset(row, 0, meta_bit=bit)
    look_all(stream, [token, neighbour], latency=True)
    for lane in range(LANES):
        stream.lookup(lane, token)

    # the neighbour in the right half-row of the same meta row keeps its parity
    pool = [token, neighbour, stream.new_token()]
    full_groups(stream, range(LANES), 6, pool)
    stream.quiet()

    # A walk moves the upset way as read, so the error goes with it: the fourth query of a token in
    # way 1 evicts the upset token to its right half-row
    mover = stream.pair_token(left=row, right=row)
    give(stream, mover, (13, 14, 15, 16), lane=1)
    assert stream.bank.last_evictions == 1 and stream.where(mover) == (0, row, [0, 1])
    right = model.hash_rows(token, len(token))[1]
    assert stream.where(token) == (1, right, [2])
    pool.append(mover)
    look_all(stream, pool, latency=True)

    # Writes ignore parity: a new position of query 2 merges into the upset posting, and the write
    # makes the parity even again. Query 6 is then new to the token and takes posting 2.
    stream.write(1, token, 2, 3, model.STATUS_MERGED)
    look_all(stream, pool, latency=True)
    stream.write(2, token, 6, 1, model.STATUS_MERGED)
    stream.write(3, token, 11, 0, model.STATUS_MERGED)
    assert stream.where(token) == (1, right, [2, 3])
    stream.write(0, token, 12, 0, model.STATUS_POSTINGS_FULL)
    full_groups(stream, range(LANES), 6, pool)
    look_all(stream, pool)
    return pool


def carried_byte_one(stream):
    """Scenario: walks carry tokens of 16 bytes whose byte 14 is 0x01, so their carried hash must keep
    byte 15. A new token evicts such a token in both ways of its left half-row a to its free right
    half-row e. Two such tokens in one way each fill a left half-row c, the second there because its
    right half-row h holds a token; a new token evicts one of them, whichever the LFSR picks, to the
    free way of its right half-row. Every token is then looked up."""
    z = feeder(stream)
    a, e, b, c, r, h = stream.fresh_rows(6)
    pair = stream.byte_one_token(left=a, right=e)
    give(stream, pair, (1, 2, 3, 4), lane=1, position=1)
    assert stream.where(pair) == (0, a, [0, 1])
    full = [place_right(stream, z, b, 5, lane=2), place_right(stream, z, b, 6, lane=3)]
    token = stream.find_token(left=a, right=b)
    stream.write(0, token, 7, 2, model.STATUS_ADDED, cycle=walk_cycle(1, 0))
    assert stream.where(token) == (0, a, [0]) and stream.where(pair) == (1, e, [2, 3])
    look_all(stream, [pair, token] + full, latency=True)

    held = place_right(stream, z, h, 8, lane=1)
    first = stream.byte_one_token(left=c, right=r)
    second = stream.byte_one_token(left=c, right=h)
    stream.write(2, first, 9, 0, model.STATUS_ADDED)
    stream.write(3, second, 10, 3, model.STATUS_ADDED)
    assert stream.where(first) == (0, c, [0]) and stream.where(second) == (0, c, [1])
    newcomer = stream.find_token(left=c, right=b)
    stream.write(1, newcomer, 11, 1, model.STATUS_ADDED, cycle=walk_cycle(1, 0))
    assert stream.where(first) in ((0, c, [0]), (1, r, [2]))
    assert stream.where(second) in ((0, c, [1]), (1, h, [3]))
    assert stream.where(newcomer)[:2] == (0, c)
    singles = [held, first, second, newcomer]
    look_all(stream, singles, latency=True)
    return [pair, token] + full + singles


def look_all(stream, tokens, latency=False):
    stream.quiet()
    for index, token in enumerate(tokens):
        stream.lookup(index % LANES, token, latency)
        if latency:
            stream.quiet()
    stream.quiet()


# Tests

def test_bypass(stream):
    rng = stream.rng
    stream.lookup(0, stream.new_token(), latency=True)
    pool = preload(stream, 12, postings=3)

    # one request into an idle bank, every lane, hit and miss
    for lane in range(LANES):
        stream.quiet()
        stream.lookup(lane, rng.choice(pool), latency=True)
        stream.quiet()
        stream.lookup(lane, stream.new_token(), latency=True)

    # one lane at a request a cycle finds its queue empty every time
    for lane in range(LANES):
        stream.quiet()
        stream.phase(PHASE_STREAM | PHASE_BOUND)
        for _ in range(24):
            stream.lookup(lane, rng.choice(pool + [stream.new_token()]), latency=True)
        stream.quiet()
        stream.phase()

    # a request a cycle, rotating over the lanes
    stream.phase(PHASE_STREAM | PHASE_BOUND)
    for index in range(32):
        stream.lookup(index % LANES, rng.choice(pool), latency=True)
    stream.quiet()
    stream.phase()

    # several lanes in one cycle into an idle bank: one bypasses, the rest queue
    for lanes in ((0, 1), (2, 3), (1, 2, 3), (0, 1, 2, 3), (3, 0)):
        stream.quiet()
        stream.phase(PHASE_STREAM | PHASE_ROTATION | PHASE_BOUND, len(lanes))
        full_groups(stream, lanes, 1, pool)
        stream.quiet()
        stream.phase()

    # after a write and after a gap
    stream.write(2, pool[0], 31, 3)
    stream.lookup(1, pool[0], latency=True)
    stream.quiet()
    stream.idle(40)
    stream.lookup(3, pool[1], latency=True)


def test_full_rate(stream):
    rng = stream.rng
    pool = preload(stream, 40, postings=4)
    absent = [stream.new_token() for _ in range(20)]
    mix = pool + absent

    # four lanes at full rate into one bank
    stream.quiet()
    stream.phase(PHASE_STREAM | PHASE_ROTATION | PHASE_BOUND, LANES)
    full_groups(stream, range(LANES), 96, mix)
    stream.quiet()
    stream.phase()

    # queues fill to their depth behind a long write
    tokens = ping_pong(stream, issue_last=False)
    stream.quiet()
    full_groups(stream, (1, 2, 3), 2, mix)
    stream.issue([(0, tokens[4], model.make_posting(14, 1)), (1, rng.choice(mix), None),
                  (2, rng.choice(tokens), None), (3, rng.choice(mix), None)])
    full_groups(stream, (1, 2, 3), 12, mix + tokens)
    stream.quiet()
    assert stream.last_status == model.STATUS_ADDED
    assert stream.bank.last_cycle == walk_cycle(model.RELOCATION_STEPS, 0)

    # random subsets of lanes with gaps
    stream.phase(PHASE_BOUND)
    for _ in range(300):
        lanes = [lane for lane in range(LANES) if rng.random() < 0.6] or [rng.randrange(LANES)]
        full_groups(stream, lanes, 1, mix)
        if rng.random() < 0.1:
            stream.idle(rng.randint(1, 6))
    stream.quiet()
    stream.phase()


def test_arbitration(stream):
    rng = stream.rng
    pool = preload(stream, 16, postings=2)
    pool += [stream.new_token() for _ in range(6)]

    for lanes in ((0, 1, 2, 3), (0, 2), (1, 3), (1, 2, 3), (0, 1), (2, 3, 0), (3,), (2,)):
        stream.quiet()
        stream.phase(PHASE_STREAM | PHASE_ROTATION | PHASE_BOUND, len(lanes))
        full_groups(stream, lanes, 40, pool)
        stream.quiet()
        stream.phase()

    # a lane that joins a busy bank now and then is served within a round
    for late in range(LANES):
        busy = [lane for lane in range(LANES) if lane != late]
        stream.quiet()
        stream.phase(PHASE_BOUND)
        for index in range(48):
            lanes = busy + ([late] if index % 7 == 3 else [])
            full_groups(stream, sorted(lanes), 1, pool)
        stream.quiet()
        stream.phase()


def test_writes(stream):
    rng = stream.rng

    # An upset right after the sweep gives an empty way 1 the key word of the one-byte token. The
    # way is not valid, so neither lookup of the token reports a parity error.
    _, row, bit, _ = UPSETS["writes"]
    stream.upset(row, 1, key_bit=bit)
    stream.used.add(UPSET_TOKEN)
    look_all(stream, [UPSET_TOKEN], latency=True)
    stream.write(0, UPSET_TOKEN, 1, 0, model.STATUS_ADDED)
    assert stream.where(UPSET_TOKEN) == (0, row, [0])
    look_all(stream, [UPSET_TOKEN], latency=True)

    z = feeder(stream)
    a, b, c, d = stream.fresh_rows(4)
    lane = iter(range(10 ** 6))

    def next_lane():
        return next(lane) % LANES

    token = stream.pair_token(left=a, right=b)
    stream.write(next_lane(), token, 3, 0, model.STATUS_ADDED)
    assert stream.where(token) == (0, a, [0])
    look_all(stream, [token], latency=True)
    stream.write(next_lane(), token, 3, 0, model.STATUS_DUPLICATE)
    stream.write(next_lane(), token, 3, 2, model.STATUS_MERGED)
    stream.write(next_lane(), token, 7, 1, model.STATUS_MERGED)
    look_all(stream, [token])
    stream.write(next_lane(), token, 9, 3, model.STATUS_MERGED)
    assert stream.where(token) == (0, a, [0])
    look_all(stream, [token])
    stream.write(next_lane(), token, 11, 0, model.STATUS_MERGED)
    assert stream.where(token) == (0, a, [0, 1])
    stream.write(next_lane(), token, 12, 0, model.STATUS_POSTINGS_FULL)
    stream.write(next_lane(), token, 9, 0, model.STATUS_MERGED)
    stream.write(next_lane(), token, 11, 0, model.STATUS_DUPLICATE)
    stream.write(next_lane(), token, 11, 2, model.STATUS_MERGED)
    stream.write(next_lane(), token, 7, 1, model.STATUS_DUPLICATE)
    look_all(stream, [token], latency=True)

    # a new token with its left half-row full goes right
    right = stream.find_token(left=a, right=c)
    stream.write(next_lane(), right, 1, 0, model.STATUS_ADDED)
    assert stream.where(right) == (1, c, [2])
    second = stream.find_token(left=d, right=c)
    stream.write(next_lane(), second, 2, 1, model.STATUS_ADDED)
    assert stream.where(second) == (0, d, [0])

    owner = stream.find_token(left=a, right=b)
    stream.write(next_lane(), owner, 4, 0, model.STATUS_ADDED)
    stream.write(next_lane(), owner, 5, 1, model.STATUS_MERGED)
    other = stream.find_token(left=a, right=b)
    stream.write(next_lane(), other, 6, 2, model.STATUS_ADDED)
    assert stream.where(owner) == (1, b, [2]) and stream.where(other) == (1, b, [3])
    look_all(stream, [token, right, second, owner, other], latency=True)
    upper_way_first(stream, z)
    posting_order(stream)
    packed_ways(stream)

    # shortest and longest tokens, and tokens sharing a prefix
    short = [stream.new_token(1) for _ in range(6)]
    long = [stream.new_token(16) for _ in range(6)]
    stem = stream.new_token(8)
    prefixed = [stem[:length] for length in range(1, 9)] + [stem + b"A", stem + b"B"]
    stream.used.update(prefixed)
    for index, item in enumerate(short + long + prefixed[::2]):
        stream.write(next_lane(), item, index % 32, index % 4)
    look_all(stream, short + long + prefixed)

    # every query value and every position bit
    spread = [stream.new_token() for _ in range(9)]
    for query in range(model.QUERIES):
        stream.write(next_lane(), spread[query // 4], query, query % 4)
        stream.write(next_lane(), spread[query // 4], query, (query + 1) % 4)
    for position in range(4):
        stream.write(next_lane(), spread[8], 17, position)
    look_all(stream, spread)

    # A new token of the rows of the pair in a and of the two tokens in b evicts the pair, which finds
    # no candidate in b and goes into the stash. Reinserted into a, the pair evicts the new token, which
    # evicts a token of b, which evicts the pair again, and the pair fails once more. A write reinserts
    # once, so the pair stays in the stash.
    assert stream.bank.stash_used() == 0
    full = stream.find_token(left=a, right=b)
    stream.write(next_lane(), full, 8, 0, model.STATUS_ADDED, cycle=walk_cycle(4, 1))
    word = model.key_word(token)
    assert stream.bank.events == [{"word": word, "side": 1, "ways": 2}] * 2
    assert stream.stash_tokens() == {0: token}
    look_all(stream, [token, right, second, owner, other, full], latency=True)

    # clear on each lane, then the old tokens are gone, the stashed one too
    stream.clear(3, token)
    assert stream.bank.stash_used() == 0
    look_all(stream, [token, right, owner, full, short[0], long[0]] + spread, latency=True)
    stream.write(next_lane(), token, 3, 0, model.STATUS_ADDED)
    stream.clear(1, b"", 5)
    stream.clear(2, long[1])
    stream.clear(0)
    look_all(stream, [token, long[1]], latency=True)
    stream.write(next_lane(), token, 3, 1, model.STATUS_ADDED)
    look_all(stream, [token])

    # every outcome but DICTIONARY_FULL, which needs a full stash
    assert all(stream.statuses.get(status) for status in range(1, 7) if status != model.STATUS_DICTIONARY_FULL), \
        stream.statuses


def test_relocation(stream):
    chain = chain_walk(stream)
    look_all(stream, chain)
    shared = chain_walk(stream, shared_meta_row=True)
    look_all(stream, shared)

    moved = neighbour_move(stream)
    look_all(stream, moved)
    blocked = neighbour_stuck(stream)
    look_all(stream, blocked)

    # walks that move tokens in two ways
    first = pair_evicted(stream)
    look_all(stream, first)
    past = pair_past_single(stream)
    look_all(stream, past, latency=True)
    swapped = pair_swap(stream)
    look_all(stream, swapped, latency=True)
    moved += first + past + swapped

    # a pair stashed and reinserted in one write, with each pair of LFSR picks in the reinsertion's walk
    for picks in ((0, 0), (1, 1), (0, 1), (1, 0)):
        moved += pair_blocked(stream, picks=picks)

    # packed tokens moved by walks
    moved += packed_walk(stream)

    # the LFSR has moved on by every eviction
    again = chain_walk(stream)
    look_all(stream, chain + shared + moved + blocked + again)

    # A walk of 64 evictions among packed tokens leaves one token in the stash, where lookups find it at
    # the usual latency. With the stash full, a new token whose walks move pairs round from both of its
    # half-rows is refused, every move undone, and the next chain end reinserts the stashed token.
    stuck = ping_pong(stream, packed=True)
    look_all(stream, stuck, latency=True)
    a, b = model.hash_rows(stuck[0], len(stuck[0]))
    absent = [stream.find_token(left=a, right=b) for _ in range(2)]
    look_all(stream, absent, latency=True)
    round_trip = pair_ping_pong(stream, undone=True)
    look_all(stream, round_trip, latency=True)
    assert stream.bank.stash_used() == 1
    last = chain_walk(stream, drained=True)
    look_all(stream, chain + shared + stuck + moved + blocked + again + round_trip + absent + last)

    # tokens of 16 bytes with byte 14 = 0x01 carried by walks, from an empty dictionary and stash
    stream.clear(2)
    carried = carried_byte_one(stream)
    look_all(stream, carried)


def carried_to_stash(stream, token, query, position):
    """The token that a write would leave in the stash, from a copy of the model's bank."""
    trial = copy.deepcopy(stream.bank)
    trial.write(token, query, position)
    return {model.key_bytes(entry[0])[:model.word_length(entry[0])] for entry in trial.stash if entry is not None}


def test_stash(stream):
    _, row, bit, writes = UPSETS["stash"]

    # A packed token is the first on meta row 140, and its fourth write there packs query 20. Meta bit 29
    # then turns the packed query into 4 with odd parity. Four more tokens of its row pair crowd it, and
    # the walk of the last one, with the LFSR moved on until it does so, carries the packed token at the
    # 64th eviction into the stash, where the error stays.
    a = stream.take_row(row)
    (b,) = stream.fresh_rows(1)
    crowd = [stream.packed_token(left=a, right=b) for _ in range(5)]
    give(stream, crowd[0], (1, 2, 3, 20), position=0)
    assert stream.where(crowd[0]) == (0, a, [0]) and stream.packed(crowd[0])
    assert writes == 4 and bit == 29 and stream.bank.way_field(a, 0) >> 29 == 1
    stream.upset(a, 0, meta_bit=bit)
    look_all(stream, [crowd[0]], latency=True)
    for index, token in enumerate(crowd[1:4], start=1):
        stream.write(index, token, 4 + index, index, model.STATUS_ADDED)
    while carried_to_stash(stream, crowd[4], 14, 0) != {crowd[0]}:
        lfsr_step(stream)
    check_ping_pong(stream, crowd)
    assert stream.stashed(crowd[0]) == 0 and stream.packed(crowd[0])
    assert stream.bank.lookup(crowd[0]) == (False, 0, True)
    look_all(stream, crowd, latency=True)

    # Writes ignore parity: query 20 is no longer there, so it is refused, and a new position of query 4
    # merges into the packed posting, which writes the entry's key word and field A with even parity
    stream.write(1, crowd[0], 20, 1, model.STATUS_POSTINGS_FULL, cycle=7)
    look_all(stream, [crowd[0]], latency=True)
    stream.write(2, crowd[0], 4, 2, model.STATUS_MERGED, cycle=8)
    hit, postings, parity = stream.bank.lookup(crowd[0])
    assert hit and not parity and model.split_postings(postings) == [(1, 1), (2, 1), (3, 1), (4, 5)]
    look_all(stream, crowd, latency=True)
    pool = list(crowd)

    # With the stash full, walks that fail in their first chain are undone. A new token is refused only
    # when the walks from both of its half-rows are undone, and the fourth query's walk is not tried again.
    pool += ping_pong(stream, undone=True)
    pool += blocked_both(stream)
    pool += neighbour_stuck(stream, undone=True)
    assert stream.stashed(crowd[0]) == 0

    # A new token's walk from its right half-row places it after the walk from its left one is undone,
    # and the chain end reinserts the packed token into its crowded row pair. That walk runs on to the
    # second walk's 64th eviction, and the crowd token then carried goes into the stash.
    pool += pair_blocked(stream, stash="full")
    assert stream.stashed(crowd[0]) is None and list(stream.stash_tokens().values())[0] in crowd[1:]

    # a walk that ends reinserts that token into the same row pair, where its walk runs on to the write's
    # 64th eviction and the token then carried goes into the stash
    pool += chain_walk(stream, drained=True)
    look_all(stream, pool, latency=True)

    # the clear sweep empties the stash
    stashed = list(stream.stash_tokens().values())
    stream.clear(2, crowd[0], 3)
    assert stream.bank.stash_used() == 0
    look_all(stream, stashed + crowd, latency=True)
    stream.write(3, stashed[0], 17, 1, model.STATUS_ADDED, cycle=8)
    look_all(stream, stashed, latency=True)
    stream.free_rows = list(range(model.ROWS))
    stream.rng.shuffle(stream.free_rows)

    # a pair that fails into the empty stash is reinserted in the same write
    pool = pair_blocked(stream, picks=(1, 1))
    pool += neighbour_stuck(stream)

    # needles on a token in one way in the stash: a short one packs its fourth posting in the entry
    for length in (model.PACK_LENGTH, 16):
        single = ping_pong(stream, length=length)
        [token] = [item for item in single if stream.stashed(item) is not None]
        pool += single + stash_writes(stream, token)
        look_all(stream, pool, latency=True)
        if length == model.PACK_LENGTH:
            stream.clear(0)
            stream.free_rows = list(range(model.ROWS))
            stream.rng.shuffle(stream.free_rows)
    assert all(stream.statuses.get(status) for status in range(1, 7)), stream.statuses


def test_serialize(stream):
    rng = stream.rng
    pool = preload(stream, 24, postings=2)

    # lookups in flight on other lanes while a write waits for the pipeline and runs alone
    for round_index in range(6):
        target = stream.new_token() if round_index % 2 == 0 else rng.choice(pool)
        watch = [target] + rng.sample(pool, 3)
        write_lane = round_index % LANES
        others = [lane for lane in range(LANES) if lane != write_lane]
        stream.quiet()
        full_groups(stream, others, 3, watch)
        group = [(lane, rng.choice(watch), None) for lane in others]
        group.append((write_lane, target, model.make_posting(rng.randrange(32), 1 << rng.randrange(4))))
        stream.issue(sorted(group, key=lambda item: item[0]))
        full_groups(stream, others, 6, watch)
        stream.issue([(write_lane, target, None)] + [(lane, target, None) for lane in others[:1]])
        full_groups(stream, range(LANES), 4, watch)
        stream.quiet()

    # A write that the turn reaches by wrapping round waits for the pipeline. Lanes that then join
    # between the old turn and the write's lane must wait behind it.
    for write_lane in range(LANES):
        busy = (write_lane + 1) % LANES
        joiners = [(write_lane + 2) % LANES, (write_lane + 3) % LANES]
        target = rng.choice(pool)
        stream.quiet()
        for _ in range(3):
            stream.lookup(busy, rng.choice(pool))
        stream.issue([(write_lane, target, model.make_posting(rng.randrange(32), 1 << rng.randrange(4)))])
        for lane in joiners + [busy]:
            stream.lookup(lane, rng.choice([target] + pool))
        full_groups(stream, joiners + [busy], 2, [target] + pool)
        stream.quiet()

    # a successful walk moves tokens that other lanes are looking up
    chain = chain_walk(stream)
    stream.quiet()
    z = feeder(stream)
    a, b, c1, c2 = stream.fresh_rows(4)
    p1 = stream.find_token(left=a, right=c1)
    p2 = stream.find_token(left=a, right=c2)
    pre = [place_right(stream, z, c1, 1), place_right(stream, z, c2, 3)]
    stream.write(0, p1, 2, 0, model.STATUS_ADDED)
    stream.write(1, p2, 4, 0, model.STATUS_ADDED)
    place_right(stream, z, b, 5)
    place_right(stream, z, b, 6)
    assert stream.where(p1) == (0, a, [0]) and stream.where(p2) == (0, a, [1])
    newcomer = stream.find_token(left=a, right=b)
    watch = [p1, p2, newcomer] + chain[:2]
    stream.quiet()
    full_groups(stream, (1, 2, 3), 5, watch)
    stream.issue([(0, newcomer, model.make_posting(8, 1)), (1, p1, None), (2, p2, None), (3, newcomer, None)])
    full_groups(stream, (1, 2, 3), 10, watch)
    stream.quiet()
    assert stream.last_status == model.STATUS_ADDED

    # a walk that moves a token in two ways and one in one way, both looked up meanwhile
    tokens = pair_past_single(stream, issue_last=False)
    token, pair, single = tokens[-1], tokens[-2], tokens[-4]
    watch = [token, pair, single] + tokens[:2]
    stream.quiet()
    full_groups(stream, (0, 2, 3), 4, watch)
    stream.issue([(0, pair, None), (1, token, model.make_posting(9, 2)), (2, single, None), (3, pair, None)])
    full_groups(stream, (0, 2, 3), 10, watch)
    stream.quiet()
    assert stream.last_status == model.STATUS_ADDED
    check_pair_past_single(stream, token, pair, single)

    # a walk that stashes a pair and reinserts it, with the pair and the tokens it moves looked up meanwhile
    tokens = pair_blocked(stream, picks=(1, 0), issue_last=False)
    pair, token = tokens[4], tokens[-1]
    expect = blocked_expect(stream, tokens, "empty")
    stream.quiet()
    full_groups(stream, (0, 1, 2), 4, tokens)
    stream.issue([(0, pair, None), (1, expect[0], None), (2, expect[1], None), (3, token, model.make_posting(5, 1))])
    full_groups(stream, (0, 1, 2), 10, tokens)
    stream.quiet()
    check_pair_blocked(stream, tokens, expect)

    # a walk of 64 evictions holds every other lane until its carried token is in the stash
    stuck = ping_pong(stream, issue_last=False)
    stream.quiet()
    full_groups(stream, (0, 1, 3), 3, stuck + pool)
    stream.issue([(0, stuck[0], None), (1, stuck[1], None), (2, stuck[4], model.make_posting(20, 4)),
                  (3, stuck[3], None)])
    full_groups(stream, (0, 1, 3), 12, stuck + pool)
    stream.quiet()
    assert stream.last_status == model.STATUS_ADDED and stream.bank.stash_used() == 1
    assert stream.bank.last_cycle == walk_cycle(model.RELOCATION_STEPS, 0)

    # and so do two that move tokens in two ways round, from both half-rows of a new token, each undone
    # by the full stash
    stuck = pair_ping_pong(stream, issue_last=False)
    stream.quiet()
    full_groups(stream, (0, 2, 3), 3, stuck + pool)
    stream.issue([(0, stuck[0], None), (1, stuck[2], model.make_posting(21, 8)), (2, stuck[1], None),
                  (3, stuck[2], None)])
    full_groups(stream, (0, 2, 3), 12, stuck + pool)
    stream.quiet()
    assert stream.last_status == model.STATUS_DICTIONARY_FULL and stream.stashed(stuck[0]) is None
    assert stream.bank.last_cycle == refused_cycle(model.RELOCATION_STEPS, model.RELOCATION_STEPS)

    # several writes queued on one lane behind and between its own lookups
    stream.quiet()
    for _ in range(4):
        token = stream.new_token()
        stream.lookup(0, token)
        stream.issue([(0, token, model.make_posting(rng.randrange(32), 1 << rng.randrange(4)))])
        stream.lookup(0, token)
        stream.issue([(0, rng.choice(pool), model.make_posting(rng.randrange(32), 1 << rng.randrange(4)))])
    stream.quiet()
    look_all(stream, pool + pre)


def walk_kinds(stream):
    """What the last write did: failed steps that stashed a token, whether a chain end reinserted the
    stashed token, and whether a walk was undone."""
    bank = stream.bank
    undone = any(not placed for placed, _, _ in bank.walks)
    reinserted = False
    if bank.walks and bank.walks[-1][0]:
        _, evictions, cycle = bank.walks[-1]
        reinsertions, rest = divmod(cycle - walk_cycle(evictions, 0), 5)
        assert rest == 0 and reinsertions in (0, 1)
        reinserted = reinsertions == 1
    return len(bank.events), reinserted, undone


def test_load(stream):
    """About 73% of the ways: the share of 6,000 needles that falls to one of eight banks."""
    rng = stream.rng
    tokens = [stream.new_token() for _ in range(750)]
    outcomes = {}
    walks = [0, 0]
    for token in tokens:
        status = stream.write(0, token, rng.randrange(32), rng.randrange(4))
        outcomes[status] = outcomes.get(status, 0) + 1
        walks[0] += stream.bank.last_evictions > 0

    # Three more queries on a hundred stored tokens, thirty of them of 15 or 16 bytes. A fourth query is
    # packed into the way of a token of up to 14 bytes; a longer token takes a second way and moves a
    # neighbour out when the half-row is full. The walks then fill the stash, and the chain ends
    # reinsert its token, or a full stash undoes a walk.
    kinds = {"packed": 0, "second way": 0, "stashed": 0, "reinserted": 0, "stashed after reinsertion": 0,
             "undone": 0}
    long = rng.sample([token for token in tokens if len(token) in PAIR_LENGTHS], 30)
    shared = long + rng.sample([token for token in tokens if token not in long], 70)
    for token in shared:
        for query in rng.sample(range(model.QUERIES), 3):
            status = stream.write(rng.randrange(LANES), token, query, rng.randrange(4))
            outcomes[status] = outcomes.get(status, 0) + 1
            walks[1] += stream.bank.last_evictions > 0
            stashed, reinserted, undone = walk_kinds(stream)
            kinds["stashed"] += stashed
            kinds["reinserted"] += reinserted
            kinds["undone"] += undone

            # a write reinserts once, so a token that its reinsertion's walk stashes stays there
            if reinserted and stream.bank.stash_used():
                kinds["stashed after reinsertion"] += 1
        place = stream.where(token)
        if place is not None and len(stream.bank.tokens()[token]) == 4:
            kinds["second way" if len(place[2]) == 2 else "packed"] += 1
    assert all(kinds.values()), kinds
    absent = [stream.new_token() for _ in range(250)]
    everything = tokens + absent
    rng.shuffle(everything)
    stream.quiet()
    stream.phase(PHASE_STREAM | PHASE_BOUND)
    for start in range(0, len(everything), LANES):
        stream.issue([(lane, token, None) for lane, token in enumerate(everything[start:start + LANES])])
    stream.quiet()
    stream.phase()
    stored = sum(1 for token in tokens if stream.where(token))
    stashed = sum(1 for token in tokens if stream.stashed(token) is not None)
    print(f"  load: {stored} of {len(tokens)} tokens in the SRAMs and {stashed} in the stash, outcomes {outcomes}, "
          f"{stream.bank.valid_ways()} ways valid, walks {walks[0]} while loading and {walks[1]} for later queries, "
          f"{kinds}")


def test_clear(stream):
    upset = upset_repair(stream)
    chain = chain_walk(stream)
    look_all(stream, chain)
    stuck = ping_pong(stream)
    look_all(stream, stuck, latency=True)
    again = chain_walk(stream, drained=True)
    pool = preload(stream, 20, postings=2)
    assert stream.bank.stash_used() == 1

    # the sweep empties the stash as well
    stream.clear(1, pool[0], 9)
    assert stream.bank.stash_used() == 0
    stream.quiet()
    stream.phase(PHASE_STREAM | PHASE_BOUND)
    full_groups(stream, range(LANES), 16, upset + chain + stuck + again + pool)
    stream.quiet()
    stream.phase()

    # the LFSR starts again from its seed after a clear
    stream.free_rows = list(range(model.ROWS))
    stream.rng.shuffle(stream.free_rows)
    first = chain_walk(stream)
    look_all(stream, first)
    stream.clear(3)
    stream.clear(0)
    stream.clear(2, b"q", 31)
    look_all(stream, first, latency=True)
    preload(stream, 8)


def test_reset(stream):
    rng = stream.rng
    pool = preload(stream, 12, postings=2)

    # alone, then a lookup in the first cycle after bank_ready
    stream.reset()
    stream.lookup(2, pool[0], latency=True)
    look_all(stream, pool)

    # in mid-traffic, with every queue full
    pool = preload(stream, 12, postings=2)
    stream.quiet()
    full_groups(stream, range(LANES), 12, pool)
    stream.reset()
    stream.lookup(0, pool[1], latency=True)
    stream.quiet()
    stream.phase(PHASE_STREAM | PHASE_ROTATION | PHASE_BOUND, LANES)
    full_groups(stream, range(LANES), 24, pool)
    stream.quiet()
    stream.phase()

    # after a walk that left a token in the stash, which is emptied
    stuck = ping_pong(stream)
    look_all(stream, stuck, latency=True)
    stream.reset()
    look_all(stream, stuck, latency=True)

    # during a walk of 64 evictions, then the LFSR starts from its seed
    stuck = ping_pong(stream, issue_last=False)
    stream.quiet()
    stream.issue([(1, stuck[4], model.make_posting(3, 2))])
    stream.idle(30)
    stream.reset()
    stream.lookup(3, stuck[0], latency=True)
    chain = chain_walk(stream)
    look_all(stream, chain + stuck)

    # during a clear request's sweep, and during the sweep after a reset
    stream.quiet()
    stream.issue([(2, b"", 0)])
    stream.idle(100)
    stream.reset()
    stream.idle(120)
    stream.reset()
    stream.lookup(1, chain[0], latency=True)

    # two resets one cycle apart, and a write queued behind lookups
    stream.quiet()
    stream.reset()
    stream.reset()
    pool = preload(stream, 6)
    stream.quiet()
    full_groups(stream, (1, 2, 3), 4, pool)
    stream.issue([(0, stream.new_token(), model.make_posting(1, 1))])
    stream.reset()
    stream.issue([(lane, pool[lane], None) for lane in range(LANES)])
    look_all(stream, pool)


def test_random(stream):
    rng = stream.rng
    pool = [stream.new_token() for _ in range(40)]
    for _ in range(140):
        kind = rng.random()
        if kind < 0.45:
            # burst of lookups on random lanes
            stream.quiet()
            for _ in range(rng.randint(1, 30)):
                lanes = [lane for lane in range(LANES) if rng.random() < 0.5] or [rng.randrange(LANES)]
                full_groups(stream, lanes, 1, pool)
                if rng.random() < 0.15:
                    stream.idle(rng.randint(1, 8))
        elif kind < 0.85:
            # needle writes, some with lookups in flight on the other lanes
            for _ in range(rng.randint(1, 6)):
                token = rng.choice(pool)
                posting = model.make_posting(rng.randrange(32), 1 << rng.randrange(4))
                write_lane = rng.randrange(LANES)
                stream.quiet()
                if rng.random() < 0.5:
                    others = [lane for lane in range(LANES) if lane != write_lane]
                    full_groups(stream, others, rng.randint(0, 4), pool)
                    stream.issue([(write_lane, token, posting)])
                    full_groups(stream, others, rng.randint(0, 6), [token] + pool)
                else:
                    stream.issue([(write_lane, token, posting)])
        elif kind < 0.97:
            stream.quiet()
            stream.idle(rng.randint(1, 20))
        elif kind < 0.99:
            stream.clear(rng.randrange(LANES), rng.choice(pool), rng.randrange(32))
        else:
            stream.quiet()
            stream.reset()
    look_all(stream, pool)


TESTS = {
    "bypass": test_bypass,
    "full_rate": test_full_rate,
    "arbitration": test_arbitration,
    "writes": test_writes,
    "relocation": test_relocation,
    "serialize": test_serialize,
    "load": test_load,
    "clear": test_clear,
    "stash": test_stash,
    "reset": test_reset,
    "random": test_random,
}


def check_upset(name):
    """The run list must give the test the upset that its expected results assume."""
    with open(DESIGN, encoding="ascii") as handle:
        runs = [entry.split() for entry in json.load(handle)["bench"]["plusargs"]]
    found = [[word for word in run if word.startswith("+sram_flip=")] for run in runs if f"+test={name}" in run]
    wanted = []
    if name in UPSETS:
        wanted = ["+sram_flip=" + ",".join(str(field) for field in UPSETS[name])]
    if not found or any(flips != wanted for flips in found):
        raise SystemExit(f"{os.path.relpath(DESIGN, ROOT)}: every run of test {name} needs "
                         f"{' '.join(wanted) or 'no +sram_flip'}, found {found}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tests", nargs="*", default=sorted(TESTS))
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for index, name in enumerate(arguments.tests):
        stream = Stream(name, arguments.seed * 1000 + sorted(TESTS).index(name))
        TESTS[name](stream)
        if arguments.out == CASES:
            check_upset(name)
        path = stream.save(arguments.out)
        writes = sum(stream.statuses.values())
        print(f"{os.path.relpath(path, ROOT)}: {len(stream.commands)} commands, "
              f"{stream.requests} requests, {writes} writes, outcomes {dict(sorted(stream.statuses.items()))}")


if __name__ == "__main__":
    sys.exit(main())
