#!/usr/bin/env python3
# ==========================================================================
# tcc_model.py: window-level reference model of tcc
# ==========================================================================

import argparse
import sys
from dataclasses import dataclass

LANES = 3
CAPACITY = 128 * LANES
MAX_ITERATIONS = 7
MAX_RECORDS = 128
CHI2_MAX = 32767
DEFAULT_WEIGHTS = (0x10101010, 0x10101010, 0x10101010, 0x10101010)
SUM_BITS = 18
WALKERS = 16
COUNTER_NAMES = ("WINDOWS", "CELLS_DROPPED", "CHAINS", "CHAINS_JOINED",
                 "OVERFLOWS", "CANDIDATES", "REJECTED")
NEIGHBOR_VALID = 0x800


# ==========================================================================
# Cell word
# ==========================================================================

def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


@dataclass
class Cell:
    hit_inner: int = 0
    hit_outer: int = 0
    layer: int = 0
    slope_a: int = 0
    slope_b: int = 0
    neighbors: tuple = (0, 0, 0, 0)

    @classmethod
    def decode(cls, word):
        return cls(hit_inner=word & 0xFFF,
                   hit_outer=(word >> 12) & 0xFFF,
                   layer=(word >> 24) & 0xF,
                   slope_a=signed10(word >> 28),
                   slope_b=signed10(word >> 38),
                   neighbors=tuple((word >> (48 + 12 * j)) & 0xFFF for j in range(4)))

    def encode(self):
        for name, value, width in (("hit_inner", self.hit_inner, 12),
                                   ("hit_outer", self.hit_outer, 12),
                                   ("layer", self.layer, 4)):
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} {value} does not fit {width} bits")
        for name, value in (("slope_a", self.slope_a), ("slope_b", self.slope_b)):
            if not -512 <= value <= 511:
                raise ValueError(f"{name} {value} is not a signed 10-bit value")
        if len(self.neighbors) != 4 or any(not 0 <= n < 0x1000 for n in self.neighbors):
            raise ValueError(f"bad neighbor fields {self.neighbors}")
        word = self.hit_inner
        word |= self.hit_outer << 12
        word |= self.layer << 24
        word |= (self.slope_a & 0x3FF) << 28
        word |= (self.slope_b & 0x3FF) << 38
        for j, neighbor in enumerate(self.neighbors):
            word |= neighbor << (48 + 12 * j)
        return word


def neighbor(number, valid=True):
    return (NEIGHBOR_VALID if valid else 0) | (number & 0x7FF)


def used_neighbors(cells, n):
    """(j, m) for every neighbor j of cell n that evolution uses."""
    result = []
    for j, field_value in enumerate(cells[n].neighbors):
        number = field_value & 0x7FF
        if field_value & NEIGHBOR_VALID and number < n:
            result.append((j, number))
    return result


