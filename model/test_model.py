# ==========================================================================
# test_model.py: unit tests of the tcc model on small windows
# ==========================================================================

import random

from gen_cases import TRACKS, lockstep_clash, reference_window, track_order_cells
from tcc_model import (CAPACITY, LANES, MAX_RECORDS, Cell, Chain, Status, chi_square,
                       clean, evolve, extract, neighbor, process_window, rank,
                       split_windows, used_neighbors)

NONE = 0


def cell(*links, **fields):
    links = tuple(neighbor(link) if isinstance(link, int) else link[0] for link in links)
    return Cell(neighbors=links + (NONE,) * (4 - len(links)), **fields)


def raw(value):
    """A neighbor field given bit for bit."""
    return (value,)


def line(length):
    """Cell n lists cell n - 1 in nb0."""
    return [cell() if n == 0 else cell(n - 1) for n in range(length)]


def run(cells, weights=(0x10101010,) * 4):
    return process_window([c.encode() for c in cells], weights)


# ==========================================================================
# Cell word
# ==========================================================================

def test_cell_word_fields():
    word = Cell(hit_inner=0xABC, hit_outer=0x123, layer=5, slope_a=-1, slope_b=511,
                neighbors=(0x805, 0x000, 0x7FF, 0xFFF)).encode()
    assert word == (0xABC | 0x123 << 12 | 5 << 24 | 0x3FF << 28 | 0x1FF << 38
                    | 0x805 << 48 | 0x7FF << 72 | 0xFFF << 84)
    back = Cell.decode(word)
    assert (back.slope_a, back.slope_b, back.layer) == (-1, 511, 5)
    assert Cell.decode(0x200 << 28).slope_a == -512


# ==========================================================================
# Neighbors
# ==========================================================================

def test_only_valid_lower_neighbors_are_used():
    cells = [cell() for _ in range(5)]
    cells[4] = cell(raw(0x003), raw(0x804), raw(0x806), raw(0xA02))
    assert used_neighbors(cells, 4) == []
    cells[4] = cell(raw(0x7FF), 1, raw(0x805), 3)
    assert used_neighbors(cells, 4) == [(1, 1), (3, 3)]


def test_unusable_neighbors_never_raise_a_count():
    cells = [cell(), cell(raw(0x001)), cell(raw(0x803)), cell(raw(0x000)),
             cell(raw(0xFFF), raw(0xA00))]
    counts, _, iterations = evolve(cells)
    assert counts == [0, 0, 0, 0, 0]
    assert iterations == 1


# ==========================================================================
# Evolution
# ==========================================================================

def test_update_is_synchronous():
    # An in-place update in cell order would leave cell 2 at 0.
    counts, preds, iterations = evolve(line(3))
    assert counts == [0, 1, 2]
    assert preds == [None, 0, 0]
    assert iterations == 3


def test_evolution_stops_after_seven_iterations():
    counts, _, iterations = evolve(line(10))
    assert counts == [0, 1, 2, 3, 4, 5, 6, 7, 7, 7]
    assert iterations == 7


def test_predecessor_is_lowest_equal_neighbor_at_last_rise():
    # Cell 3 first rises through nb0 (cell 0), then through nb1 (cell 2), not nb2.
    cells = [cell(), cell(0), cell(0), cell(0, 2, 1)]
    counts, preds, iterations = evolve(cells)
    assert counts == [0, 1, 1, 2]
    assert preds == [None, 0, 0, 1]
    assert iterations == 3


def test_unused_neighbor_is_not_a_predecessor():
    cells = [cell(), cell(0), cell(raw(0x001), 1)]
    counts, preds, _ = evolve(cells)
    assert counts == [0, 1, 2]
    assert preds[2] == 1


# ==========================================================================
# Extraction
# ==========================================================================

def test_lower_top_takes_shared_cell_and_other_is_blocked():
    cells = [cell(), cell(0), cell(1), cell(1)]
    result = run(cells)
    assert [chain.cells for chain in result.chains] == [[2, 1, 0]]
    assert [(walk.top, walk.cells, walk.blocked) for walk in result.walks] == [
        (2, [2, 1, 0], False), (3, [3], True)]
    assert result.blocked == 1


def test_tops_by_value_then_cell_number():
    # The count-4 top (cell 7) walks before the count-2 top (cell 2).
    cells = line(3) + [cell(), cell(3), cell(4), cell(5), cell(6)]
    result = run(cells)
    assert [walk.top for walk in result.walks] == [7, 2]
    assert [chain.cells for chain in result.chains] == [[7, 6, 5, 4, 3], [2, 1, 0]]
    assert [chain.record for chain in result.chains] == [0, 1]


