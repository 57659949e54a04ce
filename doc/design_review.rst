.. ==========================================================================
.. design_review.rst: review findings and their coverage
.. ==========================================================================

===========================================
Kunsan-TCC sector engine: design review
===========================================

1 First review of the plan
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The table below gives each finding, its
severity, the fix taken into the specification and the test or run that
covers it. Bench runs are named as ``+test=NAME`` runs of the top-level
testbench.

.. table:: Findings of the first review

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Fix                                             Covered by
   ====  ========  ============================================  ==============================================  ============================================
   R1    high      121 cells of lane 0 list one seven-cell       a walk that reaches a used cell ends and its    bench run ``trunk`` against the model
                   trunk; walks through used cells read lane     chain is dropped and counted; every SRAM word
                   0's SRAM 968 times, busy 4,517 cycles         is read at most once per window
   R2    high      windows back to back wait in the block after  the ``cell_last`` beat is held at the port      bench run ``workload``,
                   their last cell, latency 6,900 to 7,700       until the core can start the window             ``FIGURE first_candidate_cycles``
   R3    high      ``cand_last`` on the last survivor holds the  survivors leave when cleaned, and a marker      bench run ``ghost``
                   first survivor behind 63 rejected ghosts      beat closes every window
   R4    high      short windows back to back reuse a claimed-   the claimed-hit SRAM is cleared after its       bench run ``short``
                   hit SRAM before its clear ends, and fill the  window, cleaning waits for the clear, and
                   sorter before it drains                       extraction waits for an empty sorter
   R5    high      a core reset alone numbers the tail of a      cells are dropped up to the next window start   bench run ``resets``
                   window from 0 and leaves the candidate        and counted; the open candidate window is
                   window open                                   discarded by the fitter
   R6    high      scan shifts a 0 into a reset synchronizer     test mode takes each reset from its port, and   ``make scan-sim-final``: 8 chains shift,
                   and clears the chains                         the synchronizer flops stay off the chains      4 synchronizer flops off them (run 10)
   R7    medium    the sizing rule can pick 5 or 6 lanes, whose  the floorplan and budgets are redrawn if the    first synthesis record in ``runs/``
                   SRAM rows do not fit a 2:1 core               first synthesis moves ``LANES``
   R8    medium    the block took the whole 3% IR-drop limit     the block's share is 1.5% per rail, fed at the  sign-off ``ir`` with feed points: 0.113%
                                                                 top's TopMetal2 crossings                       (run 10)
   R9    medium    ECO 1 written plainly uses the slack          ECO 1's qualification is registered early, and  ``scripts/cycle_a_slack.tcl`` at placement
                   reserved on cycle A                           cycle A keeps 0.8 ns of slack                   and routing: 0.859 ns (run 10)
   R10   low       the latency rows added four unexplained       totals corrected                                none needed
                   cycles
   R11   low       the plan called every SRAM setup negative     wording corrected                               sign-off timing of the SRAM enable paths
                                                                                                                 (met, run 10)
   ====  ========  ============================================  ==============================================  ============================================

2 Second review of the plan
===========================

A second reading of the plan and the requirements raised four cases. Each
was worked through the specification, given a directed test or timing check,
and run on the design as it stands.

.. table:: Cases of the second review

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Outcome                                         Covered by
   ====  ========  ============================================  ==============================================  ============================================
   S1    medium    two cells of count 5 share a predecessor;     open: the walk order gives the shared cell to   bench run ``fork`` (specification);
                   the lower-numbered one has the worse          the lower top, so the better chain is blocked   ``make review-cases`` shows the
                   chi-square and takes the shared cell, so the  before ranking; walks through used cells        difference and the 968 reads, listed in
                   better chain is dropped before ranking        would read lane 0's SRAM 968 times in R1's      ``signoff/pending``
                                                                 window
   S2    high      cells sent track by track put every top in    fixed: walks advance and stall independently,   bench run ``ordered`` judges both cycle
                   one lane, so lockstep walks serialize and     with claims kept in top order (section 4.3 of   limits: 3,427 and 3,441 cycles, no
                   extraction takes about 768 cycles             the specification)                              bank conflict
   S3    high      the first window after a power-up reset is    fixed: ``cell_first`` marks a window's first    bench run ``resets`` (window 0 processed,
                   dropped, and the fitter's window order slips  beat, and after a reset only beats before it    realignment after a core reset)
                                                                 are dropped
   S4    medium    an asynchronous reset changes ``cand_valid``  fixed: both resets are asserted and             every bench run checks that outputs move
                   and ``cell_ready`` between clock edges, and   released synchronously; the core copies         only next to a rising edge; run ``resets``
                   an APB reset mixes default and old weights    weights from a snapshot that no reset changes   asserts each reset 0.1 ns before an edge
                                                                                                                 and pulses ``presetn`` across the copy
                                                                                                                 (case ``snapshot``)
   ====  ========  ============================================  ==============================================  ============================================

For S2, the track-ordered window at four lanes extracted in 465 cycles in
the extractor's unit bench, inside the 480-cycle bound, and the bench's
``track`` run at commit ``1b6ebe9`` (four lanes) gave a first candidate
4,029 cycles after the last cell. At three lanes the case's numbering
(cell ``8 t + l``) no longer puts the tops in one lane and causes bank
conflicts, so the ``track`` run only prints its figures (4,882 and 4,866
cycles), since the limit holds only without bank conflicts. The three-lane
form of the case is the ``ordered`` window: 64 tracks of six cells sent
track by track (cell ``6 t + l``), so every top lies in lane 2 and every
lane reads only the bank of the lane below. Four such windows back to back
gave a window spacing of 3,427 cycles and a latency of 3,441 cycles with no
bank conflict. ``make review-cases`` puts lockstep walks in groups of four
at 576 cycles of extraction on this window, over the 480-cycle bound.

For S4 every bench run checks that ``cell_ready``, ``cand_valid``,
``cand_last`` and ``cand_data`` move only within 1 ns after a rising edge
of ``clk``, and ``pready``, ``pslverr`` and ``prdata`` only after one of
``pclk``. The ``resets`` run pulls each reset low 0.1 ns before a rising
edge in mid-traffic, and then pulses ``presetn`` 32 times at steps of
2.5 ns across the core's configuration copy. Each window must match in
full either its result with the written weights or its result with the
reset weights; 12 windows took the written weights and 20 the reset ones.
A copy of the reset synchronizer that asserts asynchronously fails the
edge check, and a copy of the APB registers whose upper weight words keep
their value in reset fails the window check.

For S1 the suggested fix, walks that pass through used cells with the
reuse left to the cleaner, is not taken. On the shared-trunk window of R1
it reads lane 0's cell-list SRAM 968 times instead of 128, which with the
evolution bound of 3,612 cycles gives a latency of at least 4,610 cycles,
over the limit of 4,200. Keeping both the requirements' order and the read
bound needs each walk to reuse the part of an earlier chain below a shared
cell (its hits and its chi-square), which is an architecture change with a
review of its own.
