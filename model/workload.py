"""Sustained log workload: synthetic records, delimiters, queries and needles from one seed."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tse_model as model  # noqa: E402

SEED = 20250311
RECORDS = 2000

# Eight delimiters and the record end
DELIMITERS = b" \t\r=,:/\""
RECORD_END = ord("\n")

LEVELS = [(b"INFO", 60), (b"DEBUG", 20), (b"WARN", 12), (b"ERROR", 7), (b"FATAL", 1)]

COMPONENTS = [b"disk", b"net", b"auth", b"db", b"cache", b"sched", b"api", b"fs", b"raft", b"gc",
              b"io", b"kv", b"http", b"tls", b"dns", b"vm"]

# Message words with weights, most frequent first
WORDS = [
    (b"the", 40), (b"to", 30), (b"of", 25), (b"in", 25), (b"for", 20), (b"on", 20), (b"is", 18),
    (b"at", 15), (b"by", 12), (b"a", 20), (b"an", 6), (b"up", 6), (b"as", 6), (b"it", 8),
    (b"0", 10), (b"1", 8), (b"no", 10), (b"ok", 10), (b"from", 15), (b"with", 12), (b"not", 10),
    (b"disk", 12), (b"full", 6), (b"read", 10), (b"write", 10), (b"open", 8), (b"close", 6),
    (b"file", 10), (b"node", 10), (b"peer", 8), (b"user", 8), (b"job", 8), (b"task", 8),
    (b"error", 10), (b"failed", 9), (b"retry", 7), (b"timeout", 6), (b"reset", 5), (b"lost", 4),
    (b"request", 10), (b"served", 6), (b"started", 6), (b"stopped", 4), (b"done", 6), (b"sent", 6),
    (b"connection", 7), (b"session", 5), (b"leader", 4), (b"elected", 3), (b"term", 4),
    (b"commit", 5), (b"index", 5), (b"snapshot", 3), (b"compaction", 2), (b"segment", 3),
    (b"heartbeat", 3), (b"latency", 4), (b"slow", 4), (b"queue", 5), (b"flush", 4),
    (b"memory", 3), (b"pressure", 2), (b"evicted", 2), (b"block", 4), (b"checksum", 2),
    (b"mismatch", 2), (b"denied", 2), (b"token", 3), (b"expired", 2), (b"refused", 2),
    (b"unreachable", 1), (b"certificate", 1), (b"handshake", 1), (b"rebalancing", 1),
    (b"partition", 2), (b"checkpointing", 1), (b"reconciliation", 1), (b"authentication", 1),
    (b"synchronization", 1), (b"under_replicated", 1), (b"replica", 2), (b"offset", 3), (b"bytes", 5), (b"ms", 6), (b"s", 3),
]

KEYS = [b"id", b"ms", b"n", b"rc", b"len", b"pid", b"tid", b"user", b"src", b"dst", b"port", b"code",
        b"bytes", b"term", b"index", b"shard", b"status", b"latency", b"retries", b"offset"]

PATH_WORDS = [b"var", b"lib", b"log", b"data", b"tmp", b"srv", b"etc", b"run", b"app", b"db", b"seg",
              b"wal", b"idx", b"conf", b"cache"]

STATUS_CODES = [b"200", b"201", b"204", b"301", b"400", b"403", b"404", b"500", b"502", b"503", b"504"]


def _weighted(rng, table):
    total = sum(weight for _, weight in table)
    pick = rng.randrange(total)
    for item, weight in table:
        pick -= weight
        if pick < 0:
            return item
    raise AssertionError


def _number(rng):
    digits = rng.choice([1, 1, 1, 2, 2, 2, 3, 3, 4])
    return str(rng.randrange(10 ** (digits - 1) if digits > 1 else 0, 10 ** digits)).encode()


def _hex_id(rng, length):
    return "".join(rng.choice("0123456789abcdef") for _ in range(length)).encode()


def user_id(index):
    """The user name of index (0 to 9999)."""
    return b"u%04d" % index


def host_address(index):
    """The host address of index (0 to 65535), one token of 8 to 12 bytes."""
    return b"10.%d.%d.%d" % (index >> 8, index & 0xFF, (index * 7) & 0x1F)


def request_id(index):
    """The request id of index (0 to 65535), 8 hex digits."""
    return b"%08x" % ((index * 2654435761) & 0xFFFFFFFF)


# Records

def _value(rng, key):
    if key == b"user":
        return user_id(rng.randrange(2000))
    if key in (b"src", b"dst"):
        return host_address(rng.randrange(4096))
    if key == b"id":
        return request_id(rng.randrange(8192))
    if key == b"status":
        return rng.choice(STATUS_CODES)
    if key == b"latency":
        return _number(rng) + b"ms"
    return _number(rng)


def _message(rng):
    words = [_weighted(rng, WORDS) for _ in range(rng.randint(3, 10))]
    for _ in range(rng.choice([0, 0, 1, 1, 2])):
        words.insert(rng.randrange(len(words) + 1), _number(rng))
    if rng.random() < 0.12:
        path = b"/" + b"/".join(rng.choice(PATH_WORDS) for _ in range(rng.randint(2, 4)))
        words.append(path + b"/" + _hex_id(rng, rng.choice([4, 6, 8])) + b".log")
    if rng.random() < 0.04:
        words.append(b"%s-%s-%s-%s-%s" % (_hex_id(rng, 8), _hex_id(rng, 4), _hex_id(rng, 4),
                                          _hex_id(rng, 4), _hex_id(rng, 12)))
    return b" ".join(words)


def record(rng, number):
    """One log record (ending in a newline) from the generator state."""
    seconds = number * 37 // 10
    stamp = b"2025-03-11 %02d:%02d:%02d.%03d" % (seconds // 3600 % 24, seconds // 60 % 60, seconds % 60,
                                                  rng.randrange(1000))
    fields = [stamp, _weighted(rng, LEVELS), rng.choice(COMPONENTS) + b":", _message(rng)]
    for _ in range(rng.choice([1, 2, 3, 3, 4, 4, 5, 6])):
        key = rng.choice(KEYS)
        fields.append(key + b"=" + _value(rng, key))
    if rng.random() < 0.1:
        fields.append(b"msg=\"" + _message(rng) + b"\"")
    separator = b"\t" if rng.random() < 0.05 else b" "
    end = b"\r\n" if rng.random() < 0.1 else b"\n"
    return separator.join(fields) + end


def log_text(records=RECORDS, seed=SEED):
    """The log bytes of the workload."""
    rng = random.Random(seed)
    return b"".join(record(rng, number) for number in range(records))


# Queries and needles

# Phrases: each position is a list of tokens, any of which matches there
PHRASES = [
    [[b"disk"], [b"full"]],
    [[b"connection"], [b"reset"], [b"by"], [b"peer"]],
    [[b"timeout"]],
    [[b"ERROR"], [b"disk"]],
    [[b"FATAL"]],
    [[b"checksum"], [b"mismatch"]],
    [[b"leader"], [b"elected"]],
    [[b"request"], [b"failed"]],
    [[b"retry"], [b"timeout", b"failed", b"lost"]],
    [[b"memory"], [b"pressure"]],
    [[b"token"], [b"expired"]],
    [[b"WARN"], [b"slow"], [b"request", b"flush", b"commit"]],
    [[b"status"], [b"500", b"502", b"503", b"504"]],
    [[b"auth"], [b"denied", b"refused", b"expired"]],
    [[b"raft"], [b"term"]],
    [[b"the"], [b"the"]],
    [[b"0"], [b"0"], [b"0"]],
    [[b"on"], [b"the"], [b"node", b"peer"], [b"failed", b"lost", b"stopped"]],
    [[b"snapshot"], [b"compaction", b"done"]],
    [[b"handshake"], [b"failed", b"timeout"]],
    [[b"certificate"]],
    [[b"replica"], [b"lost", b"unreachable"]],
    [[b"segment"], [b"flush"]],
    [[b"queue"], [b"full"]],
    [[b"user"], [user_id(index) for index in range(0, 2000, 5)]],
    [[b"src"], [host_address(index) for index in range(0, 4096, 8)]],
    [[request_id(index) for index in range(0, 8192, 16)]],
    [[b"dst"], [host_address(index) for index in range(3, 4096, 32)], [b"port"]],
    [[b"log"], [b"wal", b"seg", b"idx"]],
    [[b"gc"], [b"memory", b"evicted"], [b"bytes", b"ms"]],
    [[b"rc"], [b"1", b"2", b"3", b"7", b"9"]],
    [[b"INFO"], [b"api"], [b"request"], [b"served"]],
]


def needles():
    """(query, position, token) of every needle, in load order."""
    result = []
    for query, phrase in enumerate(PHRASES):
        for position, tokens in enumerate(phrase):
            for token in tokens:
                result.append((query, position, token))
    return result


def config_beats():
    """The configuration packet: delimiters, 32 queries and every needle."""
    commands = [model.cfg_delimiters(DELIMITERS, RECORD_END)]
    for query, phrase in enumerate(PHRASES):
        commands.append(model.cfg_query(query, len(phrase), True))
    for query, position, token in needles():
        commands.append(model.cfg_needle(query, position, token))
    return model.cfg_packet(*commands)


def stream_beats(records=RECORDS, seed=SEED):
    """The log beats: full 16-byte beats, tlast on the last one only."""
    return model.log_beats(log_text(records, seed), last=True)


def vectors(records=RECORDS, seed=SEED):
    """(configuration beats, log beats) of the sustained run."""
    return config_beats(), stream_beats(records, seed)


def run(lanes=model.LANES, records=RECORDS, seed=SEED):
    """Run the workload through the model; return (engine with trace, words of the log stream)."""
    engine = model.Engine(lanes=lanes, trace=True)
    setup, stream = vectors(records, seed)
    engine.run(setup)
    engine.trace = []
    return engine, engine.run(stream)


# Figures

def token_lengths(text, delimiters=DELIMITERS, record_end=RECORD_END):
    """Histogram {length: count} of the tokens of a text."""
    separators = set(delimiters) | {0, record_end}
    histogram = {}
    length = 0
    for byte in text:
        if byte in separators:
            if length:
                histogram[length] = histogram.get(length, 0) + 1
            length = 0
        else:
            length += 1
    if length:
        histogram[length] = histogram.get(length, 0) + 1
    return histogram


def summary(records=RECORDS, seed=SEED):
    """Figures of the workload as a dictionary."""
    text = log_text(records, seed)
    histogram = token_lengths(text)
    tokens = sum(histogram.values())
    lines = text.split(b"\n")[:-1]
    lengths = sorted(len(line) + 1 for line in lines)
    engine, words = run(records=records, seed=seed)
    per_beat = {}
    for banks, _ in engine.trace:
        per_beat[len(banks)] = per_beat.get(len(banks), 0) + 1
    return {
        "bytes": len(text),
        "beats": -(-len(text) // 16),
        "records": len(lines),
        "tokens": tokens,
        "token_lengths": histogram,
        "mean_token_length": sum(k * v for k, v in histogram.items()) / tokens,
        "overlong": sum(v for k, v in histogram.items() if k > 16),
        "record_lengths": (lengths[0], lengths[len(lengths) // 2], sum(lengths) / len(lengths), lengths[-1]),
        "tokens_per_beat": per_beat,
        "needles": len(needles()),
        "stored": engine.stored_needles(),
        "outcomes": engine.outcomes,
        "matching_records": sum(1 for tuser, _ in words if not tuser),
        "query_hits": [sum(1 for tuser, data in words if not tuser and data >> q & 1) for q in range(32)],
    }


def main():
    figures = summary()
    print(f"records {figures['records']}, bytes {figures['bytes']}, beats {figures['beats']}, "
          f"tokens {figures['tokens']}, mean token length {figures['mean_token_length']:.2f}, "
          f"overlong {figures['overlong']}")
    low, median, mean, high = figures["record_lengths"]
    print(f"record length: min {low}, median {median}, mean {mean:.1f}, max {high}")
    histogram = figures["token_lengths"]
    bins = [(1, 2), (3, 4), (5, 6), (7, 8), (9, 12), (13, 16), (17, 999)]
    total = figures["tokens"]
    for low, high in bins:
        count = sum(v for k, v in histogram.items() if low <= k <= high)
        print(f"token length {low}-{high}: {100 * count / total:.1f}%")
    per_beat = figures["tokens_per_beat"]
    beats = sum(per_beat.values())
    print("tokens ending in a beat: " + ", ".join(
        f"{k}: {100 * per_beat[k] / beats:.1f}%" for k in sorted(per_beat)))
    outcomes = figures["outcomes"]
    print(f"needles {figures['needles']}, stored tokens {figures['stored']}, "
          + ", ".join(f"status {code}: {outcomes.count(code)}" for code in sorted(set(outcomes))))
    print(f"matching records {figures['matching_records']}, per query {figures['query_hits']}")


if __name__ == "__main__":
    main()
