"""Trial s20: the walk replaced by a breadth-first search of eviction chains, up to NODES half-rows
(environment, default 64), from the carried token's half-row and then its other one; a rule 4 token whose
search fails puts the evicted token into the stash when it is free; with DRAIN=1 (default) a stashed token is
searched for again after every write. With SPLIT=1 a token in two ways may also evict two tokens in one way
each when one of them has a free way in its other half-row, which it takes, the chain going on with the other.
Usage from the project's root: NODES=1024 J=4 python3 runs/patches/trial_s20/chain_search.py 8,9 0 20
(mixes, first seed, seed after last)."""
import sys, os, random, copy
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import tse_model as model, capacity
from tse_model import word_length, lfsr_next
from multiprocessing import Pool
NODES = int(os.environ.get('NODES', '64'))
DRAIN = os.environ.get('DRAIN', '1') == '1'
SPLIT = os.environ.get('SPLIT', '0') == '1'
Bank = model.Bank

def occupants(b, side, row):
    """list of (ways list) tokens in the half-row, and free ways"""
    toks = []
    for way in b._ways(side):
        if b.way_entry(row, way) is None: continue
        ws = b._token_ways(row, way)
        if ws not in toks: toks.append(ws)
    return toks, b._free_ways(side, row)

def bfs(b, carried, side, row, forced_way=None):
    """BFS over chains. carried: raw ways. Returns list of steps [(side,row,evicted ways)] ending in a placement, or None."""
    start = (tuple(carried), side, row, ())
    queue = [start]
    seen = {(side, row)}
    head = 0
    while head < len(queue) and head < NODES:
        c, s, r, path = queue[head]; head += 1
        toks, free = occupants(b, s, r)
        first = not path and forced_way is not None
        if not first and len(free) >= len(c):
            return list(path) + [(s, r, None, None)]
        cands = [[forced_way]] if first else [t for t in toks if len(free) + len(t) >= len(c)]
        if SPLIT and not first and len(c) == 2 and not cands and len(toks) == 2:
            for keep, other in ((toks[0], toks[1]), (toks[1], toks[0])):
                ow = other[0]
                oword = b.keys[ow][r]
                os_ = 1 - s
                orow = b._row_of(oword, word_length(oword), os_)
                if b._free_ways(os_, orow) and (os_, orow) not in seen:
                    cands.append((keep, ow, os_, orow))
        for t in cands:
            side_move = None
            if isinstance(t, tuple):
                t, ow, os_, orow = t
                side_move = (ow, os_, orow)
            vw = [(b.keys[w][r], b.way_field(r, w)) for w in t]
            ns = 1 - s
            nr = b._row_of(vw[0][0], word_length(vw[0][0]), ns)
            if (ns, nr) in seen: continue
            seen.add((ns, nr))
            queue.append((tuple(vw), ns, nr, path + ((s, r, t, side_move),)))
    return None

def apply_path(b, carried, path):
    for s, r, t, side_move in path:
        if side_move is not None:
            ow, os_, orow = side_move
            raw = (b.keys[ow][r], b.way_field(r, ow))
            b._move_way(r, ow, (0, 0), None)
            b._move_way(orow, b._free_ways(os_, orow)[0], raw, None)
        if t is None:
            free = b._free_ways(s, r)
            for way, raw in zip(free if len(carried) == 1 else b._ways(s), carried):
                b._move_way(r, way, raw, None)
            return
        victim = [(b.keys[w][r], b.way_field(r, w)) for w in t]
        targets = [t[0]] if len(carried) == 1 else list(b._ways(s))
        for w in t:
            if w not in targets: b._move_way(r, w, (0, 0), None)
        for w, raw in zip(targets, carried): b._move_way(r, w, raw, None)
        carried = victim

def walk(self, carried, side, row, forced_way=None):
    carried = [self._raw(e) for e in carried]
    path = bfs(self, carried, side, row, forced_way)
    if path is None and forced_way is None:
        # try the other side too
        word = carried[0][0]
        path2 = bfs(self, carried, 1 - side, self._row_of(word, word_length(word), 1 - side))
        if path2 is not None:
            path = path2
    if path is not None:
        apply_path(self, carried, path)
        self.last_evictions = len(path) - 1
        return True
    if self._stash_free():
        if forced_way is not None:
            u = [(self.keys[w][row], self.way_field(row, w)) for w in self._token_ways(row, forced_way)]
            for w in self._token_ways(row, forced_way):
                self._move_way(row, w, (0, 0), None)
            self._move_way(row, forced_way, carried[0], None)
            self._stash_put(u, side)
            return True
        self._stash_put(carried, side)
        return True
    self.last_evictions = 0
    return False

Bank._walk = walk
inner = Bank.write
def write(self, key, query, position, length=None):
    st = inner(self, key, query, position, length)
    if DRAIN and self.stash_used():
        i = [k for k, e in enumerate(self.stash) if e is not None][0]
        word, field, upper, sd = self.stash[i]
        carried = [(word, field)] + ([(word, upper)] if upper & 1 else [])
        for s in (0, 1):
            r = self._row_of(word, word_length(word), s)
            path = bfs(self, carried, s, r)
            if path is not None:
                self.stash[i] = None
                apply_path(self, carried, path)
                break
    return st
Bank.write = write

def run(a):
    m, seed, o = a
    r = capacity.shared_trial(capacity.MIXES[m][1], seed, capacity.ORDERS[o])
    return m, o, r[0] + r[1], r[3]
if __name__ == '__main__':
    mixes = [int(x) for x in sys.argv[1].split(',')]
    s0, s1 = int(sys.argv[2]), int(sys.argv[3])
    with Pool(int(os.environ.get('J', '3'))) as p:
        res = p.map(run, [(m, s, o) for m in mixes for s in range(s0, s1) for o in (0, 1)])
    for m in mixes:
        for o in (0, 1):
            rs = [x for x in res if x[0] == m and x[1] == o]
            print(NODES, m, o, 'refusing', sum(1 for x in rs if x[2]), 'of', len(rs), 'worst', max(x[2] for x in rs), 'longest path', max(x[3] for x in rs))
