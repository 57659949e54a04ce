#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py: writes the testbench cases from the model
# ==========================================================================

import argparse
import filecmp
import random
import sys
import tempfile
from itertools import zip_longest
from pathlib import Path

from tcc_model import (CAPACITY, COUNTER_NAMES, DEFAULT_WEIGHTS, LANES, MAX_RECORDS, Cell,
                       Status, chi_square, neighbor, process_window, used_neighbors)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
INVALID = 0
LAYERS = 8
TRACKS = CAPACITY // LAYERS


class Window:
    def __init__(self, cells, weights=DEFAULT_WEIGHTS):
        self.cells = cells
        self.weights = tuple(weights)
        self.result = process_window([cell.encode() for cell in cells], self.weights)


def smooth_slopes(rng, length, bend, noise):
    """Slope pairs of one track, innermost first."""
    start_a = rng.randint(-200, 200)
    start_b = rng.randint(-200, 200)
    turn_a = rng.randint(-bend, bend)
    turn_b = rng.randint(-bend, bend)
    return [(start_a + turn_a * layer + rng.randint(-noise, noise),
             start_b + turn_b * layer + rng.randint(-noise, noise))
            for layer in range(length)]


def distinct_chi2(window):
    values = [chain.chi2 for chain in window.result.chains]
    return len(values) == len(set(values))


# ==========================================================================
# Reference window
# ==========================================================================

def distinct_track_slopes(rng, tracks, layers):
    """Slopes of every track, redrawn until no two tracks share a chi-square."""
    seen = set()
    result = []
    while len(result) < tracks:
        slopes = smooth_slopes(rng, layers, 6, 12)
        track = [Cell(layer=layer, slope_a=a, slope_b=b) for layer, (a, b) in enumerate(slopes)]
        score = chi_square(track, list(range(layers - 1, -1, -1)), DEFAULT_WEIGHTS)
        if score not in seen:
            seen.add(score)
            result.append(slopes)
    return result


def reference_window(rng, tracks=TRACKS, layers=LAYERS):
    """Cell tracks * l + t is layer l of track t, with three false neighbors."""
    slopes = distinct_track_slopes(rng, tracks, layers)
    cells = []
    for layer in range(layers):
        for track in range(tracks):
            if layer == 0:
                links = (INVALID,) * 4
            else:
                inward = tracks * (layer - 1)
                links = tuple(neighbor(inward + (track + k) % tracks) for k in range(4))
            slope_a, slope_b = slopes[track][layer]
            cells.append(Cell(hit_inner=tracks * layer + track,
                              hit_outer=tracks * (layer + 1) + track,
                              layer=layer, slope_a=slope_a, slope_b=slope_b,
                              neighbors=links))
    return cells


def lockstep_clash(cells):
    """First cycle in which two lanes running in step ask one bank, else None."""
    requests = [[] for _ in range(LANES)]
    for number in range(len(cells)):
        banks = [m % LANES for _j, m in used_neighbors(cells, number)]
        requests[number % LANES] += banks or [None]
    for cycle, banks in enumerate(zip_longest(*requests)):
        asked = [bank for bank in banks if bank is not None]
        if len(asked) != len(set(asked)):
            return cycle
    return None


def workload_case(rng):
    windows = [Window(reference_window(rng)) for _ in range(6)]
    for window in windows:
        result = window.result
        assert distinct_chi2(window)
        assert result.iterations == 7
        assert lockstep_clash(window.cells) is None
        assert len(result.chains) == TRACKS and len(result.survivors) == TRACKS
        assert all(chain.length == 8 for chain in result.chains)
    return windows


# ==========================================================================
# Random windows
# ==========================================================================

def random_links(rng, number, inward, deeper):
    links = []
    for _ in range(rng.randint(1, 4)):
        roll = rng.random()
        if inward and roll < 0.8:
            links.append(neighbor(rng.choice(inward)))
        elif deeper and roll < 0.87:
            links.append(neighbor(rng.choice(deeper)))
        elif roll < 0.94:
            links.append(neighbor(rng.randrange(2048), valid=False))
        else:
            links.append(neighbor(rng.randint(number, 2047)))
    return tuple(links) + (INVALID,) * (4 - len(links))


def random_window(rng, size):
    """Cells sent band by band, linked mostly to the band just inward."""
    bands = rng.randint(4, 10)
    bounds = sorted(rng.sample(range(1, size), bands - 1))
    starts = [0] + bounds
    ends = bounds + [size]
    hits = []
    cells = []
    for band, (start, end) in enumerate(zip(starts, ends)):
        inward = list(range(starts[band - 1], start)) if band else []
        deeper = list(range(0, starts[band - 1])) if band > 1 else []
        for number in range(start, end):
            if rng.random() < 0.9:
                slope_a = rng.randint(-40, 40)
                slope_b = rng.randint(-40, 40)
            else:
                slope_a = rng.randint(-512, 511)
                slope_b = rng.randint(-512, 511)
            hit_inner = rng.randrange(4096)
            if hits and rng.random() < 0.12:
                hit_inner = rng.choice(hits)
            hit_outer = rng.randrange(4096)
            hits += [hit_inner, hit_outer]
            links = random_links(rng, number, inward, deeper) if rng.random() < 0.95 else (
                neighbor(number), INVALID, INVALID, INVALID)
            cells.append(Cell(hit_inner=hit_inner, hit_outer=hit_outer, layer=rng.randrange(16),
                              slope_a=slope_a, slope_b=slope_b, neighbors=links))
    return Window(cells)


def random_case(rng):
    sizes = [40, CAPACITY] + [rng.randint(40, CAPACITY) for _ in range(6)]
    windows = [random_window(rng, size) for size in sizes]
    assert sum(len(window.result.rejected) for window in windows) > 0
    assert sum(window.result.joined for window in windows) > 0
    assert any(chain.chi2 == 32767 for window in windows for chain in window.result.chains)
    return windows


# ==========================================================================
# Limits
# ==========================================================================

def odd_neighbor_window(rng):
    """Tracks sent track by track, true neighbor in nb3, unusable ones below it."""
    tracks = 8
    layers = 6
    size = tracks * layers
    cells = []
    for track in range(tracks):
        slopes = smooth_slopes(rng, layers, 20, 15)
        for layer in range(layers):
            number = layers * track + layer
            if layer == 0:
                links = (neighbor(number), INVALID, neighbor(0x7FF), INVALID)
            else:
                true_link = number - 1
                earlier = layers * (track - 1) + layer - 1 if track > 0 else true_link
                later = layers * (track + 1) + layer - 1
                choices = [neighbor(earlier, valid=False),
                           neighbor(number),
                           neighbor(later if later < size else number + 1),
                           neighbor(CAPACITY + earlier)]
                first = (track + layer) % 4
                links = (choices[first], choices[(first + 1) % 4], neighbor(0x7FF),
                         neighbor(true_link))
            slope_a, slope_b = slopes[layer]
            cells.append(Cell(hit_inner=64 * layer + track, hit_outer=64 * (layer + 1) + track,
                              layer=layer, slope_a=slope_a, slope_b=slope_b,
                              neighbors=links))

    # lone cells that list only unusable neighbors
    for extra in range(4):
        number = len(cells)
        cells.append(Cell(hit_inner=1024 + extra, hit_outer=1040 + extra, layer=extra,
                          neighbors=(neighbor(number), neighbor(number + 3),
                                     neighbor(CAPACITY + number - 1),
                                     neighbor(number - 1, valid=False))))
    return cells


def short_track_window(rng, tracks, layers):
    """Tracks sent track by track (cell layers * t + l), true neighbor in nb0."""
    cells = []
    for track in range(tracks):
        slopes = smooth_slopes(rng, layers, 12, 12)
        for layer in range(layers):
            number = layers * track + layer
            links = (neighbor(number - 1),) if layer else (INVALID,)
            slope_a, slope_b = slopes[layer]
            cells.append(Cell(hit_inner=1024 * layer + track,
                              hit_outer=1024 * (layer + 1) + track,
                              layer=layer, slope_a=slope_a, slope_b=slope_b,
                              neighbors=links + (INVALID,) * 3))
    return cells


