.. ==========================================================================
.. 27_eco2.rst: ECO 2 on ECO 1's database of run 25
.. ==========================================================================

=============================================
Run 27: ECO 2 on run 24's database
=============================================

ECO 2 was made on ECO 1's database of run 25 (``build/eco1/final.odb``,
itself run 24's database of revision A with ECO 1) with
``make -o eco2-netlist eco2 BUILD=build/r23 ECO_THREADS=8``, on the
netlist of the patched sources that run 25 synthesized from the same
patches, and signed off with ``make eco2-signoff BUILD=build/r23
ECO_THREADS=8 SIGNOFF_FLAGS=--record``. It took three starts.

.. table:: Starts of ECO 2 in run 27

   =====  ==========  ==============================  ===========  ===========  ==========================================
   Start  Commit      Cone after edits, round 1       Cells added  Cells moved  Outcome
   =====  ==========  ==============================  ===========  ===========  ==========================================
   1      ``edd947e`` -0.341 ns, then +0.161 ns       215          33           sign-off FAIL: one undriven input
   2      ``99cbd47`` --                              --           --           crashed in antenna repair
   3      ``0c8dba6`` -0.305 ns, then +0.158 ns      217       34       SIGNOFF PASS, 232 cells
   =====  ==========  ==============================  ===========  ===========  ==========================================

Repair of the changed cone, one endpoint at a time
==================================================

Commit ``edd947e`` changes the stage's repair on routed parasitics
(``flow/eco_close.tcl``, ``flow/routed_fix.tcl``). The stage now extracts
the start before any edit and keeps each endpoint's setup slack: on ECO 1's
database it read the worst at +0.010179 ns (sign-off read +0.010178 ns on
the same database, run 25), with 22 endpoints under 0.15 ns. After the
first route, the cone's paths under the margin are taken one endpoint at a
time, worst first; each endpoint is timed again after the changes made for
those before it, and only if it is still under its goal are the overloaded
drivers on its worst path sized or buffered. The goal is 0.05 ns for ECO 2,
or the endpoint's start slack less 0.01 ns where that is lower, never below
zero. ECO 1 keeps run 25's rule (``ECO_ROUTED_GOAL=0``), so that make
repeats its signed-off database.

In start 1 the cone read -0.341 ns after the first route, as in run 25.
Of its 85 endpoints under 0.05 ns, none was at its goal from the start,
and 80 were mended by the changes made for the five worst: 40 drivers
sized and 8 buffered, against 99 and 15 under run 25's rule, which changed
every overloaded driver on all 100 paths under 0.1 ns at once. The cone
then read +0.161 ns, and the stage counted 215 cells added and 33 moved,
248 against the goal of 300. Run 25's record reads the cause of its 310
cells as paths of revision A within the margin; the start's extraction
shows only 22 endpoints under 0.15 ns in the whole design, so the cause
was the rule that changed every driver on every path at once.

Sign-off of start 1 failed one item of ``structure``: the input
``u_cleaner/_2630_/A`` was undriven. ECO 2 removes the register
``u_cleaner/claimed``; the gate ``_2630_`` on its output made the
cleaner's ``inc_candidates``, whose loads the change moved to a net of
their own. The buffer ``place44703`` after that gate kept one load, an
antenna diode of revision A's antenna repair, so the stage's sweep of
cells that drive nothing kept the buffer and the gate. Every other check
passed, setup +0.0100 ns and hold +0.0244 ns among them. Commit
``99cbd47`` counts no antenna diode as a load in that sweep, removes the
diodes of a net left without a driver, and stops the stage on any input
that its edits or repair leave undriven (``flow/eco_undriven.py``). That
check read one undriven input, ``u_cleaner/_2630_/A``, on start 1's
database and failed; it reads none on revision A's database, and
``make eco-undriven-selftest`` destroys a gate there and finds its load.

Start 2 crashed with signal 11 in ``repair_antennas`` after the first
route, in ``setDiodeLoc``. The router names a new diode ``ANTENNA_`` and
the count of diodes plus one: revision A's diodes are ``ANTENNA_1`` to
``ANTENNA_452``, and with ``ANTENNA_414`` removed the next name was one
already taken. Commit ``0c8dba6`` gives the freed name to the
highest-numbered diode (``ANTENNA_452`` became ``ANTENNA_414``), which
counts as one cell moved.

