# ==========================================================================
# test_model.py: unit tests of the tcc model on small windows
# ==========================================================================

import random

from pathlib import Path

from gen_cases import (TRACKS, Window, fork_cells, lockstep_clash, random_window, reference_window,
                       spread_parents, spread_window, track_order_cells)
from tcc_model import (CAPACITY, CHI2_MAX, LANES, MAX_RECORDS, SUM_BITS, Cell, Chain, Status,
                       candidate_from_stored, chi_square, clean, evolve, extract, kink_terms,
                       neighbor, process_window, rank, split_windows, used_neighbors)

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

def test_later_walk_goes_on_through_a_used_cell():
    cells = [cell(), cell(0), cell(1), cell(1)]
    result = run(cells)
    assert [chain.cells for chain in result.chains] == [[2, 1, 0], [3, 1, 0]]
    assert [(walk.top, walk.cells, walk.junction, walk.claimer) for walk in result.walks] == [
        (2, [2, 1, 0], None, None), (3, [3, 1, 0], 1, 0)]
    assert result.joined == 1
    assert result.counters()["CHAINS_JOINED"] == 1


def test_tops_by_value_then_cell_number():
    # The count-4 top (cell 7) walks before the count-2 top (cell 2).
    cells = line(3) + [cell(), cell(3), cell(4), cell(5), cell(6)]
    result = run(cells)
    assert [walk.top for walk in result.walks] == [7, 2]
    assert [chain.cells for chain in result.chains] == [[7, 6, 5, 4, 3], [2, 1, 0]]
    assert [chain.record for chain in result.chains] == [0, 1]


def test_walk_ends_at_count_gap_without_joining():
    # Cells 8 and 9 reach the cap with a predecessor of equal count.
    result = run(line(10))
    assert [(walk.top, walk.cells, walk.joined) for walk in result.walks] == [
        (7, [7, 6, 5, 4, 3, 2, 1, 0], False), (8, [8], False), (9, [9], False)]
    assert len(result.chains) == 1
    assert result.joined == 0


def test_used_cell_is_never_a_top_again():
    # Top 6 passes cells 5 and 4, then joins the first chain at cell 0.
    # Cell 5 is then used, so it is not walked again as a top of count 2.
    cells = line(4) + [cell(0), cell(4), cell(5)]
    result = run(cells)
    assert result.counts == [0, 1, 2, 3, 1, 2, 3]
    assert [(walk.top, walk.cells, walk.junction) for walk in result.walks] == [
        (3, [3, 2, 1, 0], None), (6, [6, 5, 4, 0], 0)]
    assert [chain.record for chain in result.chains] == [0, 1]


def test_short_walk_is_dropped_and_keeps_its_cells_used():
    # Counts and predecessors as evolution can leave them at the iteration cap.
    cells = [cell(), cell(0), cell(1)]
    records, walks, overflow = extract(cells, [0, 6, 7], [None, 0, 0])
    assert records == []
    assert [(walk.top, walk.cells, walk.joined) for walk in walks] == [(2, [2, 1], False)]
    assert not overflow


def test_dropped_join_counts_as_joined():
    # Cell 2 ends at cell 1 (count 6 over a count-0 cell) with two cells and
    # is dropped; cell 3 joins it at cell 1 and is dropped as well.
    cells = [cell(), cell(0), cell(1), cell(1)]
    records, walks, _ = extract(cells, [0, 6, 7, 7], [None, 0, 0, 0])
    assert records == []
    assert [(walk.cells, walk.junction) for walk in walks] == [([2, 1], None), ([3, 1], 1)]
    assert sum(walk.joined for walk in walks) == 1


def test_join_at_every_depth_takes_the_claimer_cells_below():
    # Claimer 7..0 and one top of count 7 for each junction depth 1 to 6.
    cells = line(8)
    for depth in range(1, 7):
        below = 7 - depth
        for _ in range(depth - 1):
            cells.append(cell(below))
            below = len(cells) - 1
        cells.append(cell(below))
    result = run(cells)
    claimer = list(range(7, -1, -1))
    assert result.chains[0].cells == claimer
    assert len(result.chains) == 7 and result.joined == 6
    for depth, chain in enumerate(result.chains[1:], start=1):
        walk = result.walks[chain.record]
        assert len(walk.own_cells) == depth
        assert walk.junction == 7 - depth and walk.claimer == 0
        assert chain.cells[depth:] == claimer[depth:]