def test_walk_ends_at_count_gap_without_blocking():
    # Cells 8 and 9 reach the cap with a predecessor of equal count.
    result = run(line(10))
    assert [(walk.top, walk.cells, walk.blocked) for walk in result.walks] == [
        (7, [7, 6, 5, 4, 3, 2, 1, 0], False), (8, [8], False), (9, [9], False)]
    assert len(result.chains) == 1
    assert result.blocked == 0


def test_blocked_chain_keeps_its_cells_used():
    # Top 6 takes cells 5 and 4, then meets cell 0 of the first chain.
    # Cell 5 stays used, so it is not walked again as a top of count 2.
    cells = line(4) + [cell(0), cell(4), cell(5)]
    result = run(cells)
    assert result.counts == [0, 1, 2, 3, 1, 2, 3]
    assert [(walk.top, walk.cells, walk.blocked) for walk in result.walks] == [
        (3, [3, 2, 1, 0], False), (6, [6, 5, 4], True)]
    assert result.blocked == 1


def test_short_walk_is_dropped_silently_and_keeps_its_cells_used():
    # Counts and predecessors as evolution can leave them at the iteration cap.
    cells = [cell(), cell(0), cell(1)]
    records, walks, overflow = extract(cells, [0, 6, 7], [None, 0, 0])
    assert records == []
    assert [(walk.top, walk.cells, walk.blocked) for walk in walks] == [(2, [2, 1], False)]
    assert not overflow


def test_overflow_after_128th_record():
    cells = []
    for track in range(MAX_RECORDS):
        base = 3 * track
        cells += [cell(hit_inner=track), cell(base, hit_inner=track + 1024),
                  cell(base + 1, hit_inner=track + 2048, hit_outer=track + 3072)]
    assert len(cells) <= CAPACITY
    result = run(cells)
    assert len(result.chains) == 128
    assert result.overflow
    assert result.chains[-1].cells == [3 * 127 + 2, 3 * 127 + 1, 3 * 127]
    assert result.counters()["OVERFLOWS"] == 1

    result = run(cells[:3 * 127])
    assert len(result.chains) == 127 and not result.overflow

    result = run(cells[:3 * 128])
    assert len(result.chains) == 128 and result.overflow


# ==========================================================================
# Chain record and chi-square
# ==========================================================================

def test_record_hits_and_word():
    cells = [cell(hit_inner=0x010, hit_outer=0x011),
             cell(0, hit_inner=0x020, hit_outer=0x021),
             cell(1, hit_inner=0x030, hit_outer=0x031)]
    result = run(cells)
    chain = result.chains[0]
    assert chain.hits == [0x031, 0x030, 0x020, 0x010]
    assert chain.word() == 0x031 | 0x030 << 12 | 0x020 << 24 | 0x010 << 36 | 4 << 108
    assert result.beats() == [(0, chain.word()), (1, 0)]


def test_chi_square_uses_outer_layer_weight():
    weights = (0x04030201, 0x08070605, 0x0C0B0A09, 0x100F0E0D)
    cells = [cell(layer=9, slope_a=0, slope_b=0), cell(layer=5, slope_a=10, slope_b=-3)]
    # Outer cell is 1 (layer 5, weight 6): (6 x 109) >> 8 = 2.
    assert chi_square(cells, [1, 0], weights) == 2
    # Outer cell is 0 (layer 9, weight 10): (10 x 109) >> 8 = 4.
    assert chi_square(cells, [0, 1], weights) == 4


def test_chi_square_truncates_each_term():
    cells = [cell(slope_a=0), cell(slope_a=3, slope_b=2), cell(slope_a=6, slope_b=4)]
    # Each term is (16 x 13) >> 8 = 0, while the sum before shifting would give 1.
    assert chi_square(cells, [2, 1, 0], (0x10101010,) * 4) == 0


def test_chi_square_saturates():
    cells = [cell(slope_a=-512, slope_b=-512), cell(slope_a=511, slope_b=511)]
    assert chi_square(cells, [1, 0], (0xFFFFFFFF,) * 4) == 32767
    cells = [cell(slope_a=0), cell(slope_a=181)]
    assert chi_square(cells, [1, 0], (0xFFFFFFFF,) * 4) == (255 * 181 * 181) >> 8
    cells.append(cell(slope_a=362))
    assert chi_square(cells, [2, 1, 0], (0xFFFFFFFF,) * 4) == 32767


def test_chi_square_of_zero_weight_layer():
    cells = [cell(layer=15, slope_a=100), cell(layer=15, slope_a=-100)]
    assert chi_square(cells, [1, 0], (0x10101010, 0x10101010, 0x10101010, 0x00101010)) == 0