Start 3
=======

Start 3 (8 threads, ``0c8dba6``, 53 minutes beside a CI run, with its
report and GDS stages) kept 473 registers of the cleaner, removed the
register ``claimed`` and 59 cells that drove nothing, with the diode
``ANTENNA_414``, added 179 cells, and stitched its 13 flops into scan
chain 6. It found no undriven input. Its estimate-based repair (margins
0.092 ns setup and 0.049 ns hold) routed 361 nets again. On its own
extraction the changed cone then read -0.305 ns, from
``u_cand_out.cand_valid`` to the extractor's ``rec_data[72]``. Of the 94
endpoints under 0.05 ns, 89 were mended by the changes made for the five
worst: 40 drivers sized and 8 buffered. After one round the cone read
+0.158 ns and the design +0.01 ns setup and +0.02 ns hold. The stage
counted 217 cells added (179 of the change, 25 buffers of its
estimate-based repair, 8 buffers of the routed round and 5 antenna diodes)
and 34 moved (32 resized, and the names ``ANTENNA_414`` and ``ANTENNA_452``,
whose cells now stand elsewhere), 251 against the goal of 300; 60 cells
were removed.

Sign-off
========

``make eco2-signoff BUILD=build/r23 ECO_THREADS=8 SIGNOFF_FLAGS=--record``
on start 3's database, 31 minutes::

    SIGNOFF PASS tcc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_window_cycles=3252 bench_first_candidate_cycles=3268 synth_cells=1.9107e+05
    cell_area_um2=2.0476e+06 wire_length_um=8.4178e+06 power_mw=85.276 setup_slack_ns=0.010032
    hold_slack_ns=0.024431 eco_cells_added_moved=232

Setup at the slow corner is +0.0100 ns on revision A's worst path, which
the change does not touch (+1.736 ns typical, +2.491 ns fast), and hold
+0.0244 ns at the fast corner. Nothing is over the electrical limits: the
worst SRAM input slew is 0.377 ns (at most 0.595) and the worst SRAM
output load 47.9 fF (at most 64). The frozen check finds no change of
ports, pins, pin order, outline or clock tree beyond its listed
exceptions. Equivalence proves 15,658 registers, 165 outputs and 2,052
macro inputs of the routed netlist against the patched RTL. DRC finds no
marker, LVS passes, IR drop is 0.104% (VSS) and 0.092% (VDD), and power
is 85.28 mW on the workload run. Mutants: 28 of 30 (survivors 30 and 31;
the design's own bench alone 27 of 30), control 20 of 20; coverage 99.6%
of lines and 99.3% of branches. Sign-off counts 232 cells added or moved
(at most 300) and 91,185 cells in its size check.

The change's own checks pass: ``eco2-scan-sim`` shifts 15,654 flops
through the 8 chains (2,168 to 2,182 on ``clk``, 444 on ``pclk``) in 6,594
cycles with all 10 SRAMs inactive, ``eco2-check-floorplan`` finds no
failure, ``eco2-abstract`` compares 336 pins of revision A's and revision
B's abstracts with no difference, and ``eco2-cycle-a`` reads 0.163 ns of
cycle A slack (at least 0 after ECO 1).

Views and pictures
==================

``make handoff-views BUILD=build/eco2 SIGNOFF_OUT=build/signoff/tcc_eco2``
wrote revision B's views, each corner in a session of its own, on sign-off's
parasitics; ``make handoff-check BUILD=build/eco2`` passes. Their worst
slacks are +0.01, +0.61 and +0.79 ns setup at the slow, typical and fast
corners and +0.04 ns hold at the fast corner. The ``cand_valid``
clock-to-output arc is 3.858, 2.457 and 1.682 ns (revision A: 3.970, 2.517
and 1.710), since the routed round buffered the ``cand_valid`` register's
output; the ``cell_valid`` and ``clk`` arcs are revision A's.
``make clock-report`` on this database with sign-off's parasitics gives the
same register latency as run 24 to 1 ps (mean 2.994, 1.910 and 1.309 ns)
and a port register skew of 0.327 ns at the slow corner.

``27_routed.png`` is revision B's routed GDS drawn by ``make routed-png
BUILD=build/eco2``.