def test_joined_chi_square_from_the_claimer_sums():
    # The claimer's upper kinks saturate every term, and its sum passes 2^17.
    slopes = [0, 20, 40, -500, 500, -500, 500, -500]
    cells = [cell(n - 1, slope_a=slope) if n else cell(slope_a=slope)
             for n, slope in enumerate(slopes)]
    for below, slope in ((2, 45), (8, 50), (9, 55), (10, 60), (11, 65)):
        cells.append(cell(below, slope_a=slope))
    result = run(cells)
    claimer, joined = result.chains
    weights = (0x10101010,) * 4
    assert claimer.total > 1 << 17 and claimer.chi2 == 32767
    assert joined.cells == [12, 11, 10, 9, 8, 2, 1, 0]
    top_part = kink_terms(result.cells, claimer.cells[:claimer.cells.index(2) + 1], weights)
    own_part = kink_terms(result.cells, joined.cells[:joined.cells.index(2) + 1], weights)
    assert joined.total == sum(own_part) + claimer.total - sum(top_part)
    assert joined.total < 32767 and joined.chi2 == joined.total
    assert joined.total.bit_length() <= SUM_BITS and claimer.total.bit_length() <= SUM_BITS


def test_joined_walks_rank_and_the_cleaner_settles_reuse():
    # The later walk has the smaller chi-square, ranks first and leaves.
    result = run(fork_cells())
    by_top = {chain.cells[0]: chain for chain in result.chains}
    assert (by_top[5].chi2, by_top[6].chi2) == (898, 20)
    assert 6 in [chain.cells[0] for chain in result.survivors]
    assert 5 in [chain.cells[0] for chain in result.rejected]
    assert result.joined == 1


def shared_cell_windows():
    windows = [random_window(random.Random(seed), size).result
               for seed, size in enumerate((40, 120, 250, CAPACITY, CAPACITY, 300, 200, 90))]
    windows.append(run(fork_cells()))
    return windows


def test_claimer_is_an_earlier_walk_through_the_junction():
    for result in shared_cell_windows():
        for index, walk in enumerate(result.walks):
            if not walk.joined:
                continue
            claimer = result.walks[walk.claimer]
            assert walk.claimer < index
            assert walk.junction in claimer.cells
            assert not any(walk.junction in earlier.cells for earlier in result.walks[:walk.claimer])


def test_junction_is_never_a_top():
    for result in shared_cell_windows():
        tops = {walk.top for walk in result.walks}
        assert all(walk.junction not in tops for walk in result.walks if walk.joined)


def test_joined_chain_shares_the_claimer_cells_below_and_is_never_longer():
    joined = 0
    for result in shared_cell_windows():
        for walk in result.walks:
            if not walk.joined:
                continue
            joined += 1
            claimer = result.walks[walk.claimer]
            depth = walk.cells.index(walk.junction)
            claimer_depth = claimer.cells.index(walk.junction)
            assert depth >= 1 and claimer_depth >= depth
            assert walk.cells[depth:] == claimer.cells[claimer_depth:]
            assert len(walk.cells) <= len(claimer.cells)
    assert joined > 50


def test_join_on_a_dropped_claimer_is_dropped():
    for result in shared_cell_windows():
        for walk in result.walks:
            claimer = result.walks[walk.claimer] if walk.joined else None
            if claimer is not None and len(claimer.cells) == 2 and claimer.cells[-1] == walk.junction:
                assert walk.cells == [walk.top, walk.junction]
                assert walk.record is None
    _, walks, _ = extract([cell(), cell(0), cell(1), cell(1)], [0, 6, 7, 7], [None, 0, 0, 0])
    assert walks[1].cells == [3, 1] and walks[1].record is None


