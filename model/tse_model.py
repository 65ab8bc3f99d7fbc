"""Reference model of the token search engine, written from the specification."""

import os
import re

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tse_pkg.sv")


# Package constants

def _read_package(path=PACKAGE_PATH):
    with open(path, encoding="ascii") as handle:
        text = handle.read()

    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        constants[name] = int(value)
    for name, base, value in re.findall(
            r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'([dhb])([0-9a-fA-F_]+)\s*;", text):
        radix = {"d": 10, "h": 16, "b": 2}[base]
        constants[name] = int(value.replace("_", ""), radix)

    begin = text.index("// begin H3 matrix")
    end = text.index("// end H3 matrix")
    rows = [int(value, 16) for value in re.findall(r"19'h([0-9a-fA-F]+)", text[begin:end])]
    if len(rows) != 133:
        raise ValueError(f"H3 matrix has {len(rows)} rows, expected 133")
    return constants, rows


PACKAGE, H3_MATRIX = _read_package()

LANES = PACKAGE["LANES"]
BANKS = 8
KEY_BYTES = 16
ROWS = 256
QUERIES = 32
QUEUE_DEPTH = PACKAGE["QUEUE_DEPTH"]
WINDOW_GROUPS = PACKAGE["WINDOW_GROUPS"]
# Result store entries a bank: the specification's 16 until the package defines them
STORE_ENTRIES = PACKAGE.get("STORE_ENTRIES", 16)
RELOCATION_STEPS = PACKAGE["RELOCATION_STEPS"]
# Longest token whose fourth posting is packed into its way's key word
PACK_LENGTH = 14
STASH_ENTRIES = PACKAGE.get("STASH_ENTRIES", 8)

STATUS_LOOKUP = PACKAGE["STATUS_LOOKUP"]
STATUS_ADDED = PACKAGE["STATUS_ADDED"]
STATUS_MERGED = PACKAGE["STATUS_MERGED"]
STATUS_DUPLICATE = PACKAGE["STATUS_DUPLICATE"]
STATUS_POSTINGS_FULL = PACKAGE["STATUS_POSTINGS_FULL"]
STATUS_DICTIONARY_FULL = PACKAGE["STATUS_DICTIONARY_FULL"]
STATUS_CLEARED = PACKAGE["STATUS_CLEARED"]

OP_DELIMITERS = PACKAGE["OP_DELIMITERS"]
OP_QUERY = PACKAGE["OP_QUERY"]
OP_NEEDLE = PACKAGE["OP_NEEDLE"]
OP_STATUS = PACKAGE["OP_STATUS"]
OP_RECORD_NUMBER = PACKAGE["OP_RECORD_NUMBER"]
OP_CLEAR = PACKAGE["OP_CLEAR"]

KIND_REPLY = PACKAGE["KIND_REPLY"]
KIND_WRAP = PACKAGE["KIND_WRAP"]

LFSR_SEED = 0xACE1
RESET_DELIMITERS = bytes([0x20, 0x09, 0x0D, 0, 0, 0, 0, 0])
RESET_RECORD_END = 0x0A


# Token hash

# One table a key byte position, so a hash is 17 lookups
_BYTE_TABLES = []
for _position in range(KEY_BYTES):
    _table = []
    for _value in range(256):
        _hash = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _hash ^= H3_MATRIX[8 * _position + _bit]
        _table.append(_hash)
    _BYTE_TABLES.append(_table)

_LENGTH_TABLE = []
for _value in range(32):
    _hash = 0
    for _bit in range(5):
        if _value >> _bit & 1:
            _hash ^= H3_MATRIX[128 + _bit]
    _LENGTH_TABLE.append(_hash)


def token_hash(key, length):
    """Return the 19-bit H3 hash of a key (up to 16 bytes, zero-padded) and its length."""
    if len(key) > KEY_BYTES:
        raise ValueError("key longer than 16 bytes")
    value = _LENGTH_TABLE[length & 31]
    for position, byte in enumerate(key):
        value ^= _BYTE_TABLES[position][byte]
    return value


def hash_bank(key, length):
    """Return the bank (hash bits 2:0) of a key."""
    return token_hash(key, length) & 7


def hash_rows(key, length):
    """Return (left row, right row), hash bits 10:3 and 18:11."""
    value = token_hash(key, length)
    return (value >> 3) & 0xFF, (value >> 11) & 0xFF


def key_word(key):
    """Return the 128-bit key word of a token: byte 0 in bits 7:0, zero-padded."""
    if len(key) > KEY_BYTES:
        raise ValueError("key longer than 16 bytes")
    return int.from_bytes(bytes(key).ljust(KEY_BYTES, b"\0"), "little")


def key_bytes(word):
    """Return the 16 key bytes of a 128-bit key word."""
    return word.to_bytes(KEY_BYTES, "little")


def word_length(word):
    """Return the length of a stored key word: its bytes before the first zero byte."""
    data = key_bytes(word)
    return data.index(0) if 0 in data else len(data)


def packed_word(word):
    """Return whether a stored key word holds a fourth posting in byte 15 (byte 14 zero, byte 15 not)."""
    return word >> 112 & 0xFF == 0 and word >> 120 != 0


def token_word(word):
    """Return the token's key word of a stored word: byte 15 of a packed word cleared."""
    return word & ~(0xFF << 120) if packed_word(word) else word


def packed_posting(word, field):
    """Return the fourth posting of a packed way (byte 15 and meta bit 29), or 0."""
    if not packed_word(word):
        return 0
    byte = word >> 120
    return make_posting(byte >> 4 | (field >> 29 & 1) << 4, byte & 15)


def make_posting(query, position_mask):
    """Return a 9-bit posting: query in bits 4:0 and position mask in bits 8:5."""
    return (query & 31) | (position_mask & 15) << 5


def split_postings(postings):
    """Split a 36-bit rsp_postings value into four (query, position mask) pairs."""
    pairs = []
    for index in range(4):
        posting = postings >> (9 * index) & 0x1FF
        pairs.append((posting & 31, posting >> 5))
    return pairs


def _parity(value):
    return bin(value).count("1") & 1


def way_parity(word, field):
    """Return the parity bit of a way: the XOR of its key word and meta bits 27:1 and 29."""
    return _parity(word) ^ _parity(field >> 1 & 0x7FFFFFF) ^ (field >> 29 & 1)


def lfsr_next(value):
    """Advance the 16-bit LFSR once: x^16 + x^14 + x^13 + x^11 + 1, shift left, feedback into bit 0."""
    feedback = (value >> 15 ^ value >> 13 ^ value >> 12 ^ value >> 10) & 1
    return (value << 1 | feedback) & 0xFFFF


# Dictionary bank

class Bank:
    """One dictionary bank: four key SRAMs and a meta SRAM of 256 rows, and the bank's LFSR.

    A half-row is (side, row) with side 0 for the left half-row (ways 0 and 1) and
    side 1 for the right half-row (ways 2 and 3).
    """

    def __init__(self):
        self.clear()

    def clear(self):
        """Run the clear sweep: every SRAM word to zero and the LFSR to 0xACE1."""
        self.keys = [[0] * ROWS for _ in range(4)]
        self.meta = [0] * ROWS
        self.lfsr = LFSR_SEED
        self.last_evictions = 0
        self.last_cycle = 0
        # stash entries: None, or [stored key word, field A, field B, side]
        self.stash = [None] * STASH_ENTRIES

    # Way access

    def way_field(self, row, way):
        """Return the 32-bit meta field of a way at a row."""
        return self.meta[row] >> (32 * way) & 0xFFFFFFFF

    def way_entry(self, row, way):
        """Return (key word, length, posting 0, posting 1, posting 2, packed posting) of a valid way,
        or None. The key word is the stored one, and the length is the one that it gives."""
        field = self.way_field(row, way)
        if not field & 1:
            return None
        word = self.keys[way][row]
        return (word, word_length(word), field >> 1 & 0x1FF, field >> 10 & 0x1FF, field >> 19 & 0x1FF,
                packed_posting(word, field))

    @staticmethod
    def _raw(entry):
        """Return the (key word, meta field) of an entry, with its parity; a non-zero sixth element
        is packed into byte 15 and meta bit 29."""
        if entry is None:
            return 0, 0
        word, _, *postings = entry
        postings = (list(postings) + [0, 0, 0, 0])[:4]
        word = token_word(word)
        field = 1
        for slot, posting in enumerate(postings[:3]):
            field |= posting << (1 + 9 * slot)
        if postings[3]:
            word |= ((postings[3] & 15) << 4 | postings[3] >> 5) << 120
            field |= (postings[3] >> 4 & 1) << 29
        return word, field | way_parity(word, field) << 28

    def _write_way(self, row, way, entry, undo):
        self._move_way(row, way, self._raw(entry), undo)

    def _move_way(self, row, way, raw, undo):
        if undo is not None:
            undo.append((row, way, self.keys[way][row], self.way_field(row, way)))
        self._store(row, way, *raw)

    def _store(self, row, way, word, field):
        self.keys[way][row] = word
        shift = 32 * way
        self.meta[row] = self.meta[row] & ~(0xFFFFFFFF << shift) | field << shift

    def _undo(self, undo):
        for row, way, word, field in reversed(undo):
            self._store(row, way, word, field)

    def corrupt(self, row, way, key_bit=None, meta_bit=None):
        """Flip one stored bit (fault injection for parity tests)."""
        if key_bit is not None:
            self.keys[way][row] ^= 1 << key_bit
        if meta_bit is not None:
            self.meta[row] ^= 1 << (32 * way + meta_bit)

    @staticmethod
    def _ways(side):
        return (2 * side, 2 * side + 1)

    @staticmethod
    def _row_of(word, length, side):
        left, right = hash_rows(key_bytes(word)[:length], length)
        return right if side else left

    def _free_ways(self, side, row):
        return [way for way in self._ways(side) if self.way_entry(row, way) is None]

    def _token_ways(self, row, way):
        """Return the ways that the token in a valid way occupies, in order."""
        other = self.way_entry(row, way ^ 1)
        if other is not None and other[0] == self.keys[way][row]:
            return sorted((way, way ^ 1))
        return [way]

    def _find(self, word, left, right):
        for side, row in ((0, left), (1, right)):
            ways = [way for way in self._ways(side)
                    if self.way_entry(row, way) is not None and token_word(self.keys[way][row]) == word]
            if ways:
                return side, row, ways
        return None

    # Lookup

    def lookup(self, key, length=None):
        """Look a token up: return (hit, postings as 36 bits in rsp_postings layout, parity_error)."""
        if length is None:
            length = len(key)
        word = key_word(key)
        left, right = hash_rows(key_bytes(word), length)

        # the first half-row with a key match addresses the meta row; a packed way matches on its
        # token word
        for side, row in ((0, left), (1, right)):
            if any(token_word(self.keys[way][row]) == word for way in self._ways(side)):
                ways = [(self.keys[way][row], self.way_field(row, way))
                        if token_word(self.keys[way][row]) == word else (0, 0) for way in self._ways(side)]
                break
        else:
            entry = self._stash_find(word)
            if entry is None:
                return False, 0, False
            ways = [(entry[0], entry[1]), (entry[0], entry[2])]

        hit = False
        parity_error = False
        slots = [0, 0, 0, 0]
        for index, (stored, field) in enumerate(ways):
            if not field & 1:
                continue
            if way_parity(stored, field) ^ (field >> 28 & 1):
                parity_error = True
                continue
            hit = True
            postings = [field >> (1 + 9 * slot) & 0x1FF for slot in range(3)]
            if index == 0:
                slots[0] |= postings[0]
                slots[3] |= packed_posting(stored, field)
            else:
                slots[3] |= postings[0]
                slots[0] |= packed_posting(stored, field)
            slots[1] |= postings[1]
            slots[2] |= postings[2]
        value = 0
        for slot, posting in enumerate(slots):
            value |= posting << (9 * slot)
        return hit, value, parity_error

    # Needle write

    def write(self, key, query, position, length=None):
        """Add the needle (key, query, position) and return its STATUS_* outcome.

        Sets last_evictions (every eviction of the write, reinsertions included) and last_cycle,
        the cycle of rsp_valid with the grant's cycle as 0."""
        if length is None:
            length = len(key)
        if not 1 <= length <= 16 or not 0 <= query < QUERIES or not 0 <= position < 4:
            raise ValueError("needle operand out of range")
        word = key_word(key)
        left, right = hash_rows(key_bytes(word), length)
        bit = 1 << position
        new_posting = make_posting(query, bit)
        self.last_evictions = 0
        self.last_cycle = 7

        found = self._find(word, left, right)
        if found is None:
            entry = self._stash_find(word)
            if entry is not None:
                return self._stash_write(entry, word, query, bit, new_posting)
        if found is not None:
            side, row, ways = found

            # existing posting of the query, the packed one included
            for way in ways:
                entry = self.way_entry(row, way)
                for slot in (2, 3, 4, 5):
                    posting = entry[slot]
                    if posting >> 5 and posting & 31 == query:
                        if posting >> 5 & bit:
                            return STATUS_DUPLICATE
                        updated = list(entry)
                        updated[slot] = posting | bit << 5
                        self._write_way(row, way, tuple(updated), None)
                        self.last_cycle = 8
                        return STATUS_MERGED

            entry = self.way_entry(row, ways[0])
            if len(ways) == 2 or entry[5]:
                return STATUS_POSTINGS_FULL

            # empty posting in the token's way
            for slot in (2, 3, 4):
                if not entry[slot] >> 5:
                    updated = list(entry)
                    updated[slot] = new_posting
                    self._write_way(row, ways[0], tuple(updated), None)
                    self.last_cycle = 8
                    return STATUS_MERGED

            # fourth posting packed into the way of a token of up to 14 bytes
            if length <= PACK_LENGTH:
                updated = list(entry)
                updated[5] = new_posting
                self._write_way(row, ways[0], tuple(updated), None)
                self.last_cycle = 8
                return STATUS_MERGED

            # second way of the half-row
            other = ways[0] ^ 1
            copy = (word, length, new_posting, 0, 0)
            if self.way_entry(row, other) is None:
                self._write_way(row, other, copy, None)
                self.last_cycle = 8
                return STATUS_MERGED
            if self._walk([copy], side, row, forced_way=other):
                return STATUS_MERGED
            return STATUS_POSTINGS_FULL

        # new token
        entry = (word, length, new_posting, 0, 0)
        free_left = self._free_ways(0, left)
        free_right = self._free_ways(1, right)
        if free_left or free_right:
            if len(free_left) >= len(free_right):
                self._write_way(left, free_left[0], entry, None)
            else:
                self._write_way(right, free_right[0], entry, None)
            self.last_cycle = 8
            return STATUS_ADDED
        if self._walk([entry], 0, left):
            return STATUS_ADDED

        # undone from the left half-row: a second walk from the right one, which starts three cycles
        # after the undo would have answered
        first = self.last_cycle
        first_evictions = self.last_evictions
        placed = self._walk([entry], 1, right)
        self.last_cycle += first + 3 - 8
        self.last_evictions += first_evictions
        return STATUS_ADDED if placed else STATUS_DICTIONARY_FULL

    # Stash

    def _stash_find(self, word):
        for entry in self.stash:
            if entry is not None and token_word(entry[0]) == word:
                return entry
        return None

    def _stash_free(self):
        return sum(1 for entry in self.stash if entry is None)

    def _stash_put(self, raws, side):
        """Put a token (its raw ways, in order) into the lowest-numbered free stash entry."""
        index = self.stash.index(None)
        word, field = raws[0]
        upper = raws[1][1] if len(raws) == 2 else 0
        self.stash[index] = [word, field, upper, side]

    def _stash_write(self, entry, word, query, bit, new_posting):
        """Write rules for a token in the stash: its ways are fields A and B, and a token of up to 14
        bytes packs its fourth posting into the entry's key word as in a way."""
        self.last_cycle = 8
        for index in (1, 2):
            field = entry[index]
            if not field & 1:
                continue
            for slot in range(3):
                posting = field >> (1 + 9 * slot) & 0x1FF
                if posting >> 5 and posting & 31 == query:
                    if posting >> 5 & bit:
                        self.last_cycle = 7
                        return STATUS_DUPLICATE
                    entry[index] = self._with_posting(entry[0], field, slot, posting | bit << 5)
                    return STATUS_MERGED
        postings = [entry[1] >> (1 + 9 * slot) & 0x1FF for slot in range(3)]
        packed = packed_posting(entry[0], entry[1])
        if packed >> 5 and packed & 31 == query:
            if packed >> 5 & bit:
                self.last_cycle = 7
                return STATUS_DUPLICATE
            entry[0], entry[1] = self._raw((entry[0], 0, *postings, packed | bit << 5))
            return STATUS_MERGED
        if entry[2] & 1 or packed:
            self.last_cycle = 7
            return STATUS_POSTINGS_FULL
        for slot in range(3):
            if not postings[slot] >> 5:
                entry[1] = self._with_posting(entry[0], entry[1], slot, new_posting)
                return STATUS_MERGED
        if word_length(entry[0]) <= PACK_LENGTH:
            entry[0], entry[1] = self._raw((entry[0], 0, *postings, new_posting))
        else:
            entry[2] = self._raw((word, 0, new_posting, 0, 0))[1]
        return STATUS_MERGED

    @staticmethod
    def _with_posting(word, field, slot, posting):
        """Return a field with one posting replaced and its parity computed again."""
        shift = 1 + 9 * slot
        field = field & ~(0x1FF << shift) & ~(1 << 28) | posting << shift
        return field | way_parity(word, field) << 28

    # Relocation walk

    def _walk(self, carried, side, row, forced_way=None):
        """Relocation walk: carry the token (a list of its way entries, in order) into the half-row
        (side, row), which has fewer free ways than it needs. Return False when it was undone."""
        carried = [self._raw(entry) for entry in carried]
        undo = []
        drained = False
        evictions = 0
        cycle = 8
        while True:
            # one step: WALK_STEP in this cycle
            done = False
            if evictions == 0 and forced_way is not None:
                evicted = [forced_way]
            else:
                free = self._free_ways(side, row)
                if len(free) >= len(carried):
                    for way, raw in zip(free if len(carried) == 1 else self._ways(side), carried):
                        self._move_way(row, way, raw, undo)
                    done = True
                    evicted = None
                else:
                    candidates = []
                    for way in self._ways(side):
                        if self.way_entry(row, way) is None:
                            continue
                        ways = self._token_ways(row, way)
                        if ways not in candidates and len(free) + len(ways) >= len(carried):
                            candidates.append(ways)
                    if candidates:
                        evicted = candidates[self.lfsr & 1] if len(candidates) == 2 else candidates[0]
                    else:
                        evicted = []
                    if evicted and evictions == RELOCATION_STEPS:
                        evicted = []
                    if not evicted:
                        # the step fails
                        if self._stash_free() >= 1:
                            self._stash_put(carried, side)
                            done = True
                        else:
                            self._undo(undo)
                            self.last_evictions = evictions
                            self.last_cycle = 8 + 7 * evictions
                            return False
            if done:
                # the chain has ended; once a write, a stashed token is walked again from its other side
                stashed = [index for index, entry in enumerate(self.stash) if entry is not None]
                if drained or evictions >= RELOCATION_STEPS or not stashed:
                    self.last_evictions = evictions
                    self.last_cycle = cycle + 1
                    return True
                drained = True
                index = stashed[0]
                word, field, upper, parked_side = self.stash[index]
                self.stash[index] = None
                carried = [(word, field)] + ([(word, upper)] if upper & 1 else [])
                side = 1 - parked_side
                row = self._row_of(word, word_length(word), side)
                undo = None
                cycle += 5
                continue

            self.lfsr = lfsr_next(self.lfsr)
            victim = [(self.keys[way][row], self.way_field(row, way)) for way in evicted]
            if len(carried) == 1:
                targets = [evicted[0]]
            else:
                targets = list(self._ways(side))
            for way in evicted:
                if way not in targets:
                    self._move_way(row, way, (0, 0), undo)
            for way, raw in zip(targets, carried):
                self._move_way(row, way, raw, undo)
            evictions += 1
            cycle += 4
            carried = victim
            side = 1 - side
            row = self._row_of(victim[0][0], word_length(victim[0][0]), side)

    # Inspection

    def valid_ways(self):
        """Return the number of valid ways (of 2,048)."""
        return sum(self.way_field(row, way) & 1 for row in range(ROWS) for way in range(4))

    def tokens(self):
        """Return {key bytes: [(query, position mask), ...]} of every stored token."""
        stored = {}
        for row in range(ROWS):
            for way in range(4):
                entry = self.way_entry(row, way)
                if entry is None:
                    continue
                token = key_bytes(entry[0])[:entry[1]]
                postings = stored.setdefault(token, [])
                for posting in entry[2:]:
                    if posting >> 5:
                        postings.append((posting & 31, posting >> 5))
        for entry in self.stash:
            if entry is None:
                continue
            word = entry[0]
            postings = stored.setdefault(key_bytes(word)[:word_length(word)], [])
            for field in entry[1:3]:
                for slot in range(3):
                    posting = field >> (1 + 9 * slot) & 0x1FF
                    if field & 1 and posting >> 5:
                        postings.append((posting & 31, posting >> 5))
            packed = packed_posting(word, entry[1])
            if packed:
                postings.append((packed & 31, packed >> 5))
        return stored

    def stash_used(self):
        """Return the number of stash entries in use."""
        return sum(1 for entry in self.stash if entry is not None)

    def check_rules(self):
        """Raise AssertionError if a dictionary rule of the specification is broken."""
        places = {}
        for row in range(ROWS):
            for way in range(4):
                entry = self.way_entry(row, way)
                if entry is None:
                    assert self.keys[way][row] == 0 and self.way_field(row, way) == 0
                    continue
                field = self.way_field(row, way)
                assert field >> 30 == 0 and (not field >> 29 & 1 or packed_word(entry[0]))
                places.setdefault(token_word(entry[0]), []).append((way // 2, row, way, entry))
        for word, where in places.items():
            assert len(where) <= 2
            assert len({(side, row) for side, row, _, _ in where}) == 1
            side, row = where[0][0], where[0][1]
            length = word_length(word)
            assert self._row_of(word, length, side) == row
            used = [[posting >> 5 != 0 for posting in entry[2:5]] for *_, entry in where]
            packed = [entry[5] for *_, entry in where if entry[5]]
            if packed:
                assert len(where) == 1 and used[0] == [True, True, True] and length <= PACK_LENGTH
                assert packed[0] >> 5
            for slots in used:
                assert slots in ([True, False, False], [True, True, False], [True, True, True]) or \
                    (len(where) == 2 and slots == [True, False, False])
            if len(where) == 2:
                assert sorted(sum(slots) for slots in used) == [1, 3]
            queries = [posting & 31 for *_, entry in where for posting in entry[2:] if posting >> 5]
            assert len(queries) == len(set(queries)) <= 4
        stashed = [entry[0] for entry in self.stash if entry is not None]
        assert len(stashed) == len(set(stashed))
        for entry in self.stash:
            if entry is None:
                continue
            word, field, upper, _ = entry
            assert token_word(word) not in places and word != 0
            assert field & 1 and field >> 30 == 0 and upper >> 29 == 0
            assert not field >> 29 & 1 or packed_word(word)
            if packed_word(word):
                assert upper == 0 and word_length(word) <= PACK_LENGTH
            used = [[way >> (1 + 9 * slot) & 0x1FF != 0 for slot in range(3)]
                    for way in ((field, upper) if upper & 1 else (field,))]
            for slots in used:
                assert slots in ([True, False, False], [True, True, False], [True, True, True]) or \
                    (upper & 1 and slots == [True, False, False])
            if upper & 1:
                assert sorted(sum(slots) for slots in used) == [1, 3]
            else:
                assert upper == 0


# Beats

def _beat(data, last=False, user=False, keep=None):
    if len(data) > 16:
        raise ValueError("beat longer than 16 bytes")
    if keep is None:
        keep = (1 << len(data)) - 1
    return (int.from_bytes(bytes(data).ljust(16, b"\0"), "little"), keep, bool(last), bool(user))


def log_beats(data, last=True):
    """Return the log beats of a byte string, 16 bytes a beat, tkeep marking the tail, tlast on the last."""
    data = bytes(data)
    beats = [_beat(data[start:start + 16]) for start in range(0, len(data), 16)]
    if not beats:
        beats = [_beat(b"")]
    if last:
        tdata, tkeep, _, tuser = beats[-1]
        beats[-1] = (tdata, tkeep, True, tuser)
    return beats


def _config(payload):
    return [_beat(bytes(payload), last=True, user=True, keep=0xFFFF)]


def cfg_delimiters(delims, record_end):
    """OP_DELIMITERS: up to eight delimiter bytes (0x00 for unused) and the record-end byte."""
    delims = bytes(delims)
    if len(delims) > 8:
        raise ValueError("at most eight delimiters")
    return _config(bytes([OP_DELIMITERS]) + delims.ljust(8, b"\0") + bytes([record_end]))


def cfg_query(q, length, enable):
    """OP_QUERY: set query q's phrase length (1 to 4) and enable bit."""
    return _config(bytes([OP_QUERY, q, length, 1 if enable else 0]))


def cfg_needle(q, pos, token):
    """OP_NEEDLE: add token (1 to 16 bytes) at phrase position pos of query q; two beats."""
    token = bytes(token)
    first = _beat(bytes([OP_NEEDLE, q, pos, len(token)]), user=True, keep=0xFFFF)
    second = _beat(token.ljust(16, b"\0"), last=True, user=True, keep=0xFFFF)
    return [first, second]


def cfg_status():
    """OP_STATUS: queue a status word of kind KIND_REPLY."""
    return _config(bytes([OP_STATUS]))


def cfg_record_number(n):
    """OP_RECORD_NUMBER: set the number of the next record."""
    return _config(bytes([OP_RECORD_NUMBER]) + (n & 0xFFFFFFFF).to_bytes(4, "little"))


def cfg_clear():
    """OP_CLEAR: clear the dictionary in every bank."""
    return _config(bytes([OP_CLEAR]))


def cfg_packet(*commands):
    """Join command beat lists into one configuration packet with tlast on its last beat only."""
    beats = [beat for command in commands for beat in command]
    return [(tdata, tkeep, index == len(beats) - 1, tuser)
            for index, (tdata, tkeep, _, tuser) in enumerate(beats)]


def phrase_needles(q, phrase):
    """Return the needle beats of a phrase (list of tokens, or space-separated bytes) for query q."""
    if isinstance(phrase, (bytes, bytearray)):
        phrase = phrase.split()
    beats = []
    for position, token in enumerate(phrase):
        beats += cfg_needle(q, position, token)
    return beats


# Engine

def record_word(number, mask):
    """Return the (tuser, tdata) of a record word."""
    return (False, (number & 0xFFFFFFFF) << 32 | mask)


class Engine:
    """The whole engine: tokenizer, eight banks, sequencer, configuration and status.

    run() takes beats (tdata, tkeep, tlast, tuser) and returns the m_axis words
    (tuser, tdata) that they produce. State is kept between calls. LANES affects only
    the group counts in the trace, never the words.
    """

    def __init__(self, lanes=LANES, trace=False):
        self.lanes = lanes
        self.trace_enabled = trace
        self.reset()

    def reset(self):
        """Apply rst_n: every register to its reset value and the dictionaries cleared."""
        self.banks = [Bank() for _ in range(BANKS)]
        self.delimiters = RESET_DELIMITERS
        self.record_end = RESET_RECORD_END
        self.query_length = [1] * QUERIES
        self.query_enable = [False] * QUERIES
        self.vectors = [0] * QUERIES
        self.mask = 0
        self.record_number = 0
        self.last_outcome = 0
        self.failed_needles = 0
        self.parity_errors = 0
        self.partial = bytearray()
        self.partial_length = 0
        self.last_byte_record_end = True
        self.pending_needle = None
        self.outcomes = []
        self.trace = []
        self.records = 0
        self.tokens = 0
        self.lookups = 0
        self._refresh_delimiters()

    def _refresh_delimiters(self):
        self.delimiter_set = set(self.delimiters) | {0, self.record_end}

    # Stream

    def run(self, beats):
        """Feed beats (tdata, tkeep, tlast, tuser) in order; return the m_axis words as (tuser, tdata)."""
        output = []
        for tdata, tkeep, tlast, tuser in beats:
            if tuser:
                self._config_beat(tdata, output)
            else:
                if self.pending_needle is not None:
                    raise ValueError("log beat where the key beat of a needle was expected")
                self._log_beat(tdata, tkeep, tlast, output)
        return output

    def _log_beat(self, tdata, tkeep, tlast, output):
        tkeep &= 0xFFFF
        count = 0
        while tkeep >> count & 1:
            count += 1
        if tkeep >> count:
            raise ValueError("tkeep is not contiguous from byte 0")
        data = tdata.to_bytes(16, "little")[:count]

        banks = []
        for byte in data:
            if byte in self.delimiter_set:
                if self.partial_length:
                    banks.append(self._end_token())
                if byte == self.record_end:
                    self._end_record(output)
                    banks.append("end")
                self.last_byte_record_end = byte == self.record_end
            else:
                if self.partial_length < 17:
                    self.partial.append(byte)
                self.partial_length += 1
                self.last_byte_record_end = False
        if tlast:
            if self.partial_length:
                banks.append(self._end_token())
            if not self.last_byte_record_end:
                self._end_record(output)
                banks.append("end")

        if self.trace_enabled:
            tokens = [bank for bank in banks if bank != "end"]
            self.trace.append((tuple(tokens), len(banks) - len(tokens)))

    def _end_token(self):
        """Apply one token to every query vector; return its bank, or None when overlong."""
        self.tokens += 1
        length = self.partial_length
        key = bytes(self.partial)
        self.partial = bytearray()
        self.partial_length = 0

        positions = [0] * QUERIES
        bank = None
        if length <= 16:
            bank = hash_bank(key, length)
            self.lookups += 1
            hit, postings, parity_error = self.banks[bank].lookup(key, length)
            if parity_error:
                self.parity_errors = min(self.parity_errors + 1, 0xFFF)
            if hit:
                for query, mask in split_postings(postings):
                    if mask:
                        positions[query] |= mask

        for query in range(QUERIES):
            vector = ((self.vectors[query] << 1) | 1) & positions[query]
            self.vectors[query] = vector
            if self.query_enable[query] and vector >> (self.query_length[query] - 1) & 1:
                self.mask |= 1 << query
        return bank

    def _end_record(self, output):
        self.records += 1
        if self.mask:
            output.append(record_word(self.record_number, self.mask))
        self.mask = 0
        self.vectors = [0] * QUERIES
        self.record_number = (self.record_number + 1) & 0xFFFFFFFF
        if self.record_number == 0:
            output.append(self.status_word(KIND_WRAP))

    def status_word(self, kind):
        """Return the (tuser, tdata) of a status word of the given kind, from the current counters."""
        low = kind << 28 | (self.last_outcome & 15) << 24 | self.failed_needles << 12 | self.parity_errors
        return (True, self.record_number << 32 | low)

    # Configuration

    def _config_beat(self, tdata, output):
        data = tdata.to_bytes(16, "little")
        if self.pending_needle is not None:
            query, position, length = self.pending_needle
            self.pending_needle = None
            self._needle(data[:length], data[length:], query, position, length)
            return

        opcode = data[0]
        if opcode == OP_DELIMITERS:
            self.delimiters = data[1:9]
            self.record_end = data[9]
            self._refresh_delimiters()
        elif opcode == OP_QUERY:
            query, length, enable = data[1], data[2], data[3] & 1
            if query >= QUERIES or not 1 <= length <= 4:
                raise ValueError("OP_QUERY operand out of range")
            self.query_length[query] = length
            self.query_enable[query] = bool(enable)
        elif opcode == OP_NEEDLE:
            query, position, length = data[1], data[2], data[3]
            if query >= QUERIES or position > 3:
                raise ValueError("OP_NEEDLE operand out of range")
            self.pending_needle = (query, position, length)
        elif opcode == OP_STATUS:
            output.append(self.status_word(KIND_REPLY))
        elif opcode == OP_RECORD_NUMBER:
            self.record_number = int.from_bytes(data[1:5], "little")
        elif opcode == OP_CLEAR:
            for bank in self.banks:
                bank.clear()

    def _needle(self, key, padding, query, position, length):
        # a key that is not a token of the stated length is dropped, nothing written or counted
        if not 1 <= length <= 16 or 0 in key or any(data_byte for data_byte in padding):
            return
        bank = hash_bank(key, length)
        outcome = self.banks[bank].write(key, query, position, length)
        self.last_outcome = outcome
        self.outcomes.append(outcome)
        if outcome in (STATUS_POSTINGS_FULL, STATUS_DICTIONARY_FULL):
            self.failed_needles = min(self.failed_needles + 1, 0xFFF)

    # Inspection

    def groups(self, beat_tokens, beat_ends):
        """Return the number of groups that one log beat emits at this engine's LANES."""
        if beat_tokens:
            return -(-beat_tokens // self.lanes)
        return 1 if beat_ends else 0

    def stored_needles(self):
        """Return the number of distinct tokens stored over all banks."""
        return sum(len(bank.tokens()) for bank in self.banks)
