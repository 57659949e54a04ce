diff -ruN -x __pycache__ -x '*.pyc' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 23:36:03.049910683 +0000
+++ b/model/gen_cases.py	2026-12-23 23:36:03.053525940 +0000
@@ -352,7 +352,8 @@
 
 
 def ghost_case(rng):
-    """The best track and every other track sharing one of its hits."""
+    """The best track and every other track sharing one of its hits, then the
+    cleaning windows."""
     best = 37
     while True:
         cells = reference_window(rng)
@@ -373,9 +374,118 @@
         if min(chain.chi2 for chain in window.result.chains if chain.record != best) > 0:
             break
     result = window.result
-    assert result.ranked[0].record == best
-    assert len(result.survivors) == 1 and len(result.rejected) == TRACKS - 1
-    return [window]
+    assert result.ranked[0].record == best and result.survivors[0].record == best
+
+    # a ghost that shares only the innermost hit leaves shortened
+    innermost = [track for track in range(TRACKS) if track != best and track % 9 == 8]
+    assert result.shortened == len(innermost) == 5
+    assert len(result.survivors) == 1 + len(innermost)
+    assert len(result.rejected) == TRACKS - 1 - len(innermost)
+    return [window] + cleaning_windows() + [innermost_join_window()]
+
+
+# ==========================================================================
+# Cleaning windows
+# ==========================================================================
+
+def hit_track_cells(tracks):
+    """Tracks of the given hits, outermost first, sent track by track with
+    their own track in nb0. Track i kinks by 4 (i + 1) at every cell, which
+    ranks the tracks of one length in list order."""
+    cells = []
+    for index, hits in enumerate(tracks):
+        length = len(hits) - 1
+        for layer in range(length):
+            number = len(cells)
+            cells.append(Cell(hit_inner=hits[length - layer], hit_outer=hits[length - layer - 1],
+                              layer=layer, slope_a=4 * (index + 1) * layer, slope_b=0,
+                              neighbors=(neighbor(number - 1) if layer else INVALID,
+                                         INVALID, INVALID, INVALID)))
+    return cells
+
+
+# Tracks in rank order with the outcome of each: whole, shortened or
+# rejected. The ghost window before them claims hit 37, and the first and
+# third of them share one claimed-hit SRAM.
+CLEANING_WINDOWS = (
+    (([100, 101, 102, 103, 104, 105, 106, 107, 37], "whole"),
+     ([110, 111, 112, 113, 114, 115, 116, 117, 37], "shortened"),
+     ([120, 121, 122, 123, 124, 125, 126, 127, 4095], "whole"),
+     ([130, 131, 132, 133, 134, 135, 136, 100], "shortened"),
+     ([140, 141, 142, 143, 144, 145, 117], "shortened"),
+     ([220, 221, 222, 223, 224, 225, 4095], "shortened"),
+     ([190, 102, 191, 192, 193, 103], "rejected"),
+     ([150, 151, 152, 153, 154, 37], "shortened"),
+     ([160, 161, 162, 163, 130], "shortened"),
+     ([0, 170, 171, 172, 173], "whole"),
+     ([200, 201, 104, 202, 203], "rejected"),
+     ([180, 181, 182, 101], "rejected"),
+     ([183, 184, 185, 180], "whole")),
+    (([1, 2, 3, 4, 5], "whole"),
+     ([6, 5, 7, 8, 5], "rejected"),
+     ([6, 7, 6, 8, 5], "shortened"),
+     ([9, 10, 11, 12, 9], "whole")),
+    (([40, 41, 42, 43, 44, 37, 37], "whole"),
+     ([46, 47, 48, 49, 37], "shortened"),
+     ([50, 51, 52, 53, 50], "whole")),
+)
+
+
+def cleaning_windows():
+    windows = []
+    for tracks in CLEANING_WINDOWS:
+        window = Window(hit_track_cells([hits for hits, _outcome in tracks]))
+        result = window.result
+        assert [chain.hits for chain in result.ranked] == [hits for hits, _outcome in tracks]
+        expected = [(hits[:-1] if outcome == "shortened" else hits, outcome == "shortened")
+                    for hits, outcome in tracks if outcome != "rejected"]
+        assert [(chain.sent_hits, chain.shortened) for chain in result.survivors] == expected
+        assert [chain.hits for chain in result.rejected] == [
+            hits for hits, outcome in tracks if outcome == "rejected"]
+        windows.append(window)
+    return windows
+
+
+def innermost_join_cells():
+    """Two claimers of eight cells, each joined at its innermost cell by a walk
+    of four own cells. The first pair has consistent hits, so its joiner shares
+    the inner hit of the cell above the junction with its claimer as well. In
+    the second pair that cell carries a hit of its own."""
+    cells = []
+    for pair in range(2):
+        base = 600 + 100 * pair
+        junction = len(cells)
+        cells.append(Cell(hit_inner=base, hit_outer=base + 1, layer=0,
+                          neighbors=(INVALID,) * 4))
+        for count in range(1, 8):
+            cells.append(Cell(hit_inner=base + count, hit_outer=base + count + 1, layer=count,
+                              slope_a=(20 + 4 * pair) * count, slope_b=pair,
+                              neighbors=(neighbor(len(cells) - 1), INVALID, INVALID, INVALID)))
+        below = junction
+        for count in range(1, 5):
+            inner = base + 48 + count
+            if count == 1 and pair == 0:
+                inner = base + 1
+            cells.append(Cell(hit_inner=inner, hit_outer=base + 49 + count, layer=count,
+                              slope_a=-30 * count, slope_b=pair,
+                              neighbors=(neighbor(below), INVALID, INVALID, INVALID)))
+            below = len(cells) - 1
+    return cells
+
+
+def innermost_join_window():
+    window = Window(innermost_join_cells())
+    result = window.result
+    assert [walk.junction for walk in result.walks] == [None, None, 0, 12]
+    claimers = result.chains[:2]
+    consistent, own = result.chains[2:]
+    assert [chain.length for chain in result.chains] == [8, 8, 5, 5]
+    assert sorted(result.survivors[:2], key=lambda chain: chain.record) == claimers
+    assert len(set(consistent.hits) & set(claimers[0].hits)) == 2
+    assert set(own.hits) & set(claimers[1].hits) == {own.hits[-1]}
+    assert result.rejected == [consistent] and result.survivors[2].record == own.record
+    assert result.survivors[2].shortened and result.shortened == 1
+    return window
 
 
 def short_case(rng):
