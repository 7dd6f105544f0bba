import itertools
from dataclasses import dataclass, field

import numpy as np

SIDE = 256
PLANES = 3
LINE_BEATS = SIDE * PLANES
BEATS = SIDE * LINE_BEATS
GRID = 32
WORDS = 2 * GRID * GRID
SCORE_MAX = 16383
COUNT_MAX = 65535
SAMPLE_MAX = 65535

# spot patterns, weights in 1/64 of the amplitude once multiplied
XY_SHAPES = (
    ((0, 0, 0), (0, 8, 0), (0, 0, 0)),
    ((1, 2, 1), (2, 8, 2), (1, 2, 1)),
    ((0, 0, 0), (0, 8, 8), (0, 0, 0)),
    ((0, 0, 0), (0, 8, 0), (0, 8, 0)),
    ((2, 4, 2), (4, 8, 4), (2, 4, 2)),
)
POINT, ROUND, PAIR_X, PAIR_Y, WIDE = range(5)
PLANE_SHAPES = ((0, 8, 0), (2, 8, 2), (0, 8, 8))
SINGLE, SPREAD, PAIR_PLANE = range(3)

# stream error bits of one channel
ERROR_LAST = 1
ERROR_FRAME = 2
ERROR_OVERFLOW = 4


class OrderError(Exception):
    pass


@dataclass
class Spot:
    channel: int
    x: int
    y: int
    plane: int
    amplitude: int
    shape: int = POINT
    plane_shape: int = SINGLE


@dataclass
class Candidate:
    channel: int
    x: int
    y: int
    plane: int
    score: int
    index: int = 0
    time: int = 0


@dataclass
class Config:
    round: int = 0
    radius: int = 0
    score_shift: int = 0
    vshift: int = 0
    oshift: int = 0
    thresholds: tuple = (0, 0, 0, 0)
    coefficients: tuple = (0,) * 12
    offsets: tuple = ((0, 0),) * 6


@dataclass
class Counts:
    matched: int = 0
    inserted: int = 0
    dropped: int = 0
    overflow: int = 0

    def as_tuple(self):
        return (self.matched, self.inserted, self.dropped, self.overflow)


# synthetic image

def noise(seed, mask):
    beat = np.arange(BEATS, dtype=np.uint64)
    value = (np.uint64(seed) ^ (beat * np.uint64(0x9E3779B1))) & np.uint64(0xFFFFFFFF)
    value ^= (value << np.uint64(13)) & np.uint64(0xFFFFFFFF)
    value ^= value >> np.uint64(17)
    value ^= (value << np.uint64(5)) & np.uint64(0xFFFFFFFF)
    return (value & np.uint64(mask)).astype(np.int64)


def overlay(spots):
    sums = np.zeros((SIDE, SIDE, PLANES), dtype=np.int64)
    for spot in spots:
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                for dp in (-1, 0, 1):
                    x, y, p = spot.x + dx, spot.y + dy, spot.plane + dp
                    if not (0 <= x < SIDE and 0 <= y < SIDE and 0 <= p < PLANES):
                        continue
                    weight = XY_SHAPES[spot.shape][dy + 1][dx + 1] * PLANE_SHAPES[spot.plane_shape][dp + 1]
                    sums[y, x, p] += (spot.amplitude * weight) >> 6
    return sums


def image(spots, background, seed, mask):
    sums = overlay(spots).reshape(BEATS) + background + noise(seed, mask)
    return np.minimum(sums, SAMPLE_MAX).reshape(SIDE, SIDE, PLANES)


def beat_index(x, y, plane):
    return y * LINE_BEATS + x * PLANES + plane


# detector

def saturate16(values):
    return np.clip(values, -32768, 32767)


def filtered(samples, coefficients, vshift, oshift):
    s = samples.astype(np.int64)
    rows, columns = s.shape[0], s.shape[1]

    def vertical(a):
        v = a[0] * s[2:rows - 2] + a[1] * (s[1:rows - 3] + s[3:rows - 1]) + a[2] * (s[0:rows - 4] + s[4:rows])
        return saturate16(v >> vshift)

    def horizontal(b, w):
        return (b[0] * w[:, 2:columns - 2] + b[1] * (w[:, 1:columns - 3] + w[:, 3:columns - 1])
                + b[2] * (w[:, 0:columns - 4] + w[:, 4:columns]))

    c = coefficients
    sum_a = horizontal(c[3:6], vertical(c[0:3]))
    sum_b = horizontal(c[9:12], vertical(c[6:9]))
    # rows and columns 2 to 253 of a tile
    return saturate16((-(sum_a + sum_b)) >> oshift)


def maxima(r):
    centre = r[1:251, 1:251, :]
    keep = np.ones(centre.shape, dtype=bool)
    for j, i, dq in itertools.product((-1, 0, 1), repeat=3):
        if (j, i, dq) == (0, 0, 0):
            continue
        earlier = (j, i, dq) < (0, 0, 0)
        for p in range(PLANES):
            q = p + dq
            if not 0 <= q < PLANES:
                continue
            neighbour = r[1 + j:251 + j, 1 + i:251 + i, q]
            keep[:, :, p] &= centre[:, :, p] > neighbour if earlier else centre[:, :, p] >= neighbour
    return centre, keep