def long_track_window(rng, tracks=38, layers=10):
    """Tracks of ten layers sent layer by layer, so counts still rise at the cap."""
    slopes = [smooth_slopes(rng, layers, 8, 10) for _ in range(tracks)]
    cells = []
    for layer in range(layers):
        for track in range(tracks):
            if layer == 0:
                links = (INVALID,) * 4
            else:
                inward = tracks * (layer - 1)
                links = (neighbor(inward + track), neighbor(inward + (track + 1) % tracks),
                         INVALID, INVALID)
            slope_a, slope_b = slopes[track][layer]
            cells.append(Cell(hit_inner=256 * layer + track, hit_outer=256 * (layer + 1) + track,
                              layer=layer, slope_a=slope_a, slope_b=slope_b,
                              neighbors=links))
    return cells


def limits_case(rng):
    full = Window(reference_window(rng))
    assert len(full.cells) == CAPACITY and len(full.result.survivors) == TRACKS

    # the dropped cell would complete a ninth layer if it were kept
    over_cells = reference_window(rng)
    over_cells.append(Cell(hit_inner=600, hit_outer=4000, layer=8, slope_a=5, slope_b=-5,
                           neighbors=(neighbor(CAPACITY - TRACKS), neighbor(CAPACITY - TRACKS + 1),
                                      INVALID, INVALID)))
    over = Window(over_cells)
    assert over.result.cells_dropped == 1

    single = Window([Cell(hit_inner=7, hit_outer=8, neighbors=(neighbor(0), INVALID,
                                                                  INVALID, INVALID))])
    assert single.result.iterations == 1 and not single.result.survivors

    odd = Window(odd_neighbor_window(rng))
    assert odd.result.iterations == 6 and len(odd.result.survivors) == 8
    assert odd.result.joined == 0 and max(odd.result.counts[-4:]) == 0

    overflow = Window(short_track_window(rng, tracks=CAPACITY // 3, layers=3))
    assert overflow.result.overflow and len(overflow.result.chains) == 128
    assert len(overflow.result.survivors) == 128

    long_tracks = Window(long_track_window(rng))
    assert len(long_tracks.cells) <= CAPACITY
    assert long_tracks.result.iterations == 7 and len(long_tracks.result.survivors) == 38

    return [full, over, single, odd, overflow, long_tracks]


# ==========================================================================
# Design review windows
# ==========================================================================

def trunk_cells(rng):
    """Lane 0 holds a seven-cell trunk and 121 cells that all list it."""
    trunk = [LANES * slot for slot in range(7)]
    cells = []
    for number in range(CAPACITY):
        slope_a = rng.randint(-30, 30)
        slope_b = rng.randint(-30, 30)
        if number in trunk:
            links = (neighbor(number - LANES) if number else INVALID, INVALID, INVALID, INVALID)
        elif number % LANES == 0:
            links = tuple(neighbor(trunk[6 - k]) for k in range(4))
        else:
            links = (INVALID,) * 4
        cells.append(Cell(hit_inner=number, hit_outer=2048 + number, layer=min(number // LANES, 7),
                          slope_a=slope_a, slope_b=slope_b, neighbors=links))
    return cells


def trunk_case(rng):
    window = Window(trunk_cells(rng))
    result = window.result
    assert len(result.chains) == 121 and result.joined == 120
    assert all(chain.length == 8 for chain in result.chains)
    assert len(result.survivors) == 1 and len(result.rejected) == 120
    assert lockstep_clash(window.cells) is None
    return [window]


def ghost_case(rng):
    """The best track and every other track sharing one of its hits."""
    best = 37
    while True:
        cells = reference_window(rng)
        for layer in range(LAYERS):
            cells[TRACKS * layer + best].slope_a = 40
            cells[TRACKS * layer + best].slope_b = -25
        for track in range(TRACKS):
            if track == best:
                continue
            position = track % 9
            if position == 0:
                top = cells[TRACKS * 7 + track]
                top.hit_outer = cells[TRACKS * 7 + best].hit_outer
            else:
                layer = 8 - position
                cells[TRACKS * layer + track].hit_inner = cells[TRACKS * layer + best].hit_inner
        window = Window(cells)
        if min(chain.chi2 for chain in window.result.chains if chain.record != best) > 0:
            break
    result = window.result
    assert result.ranked[0].record == best
    assert len(result.survivors) == 1 and len(result.rejected) == TRACKS - 1
    return [window]


def short_case(rng):
    """Short windows that reuse one table of hit indices."""
    windows = []
    for _ in range(8):
        size = rng.randint(10, 30)
        cells = []
        track = 0
        while size - len(cells) >= 3:
            length = min(rng.randint(3, 5), size - len(cells))
            slopes = smooth_slopes(rng, length, 10, 10)
            for layer in range(length):
                number = len(cells)
                links = (neighbor(number - 1),) if layer else (INVALID,)
                slope_a, slope_b = slopes[layer]
                cells.append(Cell(hit_inner=16 * layer + track, hit_outer=16 * (layer + 1) + track,
                                  layer=layer, slope_a=slope_a, slope_b=slope_b,
                                  neighbors=links + (INVALID,) * 3))
            track += 1
        while len(cells) < size:
            cells.append(Cell(hit_inner=3000 + len(cells), hit_outer=3100 + len(cells)))
        windows.append(Window(cells))
    for window in windows:
        assert len(window.result.survivors) == len(window.result.chains) > 0
    return windows


def fork_cells():
    """Cells 5 (A) and 6 (B) share predecessor 4 of a five-cell trunk, then three tracks."""
    cells = []
    for layer in range(5):
        cells.append(Cell(hit_inner=100 + layer, hit_outer=101 + layer, layer=layer,
                          slope_a=8 * layer, slope_b=0,
                          neighbors=(neighbor(layer - 1) if layer else INVALID,
                                     INVALID, INVALID, INVALID)))
    cells.append(Cell(hit_inner=105, hit_outer=200, layer=5, slope_a=32 + 84, slope_b=84,
                      neighbors=(neighbor(4), INVALID, INVALID, INVALID)))
    cells.append(Cell(hit_inner=105, hit_outer=300, layer=5, slope_a=40, slope_b=0,
                      neighbors=(neighbor(4), INVALID, INVALID, INVALID)))
    for track in range(3):
        for layer in range(6):
            number = len(cells)
            cells.append(Cell(hit_inner=400 + 16 * track + layer, hit_outer=401 + 16 * track + layer,
                              layer=layer, slope_a=-50 + 5 * track - 6 * layer,
                              slope_b=20 + 3 * layer * track,
                              neighbors=(neighbor(number - 1) if layer else INVALID,
                                         INVALID, INVALID, INVALID)))
    return cells


def fork_case(rng):
    window = Window(fork_cells())
    result = window.result
    by_top = {chain.cells[0]: chain for chain in result.chains}
    assert result.joined == 1 and by_top[6].cells == [6, 4, 3, 2, 1, 0]
    assert (by_top[5].chi2, by_top[6].chi2) == (898, 20)
    assert by_top[6] in result.survivors and by_top[5] in result.rejected
    return [window]


def track_order_cells(rng, tracks, layers):
    """Tracks sent track by track (cell layers * t + l) with false neighbors one layer inward."""
    slopes = distinct_track_slopes(rng, tracks, layers)
    cells = []
    for track in range(tracks):
        for layer in range(layers):
            if layer == 0:
                links = (INVALID,) * 4
            else:
                links = (neighbor(layers * track + layer - 1),) + tuple(
                    neighbor(layers * (track - k) + layer - 1) if track >= k else INVALID
                    for k in (1, 2, 3))
            slope_a, slope_b = slopes[track][layer]
            cells.append(Cell(hit_inner=tracks * layer + track,
                              hit_outer=tracks * (layer + 1) + track,
                              layer=layer, slope_a=slope_a, slope_b=slope_b,
                              neighbors=links))
    return cells


def track_case(rng):
    window = Window(track_order_cells(rng, TRACKS, LAYERS))
    assert distinct_chi2(window)
    assert len(window.result.survivors) == TRACKS
    return [window]


ORDERED_TRACKS = 64
ORDERED_LAYERS = 6


def ordered_case(rng):
    """Six-cell tracks sent track by track, so every top lies in the last lane."""
    windows = [Window(track_order_cells(rng, ORDERED_TRACKS, ORDERED_LAYERS)) for _ in range(4)]
    for window in windows:
        cells = window.cells
        result = window.result
        assert len(cells) == CAPACITY
        assert distinct_chi2(window)
        assert result.iterations == ORDERED_LAYERS
        assert len(result.survivors) == ORDERED_TRACKS
        assert all(chain.length == ORDERED_LAYERS for chain in result.chains)
        assert all(chain.cells[0] % LANES == LANES - 1 for chain in result.chains)

        # each lane reads only the bank of the lane below it
        assert all(m % LANES == (n - 1) % LANES
                   for n in range(len(cells)) for _j, m in used_neighbors(cells, n))
        assert lockstep_clash(cells) is None
    return windows


# ==========================================================================
# Walker ring windows
# ==========================================================================

RING_BOTTOMS = 18
RING_WINDOWS = ((16, 14, 1), (16, 7, 2), (12, 10, 2))


def ring_links(number, pred=None, bottoms=RING_BOTTOMS):
    """Neighbor j of a cell in lane x lies in lane (x + j) mod 3, where it is the
    predecessor or else the last bottom cell of that lane."""
    lane = number % LANES
    links = []
    for j in range(4):
        link_lane = (lane + j) % LANES
        if pred is not None and pred % LANES == link_lane and pred not in links:
            links.append(pred)
        else:
            links.append(bottoms - LANES + link_lane)
    return tuple(neighbor(m) for m in links)


def ring_window(rng, chains, tops, depth):
    """Chains of eight cells on neighborless bottoms, each followed in cell order
    by tops whose walk meets the chain's cell of count 7 - depth after depth cells."""
    links = [(INVALID,) * 4] * RING_BOTTOMS
    bottoms = [LANES * slot + lane for lane in range(LANES) for slot in range(RING_BOTTOMS // LANES)]
    for index in range(chains):
        chain = [bottoms[index % RING_BOTTOMS]]

        # the count-1 cell takes its bottom in nb0, so both share a lane
        while len(links) % LANES != chain[0] % LANES:
            links.append(ring_links(len(links)))
        for _count in range(1, 8):
            chain.append(len(links))
            links.append(ring_links(len(links), chain[-2]))

        for _top in range(tops):
            pred = chain[7 - depth]
            for _cell in range(depth):
                links.append(ring_links(len(links), pred))
                pred = len(links) - 1

    assert len(links) <= CAPACITY
    while len(links) < CAPACITY:
        links.append(ring_links(len(links)))
    return [Cell(hit_inner=number, hit_outer=2048 + number, layer=rng.randrange(16),
                 slope_a=rng.randint(-60, 60), slope_b=rng.randint(-60, 60), neighbors=cell_links)
            for number, cell_links in enumerate(links)]


def check_ring(window, chains, tops):
    """Every walk gives a chain of eight cells until record 127."""
    result = window.result
    walks = min(chains * (tops + 1), MAX_RECORDS)
    assert result.iterations == 7
    assert lockstep_clash(window.cells) is None
    assert len(result.chains) == walks and all(chain.length == 8 for chain in result.chains)
    assert result.joined == walks - -(-walks // (tops + 1))
    assert result.overflow == (chains * (tops + 1) >= MAX_RECORDS)
    assert len(result.survivors) == -(-walks // (tops + 1))


def ring_case(rng):
    windows = []
    for chains, tops, depth in RING_WINDOWS:
        window = Window(ring_window(rng, chains, tops, depth))
        check_ring(window, chains, tops)
        windows.append(window)
    return windows


# ==========================================================================
# Join windows
# ==========================================================================

CASCADES = 12
CASCADE_WALKS = 7


def cascade_window(rng, cascades=CASCADES):
    """Chains of eight cells, each joined at its count-1 cell by a walk of six
    own cells, which is joined at its bottom cell by a walk of five, and so on
    down to a walk of its top alone. Neighbors follow the ring windows' lane rule."""
    links = [(INVALID,) * 4] * RING_BOTTOMS
    bottoms = [LANES * slot + lane for lane in range(LANES) for slot in range(RING_BOTTOMS // LANES)]
    for index in range(cascades):
        chain = [bottoms[index % RING_BOTTOMS]]
        while len(links) % LANES != chain[0] % LANES:
            links.append(ring_links(len(links)))
        for _count in range(1, 8):
            chain.append(len(links))
            links.append(ring_links(len(links), chain[-2]))

        # each walk's cells by count, sharing the ones below its junction
        for own in range(CASCADE_WALKS - 1, 0, -1):
            walk = chain[:8 - own]
            for _count in range(8 - own, 8):
                links.append(ring_links(len(links), walk[-1]))
                walk.append(len(links) - 1)
            chain = walk

    assert len(links) <= CAPACITY
    while len(links) < CAPACITY:
        links.append(ring_links(len(links)))
    return [Cell(hit_inner=number, hit_outer=2048 + number, layer=rng.randrange(16),
                 slope_a=rng.randint(-60, 60), slope_b=rng.randint(-60, 60), neighbors=cell_links)
            for number, cell_links in enumerate(links)]


def check_cascade(window):
    result = window.result
    assert result.iterations == 7
    assert lockstep_clash(window.cells) is None
    assert len(result.chains) == CASCADES * CASCADE_WALKS and not result.overflow
    assert result.joined == CASCADES * (CASCADE_WALKS - 1)
    assert all(chain.length == 8 for chain in result.chains)
    for walk in result.walks:
        if walk.joined:
            claimer = result.walks[walk.claimer]
            assert walk.claimer == result.walks.index(walk) - 1
            expected = CASCADE_WALKS - 1 if not claimer.joined else len(claimer.own_cells) - 1
            assert len(walk.own_cells) == expected
    assert len(result.survivors) == CASCADES


SPREAD = (8, 15, 1)
LANE_PAIRS = 61
SIDE_PAIRS = 2
PAIRED_BOTTOMS = 12


def paired_window(rng, bottom_cells=PAIRED_BOTTOMS):
    """Claimers each followed at once in top order by a joiner of its top
    alone, 128 walks in all: an eight-cell chain, two claimers of four cells
    with their tops in lane 1, and 61 claimers of three cells with both tops
    in lane 2 and the junction in lane 0, which share the bottoms of lane 0.
    Neighbors follow the ring windows' lane rule, with 12 bottom cells (by
    default) in place of 18, so that the window evolves longer than a ring
    window."""
    links = {number: (INVALID,) * 4 for number in range(bottom_cells)}
    spare = list(range(bottom_cells, CAPACITY))
    bottoms = [number for number in range(bottom_cells) if number % LANES == 0]

    def take(lane, above, pred=None):
        number = next(n for n in spare if n % LANES == lane and n > above)
        spare.remove(number)
        links[number] = ring_links(number, pred, bottom_cells)
        return number

    def pair(lane, junction):
        claimer = take(lane, junction, junction)
        return take(lane, claimer, junction)

    for index in range(LANE_PAIRS):
        pair(2, take(0, -1, bottoms[index % len(bottoms)]))

    # the chain climbs lanes 1 and 0 from bottom 1, its count-1 cell in lane 1
    chain = [1]
    while len(chain) < 8:
        chain.append(take(len(chain) % 2, chain[-1], chain[-1]))
    above = take(0, chain[-1], chain[6])
    for index in range(SIDE_PAIRS):
        below = take(0, above, bottoms[index])
        above = pair(1, take(0, below, below))

    for number in spare:
        links[number] = ring_links(number, bottoms=bottom_cells)
    return [Cell(hit_inner=number, hit_outer=2048 + number, layer=rng.randrange(16),
                 slope_a=rng.randint(-60, 60), slope_b=rng.randint(-60, 60), neighbors=links[number])
            for number in range(CAPACITY)]


def check_paired(window):
    result = window.result
    walks = result.walks
    assert result.iterations == 7 and lockstep_clash(window.cells) is None
    assert len(walks) == MAX_RECORDS and len(result.chains) == MAX_RECORDS and result.overflow
    assert [len(walk.cells) for walk in walks[:6]] == [8, 8, 4, 4, 4, 4]
    for index in range(0, MAX_RECORDS, 2):
        claimer, joiner = walks[index], walks[index + 1]
        assert len(joiner.own_cells) == 1 and joiner.junction == claimer.cells[1]
        assert joiner.claimer == index and claimer.cells[1] % LANES == 0
    assert sum(walk.top % LANES == 2 for walk in walks) == 2 * LANE_PAIRS


def joins_case(rng):
    """The cascade window, eight chains each joined by fifteen tops of one
    cell, the shared-trunk window and the paired window, back to back."""
    cascade = Window(cascade_window(rng))
    check_cascade(cascade)
    spread = Window(ring_window(rng, *SPREAD))
    check_ring(spread, SPREAD[0], SPREAD[1])
    assert spread.result.overflow and spread.result.joined == 120
    trunk = Window(trunk_cells(rng))
    assert trunk.result.joined == 120 and lockstep_clash(trunk.cells) is None
    paired = Window(paired_window(rng))
    check_paired(paired)
    return [cascade, spread, trunk, paired]


FOREST_PARENTS = (
    "-1 0 1 0 2 4 5 3 7 8 8 9 9 12 13 0 5 16 17 13 0 20 7 1 23 0 6 26 3 16 29 9 31 1 33 23 17 25 24 38 "
    "39 40 0 42 43 44 45 46 11 0 23 50 51 48 0 49 25 56 57 58 59 60 0 16 23 44 58 51 67 68 58 22 71 72 "
    "33 35 75 24 64 0 79 46 81 0 51 60 17 21 52 88 33 8 62 92 93 94 95 0 97 46 0 16 26 0 55 65 105 106 "
    "0 32 0 78 68 0 0 114 115 116 7 24 119 120 108 122 1 124 125 93",
    "-1 0 1 0 1 4 2 2 0 7 1 10 11 4 13 0 15 16 17 15 19 16 21 8 23 21 10 13 6 28 6 30 31 32 25 34 13 18 "
    "5 24 39 40 25 13 43 42 45 0 0 13 8 12 51 52 16 54 11 50 57 58 21 60 14 62 0 20 0 66 67 28 69 2 70 "
    "52 0 74 0 76 0 3 79 80 81 82 83 78 68 86 87 0 64 58 91 81 93 94 0 96 61 93 99 0 101 37 80 104 20 "
    "83 50 76 109 110 111 112 94 32 0 109 117 118 51 120 32 70 0 65 125 126",
    "-1 0 1 2 2 4 1 6 4 2 9 6 11 11 6 4 6 9 17 1 19 10 21 22 0 5 25 20 27 0 29 30 31 32 33 34 19 31 0 "
    "38 39 40 4 42 39 44 27 18 18 16 49 13 4 10 12 9 55 14 46 2 55 60 15 62 4 64 65 66 0 12 47 0 11 30 "
    "20 5 75 0 77 78 79 53 81 0 83 84 60 72 79 88 14 18 73 75 93 11 22 24 54 98 84 100 71 102 17 6 105 "
    "106 107 50 109 63 40 30 113 50 115 0 101 107 74 120 121 119 0 124 125 48",
)
FOREST_WALKS = 110
FOREST_PAIRED_BOTTOMS = (9, 6)


def forest_window(parents, rng=None):
    """One neighborless cell per lane at slot 0. Every other cell lists its
    parent slot's cell in nb0 and the three slot-0 cells in nb1 to nb3, so
    that lanes in step never meet at a bank, and its inner hit is its
    parent's outer hit. Slopes follow the cell number unless rng is given."""
    cells = []
    for number in range(CAPACITY):
        lane, slot = number % LANES, number // LANES
        parent = LANES * parents[lane][slot] + lane
        if slot == 0:
            links = (INVALID,) * 4
            inner = 1000 + number
        else:
            links = tuple(neighbor(m) for m in (parent, (lane + 1) % LANES, (lane + 2) % LANES, lane))
            inner = parent
        if rng is None:
            slope_a = 37 * number % 401 - 200
            slope_b = 91 * number % 401 - 200
        else:
            slope_a = rng.randint(-200, 200)
            slope_b = rng.randint(-200, 200)
        cells.append(Cell(hit_inner=inner, hit_outer=number, layer=0,
                          slope_a=slope_a, slope_b=slope_b, neighbors=links))
    return cells


def random_parents(rng, depth):
    """Parent slots of every lane, each chain at most the given depth in cells."""
    parents = []
    for _lane in range(LANES):
        levels = [1]
        lane_parents = [-1]
        for slot in range(1, CAPACITY // LANES):
            parent = rng.choice([p for p in range(slot) if levels[p] < depth])
            lane_parents.append(parent)
            levels.append(levels[parent] + 1)
        parents.append(lane_parents)
    return parents


def forest_case(rng):
    """The forest of many short joined walks, twice, random forests of the
    same kind with chains of up to seven and eight cells, and the paired
    window with fewer bottom cells, which evolves longer."""
    given = Window(forest_window([[int(p) for p in text.split()] for text in FOREST_PARENTS]))
    windows = [given, given]
    for depth in (7, 7, 8):
        while True:
            window = Window(forest_window(random_parents(rng, depth), rng))
            if len(window.result.walks) > FOREST_WALKS:
                break
        windows.append(window)
    for window in windows:
        assert lockstep_clash(window.cells) is None and window.result.iterations == 7
    for bottoms in FOREST_PAIRED_BOTTOMS:
        paired = Window(paired_window(rng, bottoms))
        check_paired(paired)
        windows.append(paired)
    assert given.result.joined == 125 and len(given.result.walks) == 128 and given.result.overflow
    return windows


# ==========================================================================
# Deep forest window
# ==========================================================================

DEEP_PARENTS = (
    "-1 0 0 2 3 3 5 6 7 8 9 8 8 12 13 8 15 16 12 18 19 20 20 19 23 24 21 26 17 14 4 29 31 29 30 27 35 "
    "32 37 38 39 10 21 36 43 44 40 46 47 33 3 50 51 52 53 54 52 56 57 55 59 60 61 56 63 11 62 66 67 43 "
    "69 64 22 49 73 74 75 55 77 78 31 80 81 82 83 63 39 86 17 88 68 2 91 8 93 94 95 30 94 98 81 100 "
    "101 28 18 104 100 53 107 108 109 107 107 50 113 114 115 111 117 95 30 120 121 122 102 124 125 13",
    "-1 0 1 0 3 0 5 6 3 6 4 10 2 9 13 14 6 10 17 18 15 20 3 22 23 19 25 26 21 28 29 30 30 5 33 34 35 "
    "36 37 38 35 38 36 12 22 2 45 46 41 48 48 39 2 48 14 54 15 8 16 58 46 60 61 21 63 41 38 61 34 15 "
    "69 68 71 51 8 74 75 76 77 78 79 80 78 82 83 52 85 86 87 88 89 90 34 92 7 94 95 96 97 98 68 96 "
    "101 63 65 104 105 106 107 19 104 110 111 106 113 45 108 116 84 118 119 120 121 122 97 124 125 125",
    "-1 0 1 0 3 4 1 2 2 4 9 9 4 1 13 14 10 13 17 18 14 16 6 9 23 18 25 26 18 22 26 14 25 27 33 34 35 "
    "36 2 38 20 40 36 42 37 4 40 39 47 22 49 50 42 52 53 39 55 52 57 34 59 58 36 62 63 57 65 42 48 9 "
    "54 67 68 72 73 71 75 0 77 78 66 80 79 1 49 84 40 42 87 88 89 49 91 90 27 94 95 26 97 98 99 79 "
    "101 102 103 104 105 106 107 102 109 108 50 112 113 113 112 114 10 118 34 75 120 100 56 124 46 43",
)
DEEP_COPIES = 4


def branch_depth(parents):
    """Cells on the longest path from a slot down to its lane's bottom."""
    depth = [1]
    for parent in parents[1:]:
        depth.append(depth[parent] + 1)
    return max(depth)


def deep_case(rng):
    """A forest of the construction of forest_window with branches of up to
    20 cells, whose count-7 tops mostly sit on count-7 cells and end at
    once, sent to an idle block and then three times more."""
    parents = [[int(p) for p in text.split()] for text in DEEP_PARENTS]
    window = Window(forest_window(parents))
    result = window.result
    walks = result.walks
    dropped = [walk for walk in walks if len(walk.cells) < 3]
    assert [branch_depth(lane) for lane in parents] == [20, 17, 19]
    assert lockstep_clash(window.cells) is None and result.iterations == 7
    assert sum(count == 7 for count in result.counts) == 239
    assert len(walks) == 278 and len(dropped) == 205 and len(result.chains) == 73
    assert result.joined == 70 and not result.overflow
    assert all(len(walk.cells) == 1 and result.counts[walk.top] == 7 for walk in dropped)
    return [window] * DEEP_COPIES


# Cross-lane window: one parent per cell in any lane, the other neighbors on
# lane roots, with each neighbor position's bank a Latin square over the
# lanes so that lanes in step never meet at a bank
CROSS_BANKS = ((0, 1, 2, 0), (2, 0, 1, 2), (1, 2, 0, 1))
CROSS_JOINERS = range(8, 71)


def cross_window(parents, shift=0):
    """parents[lane][slot] is the (lane, slot) of the cell's parent, or None
    for a neighborless root. The slopes follow the cell number, moved by
    shift."""
    cells = []
    for number in range(CAPACITY):
        lane, slot = number % LANES, number // LANES
        parent = parents[lane][slot]
        if parent is None:
            links = (INVALID,) * 4
            inner = 1000 + number
        else:
            parent_number = LANES * parent[1] + parent[0]
            banks = CROSS_BANKS[lane]
            position = banks.index(parent[0])
            links = tuple(neighbor(parent_number if p == position else banks[p]) for p in range(4))
            inner = parent_number
        cells.append(Cell(hit_inner=inner, hit_outer=number, layer=0,
                          slope_a=(37 * number + shift) % 401 - 200, slope_b=(91 * number + shift) % 401 - 200,
                          neighbors=links))
    return cells


def cross_case(rng):
    """Lane 0 holds an eight-cell chain and 120 count-7 tops on its top cell.
    Lanes 1 and 2 hold 63 joiners each at depth 2, on the chain in lane 0
    and on a three-cell chain in lane 1 by turns, and 116 more count-7 tops
    on the lane 0 chain's top cell. Every dropped top checks its
    predecessor at lane 0's bank, and every joiner reads a claimer record
    of its own. Sent to an idle block and then three times more."""
    top = (0, 7)
    lane0 = [None] + [(0, slot - 1) for slot in range(1, 8)] + [top] * 120
    lane1 = [None, (1, 0), (1, 1)]
    lane1 += [(0, 1) if slot in CROSS_JOINERS else (top if slot >= 7 else (1, 0)) for slot in range(3, 128)]
    lane2 = [None] + [(1, 1) if slot in CROSS_JOINERS else (top if slot >= 7 else (2, 0))
                      for slot in range(1, 128)]
    window = Window(cross_window([lane0, lane1, lane2]))
    result = window.result
    walks = result.walks
    assert lockstep_clash(window.cells) is None and result.iterations == 7
    assert len(walks) == 364 and sum(len(walk.cells) < 3 for walk in walks) == 236
    assert len(result.chains) == 128 and result.joined == 126 and result.overflow
    return [window] * DEEP_COPIES


def sequence_parents(steps):
    """Parents of a value-7 window built from steps in walk order. A step is
    (kind, chain, body_lane, top_lane): 'chain' takes six body cells on a
    lane root (in body_lane, else lanes in turn) and then its count-7 top,
    'join' a count-7 top on the chain's count-6 cell, 'drop' a count-7 top
    on the chain's top, which ends at once, and ('end', chain, count) a top
    on the chain's body cell of that count. Each top takes the lowest free
    cell above the cell it follows and its parent. Other cells are count-1
    fillers on their lane root."""
    parent = [None] * CAPACITY
    taken = [number < LANES for number in range(CAPACITY)]

    def grab(lane, above):
        for number in range(above + 1, CAPACITY):
            if not taken[number] and (lane is None or number % LANES == lane):
                taken[number] = True
                return number
        raise ValueError("window full")

    bodies, tops, turn = {}, {}, 0
    for kind, chain, *lanes in steps:
        if kind == "chain":
            cells, below = [], None
            for _depth in range(6):
                lane = lanes[0] if lanes[0] is not None else turn % LANES
                turn += 1
                number = grab(lane, below if below is not None else LANES - 1)
                parent[number] = below if below is not None else number % LANES
                cells.append(number)
                below = number
            bodies[chain] = cells
    last = LANES - 1
    for kind, chain, *lanes in steps:
        if kind == "end":
            floor, lane = bodies[chain][lanes[0] - 1], None
        elif kind == "drop":
            floor, lane = tops[chain], lanes[0] if lanes else None
        else:
            floor, lane = bodies[chain][5], lanes[1] if kind == "chain" else (lanes[0] if lanes else None)
        number = grab(lane, max(last, floor))
        if kind == "chain":
            parent[number] = bodies[chain][5]
            tops[chain] = number
        elif kind == "join":
            parent[number] = bodies[chain][5]
        elif kind == "drop":
            parent[number] = tops[chain]
        else:
            parent[number] = bodies[chain][lanes[0] - 1]
        last = number
    lanes_out = [[None] * (CAPACITY // LANES) for _lane in range(LANES)]
    for number in range(LANES, CAPACITY):
        above = parent[number] if parent[number] is not None else number % LANES
        lanes_out[number % LANES][number // LANES] = (above % LANES, above // LANES)
    return lanes_out


def group_steps(drops, last_joins, ends):
    """A chain with its drops, then eight chains with bodies in lane 1, each
    followed by fifteen top-alone joins (the last by last_joins and two
    drops), then tops on the last chain's body cells of the given counts."""
    steps = [("chain", 0, None, None)] + [("drop", 0)] * drops
    for chain in range(1, 9):
        steps.append(("chain", chain, 1, 1))
        steps += [("join", chain)] * (15 if chain < 8 else last_joins)
    if last_joins < 15:
        steps += [("drop", 8)] * 2
    steps += [("end", 8, count) for count in ends]
    return steps


# Body and top lanes of the eight long walks of the third groups window
GROUP_LANES = ((1, 1), (1, 2), (1, 1), (2, 0), (2, 2), (1, 0), (1, 1), (0, 2))


def lane_group_steps():
    """As group_steps with 194 drops, the long walks' lanes changing from
    group to group, and the seventh group's joins on its own walk and the
    sixth by turns."""
    steps = [("chain", 0, None, None)] + [("drop", 0)] * 194
    for chain, (body, top) in enumerate(GROUP_LANES, start=1):
        steps.append(("chain", chain, body, top))
        if chain == 7:
            steps += [("join", 7 - index % 2) for index in range(15)]
        else:
            steps += [("join", chain)] * (15 if chain < 8 else 10)
    return steps + [("end", 8, count) for count in (5, 4, 3, 2, 1)]


# Lanes of the neighbor slots of a cell in lane 0, taken round the lanes
SPREAD_OFFSETS = (0, 1, 2, 0)
SPREAD_PARENTS = Path(__file__).resolve().parent.parent / "tests" / "fixtures" / "spread_parents.txt"


def spread_window(parents):
    """parents[n] is the parent cell of cell n, or -1 for a neighborless
    root. The parent takes the one neighbor slot that lies in its lane, and
    every other slot holds the neighborless cell of the slot's lane."""
    cells = []
    for number, parent in enumerate(parents):
        lane = number % LANES
        if parent < 0:
            links = (INVALID,) * 4
            inner = 1000 + number
        else:
            position = (parent % LANES - lane) % LANES
            links = tuple(neighbor(parent if slot == position else (lane + offset) % LANES)
                          for slot, offset in enumerate(SPREAD_OFFSETS))
            inner = parent
        cells.append(Cell(hit_inner=inner, hit_outer=number, layer=0,
                          slope_a=(37 * number) % 401 - 200, slope_b=(91 * number) % 401 - 200,
                          neighbors=links))
    return cells


def spread_parents(path=SPREAD_PARENTS):
    lines = path.read_text().splitlines()
    parents = [int(field) for line in lines if not line.startswith("#") for field in line.split()]
    if len(parents) != CAPACITY:
        raise ValueError(f"{path} holds {len(parents)} parents")
    return parents


def groups_case(rng):
    """Windows of one long walk followed by fifteen top-alone joins that wait
    behind it, eight times over, after some 180 to 194 tops that end at
    once, each sent to an idle block and then three times more. The second
    and third windows put one top at each of values 6 to 2 on the last
    walk, and the third moves the long walks between lanes."""
    windows = []
    steps = (group_steps(183, 15, ()), group_steps(179, 10, (5, 4, 3, 2, 1)), lane_group_steps())
    for shift, window_steps in enumerate(steps):
        window = Window(cross_window(sequence_parents(window_steps), 200 * shift))
        result = window.result
        assert lockstep_clash(window.cells) is None and result.iterations == 7
        assert len(result.chains) == 128 and result.joined >= 125 and result.overflow
        windows += [window] * DEEP_COPIES
    return windows


def spread_case(rng):
    """A window of 196 count-7 tops that end at once and seven long walks,
    each followed by some fifteen top-alone joins, many of them on an
    earlier long walk, with parents in any lane. Sent to an idle block and
    then three times more."""
    window = Window(spread_window(spread_parents()))
    result = window.result
    assert lockstep_clash(window.cells) is None and result.iterations == 7
    assert len(result.walks) == 324 and sum(len(walk.cells) < 3 for walk in result.walks) == 196
    assert len(result.chains) == 128 and result.joined == 125 and result.overflow
    return [window] * DEEP_COPIES


SEARCHED_PARENTS = Path(__file__).resolve().parent.parent / "tests" / "fixtures" / "searched_parents.txt"


def searched_case(rng):
    """The slowest window found by a search of windows of the spread
    construction: some 180 tops that end at once among a few joins, nine
    long walks in blocks of fifteen top-alone joins, many of them on older
    walks, and a tail of values 6 to 2. Sent as spread is."""
    window = Window(spread_window(spread_parents(SEARCHED_PARENTS)))
    result = window.result
    assert lockstep_clash(window.cells) is None and result.iterations == 7
    assert len(result.walks) == 323 and sum(len(walk.cells) < 3 for walk in result.walks) == 195
    assert len(result.chains) == 128 and result.joined == 125 and result.overflow
    return [window] * DEEP_COPIES


TIGHT_PARENTS = Path(__file__).resolve().parent.parent / "tests" / "fixtures" / "tight_parents.txt"


def tight_case(rng):
    """A reported window of the spread construction: 196 count-7 tops that
    end at once and 128 records, 125 of them joined, up to the record
    limit. Sent to an idle block and then twice more."""
    window = Window(spread_window(spread_parents(TIGHT_PARENTS)))
    result = window.result
    assert lockstep_clash(window.cells) is None and result.iterations == 7
    assert len(result.walks) == 324 and sum(len(walk.cells) < 3 for walk in result.walks) == 196
    assert len(result.chains) == 128 and result.joined == 125 and result.overflow
    return [window] * 3


# ==========================================================================
# Directed join windows
# ==========================================================================

def filled(cells, size):
    """Neighborless cells up to the given size, each with its own hits."""
    while len(cells) < size:
        number = len(cells)
        cells.append(Cell(hit_inner=3000 + number, hit_outer=3500 + number,
                          layer=number % 16))
    return cells


def chain_cell(number, below, slope_a=0, slope_b=0, layer=None):
    return Cell(hit_inner=number, hit_outer=2048 + number,
                layer=number % 16 if layer is None else layer,
                slope_a=slope_a, slope_b=slope_b,
                neighbors=(neighbor(below) if below is not None else INVALID, INVALID, INVALID, INVALID))


def place(cells, number, cell):
    while len(cells) < number:
        filled(cells, len(cells) + 1)
    if len(cells) == number:
        cells.append(cell)
    else:
        cells[number] = cell


def j1_cells(rng):
    """Chain 0-10-20-40-60-90-150-200 of counts 0 to 7, and top 201 on cell 90."""
    cells = []
    numbers = [0, 10, 20, 40, 60, 90, 150, 200]
    for count, number in enumerate(numbers):
        place(cells, number, chain_cell(number, numbers[count - 1] if count else None,
                                        rng.randint(-40, 40), rng.randint(-40, 40)))
    place(cells, 201, chain_cell(201, 90, rng.randint(-40, 40), rng.randint(-40, 40)))
    return filled(cells, 210)


def j1_case(rng):
    windows = [Window(j1_cells(rng)) for _ in range(3)]
    for window in windows:
        result = window.result
        assert [chain.cells for chain in result.chains] == [[200, 150, 90, 60, 40, 20, 10, 0],
                                                            [201, 90, 60, 40, 20, 10, 0]]
        assert result.joined == 1 and result.walks[1].junction == 90
        assert len(result.survivors) == 1 and len(result.rejected) == 1
    return windows


def depth_cells(winner):
    """A claimer of eight cells and one top of count 7 for each junction depth
    1 to 6; the joiner at depth winner has the smallest chi-square."""
    cells = [chain_cell(n, n - 1 if n else None, slope_a=10 * n) for n in range(7)]
    cells.append(chain_cell(7, 6, slope_a=70 + 300))
    for depth in range(1, 7):
        below = 7 - depth
        for count in range(8 - depth, 8):
            number = len(cells)
            slope = 10 * count
            if count == 7 and depth != winner:
                slope += 250 + 10 * depth
            cells.append(chain_cell(number, below, slope_a=slope, slope_b=depth))
            below = number
    return filled(cells, 60)


def depths_case(rng):
    windows = [Window(depth_cells(winner)) for winner in range(1, 7)]
    for winner, window in enumerate(windows, start=1):
        result = window.result
        assert len(result.chains) == 7 and result.joined == 6
        assert all(chain.length == 8 for chain in result.chains)
        for depth, walk in enumerate(result.walks[1:], start=1):
            assert len(walk.own_cells) == depth and walk.claimer == 0
        assert [chain.record for chain in result.survivors] == [winner]
    return windows


def nested_cells(winner):
    """Walk A of eight cells, B joining A at its count-3 cell, C joining B at
    its count-5 cell and D joining C at its count-6 cell. The chosen walk has
    the smallest chi-square."""
    cells = []
    line = []
    for count in range(8):
        number = len(cells)
        cells.append(chain_cell(number, line[-1] if line else None, slope_a=5 * count))
        line.append(number)
    walks = [line]
    for junction, name in ((3, "B"), (5, "C"), (6, "D")):
        walk = walks[-1][:junction + 1]
        for count in range(junction + 1, 8):
            number = len(cells)
            slope = 5 * count + (0 if name == winner or count < 7 else 200 + 7 * junction)
            cells.append(chain_cell(number, walk[-1], slope_a=slope, slope_b=junction))
            walk.append(number)
        walks.append(walk)
    cells[line[7]].slope_a += 0 if winner == "A" else 180
    return filled(cells, 40)


def nested_case(rng):
    windows = [Window(nested_cells(winner)) for winner in "ABCD"]
    for index, window in enumerate(windows):
        result = window.result
        assert len(result.chains) == 4 and result.joined == 3
        assert [walk.claimer for walk in result.walks] == [None, 0, 1, 2]
        assert [len(walk.own_cells) for walk in result.walks] == [8, 4, 2, 1]
        assert [chain.record for chain in result.survivors] == [index]
    return windows


def racing_cells(rng, pairs):
    """Long claimers, each followed in top order by a joiner of its top alone
    with the smaller chi-square."""
    cells = []
    for pair in range(pairs):
        line = []
        for count in range(8):
            number = len(cells)
            slope = rng.randint(-20, 20) + 4 * count
            if count == 7:
                slope += 120
            cells.append(chain_cell(number, line[-1] if line else None, slope_a=slope,
                                    slope_b=pair))
            line.append(number)
        number = len(cells)
        cells.append(chain_cell(number, line[6], slope_a=cells[line[6]].slope_a + pair,
                                slope_b=pair))
    return filled(cells, 9 * pairs + 6)


def racing_case(rng):
    pairs = 10
    windows = [Window(racing_cells(rng, pairs)) for _ in range(2)]
    for window in windows:
        result = window.result
        assert len(result.chains) == 2 * pairs and result.joined == pairs
        assert all(walk.claimer == index - 1 for index, walk in enumerate(result.walks) if walk.joined)
        assert all(chain.record % 2 == 1 for chain in result.survivors)
        assert len(result.survivors) == pairs
    return windows


J4_TOPS = 250
J4_BEST = 200


def j4_cells(rng):
    """A seven-cell trunk in lane 0 and 250 tops on its count-6 cell. The first
    walk's chi-square is 3,730 and the best, past the record limit, 2,510."""
    trunk = [LANES * slot for slot in range(7)]
    cells = []
    for count, number in enumerate(trunk):
        place(cells, number, chain_cell(number, trunk[count - 1] if count else None, layer=count))
    filled(cells, trunk[-1] + 1)
    for index in range(J4_TOPS):
        if index == 0:
            slopes = (244, 12)
        elif index == J4_BEST:
            slopes = (200, 13)
        else:
            slopes = (rng.randint(250, 500) * rng.choice((-1, 1)), rng.randint(-100, 100))
        number = len(cells)
        cells.append(chain_cell(number, trunk[-1], *slopes, layer=7))
    return cells


def j4_case(rng):
    window = Window(j4_cells(rng))
    result = window.result
    assert len(result.chains) == MAX_RECORDS and result.joined == MAX_RECORDS - 1
    assert result.overflow and len(result.survivors) == 1 and len(result.rejected) == 127
    assert result.survivors[0].record == 0 and result.survivors[0].chi2 == 3730
    assert chi_square(result.cells, [len(result.cells) - J4_TOPS + J4_BEST] + list(range(18, -1, -3)),
                      DEFAULT_WEIGHTS) == 2510
    return [window]


def j6_cells(rng):
    """A value-6 walk, and a value-5 walk that joins it at its count-4 cell."""
    cells = [chain_cell(n, n - 1 if n else None, rng.randint(-30, 30), rng.randint(-30, 30))
             for n in range(7)]
    cells.append(chain_cell(7, 4, rng.randint(-30, 30), rng.randint(-30, 30)))
    return filled(cells, 12)


def j6_case(rng):
    windows = [Window(j6_cells(rng)) for _ in range(2)]
    for window in windows:
        result = window.result
        assert [chain.cells for chain in result.chains] == [[6, 5, 4, 3, 2, 1, 0], [7, 4, 3, 2, 1, 0]]
        assert result.joined == 1
    return windows


def wide_sum_cells():
    """The claimer's five upper kinks saturate, so its sum down to the junction
    (count 2) is 163,835, past 2^17, while the joined chain stays small."""
    slopes = [0, 200, 400, -500, 500, -500, 500, -500]
    cells = [chain_cell(n, n - 1 if n else None, slope_a=slope) for n, slope in enumerate(slopes)]
    below = 2
    for slope in (420, 440, 460, 480, 500):
        number = len(cells)
        cells.append(chain_cell(number, below, slope_a=slope))
        below = number
    return filled(cells, 20)


def wide_sum_case(rng):
    window = Window(wide_sum_cells())
    result = window.result
    claimer, joined = result.chains
    assert claimer.total > 1 << 17 and claimer.chi2 == 32767
    assert 5000 < joined.total < 32767 and result.survivors == [joined]
    return [window]


PAIRS = 63
PAIR_WINDOWS = ((False, (1,)), (True, (1, 0)))


def write_cells(rng, lone_top, gaps):
    """63 claimers of three cells, each followed in top order by a joiner of its
    top alone, with both tops in lane 2 and the junction in lane 0, and an
    eight-cell chain with its own top-alone joiner. The joiner of claimer i
    comes after the claimer of pair i + gaps[i], so that it reaches the junction
    as the claimer writes it. With lone_top a further count-7 top lists the
    chain's top, so its walk ends at once and is dropped."""
    order = sorted([(pair, 0, pair) for pair in range(PAIRS)]
                   + [(pair + gaps[pair % len(gaps)], 1, pair) for pair in range(PAIRS)])
    spare = {lane: [n for n in range(4, CAPACITY) if n % LANES == lane] for lane in (0, 1)}
    links = {}
    junctions = {}
    for slot, (_key, joiner, pair) in enumerate(order, start=2):
        top = LANES * slot + 2
        if not joiner:
            bottom = spare[1].pop(0)
            junctions[pair] = spare[0].pop(0)
            assert bottom < junctions[pair] < top
            links[bottom] = None
            links[junctions[pair]] = bottom
        links[top] = junctions[pair]

    # eight-cell chain and its joiners in the cells left
    free = [n for n in range(CAPACITY) if n not in links]
    chain = free[:8]
    links[chain[0]] = None
    for below, number in zip(chain, chain[1:]):
        links[number] = below
    links[free[8]] = chain[6]
    if lone_top:
        links[free[9]] = chain[7]
    return [chain_cell(n, links.get(n), rng.randint(-60, 60), rng.randint(-60, 60))
            for n in range(CAPACITY)], chain


def writes_case(rng):
    windows = []
    for lone_top, gaps in PAIR_WINDOWS:
        cells, chain = write_cells(rng, lone_top, gaps)
        window = Window(cells)
        result = window.result
        assert result.overflow and len(result.chains) == MAX_RECORDS
        assert len(result.walks) == MAX_RECORDS + lone_top and result.joined == PAIRS + 1
        assert result.walks[0].cells == chain[::-1] and result.walks[1].junction == chain[6]
        pair_walks = result.walks[2 + lone_top:]
        for walk in pair_walks:
            assert len(walk.cells) == 3 and walk.top % LANES == 2
            assert not walk.joined or (len(walk.own_cells) == 1 and walk.junction % LANES == 0)

        # one chain of each pair leaves, the joiner in about half of them
        kept = {chain.record for chain in result.survivors}
        joiners = [walk.joined for walk in pair_walks if walk.record in kept]
        assert len(joiners) == PAIRS and 20 < sum(joiners) < PAIRS - 20
        windows.append(window)
    return windows


# ==========================================================================
# Configuration
# ==========================================================================

CONFIG_WEIGHTS = (
    DEFAULT_WEIGHTS,
    (0x40404040, 0x40404040, 0x02020202, 0x02020202),
    (0x04030201, 0x08070605, 0xF0E0D0C0, 0x00FEFDFC),
)


def config_cells(rng):
    """Pairs of tracks that share one hit, kinked at a low and at a high layer."""
    cells = []
    for pair in range(8):
        base = 1 + pair % 6
        for side, kink_layer in ((0, base + 1), (1, base + 7)):
            track = 2 * pair + side
            slopes = smooth_slopes(rng, 8, 0, 3)
            for index in range(8):
                number = len(cells)
                layer = base + index
                slope_a, slope_b = slopes[index]
                if layer >= kink_layer:
                    slope_a += 30 if side == 0 else 32
                shared = index == 3
                cells.append(Cell(hit_inner=(64 * layer + 2 * pair) if shared else 64 * layer + track,
                                  hit_outer=64 * (layer + 1) + track,
                                  layer=layer, slope_a=slope_a, slope_b=slope_b,
                                  neighbors=(neighbor(number - 1) if index else INVALID,
                                             INVALID, INVALID, INVALID)))
    return cells


def config_case(rng):
    cells = config_cells(rng)
    windows = [Window(cells, weights) for weights in CONFIG_WEIGHTS]
    kept = [[chain.record for chain in window.result.survivors] for window in windows]
    assert kept[0] != kept[1] and kept[1] != kept[2]
    return windows


def snapshot_case(rng):
    """One cell window with written weights, then with the reset weights."""
    written = CONFIG_WEIGHTS[2]
    cells = config_cells(rng)
    windows = [Window(cells, written), Window(cells, DEFAULT_WEIGHTS)]
    expected = [window.result.beats() for window in windows]
    assert expected[0] != expected[1]

    # every mix of written and reset words must differ from both
    for mask in range(1, 15):
        mixed = tuple(written[word] if mask >> word & 1 else DEFAULT_WEIGHTS[word]
                      for word in range(4))
        assert Window(cells, mixed).result.beats() not in expected
    return windows


INFLIGHT_WEIGHTS = (DEFAULT_WEIGHTS, (0x80402001,) + DEFAULT_WEIGHTS[1:])


def inflight_case(rng):
    """Two windows with bank conflicts, first with the reset weights and then
    with WEIGHT0 changed. Each window's candidates differ between the two
    weight sets while its status counts do not."""
    while True:
        cell_windows = [random_window(rng, rng.randint(60, 90)).cells for _ in range(2)]
        windows = [Window(cells, weights) for weights in INFLIGHT_WEIGHTS for cells in cell_windows]
        results = [window.result for window in windows]
        if all(lockstep_clash(cells) is not None for cells in cell_windows) \
                and all(results[w].counters() == results[w + 2].counters()
                        and results[w].beats() != results[w + 2].beats()
                        and len(results[w].survivors) >= 3 for w in range(2)):
            return windows


def apbhold_case(rng):
    """Six random windows of 20 to 170 cells under the reset weights, each
    with a candidate."""
    windows = []
    while len(windows) < 6:
        window = random_window(rng, rng.randint(20, 170))
        if window.result.survivors:
            windows.append(window)
    return windows


CASES = {
    "workload": workload_case,
    "random": random_case,
    "limits": limits_case,
    "trunk": trunk_case,
    "ghost": ghost_case,
    "short": short_case,
    "fork": fork_case,
    "track": track_case,
    "config": config_case,
    "ordered": ordered_case,
    "snapshot": snapshot_case,
    "ring": ring_case,
    "joins": joins_case,
    "j1": j1_case,
    "depths": depths_case,
    "nested": nested_case,
    "racing": racing_case,
    "j4": j4_case,
    "j6": j6_case,
    "wide_sum": wide_sum_case,
    "writes": writes_case,
    "inflight": inflight_case,
    "forest": forest_case,
    "apbhold": apbhold_case,
    "deep": deep_case,
    "cross": cross_case,
    "groups": groups_case,
    "spread": spread_case,
    "searched": searched_case,
    "tight": tight_case,
}

# Cases whose status words count only their first windows, once each, since
# the rest are other results of the same cells
STATUS_WINDOWS = {"inflight": 2}


# ==========================================================================
# Files
# ==========================================================================

def case_files(windows, status_windows=None):
    cell_lines = []
    cand_lines = []
    weight_lines = []
    window_lines = []
    status = Status()
    for position, window in enumerate(windows):
        words = [cell.encode() for cell in window.cells]
        for index, word in enumerate(words):
            first = int(index == 0)
            last = int(index == len(words) - 1)
            cell_lines.append(f"{(first << 97) | (last << 96) | word:025x}")
        beats = window.result.beats()
        cand_lines += [f"{(last << 128) | data:033x}" for last, data in beats]
        weight_lines += [f"{weight:08x}" for weight in window.weights]
        window_lines.append(f"{(len(words) << 16) | len(beats):08x}")
        if status_windows is None or position < status_windows:
            status.add(window.result)

    meta = [len(cell_lines), len(cand_lines), len(windows)]
    budgets = join_budgets(windows)
    meta += [status[name] for name in COUNTER_NAMES]
    meta.append(status["ITERATIONS"])
    return {
        "cells": cell_lines,
        "cands": cand_lines,
        "weights": weight_lines,
        "meta": [f"{value:08x}" for value in meta],
        "windows": window_lines,
        "joins": [f"{len(budgets):08x}"] + [f"{budget:04x}{word:012x}"
                                            for word, budget in sorted(budgets.items())],
    }


def join_budgets(windows):
    """Reads allowed for each cell-list word past one, keyed by the word."""
    budgets = {}
    for window in windows:
        for number, cell in enumerate(window.cells[:CAPACITY]):
            word = cell.encode() & ((1 << 48) - 1)
            budget = 1 + window.result.joins.get(number, 0)
            if budgets.setdefault(word, budget) != budget:
                raise ValueError(f"cell-list word {word:012x} needs two read budgets")
    return {word: budget for word, budget in budgets.items() if budget > 1}


def write_cases(folder, names):
    folder.mkdir(parents=True, exist_ok=True)
    summary = []
    for seed, name in enumerate(CASES):
        if name not in names:
            continue
        windows = CASES[name](random.Random(seed + 1))
        for kind, lines in case_files(windows, STATUS_WINDOWS.get(name)).items():
            (folder / f"{name}.{kind}.hex").write_text("\n".join(lines) + "\n")
        summary.append((name, windows))
    return summary


def print_summary(summary):
    print("case      windows  cells  candidates  chains  joined  rejected  overflows  iterations")
    for name, windows in summary:
        results = [window.result for window in windows]
        print(f"{name:8s}  {len(windows):7d}  {sum(len(window.cells) for window in windows):5d}  "
              f"{sum(len(result.survivors) for result in results):10d}  "
              f"{sum(len(result.chains) for result in results):6d}  "
              f"{sum(result.joined for result in results):6d}  "
              f"{sum(len(result.rejected) for result in results):8d}  "
              f"{sum(result.overflow for result in results):9d}  "
              f"{results[-1].iterations:10d}")


def check(folder):
    if not folder.is_dir():
        print(f"FAIL: no case folder {folder}")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        write_cases(fresh, CASES)
        expected = sorted(path.name for path in fresh.glob("*.hex"))
        present = sorted(path.name for path in folder.glob("*.hex"))
        failures = [f"missing {name}" for name in expected if name not in present]
        failures += [f"not generated {name}" for name in present if name not in expected]
        for name in expected:
            if name in present and not filecmp.cmp(fresh / name, folder / name, shallow=False):
                old = (folder / name).read_text().splitlines()
                new = (fresh / name).read_text().splitlines()
                line = next((i for i, pair in enumerate(zip(old, new)) if pair[0] != pair[1]),
                            min(len(old), len(new)))
                failures.append(f"differs {name} at line {line + 1}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {len(expected)} case files match the model")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of tcc from the model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="case folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare")
    parser.add_argument("names", nargs="*", help="cases (default: all)")
    args = parser.parse_args(argv)
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    if args.check:
        return check(args.out)
    print_summary(write_cases(args.out, args.names or list(CASES)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
