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
   R3    high      ``cand_last`` on the last survivor holds the  survivors leave when cleaned, and a marker      case ``ghost``, run ``directed``
                   first survivor behind 63 rejected ghosts      beat closes every window
   R4    high      short windows back to back reuse a claimed-   the claimed-hit SRAM is cleared after its       case ``short``, run ``directed``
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

A second reading of the plan and the requirements raised cases S1 to S4.
Each was worked through the specification, given a directed test or timing
check, and run on the design as it stands. Case S5 came from simulation of
the frozen RTL on windows built for S1, and its bench run is added with the
case.

.. table:: Cases of the second review

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Outcome                                         Covered by
   ====  ========  ============================================  ==============================================  ============================================
   S1    medium    two cells of count 5 share a predecessor;     fixed (run 16): every chain is ranked; a walk   case ``fork`` in bench run ``directed``: the
                   the lower-numbered one has the worse          that reaches a used cell takes the claimer's    chain of chi-square 20 leaves and the one of
                   chi-square and takes the shared cell, so the  cells, hits and sum below it from the           898 is rejected; ``make review-cases``
                   better chain is dropped before ranking        claimer's record (section 4.3)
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
   S5    high      12 or 16 chains of eight cells, each          fixed (run 16): the short walks now join the    design bench run ``ring`` with the three
                   followed in top order by 7 to 14 tops whose   chain and wait only for its record, sixteen     windows of section 5, judged on both cycle
                   walk reaches it after one or two cells, no    walkers retire in top order, link writes are    limits: spacing at most 4,069 and latency
                   bank conflict: walkers are freed in top       chosen oldest first and take the lane port      at most 4,085 cycles (run 16)
                   order (ring of eight), so the long walks run  before join reads (section 4.3.3)
                   one after another; extraction 804 to 1,167
                   cycles, first candidate 4,318 to 4,681
                   (limit 4,200), spacing 4,302 to 4,665 (limit
                   4,096), frozen RTL in simulation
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

For S1 the first suggested fix, walks that pass through used cells and
read every cell again, was not taken. On the shared-trunk window of R1 it
reads lane 0's cell-list SRAM 968 times instead of 128, which with the
evolution bound of 3,612 cycles gives a latency of at least 4,610 cycles,
over the limit of 4,200. The change built in run 16 keeps both the
requirements' order and the read bound: each walk reuses the part of an
earlier chain below a shared cell (its hits and its chi-square), reading
the junction once. Its reviews follow in sections 3 and 5.

For S5 the windows hold chains of eight cells whose tops are each followed
by short walks. Under the ring of eight walkers of the frozen RTL a long
walk held the seven walks behind it, so the long walks of the window never
overlapped. Under the change the short walks join the long chain and wait
for its record in any case, so the walkers still retire in top order, and
sixteen of them let the long walks of neighboring chains overlap.

3 Review of the extraction change
=================================

The extraction change of section 10 of the specification was reviewed
against the requirements and the specification alone, by working concrete
cases through it with a small model of the rule and of its cycles. The table
gives each fault, its severity, the failing case, the fix taken into the
plan of the change or the reason it stays open, and the directed test
planned for the RTL change. The change as built (section 4.3 of the
specification) replaced that plan's write-back store with writes at the
claim, and was reviewed again (section 5). The tests were written with the
RTL change, and the last paragraph of this section names the run that
covers each. Cycle figures in the table are estimates from the review's
model.

