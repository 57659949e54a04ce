.. ==========================================================================
.. 09_make_signoff.rst: make signoff end to end, sign-off open
.. ==========================================================================

==================================================
Run 09: make signoff end to end
==================================================

``make signoff`` was run at commit ``db1d097`` with 8 threads in an empty
build folder (``BUILD=build/r08``), and ran through without a stop in
1 h 49 min: synthesis, the frozen outline, placement, clock tree, routing,
fill, GDS, the post-route repair, the hand-off views, the whole sign-off and
the project's own checks. Against run 07 it carries the flow changes that
run 08 tried on run 07's database: a slew margin of 45% in the post-route
repair and cycle A timed against 0.8 ns less than the period in the flow's
SDC. Placement gave a database identical to run 07's.

.. table:: Flow stages

   ========================  =========  ==================================================
   Stage                     Time       Result
   ========================  =========  ==================================================
   Global placement          4.9 min    identical to run 07
   Clock tree and repair     1.9 min    1,773 hold buffers; setup +0.17 ns on estimates,
                                        cycle A included with its 0.8 ns
   Global route and repair   8.7 min    overflow 0, 173 hold buffers, 95 antenna diodes
   Detailed route            26 min     0 violations, 0 antenna
   Post-route repair         about 15   84 buffers for slew and capacitance, 115 cells
                                        sized up; 409 cells moved or added, 805 nets routed
                                        again
   Sign-off                  23 min     29 checks pass, mutants open
   ========================  =========  ==================================================

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 274 s
   PASS  slack        39 of 39 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  lvs          12 of 12 items passed, 1085 s
   OPEN  mutants      1 of 2 items passed, 1363 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN tcc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The verdict is SIGNOFF OPEN: every check passes but the mutant bar, which
is listed in ``signoff/pending``. The own checks pass except cycle A:

.. code-block:: text

   cycle_a_slack_ns 0.697
   FAIL cycle A slack 0.697 ns is below 0.800 ns

.. table:: Sign-off figures of run 07 and run 09

   ================================  ==================  ==================
   Figure                            Run 07              Run 09
   ================================  ==================  ==================
   Setup slack, func, slow           +0.020 ns           +0.068 ns
   Setup slack, func, typical, fast  +0.692, +0.857 ns   +0.685, +0.853 ns
   Hold slack, fast                  +0.040 ns           +0.039 ns
   Setup slack, shift, slow          +1.726 ns           +1.900 ns
   Electrical                        1 slew pin over     passes
   Cycle A, propagated clocks        0.282 ns            0.697 ns
   Clock latency, skew (slow)        2.73, 0.53 ns       2.73, 0.53 ns
   Port register skew                0.163 ns            0.163 ns
   Logic cells, placed cells         60,774, 80,025      60,774, 80,062
   Utilization                       53.2%               53.2%
   Power, of it clock network        75.6, 42.3 mW       75.6, 42.3 mW
   Static IR drop                    1.35 mV (0.113%)    1.36 mV (0.113%)
   DRC markers, router violations    0, 0                0, 0
   Wire length, vias                 5.25 m, 607,687     5.25 m, 608,332
   Coverage, lines and branches      99.7%, 99.6%        99.7%, 99.6%
   Mutants, all and control          25 of 30, 19 of 20  25 of 30, 19 of 20
   SRAM clock lead, slow and fast    1.489, 0.592 ns     1.514, 0.603 ns
   ================================  ==================  ==================

The worst cycle A path now starts at the core's copy of the own slot
(``u_core.own_slot[8]``) and passes a ``sg13g2_buf_2`` and four
``sg13g2_buf_1`` of its fanout tree, 2.46 ns in all, before the compare
logic:

.. code-block:: text

   8  0.083  0.527  0.690  3.559 ^ u_core.own_slot[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   8  0.078  0.257  0.474  4.034 ^ place32778/X (sg13g2_buf_2)
   4  0.058  0.371  0.454  4.487 ^ place32777/X (sg13g2_buf_1)
   7  0.065  0.417  0.510  4.997 ^ place32776/X (sg13g2_buf_1)
   8  0.060  0.385  0.504  5.501 ^ place32775/X (sg13g2_buf_1)
   8  0.065  0.415  0.520  6.021 ^ place32774/X (sg13g2_buf_1)

The post-route repair ended with this path 0.378 ns inside its shortened
budget on placement estimates, so 1.18 ns against the period, and
extraction read 0.697 ns: the estimates are about 0.5 ns optimistic over
these buffer chains. The hand-off views were written from this run's
database (``make handoff``, 12 views; the view checks pass). The kit's
extra DRC rules were left out, as in every run. This run did not write
``runs/signoff.csv``; its figures are within the record check's bounds of
run 07.
