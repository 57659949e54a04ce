.. ==========================================================================
.. 10_cycle_a_fanout.rst: cycle A fanout sizing, sign-off open
.. ==========================================================================

==================================================
Run 10: cycle A fanout sizing in the post-route repair
==================================================

Run 09 left cycle A of the counter loop at 0.697 ns, 0.10 ns short of the
0.8 ns kept for ECO 1, with its worst path through a ``sg13g2_buf_2`` and
four ``sg13g2_buf_1`` in the fanout of ``u_core.own_slot[8]``. Repair had
ended with that path 1.18 ns inside the period on placement estimates, so
the estimates miss about 0.5 ns over such chains, and repair had no reason
to touch them. The post-route repair now sizes every buffer of strength 1
or 2 in the fanout trees of cycle A's start registers to ``sg13g2_buf_4``
before its own repair, and the router rebuilds the nets of every resized
cell.

The first attempt resized the buffers before the incremental global route
had started, so their nets kept wires that no longer met the new pins, and
detailed routing stopped:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) g_lane\[2\].u_lane.rq_slot\[3\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 Q ...
   [ERROR DRT-0206] checkConnectivity error.

The sizing now runs after ``global_route -start_incremental``, and a cell
whose master changed counts as moved, so its nets are routed again
(commit ``b65e9f8``). This run is ``make route-eco``, ``make handoff``, ``make signoff-run`` and
``make signoff-scripts`` at 8 threads on run 09's routed database before its
repair. The stages before the repair are the same as in run 09, whose
placement also equalled run 07's, so ``make signoff`` at this commit
repeats run 09 up to routing; it was not run end to end with this change.

.. code-block:: text

   ECO: 222 buffers in cycle A fanout trees, 217 sized to sg13g2_buf_4
   ECO: 853 cells moved, sized or added, 1576 nets to route again
   SIGNOFF OPEN tcc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   cycle_a_slack_ns 0.859
   own checks: 6 passed, 0 failed

.. table:: Sign-off figures of run 09 and run 10

   ================================  ==================  ==================
   Figure                            Run 09              Run 10
   ================================  ==================  ==================
   Setup slack, func, slow           +0.068 ns           +0.112 ns
   Setup slack, func, typical, fast  +0.685, +0.853 ns   +0.684, +0.853 ns
   Hold slack, fast                  +0.039 ns           +0.040 ns
   Setup slack, shift, slow          +1.900 ns           +1.846 ns
   Cycle A, propagated clocks        0.697 ns            0.859 ns
   Clock latency, skew, slew         2.73, 0.53 ns, 118  2.73, 0.53 ns, 123
                                     ps                  ps
   Port register skew                0.163 ns            0.162 ns
   Placed cells, utilization         80,062, 53.2%       80,061, 53.2%
   Power, of it clock network        75.6, 42.3 mW       75.7, 42.3 mW
   Static IR drop                    1.36 mV (0.113%)    1.36 mV (0.113%)
   DRC markers, router violations    0, 0                0, 0
   Mutants, all and control          25 of 30, 19 of 20  25 of 30, 19 of 20
   SRAM clock lead, slow and fast    1.514, 0.603 ns     1.509, 0.600 ns
   ================================  ==================  ==================

The worst cycle A path now starts at a lane's request register and passes
the grant of bank 0 and a fanout tree of the bank read select, which still
holds ``sg13g2_buf_1`` stages, since the select is not a register output.
Every check of sign-off passes except the mutant bar, and every own check
passes. The kit's extra DRC rules were left out, as in every run.
