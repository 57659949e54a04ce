.. ==========================================================================
.. 21_revision_a_closure.rst: post-route repair and sign-off of revision A
.. ==========================================================================

=====================================================
Run 21: revision A closed on run 20's routed database
=====================================================

Run 21 takes run 20's routed database (frozen RTL ``ba0c98a``, fill and
GDS by ``make layout``) through the post-route repair (``make route-eco``)
to sign-off, at 8 threads for the flow and 6 for sign-off. Each sign-off
line below is the tool's own. The figures are from ``report.json`` of each
run.

Diagnosis before repair
=======================

The first two attempts of the post-route repair worked, as in release 1.0,
on placement estimates with a setup margin of 0.45 ns. The first read
-0.24 ns before repair (the port-to-port path from ``cell_last`` to
``cell_ready``), and its repair stood at -0.242 ns on that path: the three
gates of the cell input unit between the two ports sat about 630 um from
the west edge, with their input and output buffers beside the pins, so the
path crossed 1.3 mm of wire. The second attempt placed the cells of every
port-to-port path with less than 0.3 ns of slack beside their ports before
repair (``flow/route_eco.tcl``), which took that path to +0.199 ns on the
same estimates, and its repair reached +0.342 ns. Both were stopped in
detailed routing, because sign-off on the unrepaired database, run beside
them (``--only logic,layout,decks,timing``), read it very differently:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 903 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_cleaner/g_parity[1].u_claim_sram.u_macro/A_ADDR[2] 1.016 ns (at most 0.5952), ...
   FAIL  slack        38 of 39 items passed, 910 s
           fail setup/func/slow_1p08V_125C: -1.2567 ns (at least 0), u_extractor.head_hot[8]$_DFFE_PN0P_/Q to u_extractor.stage_inner[21]$_DFFE_PN0P_/D; 339 of 32400 endpoints miss, by 58.38 ns in all

The worst path runs from the one-hot head register of the extractor's
retirement stage through five ``sg13g2_buf_1`` in series that drive 262,
102, 67, 92 and 87 fF of routed wire (1.17, 0.84, 0.51, 0.57 and 0.57 ns)
into the stage's select gates: the head select fans out to every bit of
the stage across the walkers. Placement estimates read the same database at
-0.24 ns, so a margin on estimates cannot cover a gap of 1 ns. Everything
else passed on that database: hold +0.032 ns, DRC, LVS, antennas, IR drop
0.120% (1.445 mV).

Fixes
=====

- The post-route repair reads the parasitics that sign-off extracts from
  the routed database (``signoff run --only parasitics``, 5 min, one file
  per corner with sign-off's scaling of capacitance) and estimates only the
  nets that it changes; its setup margin is 0.15 ns.
- Cells of a port-to-port path with less than 0.3 ns are placed beside their
  ports before repair (above).
- Antenna repair and rerouting repeat up to three times.
- From the second round on: repair inserts no ``sg13g2_buf_1`` or
  ``sg13g2_buf_2``, and every buffer of those strengths on a path within the
  margin is sized to ``sg13g2_buf_4`` before repair.

Round 1
=======

Repair read -1.26 ns and TNS -61.67 ns on sign-off's parasitics (the flow
SDC), as sign-off had. Electrical repair found 304 slew, 37 fanout and 73
capacitance violations and inserted 265 buffers; timing repair then went
from -1.61 ns to +0.066 ns against its margin, with 66 buffers inserted and
278 cells sized up, and the router rerouted 4,727 nets to 0 violations. The
stage took 66 min at a peak of 10.8 GB. Sign-off on the result:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 152 s
           fail nets: 2 nets break an antenna rule: inc_chains on Metal3 at place50293/A (ratio 540.41, at most 200.00), rec_data[8] on Metal4 at u_cleaner/g_word[0].u_cand_sram.wdata_q[8]$_DFF_PN0_/D (ratio 222.40, at most 200.00)
   FAIL  electrical   15 of 19 items passed, 470 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cleaner/g_parity[1].u_claim_sram.u_macro/A_DOUT[9] 72.23 fF (at most 64)
   FAIL  slack        38 of 39 items passed, 536 s
           fail setup/func/slow_1p08V_125C: -0.23899 ns (at least 0), u_extractor.w_lane[19]$_DFFE_PN0P_/Q to u_extractor.read_expect[8]$_DFF_PN0_/D; 25 of 32400 endpoints miss, by 1.844 ns in all

