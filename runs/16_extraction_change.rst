.. ==========================================================================
.. 16_extraction_change.rst: extraction change through global route
.. ==========================================================================

=========================================================
Run 16: extraction change, bench figures and global route
=========================================================

The RTL was changed after the freeze for review cases S1 and S5. Every
chain is now extracted and ranked (specification, section 4.3): a walk that
reaches a cell of an earlier walk takes the part below it from the
claimer's record, through a link word and two bank flags that the claimer
writes as it leaves each cell. The change was reviewed before any RTL
(design review, section 5) and is in commits ``97ce3ea`` (function) and
``c55e7ab`` (timing at placement). This run measures it on the RTL and
takes it through placement, the clock tree and global route in the frozen
outline, with the frozen macro places and pins, scan, clock gates, OCV and
uncertainty. Detailed routing and sign-off were not run.

Bench figures
=============

Each window form of the specification's section 5 plays twice back to back
in a limited run of the design bench, with ``cand_ready`` high. The
extraction cycles come from a copy of the RTL with a counter printed at the
end of each extraction, built beside the bench; the other figures are the
bench's own lines at ``c55e7ab``.

.. table:: Windows on the RTL, against the reviewed estimates

   =================================  ========  ==========  =======  ===============  ======
   Window                             Estimate  Extraction  Spacing  First candidate  Run
   =================================  ========  ==========  =======  ===============  ======
   Reference                          306       303         3,593    3,609            workload
   Ordered (S2)                       288       322         3,360    3,374            ordered
   Shared trunk (R1)                  432       298-306     --       3,793            trunk
   16 chains, 14 tops of one cell     543       434-437     3,937    3,953            ring
   16 chains, 7 tops of two cells     576       527-569     4,069    4,085            ring
   12 chains, 10 tops of two cells    540       485-494     3,985    4,010            ring
   12 cascades of 6 joins             505       458-460     3,960    3,976            joins
   8 chains, 15 tops of one cell      599       506-509     4,009    4,025            joins
   =================================  ========  ==========  =======  ===============  ======

.. code-block:: text

   RING window 1 first candidate 4085, spacing from window 0 3937
   RING window 2 first candidate 4001, spacing from window 1 4069
   FIGURE window_cycles 4069
   FIGURE first_candidate_cycles 4085

The first RTL missed the ring run by 36 cycles (4,132). Three changes were
measured on it in turn:

1. Walkers retire one per cycle, without the register stage that copied the
   head walker's fields: 4,113. A register stage before the merge instead,
   with a claimer's record read only after its write, gave 4,086.
2. Link writes take the lane SRAM port before join reads and go oldest
   walker first: 4,039. The trace showed the head claimer blocked for 106
   cycles of one window while younger walkers' reads held the port.
3. Twenty walkers: 3,994, but 96,386 logic cells, over the size check's bar
   of 96,000. Twelve and fourteen walkers give 4,126 and 4,103.

The timing changes of ``c55e7ab`` (link and flag writes chosen a cycle
ahead into registers) moved the ring run to 4,069 and 4,085, the largest
figures of the design bench.

Cells and area
==============

The flow's synthesis counts 88,274 logic cells flat (60,786 before, run 11)
and 15,403 flops (12,204). The table gives the count by unit with the flow's
script and every unit kept; units that the change left alone are within a
few cells of run 11.

.. table:: Logic cells by unit, flow script, units kept

   ===============  ==========  ===========
   Unit             Run 11      Run 16
   ===============  ==========  ===========
   u_extractor      20,080      44,612
   u_core           21,792      24,561
   u_sorter         12,070      12,049
   g_lane (all)     6,329       6,853
   u_cleaner        2,371       2,159
   other            4,281       4,345
   total            66,923      94,579
   ===============  ==========  ===========

The extractor doubled: sixteen walkers in place of eight, and for each the
join data, the pending writes and the selects that put any lane's read data
on any walker. The counter core gained the flag write port of the banks.
At the floorplan the cells fill 56.2% of the frozen core against 45.9% at
the freeze; ``make check-floorplan`` reports the utilization as open, listed
in ``signoff/pending`` as ``floorplan_utilization``.

Placement and global route
==========================

The first placement kept the density target of 0.60, just above the new
fill, so the placer spread the cells evenly. Its wire length doubled against
run 12 and its setup fell to -3.76 ns on cell stream paths that the change
never touched, and global route did not converge. With a target of 0.72 the
tightly connected units gather (``flow/config.mk``).

