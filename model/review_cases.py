#!/usr/bin/env python3
# ==========================================================================
# review_cases.py: fork and walk-time cases against the model
# ==========================================================================

import sys
import traceback
from pathlib import Path

from gen_cases import CASES_DIR, fork_cells
from tcc_model import (DEFAULT_WEIGHTS, LANES, MAX_ITERATIONS, MAX_RECORDS, clean,
                       make_chain, process_window, rank, read_hex, split_windows,
                       used_neighbors)

READ_CYCLES = 3
BUDGET_EXTRACTION = 420
BOUND_EXTRACTION = 480
ITERATION_OVERHEAD = 4
OUTPUT_CYCLES = 30
LATENCY_LIMIT = 4200


class CaseError(Exception):
    pass


# ==========================================================================
# Requirements' order
# ==========================================================================

def requirements_walks(cells, counts, preds):
    """Walks that pass through used cells, each reading every cell it holds."""
    used = [False] * len(cells)
    records = []
    for value in range(MAX_ITERATIONS, 1, -1):
        for top in range(len(cells)):
            if counts[top] != value or used[top] or len(records) == MAX_RECORDS:
                continue
            walk = [top]
            while counts[walk[-1]] > 0:
                current = walk[-1]
                previous = cells[current].neighbors[preds[current]] & 0x7FF
                if counts[previous] != counts[current] - 1:
                    break
                walk.append(previous)
            for number in walk:
                used[number] = True
            if len(walk) >= 3:
                records.append(walk)
    return records


def requirements_chains(cells, counts, preds, weights):
    """Walks that pass through used cells, then rank and clean."""
    records = requirements_walks(cells, counts, preds)
    chains = [make_chain(cells, record, walk, weights) for record, walk in enumerate(records)]
    return clean(rank(chains))


def fork_case():
    print("Case 1: fork at the outer end of a track")
    cells = fork_cells()
    words = [cell.encode() for cell in cells]
    result = process_window(words, DEFAULT_WEIGHTS)
    counts = result.counts
    preds = result.preds

    # find the two tops on one predecessor
    fork = {}
    for number, count in enumerate(counts):
        if count == 5:
            previous = cells[number].neighbors[preds[number]] & 0x7FF
            if counts[previous] == 4:
                fork.setdefault(previous, []).append(number)
    pairs = [(shared, tops) for shared, tops in fork.items() if len(tops) == 2]
    if len(pairs) != 1:
        raise CaseError(f"expected one count-4 cell under two count-5 cells, found {fork}")
    shared, (first, second) = pairs[0]

    survivors, rejected = requirements_chains(cells, counts, preds, DEFAULT_WEIGHTS)
    by_top = {chain.cells[0]: chain for chain in survivors + rejected}
    if first not in by_top or second not in by_top:
        raise CaseError("a fork chain is missing from the requirements' walks")
    chain_a = by_top[first]
    chain_b = by_top[second]
    print(f"  cells A = {first} and B = {second} (count 5) share predecessor {shared} (count 4)")
    print(f"  chain A: {chain_a.length} cells, chi-square {chain_a.chi2}")
    print(f"  chain B: {chain_b.length} cells, chi-square {chain_b.chi2}")

    def verdict(top, kept, dropped):
        if top in kept:
            return "kept"
        if top in dropped:
            return dropped[top]
        raise CaseError(f"chain of top {top} is neither kept nor dropped")

    spec_kept = [chain.cells[0] for chain in result.survivors]
    spec_dropped = {chain.cells[0]: "rejected" for chain in result.rejected}
    req_kept = [chain.cells[0] for chain in survivors]
    req_dropped = {chain.cells[0]: "rejected" for chain in rejected}
    spec = (verdict(first, spec_kept, spec_dropped), verdict(second, spec_kept, spec_dropped))
    req = (verdict(first, req_kept, req_dropped), verdict(second, req_kept, req_dropped))
    print(f"  specification, extraction then cleaning:  A {spec[0]}, B {spec[1]}")
    print(f"  requirements, rank then clean:            A {req[0]}, B {req[1]}")

    if spec != req:
        winner_spec = "A" if spec[0] == "kept" else "B"
        winner_req = "A" if req[0] == "kept" else "B"
        print(f"  FINDING: the specification keeps {winner_spec}, the requirements' order "
              f"keeps {winner_req}")
        return True
    print("  no finding: both readings keep the same chain")
    return False