.. table:: Findings on the extraction change

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Fix in section 10                               Planned test
   ====  ========  ============================================  ==============================================  ============================================
   J1    high      chain 0-10-20-40-60-90-150-200 (counts 0 to   a value starts only when every walk of the      this window back to back: CHAINS 2,
                   7) and top 201 on cell 90: with checks        value above has made its last check, checks     CHAINS_JOINED 1, record 1 is 201 and then 90
                   ordered by depth and no drain between         are ordered by count, and a join after two or   down; a watchdog on 1,000 cycles without
                   values, the younger walk of 201 claims 90     more own cells is numbered at once (section     extraction progress; an assertion that every
                   first, an older walk joins a younger          10.3)                                           claimer is older than its joiner
                   claimer, and the numbering can deadlock
   J2    high      12 cascades of seven joins, each waiting on   resolved and last flags are written one step    the cascade and the 8 x 16 windows back to
                   the one before; a walk of its top alone       after the claim, so a top-only join is          back with ``cand_ready`` high, judged on
                   holds the numbering until its claimer writes  numbered without waiting (sections 10.2 and     ``FIGURE window_cycles`` (4,096) and
                   back: extraction about 912 cycles, spacing    10.3); the cascade window then estimates 505    ``FIGURE first_candidate_cycles`` (4,200)
                   4,431, latency 4,447                          cycles. Open: 8 chains each joined by 15 tops
                                                                 of one cell still estimate 599 cycles and a
                                                                 spacing of 4,118, and sixteen walkers are not
                                                                 shown to be enough
   J3    medium    rereads ordered by walker number: a younger   rereads take the lowest priority of the bank    an extractor-level run that forces that
                   walk rereading every cycle starves an older   read port, oldest walk first (sections 10.3     walker assignment, and a top-level watchdog
                   waiting walk, the numbering stops, and the    and 10.4)                                       on extraction progress
                   younger wait never ends
   J4    medium    a seven-cell trunk with 250 tops that join    open: the loss order is stated as a departure   this window: the candidate and CHAINS 128,
                   it: only the first 128 walks are recorded,    from the requirements (section 10.1); lost      CHAINS_JOINED 127, OVERFLOWS 1, REJECTED 127
                   the best chain (chi-square 2,510) is never    walks cannot be counted without making them,
                   ranked, and the one candidate has 3,730       and keeping the 128 best would replace records
                                                                 that later joins read
   J5    medium    write-back rewrites each cell's predecessor   the store is sized from the link-word fields    joins at depths 1 to 6 on one claimer, with
                   hit, but the 16 x 153-bit store held only     it writes, 16 x 235 bits (section 10.2), and    the candidate hits checked against the model
                   kink terms and cell addresses; a claimer of   the area estimate rises to about 498,000 um2
                   eight cells needs 72 more bits and its
                   record number
   J6    medium    a settled cell of count 4 reads as 3 under    in extraction the bank returns the stored       this window: CHAINS 2, CHAINS_JOINED 1
                   count minus raised, so a value-5 walk that    count and the flags (section 10.2)
                   should join there ends with one cell
   J7    low       CHAINS_JOINED counted at detection reaches    counted when the numbering pointer passes a     the window of J4: CHAINS_JOINED 127
                   142 instead of 127 in the window of J4, and   walk; port bounds of 398 include discarded
                   discarded walks add 15 reads to each port     walks, within 472 (sections 10.3 and 10.5)
                   bound
   J8    low       with consistent hits, a chain that joins at   the rule is restated in section 10.6 and        a consistent-hit window of that shape under
                   its own innermost cell shares two hits with   replaces the shared-cell bullet of section 8.3  revision B: the joined chain is rejected
                   its claimer, not one, so revision B rejects   when the change is made
                   it too
   J9    low       the ordered window's neighbor lists and the   neighbor rule and hits given, slopes taken      the bench builds both windows from the rules
                   slopes and hits of both budget windows were   from the case generator, join windows added to  and reproduces evolution of 3,280 and 3,028
                   not given, and no join window was judged on   the budget table (section 10.5)                 cycles
                   the limits
   J10   low       the sorter's search can outlast the cleaning  cleaning is at most about 2,816 cycles a        the 8 x 16 window followed by the
                   of a rejected chain, and the budget left out  window by the RTL's state sequence, within      shared-trunk window, checking spacing and
                   the wait for an empty sorter; no failing      3,616 cycles of evolution; the search sets the  latency
                   case found                                    pace by one cycle for rejected chains of four
                                                                 hits (section 10.5)
   ====  ========  ============================================  ==============================================  ============================================

Each planned test above now runs in the design bench (run 16). J1 is case
``j1`` in run ``junctions``, which also holds the joins at depths 1 to 6 on
one claimer (``depths``), joins onto joined chains (``nested``), joins made
while the claimer still walks (``racing``), J4 (``j4``) and J6 (``j6``), each
against the model with its status counters. J2 and J10 are the cascade and
8 x 16 windows of run ``joins``, judged on both cycle limits, with the trunk
window after them. J3 is covered by the bench's watchdog on every run; the
extractor-level run that forces a walker assignment was not built. J5 and J7
are checked by the candidates and counters of ``depths``, ``nested`` and
``j4``. J8 is a window of revision B's ``directed`` run (``eco/eco2``). J9 is
met by the case generator. J4 is accepted: the loss of chains past the 128th
record is a capacity limit of the block, stated in the interface with
``OVERFLOWS``.

