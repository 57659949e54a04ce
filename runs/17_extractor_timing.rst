.. ==========================================================================
.. 17_extractor_timing.rst: extractor timing fixes and the new outline
.. ==========================================================================

========================================================
Runs 17 and 18: extractor timing in the RTL, new outline
========================================================

Run 16 missed the setup aim after the clock tree (-0.36 ns) by 0.05 ns on
four extractor paths, and its netlist filled 56.2% of the outline of the
first freeze. These runs fix the paths in the RTL and judge each form of the
fix at placement and after the tree, in an outline that the floorplan script
derives at 46% (``make outline``) from the netlist of ``c55e7ab``: core
3,156.48 x 1,580.04 um, with the lane SRAMs centred in both rows and
``clk`` at the west end of the south gap (specification, section 7). Timing
is at the slow corner on the flow SDC, with scan, clock gates, 5% OCV and
0.2 ns setup uncertainty, on placement parasitics. Every run used eight
threads, and the trials beside them four.

Changes
=======

Run 16 named four paths. Each was traced to its cause:

.. table:: Paths of run 16 and their fixes

   ==========================  ===============================================  ==============================================
   Endpoint (run 16)           Cause                                            Fix in ``rtl/tcc_extractor.sv``
   ==========================  ===============================================  ==============================================
   ``rec_data``, -0.41 ns      head select of sixteen walkers, the hit order    register stage after the head select, from a
                               by length and the merge in one cycle             one-hot head; order and merge after the stage
   ``read_expect``, -0.39 ns   the kink issue (two priority picks over sixteen  each walker's rank among pending kinks kept in
                               walkers) gated the step request into the grant   a register computed from the next pending mask
   ``visited``, -0.36 ns       lowest of 128 pending slots, its OR into the     search in groups of eight with a registered
                               load enable of 128 flops                         summary of the groups that still hold a top
   ``write_slot``, -0.32 ns    rotating pick by borrow chains, gated by the     pick by prefix OR over a doubled request
                               hold of a link write                             vector; the hold gates only what leaves
   ==========================  ===============================================  ==============================================

Neither summary register changes what the ports see, and the probe
testbench checks both against what they summarize in every cycle, with a
faulty copy of each that it rejects (``make -f mk/bench.mk
bench-probe-selftest``). The retirement stage moves a record write one
cycle later, so a read of a claimer's record now waits until the stage and
the record register are empty. The first form of the stage let a join read
its claimer's record one cycle before the record was written, and six bench
runs failed (``joins``: expected hits ``13c 143 149 14e ...``, got ``13c
143 144 145 ...``). The condition was added before any placement.

Run 17: the first form
======================

The first form registered the hits already put in record order, so the head
select and the order by length stayed in one cycle. Synthesis counted
88,605 logic cells. At placement:

.. code-block:: text

   slack: wns -1.424 ns, tns -165.937 ns, worst hold 0.069 ns
   -1.424 u_extractor.stage_hits[60]$_DFFE_PN0P_/D   u_extractor.head[2]$_DFFE_PN0P_/Q
   -1.220 u_extractor.g_lane[0].write_last$_DFFE_PN0N_/D   u_extractor.stop$_DFFE_PN0P_/Q

The worst path ran from the head pointer through its decode, a 16-to-1
select and the length decode, which fans out to every hit bit. The stage was
moved ahead of the order (the form committed as ``8d5659d``), the head got a
one-hot copy, and the link-write pick lost the hold from its data path. The
run was stopped before its tree was finished.

Run 18: the committed form
==========================

Synthesis of ``8d5659d`` counts 90,581 logic cells and 15,607 flops, 2,307
and 204 more than run 16. The design bench passes all twelve runs and the
probe bench all eight. At placement the worst setup slack is -0.808 ns
(TNS -76.3 ns), against -1.880 ns in run 16. After the tree the flow's
repair ends at:

