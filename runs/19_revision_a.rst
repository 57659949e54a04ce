.. ==========================================================================
.. 19_revision_a.rst: revision A on the frozen RTL, to global route
.. ==========================================================================

===========================================================
Runs 19 and 20: revision A in the fixed outline, to routing
===========================================================

Both runs build revision A from synthesis in the outline fixed from run
18's netlist (die 3,197.76 x 1,614.06 um), with the macro layout of the
specification's section 7, scan, clock gates, the SRAM clock branch, 5% OCV
and 0.2 ns setup uncertainty, on eight threads. Timing is at the slow corner
on the flow SDC: placement parasitics up to the tree, global route's after
it.

Run 19: commit 8d5659d, stopped
===============================

``make check-floorplan`` passed every item (45.9% at the floorplan, chains
of 2,165 and 2,166 flops on ``clk`` and 444 on ``pclk``). The placement put
the counter core at x = 575 um, against 584 um in run 18, and the bank read
from the walkers' read registers to the core became the worst path of the
tree stage:

.. code-block:: text

   final | 0 | 1092 | 410 | 0 | 334 | +0.4% | -0.341 | -25.2 | -15.6 | 642 | u_extractor.g_lane\[2\].write_word\[20\]$_DFFE_PN0N_/D
   worst slack max -0.34
   tns max -15.56

Global routing had no overflow (11.05 m of wire, Metal2 50%, Metal3 59%),
and its setup repair stood at -0.845 ns on ``u_extractor.wb_end[11]`` from
``u_extractor.stop``, the record limit flag that fans out to every walker.
Meanwhile the design bench gained the paired window of review case M1, and
on commit ``8d5659d`` its ``joins`` run spaced windows 4,127 cycles apart,
over 4,096. The run was stopped, and the RTL was changed twice (commit
``ba0c98a``): a join whose claimer's record is still in the record register
takes it from there (``joins`` 4,093 cycles), and the discard flags became
registers computed from the next stop and numbered states.

Run 20: commit ba0c98a
======================

Synthesis counts 90,404 logic cells and 15,625 flops, and the floorplan
script derives the same outline from them. The design bench passes all
twelve runs, the probe bench all eight, the summary bench all five, and
the faulty copies of both are rejected. ``make check-floorplan`` passes every
item on the placed database.

.. table:: Run 20 by stage

   ============  ========  ========  =========  ==========  =========  ==================
   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Time (min)  Peak (GB)  Worst endpoint
   ============  ========  ========  =========  ==========  =========  ==================
   Placement     -0.630    -52.1     +0.069     11          1.6        extractor paths
   Clock tree    -0.244    -0.24     +0.100     6           1.7        ``cell_ready``
   Global route  -0.009    -0.0      -0.003     12          3.4        ``cell_ready``
   ============  ========  ========  =========  ==========  =========  ==================

The clock tree's figure is the flow's own report after its repair, and the
global route's the repair's last line on global route's parasitics, which
read 0.6 ns worse than extraction in earlier runs. The only endpoint left
after the tree is the port-to-port path from ``cell_last`` to ``cell_ready``
(the held last beat), whose 2.9 ns budgets at both ports leave 1.34 ns.

.. code-block:: text

   Metal2          398471        190200           47.73%             0 /  0 /  0
   Metal3          699529        395868           56.59%             0 /  0 /  0
   Metal4          986048        185594           18.82%             0 /  0 /  0
   Metal5         1185243        367687           31.02%             0 /  0 /  0
   Total          3269291       1139349           34.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 10737460 um

Global routing had no overflow, with 10.74 m of wire. The strips between
lane 2's SRAMs and the claimed-hit and candidate SRAMs (review finding F2)
carry no overflow either. Cycle A keeps 1.057 ns of slack against the
flow's budget of the period less 0.8 ns after the tree
(``scripts/cycle_a_slack.tcl`` on the tree database).

.. table:: Placement centres of the units' flops, run 20

   ====================  ======  ======  ======
   Unit                  Flops   x (um)  y (um)
   ====================  ======  ======  ======
   cell input            231     863.7   830.1
   loader                112     1108.6  827.1
   lane 0                514     1114.9  983.2
   lane 1                514     1294.4  958.4
   lane 2                515     1801.6  966.9
   counter core          3169    619.7   865.2
   extractor walkers     5786    1813.5  760.2
   chi-square            431     1632.6  587.2
   sorter                3007    2463.3  718.7
   cleaner               474     2751.8  754.0
   candidate output      132     3055.9  631.0
   APB                   876     1644.0  199.8
   ====================  ======  ======  ======

The picture is drawn from run 20's placed database by
``scripts/floorplan_png.py`` (SRAM macros in red, cell density in 20 um bins
in blue, cell stream pins west in green, candidate stream pins east in
orange, the south ports in purple).

.. image:: 20_placed.png

Mutants
=======

``signoff run --only lock,design,bench,coverage,mutants`` on ``ba0c98a``
passes its bars over both benches (26 of 30, 18 of 20). The design's own
bench alone catches 24 of 30 and 18 of 20, against the release bar of 26 of
30, and covers 99.6% of lines and 99.3% of branches. The survivors and their
causes are in the design review, section 5, and in ``signoff/pending``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 562 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

Detailed routing
================

``make route`` ran global routing again (the target clears the routing
results first) and then detailed routing, in 1 h 0 min at a peak of 8.4 GB.
The router reached 0 violations, antenna repair found 36 violations and then
3, and after two rounds of repair and rerouting the last check reads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length on LAYER Metal2 = 1491312 um.
   Total wire length on LAYER Metal3 = 2832662 um.
   Total wire length on LAYER Metal4 = 1338669 um.
   Total wire length on LAYER Metal5 = 2646436 um.
   Total number of vias = 933398.

The routed database is ``build/r20/route.odb`` (8.31 m of wire).

Not run
=======

Fill, GDS, the post-route repair (``make layout route-eco``), sign-off, the
clock report and the project's own checks on the routed database are not in
this record.
