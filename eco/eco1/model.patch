diff -ruN -x __pycache__ -x '*.pyc' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 01:25:00.017624464 +0000
+++ b/model/gen_cases.py	2026-12-25 01:25:00.021499891 +0000
@@ -12,7 +12,8 @@
 from pathlib import Path
 
 from tcc_model import (CAPACITY, COUNTER_NAMES, DEFAULT_WEIGHTS, LANES, MAX_RECORDS, Cell,
-                       Status, chi_square, neighbor, process_window, used_neighbors)
+                       Status, arbitrate, chi_square, lane_requests, neighbor, process_window,
+                       used_neighbors)
 
 CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 INVALID = 0
@@ -160,7 +161,54 @@
     assert sum(len(window.result.rejected) for window in windows) > 0
     assert sum(window.result.joined for window in windows) > 0
     assert any(chain.chi2 == 32767 for window in windows for chain in window.result.chains)
-    return windows
+    return windows + conflict_windows(rng)
+
+
+# ==========================================================================
+# Bank conflict windows
+# ==========================================================================
+
+CONFLICT_SLOTS = 12
+
+# Banks asked by each cell of a lane, lanes 0 to 2
+CONFLICT_PATTERNS = {
+    # lane 0 keeps bank 2 busy, which revision A lets starve lane 2
+    "starve": ((2, 2, 2, 2), (1,), (2, 2, 2, 2)),
+    # lane 0 leaves bank 0 after two wins, so lanes 1 and 2 qualify together
+    "pairs": ((0, 0, 1, 1), (0, 0, 0, 0), (0, 0, 0, 0)),
+    # every lane on bank 1 in every cycle
+    "three": ((1, 1, 1, 1), (1, 1, 1, 1), (1, 1, 1, 1)),
+}
+
+
+def conflict_window(rng, banks):
+    """Neighborless cells in slot 0, then each cell lists cells of the slots
+    below it in the banks of its lane's pattern, nearest slot first."""
+    cells = []
+    for number in range(LANES * CONFLICT_SLOTS):
+        slot, lane = divmod(number, LANES)
+        links = [neighbor(LANES * (slot - 1 - j) + bank)
+                 for j, bank in enumerate(banks[lane]) if slot > j]
+        cells.append(Cell(hit_inner=number, hit_outer=2048 + number, layer=slot % 16,
+                          slope_a=rng.randint(-30, 30), slope_b=rng.randint(-30, 30),
+                          neighbors=tuple(links) + (INVALID,) * (4 - len(links))))
+    return Window(cells)
+
+
+def conflict_windows(rng):
+    windows = {name: conflict_window(rng, banks) for name, banks in CONFLICT_PATTERNS.items()}
+    results = {name: window.result.arbitration for name, window in windows.items()}
+    lowest = {name: arbitrate(lane_requests(window.cells), lowest_only=True)
+              for name, window in windows.items()}
+    for name, result in results.items():
+        assert result.conflicts != lowest[name].conflicts or result.grants != lowest[name].grants
+        assert result.longest_streak[0] <= 2 and result.longest_streak[1] <= 2
+        assert result.longest_streak[2] <= 3
+    assert lowest["starve"].longest_streak[2] > 3 * CONFLICT_SLOTS
+    assert results["starve"].overtaken > 0
+    assert results["pairs"].two_qualified > 0
+    assert results["three"].longest_streak == (2, 2, 3)
+    return list(windows.values())
 
 
 # ==========================================================================
@@ -1185,7 +1233,7 @@
 
 
 def print_summary(summary):
-    print("case      windows  cells  candidates  chains  joined  rejected  overflows  iterations")
+    print("case      windows  cells  candidates  chains  joined  rejected  overflows  iterations  conflicts")
     for name, windows in summary:
         results = [window.result for window in windows]
         print(f"{name:8s}  {len(windows):7d}  {sum(len(window.cells) for window in windows):5d}  "
@@ -1194,7 +1242,8 @@
               f"{sum(result.joined for result in results):6d}  "
               f"{sum(len(result.rejected) for result in results):8d}  "
               f"{sum(result.overflow for result in results):9d}  "
-              f"{results[-1].iterations:10d}")
+              f"{results[-1].iterations:10d}  "
+              f"{sum(result.conflicts for result in results):9d}")
 
 
 def check(folder):
diff -ruN -x __pycache__ -x '*.pyc' a/model/tcc_model.py b/model/tcc_model.py
--- a/model/tcc_model.py	2026-12-25 01:25:00.017901783 +0000
+++ b/model/tcc_model.py	2026-12-25 01:25:00.021643851 +0000
@@ -16,7 +16,7 @@
 SUM_BITS = 18
 WALKERS = 16
 COUNTER_NAMES = ("WINDOWS", "CELLS_DROPPED", "CHAINS", "CHAINS_JOINED",
-                 "OVERFLOWS", "CANDIDATES", "REJECTED")
+                 "OVERFLOWS", "CANDIDATES", "REJECTED", "CONFLICTS")
 NEIGHBOR_VALID = 0x800
 
 
@@ -170,6 +170,75 @@
             yield walk
 
 