def test_joined_sum_is_own_terms_plus_claimer_remainder():
    weights = (0x10101010,) * 4
    for result in shared_cell_windows():
        chains = {chain.record: chain for chain in result.chains}
        for walk in result.walks:
            if not walk.joined or walk.record is None:
                continue
            claimer = result.walks[walk.claimer]
            cells = result.cells
            above = claimer.cells[:claimer.cells.index(walk.junction) + 1]
            own = walk.cells[:walk.cells.index(walk.junction) + 1]
            remainder = sum(kink_terms(cells, claimer.cells, weights)) - sum(kink_terms(cells, above, weights))
            assert chains[walk.record].total == sum(kink_terms(cells, own, weights)) + remainder


def test_saturating_each_term_first_gives_the_sum_saturated():
    rng = random.Random(7)
    for _ in range(2000):
        length = rng.randint(2, 8)
        cells = [Cell(layer=rng.randrange(16), slope_a=rng.randint(-512, 511),
                      slope_b=rng.randint(-512, 511)) for _ in range(length)]
        weights = tuple(rng.getrandbits(32) for _ in range(4))
        order = list(range(length))
        raw_sum = sum((((weights[cells[c].layer // 4] >> (8 * (cells[c].layer % 4))) & 0xFF)
                       * ((cells[c].slope_a - cells[d].slope_a) ** 2
                          + (cells[c].slope_b - cells[d].slope_b) ** 2)) >> 8
                      for c, d in zip(order, order[1:]))
        terms = kink_terms(cells, order, weights)
        assert all(term <= CHI2_MAX for term in terms)
        assert sum(terms) < 1 << SUM_BITS
        assert chi_square(cells, order, weights) == min(raw_sum, CHI2_MAX)


def test_stored_record_gives_the_candidate_word():
    for result in shared_cell_windows():
        for chain in result.chains:
            assert candidate_from_stored(chain.stored()) == chain.word()
    full = Chain(record=0, cells=list(range(8)), hits=list(range(1, 10)), total=200000)
    assert full.stored() >> 127 == 1 and full.stored() >> 108 & 0x3FFFF == 200000
    assert candidate_from_stored(full.stored()) == full.word()


def blocking_extract(cells, counts, preds):
    """The rule before joins: a walk that reaches a used cell is dropped."""
    used = [False] * len(cells)
    records = []
    for value in range(7, 1, -1):
        for top in range(len(cells)):
            if counts[top] != value or used[top]:
                continue
            walk = [top]
            used[top] = True
            blocked = False
            while counts[walk[-1]] > 0:
                previous = cells[walk[-1]].neighbors[preds[walk[-1]]] & 0x7FF
                if counts[previous] != counts[walk[-1]] - 1:
                    break
                if used[previous]:
                    blocked = True
                    break
                used[previous] = True
                walk.append(previous)
            if not blocked and len(walk) >= 3:
                records.append(walk)
                if len(records) == MAX_RECORDS:
                    return records
    return records


def test_windows_without_shared_cells_extract_as_before():
    windows = [reference_window(random.Random(3)), track_order_cells(random.Random(4), 64, 6),
               line(3) + [cell(), cell(3), cell(4), cell(5), cell(6)]]
    for cells in windows:
        result = run(cells)
        assert result.joined == 0
        assert [chain.cells for chain in result.chains] == blocking_extract(
            result.cells, result.counts, result.preds)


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
    return Chain(record=record, cells=list(range(length)), hits=hits, total=chi2)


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
                                 "CHAINS_JOINED": 0, "OVERFLOWS": 0, "CANDIDATES": 1,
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


def test_join_reads_after_the_record_limit_skip_tops_that_end_at_once():
    # Cell 63 takes 17 joins before the 128th record, two from the walks
    # held beside it, and one from a walk that only the tops ending at once
    # put past the fifteenth
    path = Path(__file__).resolve().parent.parent / "tests" / "fixtures" / "overflow_reads_parents.txt"
    result = Window(spread_window(spread_parents(path))).result
    assert result.overflow
    assert sum(walk.junction == 63 for walk in result.walks if walk.joined) == 17
    assert result.joins[63] == 20
