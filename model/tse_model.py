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

    # Way access

    def way_field(self, row, way):
        """Return the 32-bit meta field of a way at a row."""
        return self.meta[row] >> (32 * way) & 0xFFFFFFFF

    def way_entry(self, row, way):
        """Return (key word, length, posting 0, posting 1, posting 2) of a valid way, or None.

        The length is the one that the key word gives."""
        field = self.way_field(row, way)
        if not field & 1:
            return None
        word = self.keys[way][row]
        return (word, word_length(word), field >> 1 & 0x1FF, field >> 10 & 0x1FF, field >> 19 & 0x1FF)

    @staticmethod
    def _raw(entry):
        """Return the (key word, meta field) of an entry, with its parity."""
        if entry is None:
            return 0, 0
        word, _, *postings = entry
        postings = (list(postings) + [0, 0, 0])[:3]
        parity = _parity(word)
        field = 1
        for slot, posting in enumerate(postings):
            parity ^= _parity(posting)
            field |= posting << (1 + 9 * slot)
        return word, field | parity << 28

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
                    if self.way_entry(row, way) is not None and self.keys[way][row] == word]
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

        # the first half-row with a key match addresses the meta row
        for side, row in ((0, left), (1, right)):
            if any(self.keys[way][row] == word for way in self._ways(side)):
                break
        else:
            return False, 0, False

        hit = False
        parity_error = False
        slots = [0, 0, 0, 0]
        for index, way in enumerate(self._ways(side)):
            if self.keys[way][row] != word:
                continue
            field = self.way_field(row, way)
            if not field & 1:
                continue
            if _parity(word) ^ _parity(field >> 1 & 0xFFFFFFF):
                parity_error = True
                continue
            hit = True
            postings = [field >> (1 + 9 * slot) & 0x1FF for slot in range(3)]
            if index == 0:
                slots[0] |= postings[0]
            else:
                slots[3] |= postings[0]
            slots[1] |= postings[1]
            slots[2] |= postings[2]
        value = 0
        for slot, posting in enumerate(slots):
            value |= posting << (9 * slot)
        return hit, value, parity_error

    # Needle write

    def write(self, key, query, position, length=None):
        """Add the needle (key, query, position) and return its STATUS_* outcome."""
        if length is None:
            length = len(key)
        if not 1 <= length <= 16 or not 0 <= query < QUERIES or not 0 <= position < 4:
            raise ValueError("needle operand out of range")
        word = key_word(key)
        left, right = hash_rows(key_bytes(word), length)
        bit = 1 << position
        new_posting = make_posting(query, bit)
        self.last_evictions = 0

        found = self._find(word, left, right)
        if found is not None:
            side, row, ways = found

            # existing posting of the query
            for way in ways:
                entry = self.way_entry(row, way)
                for slot in (2, 3, 4):
                    posting = entry[slot]
                    if posting >> 5 and posting & 31 == query:
                        if posting >> 5 & bit:
                            return STATUS_DUPLICATE
                        updated = list(entry)
                        updated[slot] = posting | bit << 5
                        self._write_way(row, way, tuple(updated), None)
                        return STATUS_MERGED

            if len(ways) == 2:
                return STATUS_POSTINGS_FULL

            # empty posting in the token's way
            entry = self.way_entry(row, ways[0])
            for slot in (2, 3, 4):
                if not entry[slot] >> 5:
                    updated = list(entry)
                    updated[slot] = new_posting
                    self._write_way(row, ways[0], tuple(updated), None)
                    return STATUS_MERGED

            # second way of the half-row
            other = ways[0] ^ 1
            copy = (word, length, new_posting, 0, 0)
            if self.way_entry(row, other) is None:
                self._write_way(row, other, copy, None)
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
            return STATUS_ADDED
        if self._walk([entry], 0, left):
            return STATUS_ADDED
        return STATUS_DICTIONARY_FULL

    def _walk(self, carried, side, row, forced_way=None):
        """Relocation walk: place the carried token (a list of its way entries, in order) into the
        half-row (side, row), which has fewer free ways than it needs; undo on failure. Ways move as
        read, parity bit included."""
        carried = [self._raw(entry) for entry in carried]
        undo = []
        evictions = 0
        while True:
            if evictions == 0 and forced_way is not None:
                evicted = [forced_way]
            else:
                free = self._free_ways(side, row)
                candidates = []
                for way in self._ways(side):
                    if self.way_entry(row, way) is None:
                        continue
                    ways = self._token_ways(row, way)
                    if ways not in candidates and len(free) + len(ways) >= len(carried):
                        candidates.append(ways)
                if not candidates:
                    self._undo(undo)
                    self.last_evictions = evictions
                    return False
                evicted = candidates[self.lfsr & 1] if len(candidates) == 2 else candidates[0]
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

            side = 1 - side
            row = self._row_of(victim[0][0], word_length(victim[0][0]), side)
            free = self._free_ways(side, row)
            if len(free) >= len(victim):
                for way, raw in zip(free, victim):
                    self._move_way(row, way, raw, undo)
                self.last_evictions = evictions
                return True
            if evictions == RELOCATION_STEPS:
                self._undo(undo)
                self.last_evictions = evictions
                return False
            carried = victim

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
        return stored

    def check_rules(self):
        """Raise AssertionError if a dictionary rule of the specification is broken."""
        places = {}
        for row in range(ROWS):
            for way in range(4):
                entry = self.way_entry(row, way)
                if entry is None:
                    assert self.keys[way][row] == 0 and self.way_field(row, way) == 0
                    continue
                assert self.way_field(row, way) >> 29 == 0
                places.setdefault(entry[0], []).append((way // 2, row, way, entry))
        for word, where in places.items():
            assert len(where) <= 2
            assert len({(side, row) for side, row, _, _ in where}) == 1
            side, row = where[0][0], where[0][1]
            length = word_length(word)
            assert self._row_of(word, length, side) == row
            used = [[posting >> 5 != 0 for posting in entry[2:]] for *_, entry in where]
            for slots in used:
                assert slots in ([True, False, False], [True, True, False], [True, True, True]) or \
                    (len(where) == 2 and slots == [True, False, False])
            if len(where) == 2:
                assert sorted(sum(slots) for slots in used) == [1, 3]
            queries = [posting & 31 for *_, entry in where for posting in entry[2:] if posting >> 5]
            assert len(queries) == len(set(queries)) <= 4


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