def weight_of(weights, layer):
    return (weights[layer // 4] >> (8 * (layer % 4))) & 0xFF


# ==========================================================================
# Evolution
# ==========================================================================

def evolve(cells):
    size = len(cells)
    links = [used_neighbors(cells, n) for n in range(size)]
    counts = [0] * size
    preds = [None] * size
    iterations = 0

    while iterations < MAX_ITERATIONS:
        iterations += 1
        start = list(counts)
        rose = False
        for n in range(size):
            for j, m in links[n]:
                if start[m] == start[n]:
                    counts[n] = start[n] + 1
                    preds[n] = j
                    rose = True
                    break
        if not rose:
            break

    return counts, preds, iterations


# ==========================================================================
# Extraction
# ==========================================================================

@dataclass
class Walk:
    top: int
    cells: list
    junction: int = None
    claimer: int = None
    record: int = None

    @property
    def joined(self):
        return self.junction is not None

    @property
    def own_cells(self):
        """Cells above the junction, or the whole chain when not joined."""
        if self.junction is None:
            return list(self.cells)
        return self.cells[:self.cells.index(self.junction)]


def walk_order(cells, counts, preds):
    """Every walk of the sequential procedure in walk order, without the
    record limit. Each walk goes on through used cells, and its first used
    cell is its junction."""
    first_walk = [None] * len(cells)
    index = 0
    for value in range(MAX_ITERATIONS, 1, -1):
        for top in range(len(cells)):
            if counts[top] != value or first_walk[top] is not None:
                continue
            walk = Walk(top=top, cells=[top])

            # follow predecessors
            while True:
                current = walk.cells[-1]
                if counts[current] == 0:
                    break
                previous = cells[current].neighbors[preds[current]] & 0x7FF
                if counts[previous] != counts[current] - 1:
                    break
                if walk.junction is None and first_walk[previous] is not None:
                    walk.junction = previous
                    walk.claimer = first_walk[previous]
                walk.cells.append(previous)

            for number in walk.cells:
                if first_walk[number] is None:
                    first_walk[number] = index
            index += 1
            yield walk


def extract(cells, counts, preds):
    walks = []
    records = []
    for walk in walk_order(cells, counts, preds):
        walks.append(walk)
        if len(walk.cells) < 3:
            continue
        walk.record = len(records)
        records.append(walk.cells)
        if len(records) == MAX_RECORDS:
            return records, walks, True
    return records, walks, False


def junction_reads(cells, counts, preds, walks, overflow):
    """Joins at each cell, counting the younger walks that the walkers can
    hold when record 127 stops extraction, since their join reads can be
    made before they are discarded. A top that ends at once frees its
    walker before the walks ahead of it are numbered, so only the other
    walks take the fifteen walkers left."""
    joins = {}
    later = []
    if overflow:
        order = walk_order(cells, counts, preds)
        for _ in range(len(walks)):
            next(order)
        for walk in order:
            if len(later) == WALKERS - 1:
                break
            if len(walk.cells) > 1 or walk.joined:
                later.append(walk)
    for walk in walks + later:
        if walk.joined:
            joins[walk.junction] = joins.get(walk.junction, 0) + 1
    return joins


# ==========================================================================
# Chain records, chi-square and candidate word
# ==========================================================================

@dataclass
class Chain:
    record: int
    cells: list
    hits: list
    total: int

    @property
    def length(self):
        return len(self.cells)

    @property
    def chi2(self):
        return min(self.total, CHI2_MAX)

    def word(self):
        data = 0
        for j, hit in enumerate(self.hits):
            data |= hit << (12 * j)
        data |= len(self.hits) << 108
        data |= self.chi2 << 112
        return data

    def stored(self):
        """The 128-bit record as extraction writes it to the candidate SRAMs."""
        data = 0
        for j, hit in enumerate(self.hits):
            data |= hit << (12 * j)
        if len(self.hits) < 9:
            data |= len(self.hits) << 96
        data |= self.total << 108
        data |= int(len(self.hits) == 9) << 127
        return data


def candidate_from_stored(data):
    """The cleaner's conversion of a stored record to the candidate word."""
    full = data >> 127 & 1
    count = 9 if full else data >> 96 & 0xF
    hits = data & ((1 << 108) - 1)
    if not full:
        hits &= (1 << 96) - 1
    total = data >> 108 & ((1 << SUM_BITS) - 1)
    return hits | count << 108 | min(total, CHI2_MAX) << 112


def kink_terms(cells, chain_cells, weights):
    """One term per pair of consecutive cells, each saturated at 32,767."""
    terms = []
    for outer, inner in zip(chain_cells, chain_cells[1:]):
        c = cells[outer]
        d = cells[inner]
        kink = (c.slope_a - d.slope_a) ** 2 + (c.slope_b - d.slope_b) ** 2
        terms.append(min((weight_of(weights, c.layer) * kink) >> 8, CHI2_MAX))
    return terms


def chain_sum(cells, chain_cells, weights):
    return sum(kink_terms(cells, chain_cells, weights))


def chi_square(cells, chain_cells, weights):
    return min(chain_sum(cells, chain_cells, weights), CHI2_MAX)


def make_chain(cells, record, chain_cells, weights):
    hits = [cells[chain_cells[0]].hit_outer]
    hits += [cells[n].hit_inner for n in chain_cells]
    return Chain(record=record, cells=list(chain_cells), hits=hits,
                 total=chain_sum(cells, chain_cells, weights))


# ==========================================================================
# Ranking and cleaning
# ==========================================================================

def rank(chains):
    return sorted(chains, key=lambda chain: (-chain.length, chain.chi2, chain.record))


def clean(ranked):
    claimed = set()
    survivors = []
    rejected = []
    for chain in ranked:
        if any(hit in claimed for hit in chain.hits):
            rejected.append(chain)
            continue
        claimed.update(chain.hits)
        survivors.append(chain)
    return survivors, rejected


# ==========================================================================
# Window
# ==========================================================================

@dataclass
class WindowResult:
    cells: list
    cells_dropped: int
    counts: list
    preds: list
    iterations: int
    walks: list
    chains: list
    overflow: bool
    ranked: list
    survivors: list
    rejected: list

    joins: dict = None

    @property
    def joined(self):
        return sum(1 for walk in self.walks if walk.joined)

    def beats(self):
        """Candidate beats of the window as (cand_last, cand_data)."""
        return [(0, chain.word()) for chain in self.survivors] + [(1, 0)]

    def counters(self):
        return {"WINDOWS": 1,
                "CELLS_DROPPED": self.cells_dropped,
                "CHAINS": len(self.chains),
                "CHAINS_JOINED": self.joined,
                "OVERFLOWS": int(self.overflow),
                "CANDIDATES": len(self.survivors),
                "REJECTED": len(self.rejected)}


def process_window(words, weights=DEFAULT_WEIGHTS):
    """Run one window of cell words (arrival order, cell_last on the last)."""
    if not words:
        raise ValueError("a window holds at least its cell_last beat")
    cells = [Cell.decode(word) for word in words[:CAPACITY]]
    dropped = max(0, len(words) - CAPACITY)

    counts, preds, iterations = evolve(cells)
    records, walks, overflow = extract(cells, counts, preds)
    chains = [make_chain(cells, record, chain_cells, weights)
              for record, chain_cells in enumerate(records)]
    ranked = rank(chains)
    survivors, rejected = clean(ranked)
    joins = junction_reads(cells, counts, preds, walks, overflow)

    return WindowResult(cells=cells, cells_dropped=dropped, counts=counts, preds=preds,
                        iterations=iterations, walks=walks, chains=chains,
                        overflow=overflow, ranked=ranked, survivors=survivors,
                        rejected=rejected, joins=joins)


class Status:
    """Status counters as the APB registers show them after the last marker."""

    def __init__(self):
        self.values = dict.fromkeys(COUNTER_NAMES, 0)
        self.iterations = 0

    def add(self, result):
        for name, value in result.counters().items():
            self.values[name] = (self.values[name] + value) & 0xFFFF
        self.iterations = result.iterations

    def __getitem__(self, name):
        if name == "ITERATIONS":
            return self.iterations
        return self.values[name]


def split_windows(beats):
    """Frame (cell_first, cell_last, cell_data) beats into windows on cell_last."""
    windows = []
    current = []
    for _first, last, data in beats:
        current.append(data)
        if last:
            windows.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a window")
    return windows


# ==========================================================================
# Command line
# ==========================================================================

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the tcc model on a case's cell beats.")
    parser.add_argument("cells", help="NAME.cells.hex")
    parser.add_argument("--weights", help="NAME.weights.hex (default: reset weights)")
    parser.add_argument("--cands", help="write candidate beats to this file")
    args = parser.parse_args(argv)

    beats = [((value >> 97) & 1, (value >> 96) & 1, value & ((1 << 96) - 1))
             for value in read_hex(args.cells)]
    windows = split_windows(beats)
    if args.weights:
        flat = read_hex(args.weights)
        if len(flat) != 4 * len(windows):
            parser.error(f"{len(flat)} weight lines for {len(windows)} windows")
        weight_sets = [tuple(flat[4 * i:4 * i + 4]) for i in range(len(windows))]
    else:
        weight_sets = [DEFAULT_WEIGHTS] * len(windows)

    status = Status()
    lines = []
    print("window  cells  dropped  iterations  chains  joined  overflow  candidates  rejected")
    for index, (words, weights) in enumerate(zip(windows, weight_sets)):
        result = process_window(words, weights)
        status.add(result)
        print(f"{index:6d}  {len(words):5d}  {result.cells_dropped:7d}  {result.iterations:10d}  "
              f"{len(result.chains):6d}  {result.joined:6d}  {int(result.overflow):8d}  "
              f"{len(result.survivors):10d}  {len(result.rejected):8d}")
        lines += [f"{(last << 128) | data:033x}" for last, data in result.beats()]

    for name in COUNTER_NAMES + ("ITERATIONS",):
        print(f"{name:15s} {status[name]}")
    if args.cands:
        with open(args.cands, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
