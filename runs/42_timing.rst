.. ==========================================================================
.. 42_timing.rst: extractor timing, synthesis script and repair
.. ==========================================================================

=====================================================
Runs 42 to 46: extractor timing and the flow's repair
=====================================================

Run 41 routed the RTL of ``1fbc606`` and missed setup by 1.58 ns after the
route ECO's first round. Its paths were read again on that database with
sign-off's parasitics (slow corner, an own ``report_checks`` per endpoint
group). Less than half of each failing path was logic:

- the term select of the chi-square unit (``_303475_``, an
  ``sg13g2_a22oi_1``) drove 0.24 pF of wire at a 3.09 ns slew and took
  2.29 ns on the worst path (``tag5`` to ``wb_sum[211]``), above the
  library's own 2.51 ns limit;
- 20 fanout buffers of the route ECO were ``sg13g2_dlygate4sd3_1`` delay
  cells of 1.5 to 1.8 ns each, because that stage sets ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` out of use and a delay cell is then the weakest buffer
  left;
- the clock tree stage's repair had built series chains of
  ``rebuffer`` cells on one net, 17 on the path from ``discard[7]`` to
  ``w_want[7]`` (2.3 ns after the route ECO sized them to
  ``sg13g2_buf_4``);
- the rest came from the area script of ABC, whose mapping turned the
  walker picks and the counters' increments into ripple chains of two-input
  gates.

Changes
=======

Flow (``0b1ceb0``):

- ABC's delay script (``ABC_AREA = 0``) in place of the area script. On the
  RTL of ``1fbc606`` it maps to 73,176 logic cells and 2.67 mm2 against
  95,315 and 2.83 mm2, and 46.1% of the core at the floorplan (target 46%).
- A flow limit of 1.0 ns transition on every net (``flow/tcc.sdc``), which
  sign-off does not read.
- ``sg13g2_buf_1`` out of use for repair, and the delay cells out of the
  route ECO's setup repair, where ``sg13g2_buf_2`` is out of use too. From
  ``0b1ceb0`` to ``63f8df2`` the delay cells were out of use in every
  stage but the clock tree's hold repair; hold repair at global route then
  had only buffers and stalled in run 44 (below).
- Timing repair on global route's parasitics before detailed routing
  (``SKIP_INCREMENTAL_REPAIR = 0``).

RTL, without a cycle changed (``14e169e``, ``84a882d``): the term leaves
the chi-square unit with a decoded walker tag; the write and reread picks
are a flat AND-OR over the requests ahead in turn order; a link word's
leave flag is its walker's own pick and link bit; each walker's sum less its
claimer's is formed beside the head select; each lane's read fields come
from the head's own select, the lowest step or the reread pick, chosen after
the requests. The design bench (12 runs), the probe bench (16 runs, every
recorded spacing met exactly) and the summary bench (5 runs) pass on each
form.

Runs
====

All runs are at 8 threads except where a count is given, on the flow SDC at
the slow corner. Run 42 is the flow of ``0b1ceb0`` on the RTL of
``1fbc606`` with the decoded term tag. Run 43 repeats run 42's clock tree
from its placement without the buffer move of ``repair_timing``
(``SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split``, 6 threads),
to see whether the chains come from that move. Run 44 is ``0b1ceb0`` on the
RTL of ``14e169e``, started for detailed routing. Runs 45 and 46 are
``84a882d`` at 6 threads, through placement (run 45) and through the clock
tree (run 46, with the delay cells out of use but for its hold repair, as
at ``84a882d``) and global route (with the setting of ``63f8df2``).

.. table:: Runs 41 to 46 (flow SDC, slow corner)

   ===  ============  =========  ========  ========  ==============================
   Run  Stage         WNS (ns)   TNS (ns)  Hold      Note
   ===  ============  =========  ========  ========  ==============================
   41   placement     -2.002     -714.9    --        1fbc606, area script
   41   clock tree    -0.88      -305.5    +0.10
   41   global route  -2.158     -658      --        no repair at this stage
   42   placement     -1.198     -455.2    --        72,176 logic cells
   42   clock tree    -0.80      -290.8    +0.10
   42   global route  -1.037     -654.0    --        repair from -1.076; stopped
   43   clock tree    -0.94      -209.2    +0.10     no buffer move
   44   placement     -1.632     -194.8    --        75,280 logic cells
   44   clock tree    -1.07      -59.2     +0.10
   44   global route  -0.706     -28.0     --        161 endpoints, setup repair
   45   placement     -1.560     -125.2    --        75,561 logic cells
   46   clock tree    -0.24      -5.97     +0.10     from run 45's placement
   46   global route  -0.468     -22.5     --        326 endpoints, setup repair
   ===  ============  =========  ========  ========  ==============================

Run 42 was stopped in its global route's hold repair, after the setup
repair had read -1.037 ns. Run 44's hold repair at global route, with
buffers alone, stood at -0.094 ns on scan inputs (``u_core.eval_own[11]``
``SCD``) from pass 920 to pass 1,080, adding buffers without gain, and was
stopped. A ``repair_design`` on run 44's clock tree database with only
``sg13g2_buf_1`` out of use inserted 25 buffers and no delay cell, so
``63f8df2`` keeps only ``sg13g2_buf_1`` out. Run 44 was started again from
its clock tree database with that setting and stopped in the setup repair
at global route (-0.749 ns after 2,175 passes) to free the threads; its
detailed routing was not run. Run 43's clock tree repair ended at -0.94 ns
against run 42's -0.80 ns, so the buffer move stays; run 42's tree still
holds a chain of 31 ``sg13g2_buf_2`` within 20 um on the head select to
``stage_sum``, so the chains do not come from the buffer size. Their cause
is not found.

Run 44's worst paths after placement were the bank read grant
(``ex_rd_slot``, ``read_top``, ``read_expect``, ``w_want``), the stage's
inner hits (``stage_inner``) and ``later_record``; the write-back sums
fell from -1.20 ns (run 42) to -0.63 ns and ``stage_sum`` from -0.91 to
-0.71 ns. After run 44's repair at global route the worst endpoint is
``ex_rd_slot[5]``. In run 45 the bank read grant still leads at -1.56 ns,
from ``discard`` and ``w_expect`` through the order rule's compare, the
step request and the read field select. Run 46's global route has no overflow
(36.4% of the routing resources, 11.18 m of wire). With its parasitics the
worst path read -2.032 ns before the stage's setup repair and -0.468 ns
after it (TNS -22.5 ns on 326 endpoints, worst ``stage_sum[3]``); the hold
repair that follows was still running on 467 endpoints when this record
was written.

Not run
=======

No run of this record reached detailed routing, the route ECO, ``make
route-size``, sign-off or the ECO stages. Nothing of these runs is recorded in
``runs/signoff.csv``.