4 Review of revision B
======================

The revision B rules of section 8 of the specification were reviewed against
the requirements, the specification and the interface description alone,
before any RTL patch was written. The review enumerated every request
pattern of three lanes at one bank over eight cycles (876,268 patterns), ran
a cycle model of the lanes that reproduces evolution of 3,280 and 3,028
cycles for the reference and ordered windows, and swept 1,308,809 windows of
chains through the cleaning rule. The stated wait bounds hold: the longest
losing runs are 2, 2 and 3 cycles for lanes 0, 1 and 2, against 0, 8 and 8
in revision A, and no swept window sends a claimed hit under the position
reading of ECO 2. The table gives the faults found, the fix taken into the
specification and the test that covers each.

.. table:: Findings on revision B

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Fix in the specification                        Test
   ====  ========  ============================================  ==============================================  ============================================
   K1    medium    a contended window ends evolution 3,514       candidates are the same for the same            run ``config``: case ``inflight``, two
                   cycles earlier in revision B, so a weight     configuration copy; a weight write or APB       windows with bank conflicts sent back to
                   write 1,000 cycles after its ``cell_last``    reset while windows flow can reach another      back 22 times while one WEIGHT0 write is
                   reaches the next window in revision A and     window (sections 8.2 and interface 4)           stepped across the second window's
                   not in revision B                                                                             ``cell_last`` transfer, each window judged
                                                                                                                 against the sets that the observed times
                                                                                                                 allow (6 applied, 6 missed, 8 within the
                                                                                                                 free bounds); revision A only
   K2    medium    flops of the rule on a gated leaf miss a      the flops are clocked by the free-running       the ECO stage's report of the leaf of each
                   loss in a closed cycle and lane 1 loses       ``clk`` tree (section 8.2)                      new flop; the probe's grant reference on
                   three times                                                                                   the routed netlist in gate simulation
   K3    medium    section 8.4 claimed the budget unchanged      revision B inherits the S5 misses, listed for   run ring and ``make ring-latency`` on
                   while revision A misses it on the S5          both revisions; section 5's table restated      revision B
                   windows; section 5's table disagreed with     from the measured reference window
                   its text (480 and 4,092 against 472 and
                   4,088)
   K4    low       lanes 0 1 2 stepping b1 b2 - b1, b2 b2 - b0,  an iteration can end earlier or later with      a contended window in the revision B runs,
                   b2 b2 b0 -: revision B ends at 12 cycles      bank conflicts; losses are not conserved        candidates against the model, CONFLICTS
                   and revision A at 11, against the claim       (section 8.4)                                   printed
                   that losses move to lower lanes
   K5    low       [1,2,3,4,5] then [6,5,7,8,5]: read by hit     read by position, at least four hits remain     the two windows: the second chain rejected;
                   value the second chain sends the claimed      (sections 4.6, 8.1, 8.3, interface 3 and 6)     and [6,7,6,8,5] shortened to [6,7,6,8]
                   hit 5 again
   K6    low       a qualification left by scan grants a lane    the grant takes the lowest qualified            a probe assertion that no qualified lane
                   that does not request; a flop cleared only    requesting lane; the qualification is the       without a request is granted, and the grant
                   on a grant can hold a bank for good           loss in this cycle and the one before,          reference with the wait bounds
                                                                 written every cycle (section 8.2)
   K7    low       at four lanes lane 3 loses in every cycle     rule defined for three lanes; the revision B    an elaboration at ``LANES`` = 4 fails
                                                                 arbiter refuses other lane counts
   K8    low       whether extraction reads and the own count    only evolution requests are arbitrated          reference and ordered windows give CONFLICTS
                   take part in the grant rule was not stated    (section 4.2)                                   0 and the same figures in revision B
   K9    low       section 6 put the crossbar into cycle A,      cycle A is arbitration and the bank read        ``make cycle-a-final`` on the ECO 1 database
                   section 4.2 into cycle B, and no measured     (section 6); the measured cycle A slack is
                   cycle A slack stood beside the 0.8 ns claim   given for both revisions in ``runs/``
   ====  ========  ============================================  ==============================================  ============================================

5 Review of the extraction as built
===================================

The extraction scheme of section 4.3 of the specification, with the claimer's
writes at the claim in place of the write-back store, was reviewed against
the requirements and that section alone, before any RTL, by working concrete
cases through it with a model of the rule (3,000 random windows of 12 to 384
cells against the sequential rule, 10,441 joins) and a model of its cycles.
The table gives the faults found, the fix and the test that covers each.

