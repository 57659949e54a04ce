diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -344,7 +344,8 @@
 
 
 def ghost_case(rng):
-    """The best track and every other track sharing one of its hits."""
+    """The best track and every other track sharing one of its hits, then the
+    cleaning windows."""
     best = 37
     while True:
         cells = reference_window(rng)
@@ -365,9 +366,76 @@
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
+    return [window] + cleaning_windows()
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
 
 
 def short_case(rng):
@@ -665,11 +733,13 @@
 
 
 def print_summary(summary):
-    print("case      windows  cells  candidates  chains  blocked  rejected  overflows  iterations  conflicts")
+    print("case      windows  cells  candidates  shortened  chains  blocked  rejected  overflows  "
+          "iterations  conflicts")
     for name, windows in summary:
         results = [window.result for window in windows]
         print(f"{name:8s}  {len(windows):7d}  {sum(len(window.cells) for window in windows):5d}  "
               f"{sum(len(result.survivors) for result in results):10d}  "
+              f"{sum(result.shortened for result in results):9d}  "
               f"{sum(len(result.chains) for result in results):6d}  "
               f"{sum(result.blocked for result in results):7d}  "
               f"{sum(len(result.rejected) for result in results):8d}  "
diff -ruN a/model/tcc_model.py b/model/tcc_model.py
--- a/model/tcc_model.py
+++ b/model/tcc_model.py
@@ -5,7 +5,7 @@
 
 import argparse
 import sys
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 LANES = 3
 CAPACITY = 128 * LANES
@@ -239,17 +239,24 @@
     cells: list
     hits: list
     chi2: int
+    shortened: bool = False
 
     @property
     def length(self):
         return len(self.cells)
 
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
 
 
@@ -279,14 +286,20 @@
 
 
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
 
@@ -314,6 +327,10 @@
     def blocked(self):
         return sum(1 for walk in self.walks if walk.blocked)
 
+    @property
+    def shortened(self):
+        return sum(1 for chain in self.survivors if chain.shortened)
+
     def beats(self):
         """Candidate beats of the window as (cand_last, cand_data)."""
         return [(0, chain.word()) for chain in self.survivors] + [(1, 0)]
@@ -416,13 +433,14 @@
 
     status = Status()
     lines = []
-    print("window  cells  dropped  iterations  chains  blocked  overflow  candidates  rejected  conflicts")
+    print("window  cells  dropped  iterations  chains  blocked  overflow  candidates  shortened  rejected  conflicts")
     for index, (words, weights) in enumerate(zip(windows, weight_sets)):
         result = process_window(words, weights)
         status.add(result)
         print(f"{index:6d}  {len(words):5d}  {result.cells_dropped:7d}  {result.iterations:10d}  "
               f"{len(result.chains):6d}  {result.blocked:7d}  {int(result.overflow):8d}  "
-              f"{len(result.survivors):10d}  {len(result.rejected):8d}  {result.conflicts:9d}")
+              f"{len(result.survivors):10d}  {result.shortened:9d}  {len(result.rejected):8d}  "
+              f"{result.conflicts:9d}")
         lines += [f"{(last << 128) | data:033x}" for last, data in result.beats()]
 
     for name in COUNTER_NAMES + ("ITERATIONS",):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -301,6 +301,104 @@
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
 def test_window_ranks_then_cleans():
     # Two tracks share hit 0x100; the one with the smaller chi-square is kept.
     cells = [cell(hit_inner=0x100, slope_a=0), cell(0, hit_inner=0x101, slope_a=50),
