.. ==========================================================================
.. 08_route_eco_margins.rst: post-route repair with new margins
.. ==========================================================================

==================================================
Run 08: post-route repair with new margins
==================================================

Run 07 left one slew miss at an SRAM enable and 0.282 ns of setup slack on
cycle A of the counter loop (0.347 ns as first reported, with ideal clocks;
the cycle A script now propagates the routed clock tree, as sign-off does).
This run repeats only the post-route repair (``make route-eco``, 6 threads)
on run 07's routed database before its repair, with two changes, and then
runs sign-off's timing group on the result.

The slew miss is at ``g_lane[2].u_lane.u_link_sram.u_macro/A_REN``, driven
by a ``sg13g2_nor2b_1`` whose input comes from a ``sg13g2_buf_1`` carrying
0.205 pF at a 1.30 ns transition. Repair judges slew at the driver, where
the placement estimate read 0.40 ns, under the 30% margin's 0.417 ns, while
extraction read 0.663 ns at the pin. Over all 2,052 SRAM input pins,
extraction read up to 1.59 times the estimate. The slew margin of the
repair goes from 30% to 45%, which puts an SRAM pin's target at 0.327 ns
and a cell pin's at 1.38 ns.

Cycle A paths run from the lanes' request registers through the arbiters
to the read registers in the counter core. On run 07 the worst one passes
a chain of five ``sg13g2_buf_1`` on the bank read select, 1.8 ns in all,
which no repair touched because the path met the period. The flow SDC now
gives these paths 0.8 ns less than the period (``set_max_delay``, a
tightening that sign-off does not read), so repair after the clock tree
and after routing treats them as critical. A placement with the tightened
SDC (6 threads) gave a database identical to run 07's, so placement does
not react to it.

.. code-block:: text

   ECO: before repair
   worst slack max -0.35
   RSZ-0034 Found 66 slew violations.
   RSZ-0038 Inserted 84 buffers in 83 nets.
   RSZ-0051 Resized 161 instances: 161 up
   ECO: 432 cells moved or added, 868 nets to route again

.. table:: Sign-off timing of run 07 and of this run

   ===================================  =============  =============
   Figure                               Run 07         Run 08
   ===================================  =============  =============
   Setup slack, func, slow              +0.020 ns      +0.029 ns
   Hold slack, fast                     +0.040 ns      +0.041 ns
   Slew at the lane 2 link SRAM A_REN   0.663 ns       under 0.595
   Electrical check                     1 pin over     passes
   Cycle A slack, propagated clocks     0.282 ns       0.590 ns
   ===================================  =============  =============

Only the timing group of sign-off (parasitics, electrical, slack, corners,
clocks, exceptions, constrained, sdc) was run; its one failure was the
pending row of the slew miss, which no longer had anything under it. DRC,
LVS and the rest were not run on this database. Cycle A is still 0.21 ns
short of 0.8 ns. Both changes went into the next full run.
