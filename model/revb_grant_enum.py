#!/usr/bin/env python3
# ==========================================================================
# revb_grant_enum.py: exhaustive check of the revision B bank grant
# ==========================================================================

import argparse
import itertools
import sys
import time
from collections import deque


# --------------------------------------------------------------------------
# Grant rules
# --------------------------------------------------------------------------

def grant_revision_a(requesters, streaks):
    return min(requesters) if requesters else None


def grant_revision_b(requesters, streaks):
    qualified = [lane for lane in requesters if streaks[lane] >= 2]
    if qualified:
        return min(qualified)
    return min(requesters) if requesters else None


RULES = {"A": grant_revision_a, "B": grant_revision_b}


# --------------------------------------------------------------------------
# One bank, every request pattern over a fixed number of cycles
# --------------------------------------------------------------------------

class Tally:
    def __init__(self, lanes):
        self.patterns = 0
        self.longest_run = [0] * lanes
        self.presentations = [0] * lanes
        self.conflicts = 0
        self.qualified_sets = set()
        self.idle_grants = 0
        self.worst_trace = [None] * lanes


def enumerate_one_bank(lanes, cycles, rule, withdraw):
    """Walk every pattern of new requests; a losing lane repeats its
    request unless withdraw is set, when it may also drop it."""
    tally = Tally(lanes)
    grant = RULES[rule]

    def step(cycle, pending, streaks, runs, shown, conflicts, trace):
        if cycle == cycles:
            tally.patterns += 1
            tally.conflicts = max(tally.conflicts, conflicts)
            return

        choices = []
        for lane in range(lanes):
            if pending[lane] and not withdraw:
                choices.append((True,))
            else:
                choices.append((False, True))

        for requests in itertools.product(*choices):
            requesters = [lane for lane in range(lanes) if requests[lane]]
            qualified = frozenset(
                lane for lane in range(lanes) if streaks[lane] >= 2)
            if len(qualified) > 1:
                tally.qualified_sets.add(qualified)
            winner = grant(requesters, streaks)
            if winner is not None and not requests[winner]:
                tally.idle_grants += 1

            new_pending = []
            new_streaks = []
            new_runs = []
            new_shown = []
            lost = 0
            for lane in range(lanes):
                if not requests[lane]:
                    new_pending.append(False)
                    new_streaks.append(0)
                    new_runs.append(0)
                    new_shown.append(0)
                    continue
                presented = (shown[lane] if pending[lane] else 0) + 1
                if presented > tally.presentations[lane]:
                    tally.presentations[lane] = presented
                if winner == lane:
                    new_pending.append(False)
                    new_streaks.append(0)
                    new_runs.append(0)
                    new_shown.append(0)
                    continue
                lost += 1
                new_pending.append(True)
                new_streaks.append(streaks[lane] + 1)
                new_runs.append(runs[lane] + 1)
                new_shown.append(presented)
                if runs[lane] + 1 > tally.longest_run[lane]:
                    tally.longest_run[lane] = runs[lane] + 1
                    tally.worst_trace[lane] = trace + ((requests, winner),)

            step(cycle + 1, new_pending, new_streaks, new_runs, new_shown,
                 conflicts + lost, trace + ((requests, winner),))

    zero = [0] * lanes
    step(0, [False] * lanes, zero, zero, zero, 0, ())
    return tally


# --------------------------------------------------------------------------
# Reachable states, any number of cycles and banks
# --------------------------------------------------------------------------