+# ==========================================================================
+# Bank arbitration
+# ==========================================================================
+
+@dataclass
+class Arbitration:
+    conflicts: int = 0
+    longest_streak: tuple = (0,) * LANES
+    two_qualified: int = 0
+    overtaken: int = 0
+    grants: list = None
+
+
+def lane_requests(cells, first=False):
+    """Bank of each lane's requests in one iteration, None for an idle cycle.
+    In the first iteration a cell asks for its lowest used neighbor alone."""
+    requests = [[] for _ in range(LANES)]
+    for n in range(len(cells)):
+        banks = [m % LANES for _j, m in used_neighbors(cells, n)]
+        if first:
+            banks = banks[:1]
+        requests[n % LANES] += banks or [None]
+    return requests
+
+
+def arbitrate(requests, lowest_only=False):
+    """One iteration of lane requests, every lane starting in the same cycle.
+    A bank grants its lowest qualified lane, else its lowest requesting lane.
+    With lowest_only it grants the lowest requesting lane, as revision A does."""
+    position = [0] * len(requests)
+    streaks = {}
+    longest = [0] * len(requests)
+    result = Arbitration(grants=[])
+
+    while any(position[lane] < len(requests[lane]) for lane in range(len(requests))):
+        asking = {}
+        for lane in range(len(requests)):
+            if position[lane] == len(requests[lane]):
+                continue
+            bank = requests[lane][position[lane]]
+            if bank is None:
+                position[lane] += 1
+            else:
+                asking.setdefault(bank, []).append(lane)
+
+        # a streak counts the consecutive losses of a lane at one bank
+        following = {}
+        granted = {}
+        for bank, lanes in sorted(asking.items()):
+            qualified = [lane for lane in lanes if streaks.get((bank, lane), 0) >= 2]
+            if len(qualified) > 1:
+                result.two_qualified += 1
+            winner = min(qualified) if qualified and not lowest_only else min(lanes)
+            if winner != min(lanes):
+                result.overtaken += 1
+            granted[bank] = winner
+            position[winner] += 1
+            for lane in lanes:
+                if lane != winner:
+                    result.conflicts += 1
+                    following[(bank, lane)] = streaks.get((bank, lane), 0) + 1
+                    longest[lane] = max(longest[lane], following[(bank, lane)])
+        streaks = following
+        result.grants.append(granted)
+
+    result.longest_streak = tuple(longest)
+    return result
+
+
 def extract(cells, counts, preds):
     walks = []
     records = []
@@ -315,6 +384,8 @@
     ranked: list
     survivors: list
     rejected: list
+    arbitration: Arbitration
+    first_arbitration: Arbitration
 
     joins: dict = None
 
@@ -326,6 +397,11 @@
         """Candidate beats of the window as (cand_last, cand_data)."""
         return [(0, chain.word()) for chain in self.survivors] + [(1, 0)]
 
+    @property
+    def conflicts(self):
+        """Every iteration after the first issues the same requests."""
+        return self.first_arbitration.conflicts + (self.iterations - 1) * self.arbitration.conflicts
+
     def counters(self):
         return {"WINDOWS": 1,
                 "CELLS_DROPPED": self.cells_dropped,
@@ -333,7 +409,8 @@
                 "CHAINS_JOINED": self.joined,
                 "OVERFLOWS": int(self.overflow),
                 "CANDIDATES": len(self.survivors),
-                "REJECTED": len(self.rejected)}
+                "REJECTED": len(self.rejected),
+                "CONFLICTS": self.conflicts}
 
 
 def process_window(words, weights=DEFAULT_WEIGHTS):
@@ -354,7 +431,9 @@
     return WindowResult(cells=cells, cells_dropped=dropped, counts=counts, preds=preds,
                         iterations=iterations, walks=walks, chains=chains,
                         overflow=overflow, ranked=ranked, survivors=survivors,
-                        rejected=rejected, joins=joins)
+                        rejected=rejected, joins=joins,
+                        arbitration=arbitrate(lane_requests(cells)),
+                        first_arbitration=arbitrate(lane_requests(cells, first=True)))
 
 
 class Status:
@@ -418,13 +497,13 @@
 
     status = Status()
     lines = []
-    print("window  cells  dropped  iterations  chains  joined  overflow  candidates  rejected")
+    print("window  cells  dropped  iterations  chains  joined  overflow  candidates  rejected  conflicts")
     for index, (words, weights) in enumerate(zip(windows, weight_sets)):
         result = process_window(words, weights)
         status.add(result)
         print(f"{index:6d}  {len(words):5d}  {result.cells_dropped:7d}  {result.iterations:10d}  "
               f"{len(result.chains):6d}  {result.joined:6d}  {int(result.overflow):8d}  "
-              f"{len(result.survivors):10d}  {len(result.rejected):8d}")
+              f"{len(result.survivors):10d}  {len(result.rejected):8d}  {result.conflicts:9d}")
         lines += [f"{(last << 128) | data:033x}" for last, data in result.beats()]
 
     for name in COUNTER_NAMES + ("ITERATIONS",):