.. table:: Findings on the extraction as built

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Fix                                             Covered by
   ====  ========  ============================================  ==============================================  ============================================
   M1    high      a claimer's link write waited for its record  a claimer writes its resolved and last flags    run ``joins``, paired window: 63 claimers
                   number, and a walk of its top alone could be  into the bank entry as soon as it leaves the    each followed at once by a top-alone joiner,
                   numbered only after reading that word, so     cell, and a top-alone join is decided from      61 with both tops in lane 2, no bank
                   numbering ran serially through 64 such pairs  them (sections 4.3.2 and 4.3.3)                 conflict, 4,072 and 4,095 cycles; a copy
                   (model: 738 cycles of extraction)                                                             that numbers such joiners after their join
                                                                                                                 read gives 4,720 and 4,736. Case ``writes``
                                                                                                                 in run ``junctions``: joiners that reach the
                                                                                                                 junction as the claimer writes it, against
                                                                                                                 the model
   M2    high      the change raises the starting fill of the    revision A is rebuilt on the changed RTL, so    ``make check-floorplan``: 45.9% at the
                   frozen outline from 45.9% to about 49.5%      the outline is derived again at 46% from the    floorplan (runs 19 and 20); 56.5% in the
                   against the requirements' 46%                 frozen netlist and both revisions share it      old outline (run 16)
   M3    medium    a walker that retires before its link write   a walker retires only after its writes are      runs ``junctions`` and ``trunk`` of the
                   is made leaves its junction never linked and  made; a write chosen for the lane port is       probe bench, which check that every link
                   a joiner rereading for good                   held in a register until made                   word is written before a join reads it
   M4    low       the merge copied the claimer's slots with no  only slots up to the claimer's last hit are     cases ``depths`` and ``nested`` against the
                   upper bound, so a claimer's count in slot 8   copied, and every slot above a record's last    model
                   could land in a lower slot                    hit is zero (section 4.3.2)
   M5    low       a window of exactly 128 chains counts one     none: ``OVERFLOWS`` marks that extraction       case ``limits`` (128 three-cell tracks)
                   overflow though nothing is lost               stopped at the limit, as the interface states
   M6    low       ``CHAINS_JOINED`` read as counting walks      wording: a walk that appended a cell already    the model's counts on every case
                   that merely reach a used cell                 used (section 4.3)
   M7    low       the plan gave 136 cells as the fewest for     corrected to 130                                none needed
                   128 chains
   M8    low       the order of the cleaner's reads of the       stated: extraction starts only when the         run ``random``: case ``joins`` with
                   previous window against record writes was     sorter is empty, so they never meet             ``cand_ready`` low for stretches of 400 to
                   not given                                                                                     4,000 cycles, so that each window waits for
                                                                                                                 the sorter while the cleaner holds the one
                                                                                                                 before; candidates and status against the
                                                                                                                 model
   ====  ========  ============================================  ==============================================  ============================================

The mutant analysis of run 16 showed that a walk of its top alone never
meets a junction where its claimer ends. A cell's predecessor slot is set at
its last rise, to a neighbor whose count was one less, and a neighbor that
rose later would make the cell rise again, so a cell of count 1 to 6 is
never the last of a chain, and a junction of a top-alone walk has a count of
1 to 6. A count rises in every iteration until it stops for good, so at the
cap of seven iterations only a cell of count 7 can keep a predecessor of its
own count. The drop of such a walk at a resolved last junction (section
4.3.3, step 1) is therefore never taken, and the third property of section
4.3.1 describes a case that evolution does not build. The logic is left in
place; no bench window can reach it.

``signoff run --only mutants`` on the current RTL draws the same 30 mutants
over all modules and 20 in control logic as in run 16. The design bench
alone, which is what the release bar counts, catches 25 and 19 of them with
the cases above, against 24 and 18 before (both benches: 27 and 19). The
paired window of run ``joins`` catches survivors 32 and 100 on the spacing
limit, because each makes some joins wait for a record read or for their
join read. The table lists the mutants that the design bench does not catch.