The 25 endpoints sit behind ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that
repair had inserted on estimated nets and that the router then gave 97 to
205 fF (``fanout57843``, ``fanout57842``). One repair and one reroute had
left two antenna violations, and a claimed-hit SRAM output drove 72 fF
against its 64 fF limit.

Round 2
=======

The second round started from round 1's database. Placement estimates
read it at +0.17 ns, sign-off's parasitics at -0.27 ns on the flow SDC
(TNS -2.12 ns). It was started four times:

- The first start, with the ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells
  barred from insertion, stopped in timing repair after 36 iterations at
  -0.239 ns on the path above, with ``[ERROR GRT-0703] No segment was found
  in the routing that connects to the pin position`` (the incremental
  global route lost a pin after the repair's buffer removal and pin swaps,
  which are now left out).
- The second start sized the 293 small buffers on paths within the margin
  to ``sg13g2_buf_4`` after reading sign-off's files and stopped in
  electrical repair with ``[ERROR EST-0104] inconsistent parasitics
  state``. A test session on the same database showed that the files must
  be read again after sizing, and that the estimates must be made again
  before they are, which the stage now does.
- The third start sized the 293 buffers (-0.16 ns, TNS -0.26 ns), and
  timing repair reached +0.059 ns against its 0.15 ns margin with 28
  buffers inserted and 98 cells sized up. Legalization then touched 1,740
  cells and 3,140 nets. The incremental global route of those nets ran
  single-threaded in FastRoute's maze routing
  (``grt::FastRouteCore::mazeRouteMSMD`` under ``endIncremental``, read
  with gdb) for more than 45 minutes, and disabled the double-spacing rule
  of several walker clock nets to relieve congestion
  (``[WARNING GRT-0273] Disabled NDR (to reduce congestion)``). Round 1's
  global route had no such warning. The likely cause is that
  ``detailed_placement`` in the route ECO moved any cell, so the 293 wider
  buffers pushed neighbouring flops and their clock leaves into the
  crowded walker area. This start was stopped.
- The fourth start locks every cell that the round did not change around
  legalization, as the ECO stages do. The same repair (+0.059 ns against
  the margin, 4 hold buffers) then touched 437 cells and 749 nets, and the
  incremental global route took about a minute.


Violations by class
===================

Sign-off's figures at each step (``--only logic,layout,decks,timing``, 6
threads; 34 and 32 min, 11.9 and 11.6 GB peak). The router's own count was
0 after each detailed route.

.. table:: Violations by class, run 21

   ==============  ===================  =========  ===========================  ========  ===  ====  ========
   Step            Setup (ns, ends)     Hold (ns)  Slew, capacitance, fanout    Antenna   DRC  LVS   IR drop
   ==============  ===================  =========  ===========================  ========  ===  ====  ========
   Before repair   -1.257 (339)         +0.032     6 SRAM address pins (slew)   0 nets    0    pass  0.120%
   Round 1         -0.239 (25)          +0.029     1 SRAM output (72.2 fF)      2 nets    0    pass  0.121%
   Round 2         -0.791 (11)          +0.049     1 SRAM output (72.0 fF)      0 nets    0    pass  0.121%
   ==============  ===================  =========  ===========================  ========  ===  ====  ========