def shared_trunk_reads():
    """Reads of each lane SRAM on the shared-trunk window when walks pass used cells."""
    print("Case 1, cost of walks through used cells: shared-trunk window")
    words = first_window("trunk")
    result = process_window(words, DEFAULT_WEIGHTS)
    walks = requirements_walks(result.cells, result.counts, result.preds)
    reads = [0] * LANES
    for walk in walks:
        for number in walk:
            reads[number % LANES] += 1
    own = [0] * LANES
    for walk in result.walks:
        for number in walk.own_cells:
            own[number % LANES] += 1
        if walk.joined:
            own[walk.junction % LANES] += 1
    print(f"  reads per lane SRAM, walks through used cells: {reads}")
    print(f"  reads per lane SRAM, specification (claims and joins): {own}")
    print(f"  the bound allows 128 reads per lane SRAM; with the evolution bound of "
          f"{7 * (128 * 4 + ITERATION_OVERHEAD)} cycles the busiest lane alone gives a latency of "
          f"at least {7 * (128 * 4 + ITERATION_OVERHEAD) + max(reads) + OUTPUT_CYCLES}")
    return False


# ==========================================================================
# Lockstep walk time
# ==========================================================================

def lockstep_cycles(walks, counts, group_size):
    """Walks issued in groups, one read step per cell, stalled on a shared lane SRAM."""
    total = 0
    for value in range(MAX_ITERATIONS, 1, -1):
        tops = [walk for walk in walks if counts[walk.top] == value]
        for start in range(0, len(tops), group_size):
            group = tops[start:start + group_size]
            for step in range(max(len(walk.own_cells) for walk in group)):
                lanes = [walk.own_cells[step] % LANES for walk in group if step < len(walk.own_cells)]
                extra = sum(lanes.count(lane) - 1 for lane in set(lanes))
                total += READ_CYCLES + extra
    return total


def evolution_cycles(result):
    """Busiest lane plus four cycles per iteration, without bank conflicts."""
    work = [0] * LANES
    for number in range(len(result.cells)):
        work[number % LANES] += max(1, len(used_neighbors(result.cells, number)))
    return result.iterations * (max(work) + ITERATION_OVERHEAD)


def first_window(name):
    path = Path(CASES_DIR) / f"{name}.cells.hex"
    if not path.is_file():
        raise CaseError(f"case file {path} is missing")
    beats = [((value >> 97) & 1, (value >> 96) & 1, value & ((1 << 96) - 1))
             for value in read_hex(path)]
    windows = split_windows(beats)
    if not windows:
        raise CaseError(f"{path} holds no window")
    return windows[0]


def walk_time_case():
    print("Case 2: extraction time with lockstep walks")
    print(f"  each step {READ_CYCLES} cycles plus one for every further walk on one lane SRAM")
    print(f"  budget {BUDGET_EXTRACTION} cycles, bound {BOUND_EXTRACTION} cycles")
    print("  window                 walks  cells   G=1   G=2   G=4   G=8  evolution  latency (G=4)")
    for label, name in (("reference (workload)", "workload"), ("track", "track"), ("ordered", "ordered")):
        result = process_window(first_window(name), DEFAULT_WEIGHTS)
        if not result.walks:
            raise CaseError(f"the {name} window gives no walks")
        estimates = [lockstep_cycles(result.walks, result.counts, size) for size in (1, 2, 4, 8)]
        cells = sum(len(walk.own_cells) for walk in result.walks)
        evolution = evolution_cycles(result)
        latency = evolution + estimates[2] + OUTPUT_CYCLES
        print(f"  {label:21s}  {len(result.walks):5d}  {cells:5d}  "
              + "  ".join(f"{value:4d}" for value in estimates)
              + f"  {evolution:9d}  {latency:13d}")
    print(f"  latency adds {OUTPUT_CYCLES} cycles of sorter drain and output to evolution and "
          f"extraction, against the limit of {LATENCY_LIMIT}")
    return False


def main():
    status = 0
    for case in (fork_case, shared_trunk_reads, walk_time_case):
        try:
            if case():
                status = max(status, 1)
        except Exception:
            print(f"ERROR: {case.__name__} could not be computed")
            traceback.print_exc()
            status = 2
        print()
    print({0: "no finding holds", 1: "FINDING HOLDS", 2: "ERROR"}[status])
    return status


if __name__ == "__main__":
    sys.exit(main())