def detect(samples, config, channel):
    r = filtered(samples, config.coefficients, config.vshift, config.oshift)
    centre, keep = maxima(r)
    keep &= centre > config.thresholds[channel]
    found = []
    for y, x, p in zip(*np.nonzero(keep)):
        found.append(Candidate(channel, int(x) + 3, int(y) + 3, int(p), int(min(centre[y, x, p], SCORE_MAX))))
    return found


def decision_beat(candidate):
    # plane 2 of the next column of the next filtered line completes the window
    return beat_index(candidate.x + 3, candidate.y + 3, 2)


# table entries

def round_field(present, dye, score):
    return (1 if present else 0) | (dye << 1) | (score << 3)


def entry(x, y, plane, rounds=None, spare=0, valid=1):
    word = valid | (x << 1) | (y << 4) | (plane << 7)
    for number, (dye, score) in (rounds or {}).items():
        word |= round_field(True, dye, score) << (9 + 9 * number)
    return word | (spare << 63)


def fields(word):
    rounds = {}
    for number in range(6):
        value = (word >> (9 + 9 * number)) & 0x1FF
        if value & 1:
            rounds[number] = ((value >> 1) & 3, value >> 3)
    return {"valid": word & 1, "x": (word >> 1) & 7, "y": (word >> 4) & 7, "plane": (word >> 7) & 3,
            "rounds": rounds, "spare": word >> 63}


def word_index(cx, cy, slot):
    return 2 * (cy * GRID + cx) + slot


def cell_of(index):
    cell = index // 2
    return cell % GRID, cell // GRID


def empty_table():
    return [0] * WORDS


# linker

@dataclass
class Hashed:
    candidate: Candidate
    x: int
    y: int
    score6: int
    cell: tuple
    block: tuple
    potential: bool = False


