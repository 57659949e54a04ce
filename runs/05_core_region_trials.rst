.. ==========================================================================
.. 05_core_region_trials.rst: placement trials with a counter-core region
.. ==========================================================================

==============================================
Run 05: counter-core region trials
==============================================

Cycle A of the counter loop had 0.352 ns of slack at the placement of run
04, against the 0.8 ns kept for ECO 1. Its paths fan the bank read select
through chains of ``sg13g2_buf_1`` over about 1,200 um, because the placer
spread each counter bank over half the die. Three placement trials fenced
the counter core's registers, its arbiters and the lanes' request registers
into a square at the centre of the die (an inclusive region sized for 45%
density), with 4 threads each. The region script was not kept.

.. table:: Trials

   =====  ==================================  ===========================================  =====================
   Trial  Settings                            Outcome                                      Cycle A (ns)
   =====  ==================================  ===========================================  =====================
   a      RTL 426295e, region of 2,824 cells  resizer crash in timing-driven placement     --
   b      RTL d230a88, region of 3,178 cells  detailed placer crash in its padding check   --
   c      RTL d230a88, timing-driven off,     placed; flow SDC WNS -6.691 ns,              -4.353
          no ECO padding in the region        TNS -13,163 ns
   =====  ==================================  ===========================================  =====================

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _215241_/X: wire step options empty
   dpl::PlacementDRC::checkPadding(...)   Signal 11 received

Trial c shows the cause: the combinational read logic of the banks is not
in the region, and with the registers held in the centre the placer left
the logic between the registers and the lanes, which made every path
longer. A region that also held the read logic would need the counter core
kept as a hierarchy through synthesis, which the flat flow does not do.

The region was dropped. The frozen RTL without a region placed with cycle A
at 0.485 ns (run 06), and cycle A stays an open item in
``signoff/pending``.