diff -ruN -x __pycache__ -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 01:25:00.017966725 +0000
+++ b/model/test_model.py	2026-12-25 01:25:00.021855617 +0000
@@ -7,8 +7,9 @@
 from gen_cases import (TRACKS, fork_cells, lockstep_clash, random_window, reference_window,
                        track_order_cells)
 from tcc_model import (CAPACITY, CHI2_MAX, LANES, MAX_RECORDS, SUM_BITS, Cell, Chain, Status,
-                       candidate_from_stored, chi_square, clean, evolve, extract, kink_terms,
-                       neighbor, process_window, rank, split_windows, used_neighbors)
+                       arbitrate, candidate_from_stored, chi_square, clean, evolve, extract,
+                       kink_terms, lane_requests, neighbor, process_window, rank, split_windows,
+                       used_neighbors)
 
 NONE = 0
 
@@ -362,6 +363,75 @@
 
 
 # ==========================================================================
+# Bank arbitration
+# ==========================================================================
+
+def test_three_lanes_on_one_bank():
+    # Lane 0 wins twice, lanes 1 and 2 qualify together and lane 1 goes
+    # first, so lane 2 loses three times. Then the lanes take turns.
+    result = arbitrate([[0] * 4, [0] * 4, [0] * 4])
+    assert [grants[0] for grants in result.grants] == [0, 0, 1, 2, 0, 1, 2, 0, 1, 2, 1, 2]
+    assert result.longest_streak == (2, 2, 3)
+    assert result.two_qualified == 1
+    assert result.conflicts == 2 * 8 + 1 * 3
+
+    lowest = arbitrate([[0] * 4, [0] * 4, [0] * 4], lowest_only=True)
+    assert [grants[0] for grants in lowest.grants] == [0] * 4 + [1] * 4 + [2] * 4
+    assert lowest.longest_streak == (0, 4, 8)
+    assert lowest.conflicts == 2 * 4 + 1 * 4
+
+
+def test_qualified_lane_takes_a_request_from_a_lower_lane():
+    # Lane 2 qualifies after two losses and beats lane 0's third request,
+    # which starts lane 0's own streak.
+    result = arbitrate([[1] * 6, [None] * 6, [1] * 2])
+    assert [grants[1] for grants in result.grants[:4]] == [0, 0, 2, 0]
+    assert result.overtaken == 2
+    assert result.longest_streak == (1, 0, 2)
+
+
+def test_each_bank_grants_on_its_own():
+    # Lane 1 qualifies at bank 0 while bank 2 serves lane 2 alone.
+    result = arbitrate([[0, 0, 0, 2], [0, 2], [2, 2, 2]])
+    assert result.grants[:3] == [{0: 0, 2: 2}, {0: 0, 2: 2}, {0: 1, 2: 2}]
+
+
+def test_wait_bound_on_random_requests():
+    # The lowest-lane rule of revision A breaks the bound on the same patterns.
+    rng = random.Random(7)
+    lowest_worst = 0
+    for _ in range(300):
+        requests = [[rng.choice((0, 1, 2, None)) for _ in range(rng.randint(0, 40))]
+                    for _ in range(LANES)]
+        longest = arbitrate(requests).longest_streak
+        assert longest[0] <= 2 and longest[1] <= 2 and longest[2] <= 3
+        lowest_worst = max(lowest_worst, *arbitrate(requests, lowest_only=True).longest_streak)
+    assert lowest_worst > 3
+
+
+def test_window_conflicts_repeat_every_iteration():
+    # Every lane asks bank 0 for each cell above slot 0.
+    cells = [cell() for _ in range(LANES)]
+    cells += [cell(0) for _ in range(2 * LANES)]
+    assert lane_requests(cells) == [[None, 0, 0], [None, 0, 0], [None, 0, 0]]
+    result = run(cells)
+    assert result.arbitration.conflicts == 2 + 2 + 1 + 1 + 1
+    assert result.iterations == 2
+    assert result.conflicts == result.counters()["CONFLICTS"] == 2 * 7
+
+
+def test_first_iteration_asks_the_lowest_neighbor_alone():
+    # Each cell above slot 0 lists all three slot-0 cells, one in each bank.
+    cells = [cell() for _ in range(LANES)]
+    cells += [cell(0, 1, 2) for _ in range(LANES)]
+    assert lane_requests(cells) == [[None, 0, 1, 2], [None, 0, 1, 2], [None, 0, 1, 2]]
+    assert lane_requests(cells, first=True) == [[None, 0], [None, 0], [None, 0]]
+    result = run(cells)
+    assert result.iterations == 2
+    assert result.conflicts == result.first_arbitration.conflicts + result.arbitration.conflicts
+
+
+# ==========================================================================
 # Chain record and chi-square
 # ==========================================================================
 
@@ -445,7 +515,7 @@
     assert [c.record for c in result.survivors] == [1]
     assert result.counters() == {"WINDOWS": 1, "CELLS_DROPPED": 0, "CHAINS": 2,
                                  "CHAINS_JOINED": 0, "OVERFLOWS": 0, "CANDIDATES": 1,
-                                 "REJECTED": 1}
+                                 "REJECTED": 1, "CONFLICTS": 0}
 
 
 # ==========================================================================