.. code-block:: text

   final |  0 |  642 |  259 |  0 |  210 |  +0.3% |  -0.168 |  -23.3 |  -0.4 |  154 | u_extractor.wb_sum\[161\]$_DFFE_PN0P_/D
   worst slack max -0.17
   worst slack min 0.10
   tns max -0.45

.. table:: Worst setup paths after the tree, run 18 (propagated clocks, placement parasitics)

   =====================================  ==============================  =======  =========================================
   Endpoint                               Start                           Slack    Path
   =====================================  ==============================  =======  =========================================
   ``u_extractor.wb_sum[156]``            ``u_chi2.g_pair[1].valid5``     -0.24    a kink term back to its walker's sum and
                                                                                   into the pending link word
   ``u_extractor.g_lane[2].write_slot``   ``u_extractor.head[3]``         -0.02    rotating pick of the next link write
   ``cell_ready``                         ``cell_last``                   -0.01    held last beat, port to port
   =====================================  ==============================  =======  =========================================

The table comes from a separate timer session on the tree database, which
reads 0.07 ns worse than the flow's own report on the same database. Both
are within the aim of -0.36 ns. Cycle A keeps 0.992 ns of slack against the
flow's budget of the period less 0.8 ns (``scripts/cycle_a_slack.tcl`` on
the tree database), so the 0.8 ns reserve for ECO 1 holds.

The largest design-bench figures are 4,034 cycles of spacing and 4,050 of
latency, both in the ring run (4,069 and 4,085 in run 16). The joins run
rose from 4,009 and 4,025 to 4,024 and 4,040 with the later record write.

Trials
======

.. table:: Trials beside run 18, same netlist

   ==========  ======================================  ===============  ==========  ===========================
   Trial       Change                                  Placed WNS (ns)  HPWL (m)    Result
   ==========  ======================================  ===============  ==========  ===========================
   run 18      density target 0.72                     -0.808           7.24        kept
   d60         density target 0.60                     -1.117           7.15        dropped
   region      counter core flops in an inclusive      --               --          stopped: RSZ-2008
               region at the centre, 0.55 of its area
   ==========  ======================================  ===============  ==========  ===========================

At a fill of 46% a target of 0.60 spreads the walkers over more of the band,
and setup is 0.31 ns worse, so the target stays at 0.72. The placer puts the
counter core against the walkers' west flank (flops centred at x = 584 um in
run 18), because its 384 top-mask nets and the bank reads tie it to the
walkers, which hold the centre. A region that holds the core's flops at the
centre stopped the resizer during timing-driven placement:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _335824_/X: wire step options empty

as the region trials of run 05 did, so no region is set.

.. table:: Placement centres of the units' flops, run 18

   ====================  ======  ======  ======
   Unit                  Flops   x (um)  y (um)
   ====================  ======  ======  ======
   cell input            231     830.7   882.3
   loader                112     1085.1  856.8
   lane 0                514     1128.9  964.5
   lane 1                514     1284.3  1016.5
   lane 2                515     1793.9  972.3
   counter core          3169    583.8   883.0
   extractor walkers     5768    1663.4  749.9
   chi-square            431     1822.3  413.2
   sorter                3007    2576.9  687.5
   cleaner               474     2697.0  778.0
   candidate output      132     3032.1  660.0
   APB                   876     1651.0  171.9
   ====================  ======  ======  ======

The centres come from ``scripts/unit_centres.py`` on the placed database.

Outline
=======

With section 1's aims met, the RTL of ``8d5659d`` is frozen, and the outline
is derived again from its netlist:

.. code-block:: text

   Outline: cells 1420262 um2, scan 234105 um2 (15607 flops), macros 667715 um2
   Outline: core 3177.60 x 1591.38 um, 45.9% filled at the floorplan

The die is 3,197.76 x 1,614.06 um (5,161,316 um2, against the bound of
5,240,000 um2, aspect 1.981), fixed in ``flow/config.mk``. Run 19 builds
revision A in it.

Not run
=======

Run 17's tree, global route and detailed routing of runs 17 and 18, and the
mutant check on the frozen RTL were not run.