At the end of round 1 the worst setup path runs from
``u_extractor.w_lane[19]`` (the lane of a walker) through the extractor's
lane compare and two repair buffers of strength 1 (205 and 97 fF, 0.98 and
0.82 ns) to ``u_extractor.read_expect[8]`` (the expected reads of the
chi-square issue), at -0.239 ns. The worst hold path runs from
``u_core.g_bank[0].u_bank.top_mask[46]`` (a counter bank's top mask) to
``u_extractor.slot_any[46]`` (the extractor's slot summary), at +0.029 ns
at the fast corner. Round 1's database has 117,921 placed cells, 2.013 mm2
of standard-cell area and 0.668 mm2 of SRAM macros (together 53.0% of the
core), 8.35 m of wire, 83.4 mW on the workload run (36.2 mW in the clock
network), a register clock latency of 2.77 ns at the slow corner and 0.190
ns of skew at the port registers.

.. image:: 21_routed.png

The picture is round 1's GDS, drawn by ``make routed-png``.

Trial of the ECO stage's routed sizing
======================================

``make eco1`` was tried on round 1's database (``BUILD_A=build/r21a``,
6 threads, netlist of ``make eco1-netlist`` on ``ba0c98a``), to exercise
the new sizing on routed parasitics before revision A is closed. It is a
trial only: that start database still misses setup itself.

- The edits were as in release 1.0: 84 cells added in the three arbiters,
  18 flops on existing clock leaves and scan chain 1, no cell removed.
- After the first route the changed cone (131 driver pins, clock, reset
  and scan enable nets left out, test controls held low) read -0.139 ns
  on the stage's own extraction. Round 1 sized 32 cells and rerouted 63
  nets; the cone then read -0.312 ns, and round 2 found 233 paths under
  0.1 ns and sized 244 cells, after which the trial was stopped.
- The worst path after round 1 runs from ``u_core.ex_rd_count[2]`` to
  ``u_extractor.wb_sum[172]``: not the change's logic, but a register whose
  output net the change touched only by stitching a new flop behind it in
  the scan chain, on a database that already missed setup. The cone must
  therefore leave out nets whose only change is a new scan input load, and
  judge paths against the start's own slack; neither is written yet. As
  it stands, the stage would exceed the 300-cell budget on such a start.

A first trial before that had left the reset tree in the cone and timed
``test_mode`` paths, and sized 244 cells of the reset tree in its second
round (commit ``4882b97`` fixed that).

Sign-off after round 2
======================

``make signoff-run BUILD=build/r20 SIGNOFF_CORES=8`` (whole run, 8 threads)
on round 2's database gave SIGNOFF FAIL with 26 checks passed. Antenna
passes; its only failure is the pending row ``tcc:antenna`` that the run
found nothing under, which is now removed. Setup and capacitance stay open:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 691 s
           fail setup/func/slow_1p08V_125C: -0.7906 ns (at least 0), u_extractor.head_hot[1]$_DFFE_PN0P_/Q to u_extractor.stage_inner[91]$_DFFE_PN0P_/D; 11 of 32400 endpoints miss, by 2.508 ns in all
   OPEN  electrical   15 of 19 items passed, 687 s
   PASS  mutants      2 of 2 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 1516 s
   SIGNOFF FAIL tcc (not signed off): 26 passed; failed: antenna; open: slack, electrical

The worst paths leave the retirement stage's one-hot head registers through
select trees of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` (``place50509``,
``place48888``) that drive 62 to 224 fF across the walkers. These buffers
were not in round 2's paths within the margin before its reroute; the
reroute of 749 nets moved the misses onto other branches of the same
trees. The cause is the fanout of the head select over every stage bit of
sixteen walkers, which repair on the routed database reaches only branch by
branch; sizing every buffer of those trees, or a select register per group
of walkers, is the next step. No record row was written.

Not run
=======

Not run in this session: a SIGNOFF PASS of revision A and its record row, ``make clock-report``, ``make
sram-offset`` and ``make signoff-scripts`` on the repaired database. The
open items are listed in ``signoff/pending`` as ``tcc:slack``,
``tcc:electrical`` and ``tcc:antenna``.