# ==========================================================================
# Ranking and cleaning
# ==========================================================================

def chain(record, length, chi2, hits=None):
    hits = hits if hits is not None else [1000 + 10 * record + j for j in range(length + 1)]
    return Chain(record=record, cells=list(range(length)), hits=hits, chi2=chi2)


def test_rank_by_length_then_chi_square_then_record():
    chains = [chain(0, 3, 5), chain(1, 8, 900), chain(2, 8, 20), chain(3, 5, 0), chain(4, 8, 20)]
    assert [c.record for c in rank(chains)] == [2, 4, 1, 3, 0]


def test_clean_rejects_reused_hit_in_rank_order():
    first = chain(0, 3, 10, hits=[1, 2, 3, 4])
    second = chain(1, 3, 20, hits=[5, 6, 3, 7])
    third = chain(2, 3, 30, hits=[6, 8, 9, 10])
    survivors, rejected = clean([first, second, third])
    # The rejected chain claims nothing, so the third keeps hit 6.
    assert survivors == [first, third]
    assert rejected == [second]


def test_chain_may_repeat_its_own_hit():
    survivors, rejected = clean([chain(0, 3, 10, hits=[1, 2, 2, 4])])
    assert len(survivors) == 1 and rejected == []


def test_window_ranks_then_cleans():
    # Two tracks share hit 0x100; the one with the smaller chi-square is kept.
    cells = [cell(hit_inner=0x100, slope_a=0), cell(0, hit_inner=0x101, slope_a=50),
             cell(1, hit_inner=0x102, hit_outer=0x103, slope_a=100),
             cell(hit_inner=0x100, slope_a=0), cell(3, hit_inner=0x201, slope_a=4),
             cell(4, hit_inner=0x202, hit_outer=0x203, slope_a=8)]
    result = run(cells)
    assert [(c.record, c.chi2) for c in result.ranked] == [(1, 2), (0, 312)]
    assert [c.record for c in result.survivors] == [1]
    assert result.counters() == {"WINDOWS": 1, "CELLS_DROPPED": 0, "CHAINS": 2,
                                 "CHAINS_BLOCKED": 0, "OVERFLOWS": 0, "CANDIDATES": 1,
                                 "REJECTED": 1}


# ==========================================================================
# Capacity, framing and status
# ==========================================================================

def test_capacity_is_128_slots_a_lane():
    assert LANES == 3
    assert CAPACITY == 128 * LANES == 384


def test_cells_past_capacity_are_dropped():
    cells = line(3) + [cell() for _ in range(CAPACITY - 3)] + [cell(2), cell(CAPACITY)]
    result = run(cells)
    assert len(result.cells) == CAPACITY
    assert result.cells_dropped == 2
    assert [c.cells for c in result.chains] == [[2, 1, 0]]


def test_cell_last_closes_window():
    beats = [(1, 0, 10), (0, 1, 11), (1, 1, 12), (1, 0, 13), (1, 1, 14)]
    assert split_windows(beats) == [[10, 11], [12], [13, 14]]


def test_single_cell_window_sends_marker_only():
    result = run([cell(0)])
    assert result.iterations == 1
    assert result.beats() == [(1, 0)]


def test_status_counters_wrap_at_16_bits():
    status = Status()
    result = run(line(3))
    for _ in range(0x10001):
        status.add(result)
    assert status["WINDOWS"] == 1
    assert status["CHAINS"] == 1
    assert status["ITERATIONS"] == 3


# ==========================================================================
# Reference window
# ==========================================================================

def test_reference_window_lanes_never_share_a_bank():
    cells = reference_window(random.Random(1))
    assert len(cells) == CAPACITY == 8 * TRACKS
    assert lockstep_clash(cells) is None


def test_lockstep_clash_is_found():
    # Every lane lists a cell of lane 0 in nb1 at slot 1, cycle 2.
    cells = [cell() for _ in range(LANES)]
    cells += [cell(lane, 0) for lane in range(LANES)]
    assert lockstep_clash(cells) == 2
    cells = [cell() for _ in range(LANES)]
    cells += [cell(lane, (lane + 1) % LANES) for lane in range(LANES)]
    assert lockstep_clash(cells) is None


def test_track_order_with_six_layers_reads_one_bank_a_lane():
    cells = track_order_cells(random.Random(1), 64, 6)
    assert len(cells) == CAPACITY
    banks = [set() for _ in range(LANES)]
    for n in range(len(cells)):
        banks[n % LANES].update(m % LANES for _j, m in used_neighbors(cells, n))
    assert banks == [{2}, {0}, {1}]
    result = process_window([c.encode() for c in cells])
    assert {chain.cells[0] % LANES for chain in result.chains} == {2}