@@ -1140,11 +1250,13 @@
 
 
 def print_summary(summary):
-    print("case      windows  cells  candidates  chains  joined  rejected  overflows  iterations  conflicts")
+    print("case      windows  cells  candidates  shortened  chains  joined  rejected  overflows  "
+          "iterations  conflicts")
     for name, windows in summary:
         results = [window.result for window in windows]
         print(f"{name:8s}  {len(windows):7d}  {sum(len(window.cells) for window in windows):5d}  "
               f"{sum(len(result.survivors) for result in results):10d}  "
+              f"{sum(result.shortened for result in results):9d}  "
               f"{sum(len(result.chains) for result in results):6d}  "
               f"{sum(result.joined for result in results):6d}  "
               f"{sum(len(result.rejected) for result in results):8d}  "
diff -ruN -x __pycache__ -x '*.pyc' a/model/tcc_model.py b/model/tcc_model.py
--- a/model/tcc_model.py	2026-12-23 23:36:03.050095780 +0000
+++ b/model/tcc_model.py	2026-12-23 23:36:03.053619215 +0000
@@ -5,7 +5,7 @@
 
 import argparse
 import sys
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 LANES = 3
 CAPACITY = 128 * LANES
@@ -277,6 +277,7 @@
     cells: list
     hits: list
     total: int
+    shortened: bool = False
 
     @property
     def length(self):
@@ -286,12 +287,18 @@
     def chi2(self):
         return min(self.total, CHI2_MAX)
 
+    @property
+    def sent_hits(self):
+        """A shortened candidate leaves without its innermost hit."""
+        return self.hits[:-1] if self.shortened else self.hits
+
     def word(self):
         data = 0
-        for j, hit in enumerate(self.hits):
+        for j, hit in enumerate(self.sent_hits):
             data |= hit << (12 * j)
-        data |= len(self.hits) << 108
+        data |= len(self.sent_hits) << 108
         data |= self.chi2 << 112
+        data |= int(self.shortened) << 127
         return data
 
     def stored(self):
@@ -352,14 +359,20 @@
 
 
 def clean(ranked):
+    """Flags are read by position before the chain claims anything, so a hit
+    that the chain repeats is claimed at both of its positions or at neither."""
     claimed = set()
     survivors = []
     rejected = []
     for chain in ranked:
-        if any(hit in claimed for hit in chain.hits):
+        outer = any(hit in claimed for hit in chain.hits[:-1])
+        inner = chain.hits[-1] in claimed
+        if outer or (inner and len(chain.hits) < 5):
             rejected.append(chain)
             continue
-        claimed.update(chain.hits)
+        if inner:
+            chain = replace(chain, shortened=True)
+        claimed.update(chain.sent_hits)
         survivors.append(chain)
     return survivors, rejected
 
@@ -389,6 +402,10 @@
     def joined(self):
         return sum(1 for walk in self.walks if walk.joined)
 
+    @property
+    def shortened(self):
+        return sum(1 for chain in self.survivors if chain.shortened)
+
     def beats(self):
         """Candidate beats of the window as (cand_last, cand_data)."""
         return [(0, chain.word()) for chain in self.survivors] + [(1, 0)]
@@ -492,13 +509,15 @@
 
     status = Status()
     lines = []
-    print("window  cells  dropped  iterations  chains  joined  overflow  candidates  rejected  conflicts")
+    print("window  cells  dropped  iterations  chains  joined  overflow  candidates  shortened  rejected  "
+          "conflicts")
     for index, (words, weights) in enumerate(zip(windows, weight_sets)):
         result = process_window(words, weights)
         status.add(result)
         print(f"{index:6d}  {len(words):5d}  {result.cells_dropped:7d}  {result.iterations:10d}  "
               f"{len(result.chains):6d}  {result.joined:6d}  {int(result.overflow):8d}  "
-              f"{len(result.survivors):10d}  {len(result.rejected):8d}  {result.conflicts:9d}")
+              f"{len(result.survivors):10d}  {result.shortened:9d}  {len(result.rejected):8d}  "
+              f"{result.conflicts:9d}")
         lines += [f"{(last << 128) | data:033x}" for last, data in result.beats()]
 
     for name in COUNTER_NAMES + ("ITERATIONS",):
