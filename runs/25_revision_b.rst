.. ==========================================================================
.. 25_revision_b.rst: ECO 1 and ECO 2 on run 24's routed database
.. ==========================================================================

=============================================
Run 25: revision B on run 24's database
=============================================

Revision B of the RTL frozen at ``56fa757`` was built from run 24's
routed and signed-off database (``build/r23/final.odb``) with
``make eco1 BUILD=build/r23 ECO_THREADS=6`` at commit ``bc4ba43`` and
``make eco2 BUILD=build/r23`` (below), and ECO 1 was signed off with
``make eco1-signoff`` with ``SIGNOFF_FLAGS=--record``. ECO 2 was not
finished.
The patches in ``eco/`` are those that both revision B benches pass on
(commit ``8bec4b2``).

.. table:: Cells of each change, as the stage counts them

   ==============  ===========  =============  =============  ===========  =================
   Change          Cells added  Cells removed  Cells resized  Cells moved  Added plus moved
   ==============  ===========  =============  =============  ===========  =================
   ECO 1           104          3              38             38           142 (goal 300)
   ECO 2, start 2  216          58             128            128          344, stopped
   ECO 2, start 4  223          58             87             87           310, stopped
   ==============  ===========  =============  =============  ===========  =================

Sign-off's own count of cells added or moved (``eco_cells_added_moved``)
is 125 for ECO 1. The stage counts every cell that it resized as moved,
wherever it stands, and stops over 300.

ECO 1
=====

The three arbiters gained 28 cells each (84 in all) and their 18 flops,
which sit on existing leaves of the free-running ``clk`` tree and joined
scan chains 1 to 3 next to neighbours on those leaves. Three cells without
loads were removed. The stage's estimate-based repair (margins 0.092 ns
setup and 0.049 ns hold, capped at the start's own worst slacks) routed
170 nets again. On its own extraction the changed cone then read -0.011 ns;
one routed sizing round (21 sized, 4 buffered) took it to +0.158 ns. The
stage with its report and GDS stages took 57 minutes at 6 threads,
synthesis of the patched sources included.

Sign-off (``make eco1-signoff BUILD=build/r23 ECO_THREADS=3
SIGNOFF_FLAGS=--record``, 55 minutes beside other runs)::

    SIGNOFF PASS tcc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_window_cycles=3252 bench_first_candidate_cycles=3268 synth_cells=1.9085e+05
    cell_area_um2=2.0452e+06 wire_length_um=8.3953e+06 power_mw=85.169 setup_slack_ns=0.010178
    hold_slack_ns=0.02367 eco_cells_added_moved=125

Setup at the slow corner is +0.0102 ns on revision A's worst path, which
the change does not touch, and hold +0.0237 ns at the fast corner. The
frozen check finds no change of ports, pins, outline or clock tree beyond
its listed exceptions, and equivalence proves 15,646 registers and 165
outputs of the routed netlist against the patched RTL. Mutants: 28 of 30,
control 20 of 20; coverage 99.6% of lines and 99.3% of branches. The
change's own checks (``eco1-scan-sim``, ``eco1-cycle-a``,
``eco1-check-floorplan``, ``eco1-abstract``) pass: chains of 2,168 to
2,181 flops on ``clk`` and 444 on ``pclk`` shift through with every SRAM
inactive, and cycle A keeps 0.163 ns of setup slack (at least 0 after
ECO 1; revision A keeps 0.972 ns, run 24).

ECO 2
=====

ECO 2 starts from ECO 1's database. Its first start (4 threads, commit
``d7ad9fe``) stopped at once: the register
``u_cleaner/g_word[1].u_cand_sram.rdata[62]`` is in revision A's
hierarchical netlist but not on the database, because the floorplan's
``eliminate_dead_logic`` removed it ("Removed 2 unused instances"; the
extractor reads no bit 126 of ``merge_data``). The stage now leaves such a
register out of both netlists when the new netlist does not use it either
(commit ``df26406``).

The second start (6 threads, ``df26406``, with the netlist of the first)
kept 473 registers, removed 1 and added 179 cells to the plan. Its
estimate-based sizing sized 13 new gates to strength 2 and 106 buffers of
strength 1 and 2 on paths through new cells with less than 0.7 ns of
estimated slack, and 483 nets were routed again. On the stage's own
extraction the changed cone read -0.375 ns, from ``u_cleaner/claimed_outer``
(an ``sg13g2_sdfrbpq_1`` driving 77 fF) through an ``sg13g2_inv_2``
driving 248 fF to the status counters' snapshot. One routed round (25
sized, 8 buffered) took the cone to +0.144 ns and the design to 0.00 ns
setup and +0.02 ns hold, but the stage then counted 216 cells added and
128 moved, 344 against the goal of 300, and stopped.

The 106 buffers come from the rule that sizes buffers on near-critical
paths by estimated slack, which ECO 1's cycle A path needed (run 14). A
third start with that rule limited to buffers over 16 fF per unit of
strength (not committed) still sized 93 and was stopped. The fourth (8 threads, commit
``ab2474a``) leaves that sizing off for ECO 2 (``ECO_SIZE_BUFFERS=0``):
360 nets were routed again, the cone read -0.341 ns over 340 driver pins,
and the first routed round found 100 paths under 0.1 ns with 312 drivers
on them and sized 99 and buffered 15. The cone then read +0.213 ns and the
design +0.01 ns setup and +0.02 ns hold on the stage's own extraction, but
the stage counted 223 cells added and 87 moved, 310 against the goal of
300, and stopped. The stage took 74 minutes at 8 threads, partly beside
a CI run.

Read from these rounds at the time: the changed cone takes in every path
through a net that the change routed again, and on this start, whose worst
slack is +0.010 ns, many paths of revision A lie within the 0.1 ns margin.
Run 27 read the start's own extraction and found only 22 endpoints under
0.15 ns in the whole design, so the 114 changes came mostly from the rule
that changes every overloaded driver on every path of the cone at once;
run 27 mends one endpoint at a time and made ECO 2 with 48 such changes.
ECO 2, its sign-off, its own checks, the views of revision B and revision
B's release run were not made in this run.
