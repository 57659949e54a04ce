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

from tcc_model import (CAPACITY, COUNTER_NAMES, DEFAULT_WEIGHTS, LANES, Cell, Status,
                       chi_square, neighbor, process_window, used_neighbors)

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
    assert sum(window.result.blocked for window in windows) > 0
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
    assert odd.result.blocked == 0 and max(odd.result.counts[-4:]) == 0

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

def trunk_case(rng):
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
    window = Window(cells)
    assert window.result.blocked == 120 and len(window.result.survivors) == 1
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
    assert result.blocked == 1
    assert [5, 4, 3, 2, 1, 0] in [chain.cells for chain in result.survivors]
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


def ring_links(number, pred=None):
    """Neighbor j of a cell in lane x lies in lane (x + j) mod 3, where it is the
    predecessor or else the last bottom cell of that lane."""
    lane = number % LANES
    links = []
    for j in range(4):
        link_lane = (lane + j) % LANES
        if pred is not None and pred % LANES == link_lane and pred not in links:
            links.append(pred)
        else:
            links.append(RING_BOTTOMS - LANES + link_lane)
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


def ring_case(rng):
    windows = []
    for chains, tops, depth in RING_WINDOWS:
        window = Window(ring_window(rng, chains, tops, depth))
        result = window.result
        assert result.iterations == 7
        assert lockstep_clash(window.cells) is None
        assert result.blocked == chains * tops
        assert len(result.chains) == chains and len(result.survivors) == chains
        assert all(chain.length == 8 for chain in result.chains)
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
}


# ==========================================================================
# Files
# ==========================================================================

def case_files(windows):
    cell_lines = []
    cand_lines = []
    weight_lines = []
    window_lines = []
    status = Status()
    for window in windows:
        words = [cell.encode() for cell in window.cells]
        for index, word in enumerate(words):
            first = int(index == 0)
            last = int(index == len(words) - 1)
            cell_lines.append(f"{(first << 97) | (last << 96) | word:025x}")
        beats = window.result.beats()
        cand_lines += [f"{(last << 128) | data:033x}" for last, data in beats]
        weight_lines += [f"{weight:08x}" for weight in window.weights]
        window_lines.append(f"{(len(words) << 16) | len(beats):08x}")
        status.add(window.result)

    meta = [len(cell_lines), len(cand_lines), len(windows)]
    meta += [status[name] for name in COUNTER_NAMES]
    meta.append(status["ITERATIONS"])
    return {
        "cells": cell_lines,
        "cands": cand_lines,
        "weights": weight_lines,
        "meta": [f"{value:08x}" for value in meta],
        "windows": window_lines,
    }


def write_cases(folder, names):
    folder.mkdir(parents=True, exist_ok=True)
    summary = []
    for seed, name in enumerate(CASES):
        if name not in names:
            continue
        windows = CASES[name](random.Random(seed + 1))
        for kind, lines in case_files(windows).items():
            (folder / f"{name}.{kind}.hex").write_text("\n".join(lines) + "\n")
        summary.append((name, windows))
    return summary


def print_summary(summary):
    print("case      windows  cells  candidates  chains  blocked  rejected  overflows  iterations")
    for name, windows in summary:
        results = [window.result for window in windows]
        print(f"{name:8s}  {len(windows):7d}  {sum(len(window.cells) for window in windows):5d}  "
              f"{sum(len(result.survivors) for result in results):10d}  "
              f"{sum(len(result.chains) for result in results):6d}  "
              f"{sum(result.blocked for result in results):7d}  "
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