.. table:: Mutants that survive the design bench

   ======  ==================================================  ===============================================================
   Mutant  Change                                              Why it survives
   ======  ==================================================  ===============================================================
   20      bit 15 of the request inverted in the fallback      the fallback is taken only when no request lies at or above the
           term of the link-write pick, lane 0                 head walker, so bit 15 is 0 there; the pick is the same for all
                                                               2^20 request words and head values
   25      a walker's flagged bit set when its link word is    the flagged bit is read only together with the pending-write
           written                                             bit, which the same write clears, and every new pending write
                                                               clears it again
   28      bit 6 of the turn mask inverted in the reread       only the order of rereads on lane 1 changes, and rereads only
           pick of lane 1                                      wait: the paired window moves by 13 cycles or less, also in a
                                                               form with its junctions in lane 1, and ``ring`` by 8 or less,
                                                               all inside both limits
   5       clock of walker 2's outer-hit gate inverted         the register loads half a cycle early from data that are stable
                                                               for the whole cycle; the probe bench sees the gated clock edge
   30      lane 2's cell-list SRAM enabled in every cycle      the extra reads change the read register only outside the cycle
                                                               in which a walker takes its data; the probe bench sees the reads
   90      a lane 2 junction taken as resolved for the         until its next reread the joiner takes the raw predecessor slot
           joiner's flags (control)                            as the flags, so it is numbered early or as before, and never
                                                               wrongly, because the junction is never last; the paired window
                                                               moves by one cycle
   ======  ==================================================  ===============================================================

On the RTL frozen at ``56fa757`` the design bench alone catches 27 of 30
and 20 of 20, and both benches 29 of 30 (run 23). The limit runs hold the
spacing of every window to the cycles recorded from the frozen RTL, which
catches the mutants that only slow extraction (26, 29 and 31 of the draw).
The survivor of both benches is 30: a walker taken in the cycle the record
limit is reached keeps a wrong discard flag for one cycle, which no port
shows. The probe bench's extractor monitor and the summary bench see it on
the RTL, but sign-off simulates mutants on a flattened copy, to which the
monitor cannot bind. On revision B, with both changes, the design bench
alone catches 27 of 30 and 20 of 20 (survivors 7, 30 and 31, release run
28), and both benches 29 of 30 (survivor 30) once revision B's
configurations run the probe bench's limit runs as revision A's does; with
six probe runs only, 31 survived both benches too (runs 25 and 27).

Forms of the paired window with fewer bottom cells evolve longer. The forms
with 9 and 6 bottom cells in place of 12 are played in the design bench's
``forest`` run, within both cycle limits (run 23).

6 Review of the macro layout for the new outline
================================================

The macro layout of the specification's section 7 for the outline that
replaces release 1.0's was reviewed before its first placement, against the
requirements and that section alone, with the kit's SRAM views for pin
positions. The review worked the counter loop and walker wire lengths, the
channels, the pin counts of each edge, the SRAM clock branch and the outline
arithmetic. The table gives the faults found, the fix and the run that
covers each.

.. table:: Findings on the macro layout

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Fix                                             Covered by
   ====  ========  ============================================  ==============================================  ============================================
   F1    medium    ``clk`` could take any slot of the south      ``clk`` takes the west end of the span          ``flow/pins.tcl`` places it at x = 1,711.20
                   span; at its east end the wire to lane 0's    (2,453 um, five buffers)                        um (run 20); the SRAM leads are
                   link SRAM is 2,865 um and the lead over the                                                   measured by ``make sram-offset`` on the
                   register tree drops to about 0.002 ns                                                         routed database, not yet run
   F2    medium    lane 2's SRAM pins face the back edges of     none: the 150 um strip holds lane 2's wrapper   global route of run 19, no overflow
                   the claimed-hit and candidate SRAMs at 150    registers, and its other nets leave through
                   um, over 556 of 596 um                        the 40 um channel and round the claimed-hit
                                                                 SRAMs (section 7)
   F3    medium    4 um is no multiple of the 0.48 um site, so   the 4 um pitch only sizes the span; the pin     ``make check-floorplan``: pin sides and
                   103 ports at a site pitch would need 440.64   placer puts the ports on its own track grid     channels pass on runs 19 and 20
                   um and shrink the channels                    inside the 412 um span
   F4    low       the south ports were said to lie under the    wording: the centre of the core lies over       none needed
                   counter core; the centre lies over lane 1's   lane 1's cell-list SRAM, 72 um west of the gap
                   cell-list SRAM
   F5    low       macro sizes rounded, gap edge at 1,660.66     the kit's sizes in the table, gap edge at       none needed
                   um against 1,660.64 um                        1,660.64 um
   F6    low       the netlist's figures credited to run 17      the netlist of ``c55e7ab``, synthesized again   none needed
                   while the limits name run 16                  in run 17
   ====  ========  ============================================  ==============================================  ============================================

