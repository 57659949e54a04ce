.. ==========================================================================
.. 41_make_signoff.rst: make signoff on the RTL in the tree
.. ==========================================================================

=====================================================
Run 41: make signoff on the RTL of 1fbc606
=====================================================

Run 41 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=6`` in a clean clone
with an empty build folder, on the RTL of ``1fbc606`` (the RTL in the tree,
not frozen; release 1.1 is on ``56fa757``). It is the first layout of this
RTL past global route. It was started at ``c871497`` and stopped in the
route ECO; the layout database was kept unchanged (compared byte for byte
with the copy that the route ECO takes first), and the later steps of
``make signoff`` were run by hand from there at ``0456cdc``, the route ECO
with ``NUM_CORES=8`` as ``make signoff`` runs it.

Layout
======

Synthesis to the layout stage took 171 minutes at 8 threads: placement
about 25, clock tree 25, global route 9, detailed routing 99 (0 violations,
with antenna repair), fill, report and GDS 11. Placement, clock tree and
global route repeat run 39 to the figures below, which are the flow SDC's
(placement and global route from an own ``report_checks`` with the stage's
parasitics, the clock tree from the stage's log).

.. table:: Run 41 up to detailed routing (flow SDC, slow corner)

   =============  ========  ========  =========  ====================================
   Stage          WNS (ns)  TNS (ns)  Hold (ns)  Note
   =============  ========  ========  =========  ====================================
   placement      -2.00     -714.9    --         as run 39
   clock tree     -0.88     -305.0    +0.10      in the stage's repair
   global route   -2.16     -672.5    --         no overflow, 11.90 m of wire
   =============  ========  ========  =========  ====================================

With global route parasitics the worst path runs from ``head_hot[11]``
through the retirement stage's head select to ``stage_sum[14]``: one
``sg13g2_a221oi_1`` of that select drives 210 fF of wire with a 4.05 ns
slew and takes 3.14 ns. The flow leaves repair at global route to the
routed database (``SKIP_INCREMENTAL_REPAIR``).

Route ECO
=========

The route ECO's first round read the routed database with sign-off's
parasitics at -4.40 ns (TNS -1,495.9 ns, hold -0.17 ns), on the same
head select (``stage_sum[17]``; ``_292703_/Y`` at a 6.37 ns slew against
2.51 ns). At ``c871497`` the round then stopped with STA-2201 at
``route_eco.tcl`` line 210, as the report of ``a3abb48`` gives it at line
207: the paths within the margin include the port path from ``cell_last``
to ``cell_ready``, and ``get_cells`` gives a port the two cells on its net.
At ``0456cdc`` the stage skips path points that are ports.

.. table:: Run 41, route ECO at 0456cdc (8 threads)

   ==========================  ==========================================================
   Step                        Figures
   ==========================  ==========================================================
   round 1, before repair      sign-off's parasitics: -4.40 ns, TNS -1,495.9, hold -0.17
   round 1, buffers sized      1,994 of strength 1 or 2 to sg13g2_buf_4: -4.49, TNS -1,042.8
   round 1, repair_design      351 slew, 47 fanout, 57 capacitance violations; 162 sized, 268 buffers
   round 1, repair_timing      2,736 endpoints; 1,149 sized, 261 buffers; -1.669 ns estimated
   round 1, hold               221 endpoints, 11 buffers
   round 1, routing            4,041 cells changed, 6,932 nets routed again, 103 diodes
   round 2, before repair      sign-off's parasitics: -1.58 ns, TNS -806.7, hold +0.03
   ==========================  ==========================================================

Sign-off of round 1
===================

``signoff run signoff/tcc.toml --only logic,layout,decks,timing,project``
on round 1's database (the round 2 input), beside round 2, 6 threads:

``SIGNOFF FAIL`` with 20 checks passed; failed: ``slack``, ``electrical``,
``goals`` and ``record``; the function group (``design``, ``bench``,
``coverage``, ``mutants``, ``gatesim``) was left out by ``--only``, and
``goals`` failed because its bench figures come from the bench. DRC found 0
markers and LVS, routing, antennas, equivalence, the RTL match, structure,
crossings, clocks, power and IR passed.

.. table:: Run 41, sign-off of round 1's database (0456cdc)

   ===========================  =========================================================
   Item                         Figure
   ===========================  =========================================================
   setup, func, slow corner     -1.579 ns, 1,487 of 33,384 endpoints, -710.2 ns in all
   recovery, func, slow corner  -0.238 ns, 14 of 15,840 endpoints (chi-square unit resets)
   hold                         +0.030 ns
   SRAM input slew              5 pins over, worst link SRAM lane 2 A_ADDR[1] 1.322 ns (0.595)
   SRAM output load             cell SRAM lane 2 A_DOUT[31] 68.77 fF (64)
   record                       7 of 15 figures off runs/signoff.csv (release 1.1's)
   synthesized cells            201,890 (record 190,550)
   cell area                    2.159 mm2 (record 2.043 mm2)
   wire length                  9.27 m (record 8.38 m)
   power                        89.73 mW (record 84.94 mW)
   ===========================  =========================================================

The worst setup path runs from the chi-square unit's ``tag5`` register to a
write-back sum (``wb_sum[211]``). The route ECO's second round read this
database at -1.58 ns (TNS -806.7 ns in its own report) before its repair.
The three misses are listed in ``signoff/pending`` (``tcc:slack``,
``tcc:electrical``, ``tcc:record``).

Revision B
==========

``make eco1`` and ``make eco2`` need revision A's final database, which this
session did not reach. To find the ECO stages' faults on this RTL first,
both were run (6 threads) on a copy of the layout database before the route
ECO, in a folder outside the tree; none of their figures is recorded.

- ECO 1 at ``c871497`` stopped in ``repair_timing`` with GRT-0703: the
  start misses setup (-0.88 ns on placement estimates), and its repair
  margin, held at 0, made the repair take all 1,487 failing endpoints of
  the start. At ``0456cdc`` the margin follows the start down to its own
  worst slack (-0.891 ns), so repair takes only endpoints that the change
  made worse.
- At ``0456cdc`` ECO 1 ran through: 109 cells added, 3 removed, 75 sized
  (75 moved), the changed cone at -0.468 ns on routed parasitics and
  +0.103 ns after 50 cells were sized or buffered.
- ECO 2 at ``0456cdc``, on that ECO 1 database, passed its edits and
  repair (margins -0.891 ns setup and 0.050 ns hold) and was routing 446
  nets when this record was written.

Not run
=======

Round 2 of the route ECO, ``make route-size``, the whole sign-off of
revision A's final database, ``make eco1`` and ``make eco2`` on it and their
sign-off, the views and the own checks were not run: round 2 was stopped
during its repair to free the threads for the tests. Nothing of this run is
recorded in ``runs/signoff.csv``, which holds release 1.1's figures.

``runs/41_routed.png`` is round 1's GDS drawn by ``scripts/gds_png.py``
(as ``make routed-png`` does) with the kit's layer colours.