def hashed(candidate, config):
    dx, dy = config.offsets[config.round]
    x, y = candidate.x + dx, candidate.y + dy
    if not (0 <= x < SIDE and 0 <= y < SIDE):
        return None
    bx = x // 8 - 1 if x % 8 < 4 else x // 8
    by = y // 8 - 1 if y % 8 < 4 else y // 8
    block = ((bx, by), (bx + 1, by), (bx, by + 1), (bx + 1, by + 1))
    return Hashed(candidate, x, y, min(63, candidate.score >> config.score_shift), (x // 8, y // 8), block)


def nearest(table, item, radius):
    best, best_distance = None, None
    for cx, cy in item.block:
        if not (0 <= cx < GRID and 0 <= cy < GRID):
            continue
        for slot in (0, 1):
            index = word_index(cx, cy, slot)
            word = table[index]
            if not word & 1:
                continue
            ex = cx * 8 + ((word >> 1) & 7)
            ey = cy * 8 + ((word >> 4) & 7)
            distance = (ex - item.x) ** 2 + (ey - item.y) ** 2
            if distance <= radius * radius and (best is None or distance < best_distance):
                best, best_distance = index, distance
    return best


def link(table, item, config, counts):
    """Apply one hashed candidate to table (a list or a dict of words) and return the index written."""
    if item is None:
        counts.dropped = min(COUNT_MAX, counts.dropped + 1)
        return None
    number, channel = config.round, item.candidate.channel
    found = nearest(table, item, config.radius)
    if found is not None:
        counts.matched = min(COUNT_MAX, counts.matched + 1)
        word = table[found]
        shift = 9 + 9 * number
        old = (word >> shift) & 0x1FF
        old_present, old_dye, old_score = old & 1, (old >> 1) & 3, old >> 3
        if not old_present or item.score6 > old_score or (item.score6 == old_score and channel < old_dye):
            word = (word & ~(0x1FF << shift)) | (round_field(True, channel, item.score6) << shift)
            table[found] = word
        return found
    cx, cy = item.cell
    for slot in (0, 1):
        index = word_index(cx, cy, slot)
        if not table[index] & 1:
            table[index] = entry(item.x % 8, item.y % 8, item.candidate.plane, {number: (channel, item.score6)})
            counts.inserted = min(COUNT_MAX, counts.inserted + 1)
            return index
    counts.overflow = min(COUNT_MAX, counts.overflow + 1)
    return None


class Overlay(dict):
    """Words changed on top of a base table, so that many orders can be tried cheaply."""

    def __init__(self, base):
        super().__init__()
        self.base = base

    def __missing__(self, index):
        return self.base[index]


# order between channels

@dataclass
class Outcome:
    table: list
    counts: Counts
    groups: list = field(default_factory=list)


@dataclass
class Group:
    cells: list
    # each alternative: (words of the cells in order, slot 0 then 1, and count deltas)
    alternatives: list


def potential_inserters(items, table, config):
    for item in items:
        if item is not None:
            item.potential = nearest(table, item, config.radius) is None


def dependent(u, v, radius):
    distance = (u.x - v.x) ** 2 + (u.y - v.y) ** 2
    if u.potential and (distance <= radius * radius or (v.potential and u.cell == v.cell)):
        return True
    return v.potential and distance <= radius * radius


def groups_of(items, radius):
    parent = list(range(len(items)))

    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    by_cell = {}
    for k, item in enumerate(items):
        if item is not None:
            by_cell.setdefault(item.cell, []).append(k)
    for k, item in enumerate(items):
        if item is None:
            continue
        cx, cy = item.cell
        for ox, oy in itertools.product((-1, 0, 1), repeat=2):
            for other in by_cell.get((cx + ox, cy + oy), ()):
                if other > k and dependent(item, items[other], radius):
                    parent[root(other)] = root(k)
    members = {}
    for k, item in enumerate(items):
        if item is not None:
            members.setdefault(root(k), []).append(k)
    return [sorted(group) for group in members.values() if len({items[k].candidate.channel for k in group}) > 1]


def merges(sequences):
    if not any(sequences):
        yield ()
        return
    for k, sequence in enumerate(sequences):
        if sequence:
            rest = sequences[:k] + (sequence[1:],) + sequences[k + 1:]
            for tail in merges(rest):
                yield (sequence[0],) + tail


def merge_count(lengths):
    total, count = 0, 1
    for length in lengths:
        total += length
        count *= _binomial(total, length)
    return count


def _binomial(n, k):
    result = 1
    for i in range(1, k + 1):
        result = result * (n - k + i) // i
    return result


def run(table, candidates, config, most_orders=20000, most_alternatives=8):
    """Link candidates (in the reference order given) into a copy of table.

    Returns the outcome of the reference order and, for every group of candidates whose
    result depends on the order between channels, each outcome that another order gives.
    Raises OrderError where the orders are too many to try or the outcomes too many to list.
    """
    items = [hashed(candidate, config) for candidate in candidates]
    potential_inserters(items, table, config)
    reference = list(table)
    counts = Counts()
    for item in items:
        link(reference, item, config, counts)
    outcome = Outcome(reference, counts)
    for group in groups_of(items, config.radius):
        inside = set(group)
        base = list(table)
        for k, item in enumerate(items):
            if k not in inside:
                link(base, item, config, Counts())
        by_channel = {}
        for k in group:
            by_channel.setdefault(items[k].candidate.channel, []).append(k)
        sequences = tuple(tuple(ks) for ks in by_channel.values())
        if merge_count([len(s) for s in sequences]) > most_orders:
            raise OrderError(f"{len(group)} candidates near ({items[group[0]].x}, {items[group[0]].y}) have too many orders")
        results = []
        for order in itertools.chain([tuple(group)], merges(sequences)):
            words = Overlay(base)
            local = Counts()
            for k in order:
                link(words, items[k], config, local)
            results.append((dict(words), local))
        cells = sorted({index // 2 for changed, _ in results for index in changed})
        seen = {}
        for changed, local in results:
            words = tuple(changed.get(2 * cell + slot, base[2 * cell + slot]) for cell in cells for slot in (0, 1))
            seen.setdefault(words, local)
        alternatives = []
        first_counts = results[0][1]
        for words, local in seen.items():
            delta = tuple(a - b for a, b in zip(local.as_tuple(), first_counts.as_tuple()))
            alternatives.append((words, delta))
        check = tuple(reference[2 * cell + slot] for cell in cells for slot in (0, 1))
        if check != alternatives[0][0]:
            raise OrderError(f"group near ({items[group[0]].x}, {items[group[0]].y}) is not independent of the others")
        if len(alternatives) > most_alternatives:
            raise OrderError(f"group near ({items[group[0]].x}, {items[group[0]].y}) has {len(alternatives)} outcomes")
        if len(alternatives) > 1:
            outcome.groups.append(Group(cells, alternatives))
    return outcome


# stream errors

@dataclass
class Stream:
    start: int = 0
    pauses: list = field(default_factory=list)
    gap_probability: int = 0
    gap_seed: int = 1
    beats_before: int = 0
    extra_tuser: int = -1
    tlast_set: int = -1
    tlast_clear: int = -1
    beats_after: int = 0
    noise_seed: int = 1
    noise_mask: int = 0


def stream_errors(stream):
    bits = 0
    if stream.tlast_set >= 0 or stream.tlast_clear >= 0:
        bits |= ERROR_LAST
    if stream.beats_before or stream.extra_tuser > 0 or stream.beats_after:
        bits |= ERROR_FRAME
    return bits


def send_time(stream, beat):
    """Cycle at which a stream without random gaps sends a beat, from its start."""
    return stream.start + beat + sum(length for at, length in stream.pauses if at <= beat) + stream.beats_before