.. table:: Placement trials, slow corner, flow SDC

   ================  =======  ==========  ===============  ==============  =============  ==================
   Trial             Density  HPWL (m)    Placed WNS (ns)  After tree      GRT overflow   Netlist
   ================  =======  ==========  ===============  ==============  =============  ==================
   Run 12 (frozen)   0.60     4.35        --               --              0              60,774 cells
   s1                0.60     8.47        -3.757           -1.84           not converged  94,441 cells
   s2                0.72     7.66        -0.613           -0.29           6 (Metal5)     94,441 cells
   s3 (c55e7ab)      0.72     6.48        -1.880           -0.41           0              88,274 cells
   ================  =======  ==========  ===============  ==============  =============  ==================

Trials s1 and s2 used an earlier netlist with a one-hot select of the head
walker, which the final RTL replaced by a select on the head pointer to save
about 6,000 cells. Trial s3 is the RTL of ``c55e7ab``: global route ends
with no overflow (Metal2 57% and Metal3 68% used, 10.87 m of wire).

.. code-block:: text

   Metal2          309691        176645           57.04%             0 /  0 /  0
   Metal3          543018        368365           67.84%             0 /  0 /  0
   Total          2536493       1158259           45.66%             0 /  0 /  0

After the clock tree the worst setup slack at the slow corner is -0.41 ns
(TNS -31.7 ns), against the aim of -0.36 ns. The flow's setup repair after
global route, on global route's parasitics, ended at -0.488 ns (TNS -29.9 ns)
after sizing 770 cells and adding 297 buffers. Its hold repair, which
followed with 2,261 endpoints under the flow's 0.1 ns margin, was stopped
to free the machine, so the global route database was not written. The worst paths all lie in the extractor:

.. table:: Worst setup paths after the clock tree, trial s3

   ===================================  ====================  ========  ==============================================
   Endpoint                             Start                 Slack     Path
   ===================================  ====================  ========  ==============================================
   u_extractor.rec_data[63]             u_extractor.head[0]   -0.41     head select of a walker's hits, their record
                                                                        order and the merge into the record register
   u_extractor.read_expect[8]           score_left[0]         -0.39     chi-square issue gating a step request, bank
                                                                        arbitration and the grant select
   u_extractor.visited[115]             u_extractor.visited   -0.36     lowest pending top over 128 slots
   u_extractor.g_lane[0].write_slot[0]  wb state              -0.32     rotating choice of the next link write
   ===================================  ====================  ========  ==============================================

Cycle A keeps 0.722 ns of slack against the flow's budget of the period
less 0.8 ns after the clock tree (``scripts/cycle_a_slack.tcl`` on the tree
database, placement parasitics, ideal clock), so the 0.8 ns reserve for
ECO 1 holds.

Floorplan
=========

The new walker logic sits in the middle band between the lane SRAMs that it
reads (north and south rows) and the candidate SRAMs that it writes (east
end), where the extractor sat before. The picture is drawn from trial s3's
placed database by ``scripts/floorplan_png.py``.

.. image:: 16_placed.png

Mutants
=======

``signoff run --only lock,design,bench,coverage,mutants`` at ``c55e7ab``
passes its bars over both benches (26 of 30, 18 of 20), but the design's own
bench alone, which binds at a release, catches 24 of 30 and 18 of 20.
Coverage is 99.6% of lines and 99.4% of branches. A new check in the trunk
run (two marker beats within one status handshake) catches the lost
snapshot of survivor 93 of an earlier draw. The survivors that remain change
only the order or timing of link writes and rereads (20, 25, 28), act on a
case that evolution never builds (32, and 90 in control, see the design
review, section 5), or are caught by the probe bench alone.

.. code-block:: text

   note: all: 80.0% by the design's own bench alone, which is what binds at a release
   note: control: 90.0% by the design's own bench alone, which is what binds at a release

Not done
========

- The setup aim of -0.36 ns after the tree is missed by 0.05 ns on the
  extractor paths above. The fix in the RTL (a register stage in the
  retirement path that does not slow the ring windows, and a shorter
  request path) was not made in this run.
- Detailed routing, sign-off, both ECOs and the release of revision A and
  revision B on this RTL were not run.
- The review's window of 64 claimer and joiner pairs on one lane (finding
  M1) was not built as a bench case.
- The mutant bar of the design bench alone (26 of 30) is not met.