The cases that showed no fault, with their figures: against release 1.0 the
counter loop wire from each lane sequencer to a core at the die centre is
about 265 um shorter (longest 862.6 um against 1,127.8 um), and the longest
walker read to a lane SRAM pin is 1,828.6 um against 2,018.3 um; every gap
between macros or to the core edge is 0 or at least 40 um; the west edge
takes 100 ports on 1,580 um and the east edge 131 ports with 142 um to each
candidate SRAM; the fill is 45.93%, the aspect 1.998 for the core, and the
die 2.9% under the specification's bound. The placed design then put the
counter core west of the walkers (flops centred at x = 575 um in run 19), so
the counter loop and the bank reads are longer than the review's case of a
core at the centre; run 17's record gives the cause and the region trial.

7 Review of the cycle limits on built windows
=============================================

The cycle limits of the specification's section 5 were tested after release
1.1 with windows built to load extraction, each without a bank conflict and
with evolution near its bound, first on the RTL frozen at ``56fa757`` and
then after each mend. The table gives each window that missed a limit or a
timing goal, the fix and the run that covers it.

.. table:: Findings on the cycle limits

   ====  ========  ============================================  ==============================================  ============================================
   ID    Severity  Failing case                                  Fix                                             Covered by
   ====  ========  ============================================  ==============================================  ============================================
   C1    high      run deep on 56fa757: 205 of 278 walks end at  a walk numbered as dropped frees its walker as  run deep of the probe bench, both limits and
                   once but keep their walker until the ring     soon as its writes are made; walkers are taken  every window's recorded spacing
                   retires it in top order, so new tops wait     from a free mask and ordered by an age
                   with all 16 walkers held; 4,204 and 4,220     register (section 4.3.3)
                   cycles
   C2    high      run cross after C1: 236 at-once drops of      the first step after a count-7 top probes the   run cross of the probe bench
                   every lane check their predecessor at lane    predecessor's count at its bank's own port;
                   0's bank, and 126 joins each read a claimer   claimer records are read for the walk after
                   record as they retire, four cycles apiece;    the head while the head waits
                   4,239 and 4,256 cycles
   C3    high      run groups after C2's reads alone: about 180  the probes of C2, and the head's step goes      run groups of the probe bench
                   at-once drops, then eight long walks each     first at every bank
                   followed by fifteen top-alone joins that
                   wait behind it, with the joins winning the
                   head's bank port; 4,108 cycles
   C4    medium    the age-ordered flag and link write pick put  writes are taken in turn from the rotating      placement of runs 30 and 33
                   a 16-way compare in front of every write      pointer of the reread pick
                   enable: -3.16 ns at placement (run 29)
   C5    medium    the select of the walk after the head sat in  the two walks after the head are taken into     placement of run 33
                   front of the candidate SRAM enables: -2.22    registers a cycle ahead
                   ns at placement (run 32)
   C6    low       CHAINS_JOINED takes two in a cycle only for   none                                            the self-test's faulty copy ``joined`` is
                   a head retirement beside a dropped joined                                                     not rejected, which is listed
                   walk, which no window builds (section 5)
   C7    high      run spread after C3: parents in any lane,     a walker asks for no step at the bank in the    run spread of the probe bench; the bench
                   196 at-once drops, seven long walks each      cycle of its probe offer, and a top that ends   step-grant checks (faulty copies ``steps``
                   followed by some fifteen top-alone joins,     at once leaves the numbering as soon as it      and ``offers``)
                   many on an earlier walk; the drops' offer     ends
                   steps took the banks from new tops, which
                   then waited at the walker pool; 4,115 cycles
   ====  ========  ============================================  ==============================================  ============================================

No proof yet covers every window. Section 5 gives what is proved of the
bound and the windows measured. Searches by hill climbing over parent lists
of the ``spread`` construction made some 36,600 bench runs, about 23,800 on
candidate forms of the C7 mend and 12,800 on the RTL in the tree. The
slowest window found on that RTL spaces its copies 4,058 cycles apart, 38
inside the limit, and is run ``searched`` of the probe bench (runs 35 to
40). No search found a window over either limit on it. A reported window of
the same construction, run ``tight`` of the probe bench, spaces its copies
4,068 cycles apart on that RTL, 28 inside the limit.