diff -ruN -x __pycache__ -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 23:36:03.050047078 +0000
+++ b/model/test_model.py	2026-12-23 23:36:03.053710406 +0000
@@ -3,6 +3,7 @@
 # ==========================================================================
 
 import random
+from dataclasses import replace
 
 from gen_cases import (TRACKS, fork_cells, lockstep_clash, random_window, reference_window,
                        track_order_cells)
@@ -493,6 +494,137 @@
     assert len(survivors) == 1 and rejected == []
 
 
+def sent(chains):
+    return [(c.record, c.sent_hits, c.shortened) for c in chains]
+
+
+def test_only_innermost_claimed_shortens_the_chain():
+    first = chain(0, 3, 10, hits=[1, 2, 3, 4])
+    for length in range(4, 9):
+        hits = [100 + j for j in range(length)] + [4]
+        later = chain(1, length, 20, hits=hits)
+        survivors, rejected = clean([first, later])
+        assert rejected == []
+        assert sent(survivors) == [(0, [1, 2, 3, 4], False), (1, hits[:-1], True)]
+
+        # slot n-1 zero, count n-1, chi-square of the whole chain, bit 127
+        word = survivors[1].word()
+        assert word >> 127 == 1
+        assert (word >> 112) & 0x7FFF == 20
+        assert (word >> 108) & 0xF == length
+        assert (word >> (12 * length)) & ((1 << (108 - 12 * length)) - 1) == 0
+        assert word & ((1 << (12 * length)) - 1) == sum(hit << (12 * j) for j, hit in enumerate(hits[:-1]))
+
+
+def test_four_hits_with_claimed_innermost_are_rejected():
+    first = chain(0, 3, 10, hits=[1, 2, 3, 4])
+    later = chain(1, 3, 20, hits=[5, 6, 7, 4])
+    survivors, rejected = clean([first, later])
+    assert survivors == [first] and rejected == [later]
+
+
+def test_innermost_and_another_hit_claimed_are_rejected():
+    first = chain(0, 4, 10, hits=[1, 2, 3, 4, 5])
+    later = chain(1, 4, 20, hits=[6, 2, 7, 8, 5])
+    survivors, rejected = clean([first, later])
+    assert survivors == [first] and rejected == [later]
+
+
+def test_innermost_repeating_an_earlier_hit():
+    # Claimed, the earlier position is claimed too. Unclaimed, the chain is whole.
+    first = chain(0, 4, 10, hits=[1, 2, 3, 4, 5])
+    repeat = chain(1, 4, 20, hits=[6, 5, 7, 8, 5])
+    survivors, rejected = clean([first, repeat])
+    assert survivors == [first] and rejected == [repeat]
+
+    survivors, rejected = clean([repeat])
+    assert sent(survivors) == [(1, [6, 5, 7, 8, 5], False)]
+
+
+def test_repeated_hit_kept_twice_in_a_shortened_candidate():
+    first = chain(0, 4, 10, hits=[1, 2, 3, 4, 5])
+    repeat = chain(1, 4, 20, hits=[6, 7, 6, 8, 5])
+    survivors, rejected = clean([first, repeat])
+    assert rejected == []
+    assert sent(survivors) == [(0, [1, 2, 3, 4, 5], False), (1, [6, 7, 6, 8], True)]
+
+
+def test_shortened_chain_claims_all_but_its_innermost():
+    # Hit 8 is claimed by the shortened chain, hit 0 by no one.
+    first = chain(0, 4, 10, hits=[1, 2, 3, 4, 5])
+    shortened = chain(1, 4, 20, hits=[6, 7, 9, 8, 5])
+    reuse = chain(2, 4, 30, hits=[10, 8, 11, 12, 13])
+    zero = chain(3, 3, 40, hits=[0, 14, 15, 16])
+    again = chain(4, 4, 50, hits=[17, 18, 19, 20, 5])
+    survivors, rejected = clean([first, shortened, reuse, zero, again])
+    assert sent(survivors) == [(0, [1, 2, 3, 4, 5], False), (1, [6, 7, 9, 8], True),
+                               (3, [0, 14, 15, 16], False), (4, [17, 18, 19, 20], True)]
+    assert rejected == [reuse]
+
+
+def test_shortened_candidate_can_precede_a_longer_one():
+    first = chain(0, 5, 10, hits=[1, 2, 3, 4, 5, 6])
+    shortened = chain(1, 5, 20, hits=[7, 8, 9, 10, 11, 6])
+    longer = chain(2, 5, 30, hits=[12, 13, 14, 15, 16, 17])
+    survivors, _ = clean(rank([longer, shortened, first]))
+    assert [len(c.sent_hits) for c in survivors] == [6, 5, 6]
+
+
+def test_first_chain_is_never_shortened():
+    survivors, rejected = clean([chain(0, 4, 10, hits=[1, 2, 3, 2, 2])])
+    assert sent(survivors) == [(0, [1, 2, 3, 2, 2], False)] and rejected == []
+
+
+def test_window_counts_a_shortened_candidate_as_a_candidate():
+    # The second track's innermost hit is the first track's innermost.
+    cells = [cell(hit_inner=0x100, hit_outer=0x101)]
+    cells += [cell(n, hit_inner=0x101 + n, hit_outer=0x102 + n) for n in range(3)]
+    cells += [cell(hit_inner=0x100, hit_outer=0x201, slope_a=0)]
+    cells += [cell(4 + n, hit_inner=0x201 + n, hit_outer=0x202 + n, slope_a=40 * (n + 1))
+              for n in range(3)]
+    result = run(cells)
+    assert [(c.record, c.chi2) for c in result.ranked] == [(0, 0), (1, 300)]
+    assert sent(result.survivors) == [(0, [0x104, 0x103, 0x102, 0x101, 0x100], False),
+                                      (1, [0x204, 0x203, 0x202, 0x201], True)]
+    assert result.shortened == 1
+    assert result.counters()["CANDIDATES"] == 2 and result.counters()["REJECTED"] == 0
+    assert result.beats()[1] == (0, 0x204 | 0x203 << 12 | 0x202 << 24 | 0x201 << 36
+                                 | 4 << 108 | 300 << 112 | 1 << 127)
+
+
+def test_shortened_word_from_the_stored_record():
+    # The cleaner shortens the candidate word converted from the stored record
+    for length in range(4, 9):
+        hits = [0x300 + j for j in range(length)] + [0xFFF]
+        full = Chain(record=0, cells=list(range(length)), hits=hits, total=40000 + length)
+        word = candidate_from_stored(full.stored())
+        count = (word >> 108) & 0xF
+        inner = 12 * (count - 1)
+        word &= ~((0xFFF << inner) | (0xF << 108))
+        word |= (count - 1) << 108 | 1 << 127
+        assert word == replace(full, shortened=True).word()
+        assert (word >> 112) & 0x7FFF == CHI2_MAX
+
+
+def test_chain_joined_at_its_innermost_cell():
+    # With consistent hits the joiner also shares the hit above the junction
+    # and is rejected; with a hit of its own there it leaves shortened.
+    for above, outcome in ((0x11, "rejected"), (0x30, "shortened")):
+        cells = [cell(hit_inner=0x10, hit_outer=0x11)]
+        cells += [cell(n, hit_inner=0x11 + n, hit_outer=0x12 + n, slope_a=10 * n) for n in range(5)]
+        cells += [cell(0, hit_inner=above, hit_outer=0x31)]
+        cells += [cell(6 + n, hit_inner=0x31 + n, hit_outer=0x32 + n) for n in range(3)]
+        result = run(cells)
+        assert [walk.junction for walk in result.walks] == [None, 0]
+        claimer, joined = result.chains
+        assert joined.cells == [9, 8, 7, 6, 0] and result.ranked == [claimer, joined]
+        if outcome == "rejected":
+            assert result.rejected == [joined] and result.shortened == 0
+        else:
+            assert sent(result.survivors) == [(0, claimer.hits, False),
+                                              (1, [0x34, 0x33, 0x32, 0x31, 0x30], True)]
+
+
 def test_window_ranks_then_cleans():
     # Two tracks share hit 0x100; the one with the smaller chi-square is kept.
     cells = [cell(hit_inner=0x100, slope_a=0), cell(0, hit_inner=0x101, slope_a=50),
