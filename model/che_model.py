# Node reference model

import math

SUBCARRIERS = 64
PASSES = 6
GROUPS = 8
USERS = 8
TILES = 16
ENTRIES_PER_GROUP = 36
ENTRIES = 288
BUTTERFLY_BITS = 13


def rhu(value, n):
    return (value + (1 << (n - 1))) >> n


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def clamp12(value):
    return max(-2048, min(2047, value))


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


def twiddle_tables():
    forward = []
    inverse = []
    for k in range(32):
        c = math.cos(2 * math.pi * k / 64)
        s = math.sin(2 * math.pi * k / 64)
        real = clamp12(math.floor(2048 * c + 0.5))
        forward.append((real, clamp12(math.floor(-2048 * s + 0.5))))
        inverse.append((real, clamp12(math.floor(2048 * s + 0.5))))
    return forward, inverse


FORWARD_TWIDDLES, INVERSE_TWIDDLES = twiddle_tables()


class ButterflyRange:
    """Largest butterfly output magnitude seen so far, per part."""

    peak = 0

    @classmethod
    def record(cls, *values):
        limit = 1 << (BUTTERFLY_BITS - 1)
        for value in values:
            if not -limit <= value < limit:
                raise ValueError(f"butterfly value {value} outside {BUTTERFLY_BITS} bits")
            cls.peak = max(cls.peak, abs(value))


def butterfly(a, b, twiddle):
    ar, ai = a
    br, bi = b
    tr, ti = twiddle
    x = (rhu(ar + br, 1), rhu(ai + bi, 1))
    dr = ar - br
    di = ai - bi
    y = (rhu(dr * tr - di * ti, 12), rhu(dr * ti + di * tr, 12))
    ButterflyRange.record(*x, *y)
    return x, y


def run_passes(array, twiddles, unit=butterfly, count=PASSES):
    for p in range(count):
        span = 32 >> p
        for base in range(0, SUBCARRIERS, 2 * span):
            for j in range(span):
                a = base + j
                b = a + span
                array[a], array[b] = unit(array[a], array[b], twiddles[j << p])
    return array


def forward_transform(frame, twiddles=None, unit=butterfly, count=PASSES):
    return run_passes(list(frame), twiddles or FORWARD_TWIDDLES, unit, count)


def threshold_unit(taps, threshold):
    return [(0, 0) if vr * vr + vi * vi < threshold else (vr, vi) for vr, vi in taps]


def inverse_transform(buffer, twiddles=None, unit=butterfly, count=PASSES):
    logical = [buffer[bitrev6(m)] for m in range(SUBCARRIERS)]
    run_passes(logical, twiddles or INVERSE_TWIDDLES, unit, count)
    physical = [None] * SUBCARRIERS
    for m in range(SUBCARRIERS):
        physical[bitrev6(m)] = logical[m]
    return physical


def group_averager(subcarriers):
    estimates = []
    for g in range(GROUPS):
        group = subcarriers[8 * g:8 * g + 8]
        estimates.append((rhu(sum(v[0] for v in group), 3), rhu(sum(v[1] for v in group), 3)))
    return estimates


def tile_transform(frame, threshold):
    taps = forward_transform(frame)
    cleaned = threshold_unit(taps, threshold)
    return group_averager(inverse_transform(cleaned))


def entry_pairs():
    return [(i, j) for i in range(USERS) for j in range(i, USERS)]


def update_engine(new, old):
    deltas = []
    for i, j in entry_pairs():
        delta_re = (new[i][0] * new[j][0] + new[i][1] * new[j][1]) - (old[i][0] * old[j][0] + old[i][1] * old[j][1])
        delta_im = (new[i][1] * new[j][0] - new[i][0] * new[j][1]) - (old[i][1] * old[j][0] - old[i][0] * old[j][1])
        deltas.append((delta_re, delta_im))
    return deltas


def tile_deltas(new_estimates, old_estimates):
    """Deltas of entries 0..287 from one tile's estimates, indexed [user][group]."""
    deltas = []
    for g in range(GROUPS):
        new = [new_estimates[u][g] for u in range(USERS)]
        old = [old_estimates[u][g] for u in range(USERS)]
        deltas.extend(update_engine(new, old))
    return deltas


def delta_tree(per_tile):
    local = []
    for e in range(ENTRIES):
        local.append((sum(t[e][0] for t in per_tile), sum(t[e][1] for t in per_tile)))
    return local


def chain_merge(upstream, local):
    return [(sat32(u[0] + l[0]), sat32(u[1] + l[1])) for u, l in zip(upstream, local)]


def gram_apply(gram, merged):
    return [(sat32(g[0] + m[0]), sat32(g[1] + m[1])) for g, m in zip(gram, merged)]


def split_beat(word):
    """Per-antenna pilots {I, Q} of one 384-bit beat."""
    pilots = []
    for antenna in range(TILES):
        lane = (word >> (24 * antenna)) & 0xFFFFFF
        pilots.append((to_signed(lane >> 12, 12), to_signed(lane & 0xFFF, 12)))
    return pilots


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Node:
    """Slot sequence of one node from a core reset."""

    def __init__(self):
        zero_estimates = [[(0, 0)] * GROUPS for _ in range(USERS)]
        self.old_estimates = [zero_estimates] * TILES
        self.gram = [(0, 0)] * ENTRIES
        self.gram_head = [(0, 0)] * ENTRIES

    def run_slot(self, beats, thresholds, upstream):
        # Fill each tile's frames from the beats
        frames = [[[None] * SUBCARRIERS for _ in range(USERS)] for _ in range(TILES)]
        for beat, word in enumerate(beats):
            for antenna, pilot in enumerate(split_beat(word)):
                frames[antenna][beat // SUBCARRIERS][beat % SUBCARRIERS] = pilot

        # Run the tiles, the tree, the merge and the Gram apply
        estimates = [[tile_transform(frames[t][u], thresholds[u]) for u in range(USERS)] for t in range(TILES)]
        per_tile = [tile_deltas(estimates[t], self.old_estimates[t]) for t in range(TILES)]
        local = delta_tree(per_tile)
        merged = chain_merge(upstream, local)
        merged_head = chain_merge([(0, 0)] * ENTRIES, local)
        self.gram = gram_apply(self.gram, merged)
        self.gram_head = gram_apply(self.gram_head, merged_head)
        self.old_estimates = estimates
        return {
            "estimates": estimates,
            "local": local,
            "merged": merged,
            "gram": self.gram,
            "merged_head": merged_head,
            "gram_head": self.gram_head,
        }