def reachable_waits(lanes, banks, rule, cap):
    """Breadth-first search over arbiter states.  A lane state is its
    pending bank (or None) and the losses of that request, capped."""
    grant = RULES[rule]
    start = tuple((None, 0) for _ in range(lanes))
    seen = {start: None}
    queue = deque([start])
    longest = [0] * lanes
    longest_state = [None] * lanes
    qualified_pairs = set()

    while queue:
        state = queue.popleft()
        options = []
        for bank, losses in state:
            if bank is not None:
                options.append((bank,))
            else:
                options.append((None,) + tuple(range(banks)))

        for choice in itertools.product(*options):
            winners = {}
            for bank in set(b for b in choice if b is not None):
                requesters = [l for l in range(lanes) if choice[l] == bank]
                streaks = [state[l][1] if choice[l] == bank else 0
                           for l in range(lanes)]
                qualified = frozenset(
                    l for l in range(lanes) if streaks[l] >= 2)
                if len(qualified) > 1:
                    qualified_pairs.add(qualified)
                winners[bank] = grant(requesters, streaks)

            successor = []
            for lane in range(lanes):
                bank = choice[lane]
                if bank is None or winners[bank] == lane:
                    successor.append((None, 0))
                    continue
                losses = min(state[lane][1] + 1, cap)
                successor.append((bank, losses))
            successor = tuple(successor)
            if successor not in seen:
                seen[successor] = (state, choice, winners)
                queue.append(successor)
            for lane in range(lanes):
                if successor[lane][1] > longest[lane]:
                    longest[lane] = successor[lane][1]
                    longest_state[lane] = successor

    traces = []
    for lane in range(lanes):
        trace = []
        state = longest_state[lane]
        while state is not None and seen[state] is not None:
            previous, choice, winners = seen[state]
            trace.append((choice, winners))
            state = previous
        traces.append(trace[::-1])
    return longest, qualified_pairs, len(seen), traces


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def show_trace(trace):
    lines = []
    for cycle, (requests, winner) in enumerate(trace):
        asking = "".join("R" if r else "." for r in requests)
        lines.append("    cycle %d  requests %s  grant %s"
                     % (cycle, asking, "-" if winner is None else winner))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=8)
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--cap", type=int, default=12)
    parser.add_argument("--checked", choices=("A", "B"), default="B")
    args = parser.parse_args()

    failures = 0
    bound = {0: 2, 1: 2, 2: 3}

    # exhaustive patterns at one bank
    for rule, withdraw in (("A", False), ("B", False), ("B", True)):
        began = time.time()
        tally = enumerate_one_bank(args.lanes, args.cycles, rule, withdraw)
        label = "revision %s%s" % (rule, ", withdrawal allowed" if withdraw
                                   else "")
        print("%s: %d patterns of %d cycles in %.1f s"
              % (label, tally.patterns, args.cycles, time.time() - began))
        for lane in range(args.lanes):
            print("  lane %d  longest losing run %d  most presentations %d"
                  % (lane, tally.longest_run[lane],
                     tally.presentations[lane]))
        sets = sorted(sorted(s) for s in tally.qualified_sets)
        print("  lanes qualified together: %s" % (sets or "never"))
        print("  grants to a lane without a request: %d" % tally.idle_grants)
        print("  most CONFLICTS in one pattern: %d" % tally.conflicts)

        if rule == args.checked and not withdraw and args.lanes == 3:
            for lane in range(3):
                if tally.longest_run[lane] > bound[lane]:
                    failures += 1
                    print("  FAIL lane %d exceeds %d" % (lane, bound[lane]))
                if tally.presentations[lane] > 4:
                    failures += 1
                    print("  FAIL lane %d presented more than 4 times"
                          % lane)
            if [0, 1] in sets or [0, 1, 2] in sets:
                failures += 1
                print("  FAIL lanes 0 and 1 qualified together")

        if rule == args.checked and tally.idle_grants:
            failures += 1
            print("  FAIL grant to a lane without a request")
        print("  longest run of lane %d:" % (args.lanes - 1))
        print(show_trace(tally.worst_trace[args.lanes - 1]))
        print()

    # reachable states, unbounded length
    for lanes, banks in ((3, 1), (3, 3), (4, 1), (5, 1), (6, 1)):
        for rule in ("A", "B"):
            longest, pairs, states, traces = reachable_waits(
                lanes, banks, rule, args.cap)
            shown = ["%d%s" % (w, "+" if w >= args.cap else "")
                     for w in longest]
            print("reachable, %d lanes, %d banks, revision %s: %d states, "
                  "longest losing run per lane %s, qualified together %s"
                  % (lanes, banks, rule, states, " ".join(shown),
                     sorted(sorted(p) for p in pairs) or "never"))
            if rule == args.checked and lanes == 3:
                for lane in range(3):
                    if longest[lane] > bound[lane]:
                        failures += 1
                        print("  FAIL lane %d exceeds %d"
                              % (lane, bound[lane]))
            if rule == "B" and lanes == 4 and banks == 1:
                print("  first path to the longest run of lane 3:")
                for cycle, (choice, winners) in enumerate(traces[3]):
                    asking = "".join("." if b is None else "R"
                                     for b in choice)
                    print("    cycle %2d  requests %s  grant %s"
                          % (cycle, asking, winners.get(0, "-")))

    print()
    print("FAILURES %d" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
