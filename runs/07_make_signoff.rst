.. ==========================================================================
.. 07_make_signoff.rst: the whole build by make signoff
.. ==========================================================================

==============================================
Run 07: make signoff on the frozen design
==============================================

``make signoff`` was run at commit ``0244cc1`` with 8 threads, in a build
folder of its own (``BUILD=build/r06``): synthesis, the frozen outline,
placement, clock tree, routing, fill, GDS, the post-route repair and the
whole sign-off, then the project's own checks. The post-route repair
stopped on EST-0104 in this run, was changed (commits ``89c7fd6`` and
``e0c1099``), and was run again on the same routed database, followed by
sign-off and the own checks. The RTL is the frozen one; the only flow change
from run 06 is the row cut of 2.5 um at macro tops and bottoms.

.. table:: Flow stages

   ========================  =========  ==================================================
   Stage                     Time       Result
   ========================  =========  ==================================================
   Placement                 about 17   flow SDC WNS -0.160 ns, TNS -0.348 ns
   Clock tree and repair     1.9 min    4 buffers split for the fanout limit
   Global route and repair   8.7 min    overflow 0, usage 28.5%, 89 antenna diodes
   Detailed route            34 min     0 violations, 0 antenna
   Post-route repair         about 20   342 cells moved or added, 631 nets routed again,
                                        0 violations
   ========================  =========  ==================================================

Before the post-route repair the database read WNS +0.10 ns and hold
-0.14 ns on placement estimates with both corners loaded. The repair aims
for +0.45 ns there, the gap to sign-off's extraction measured on run 06.

Sign-off of the repaired database gave SIGNOFF FAIL with 27 checks passed,
one failed (electrical) and one open (mutants, listed). Timing, DRC (main
rules), LVS, gate-level simulation, equivalence, crossings, clocks and IR
drop all pass.

.. table:: Sign-off figures of run 07

   ================================  ============================================
   Figure                            Value
   ================================  ============================================
   Setup slack, func, slow           +0.020 ns (typical +0.692, fast +0.857)
   Hold slack, func, fast            +0.040 ns (slow +0.190)
   Setup slack, shift, slow          +1.726 ns
   Hold slack, shift, fast           +0.040 ns
   Clock latency, skew, slew         2.73 ns, 0.53 ns (slow), 118 ps (typical)
   Port register skew                0.163 ns
   Logic cells, placed cells         60,774, 80,025
   Registers                         12,204
   Utilization (cells and macros)    53.2%
   Power, of it clock network        75.6 mW, 42.3 mW
   Static IR drop                    1.35 mV (0.113%)
   DRC markers, router violations    0, 0
   Wire length, vias                 5.25 m, 607,687
   Coverage, lines and branches      99.7%, 99.6%
   Mutants, all and control          25 of 30, 19 of 20
   ================================  ============================================

The one electrical miss is a slew of 0.663 ns at
``g_lane[2].u_lane.u_link_sram.u_macro/A_REN`` against the SRAM's limit of
0.595 ns at the slow corner (both modes). It is listed in
``signoff/pending``.

The own checks on the routed database all passed: the floorplan and scan
targets (``make check-floorplan-final``), the scan shift through the eight
chains of 1,679 to 1,680 flops on ``clk`` and 444 on ``pclk``
(``make scan-sim-final``), the four-state reset simulation, and the SRAM
clock lead, at least 1.489 ns at the slow corner and 0.592 ns at the fast
one against holds of 1.08 and 0.42 ns (``make sram-offset``). Cycle A of the
counter loop has 0.347 ns of setup slack with sign-off's slow-corner
parasitics (``make cycle-a-final``), short of the 0.8 ns kept for ECO 1.
The first version of ``make sram-offset`` passed although its script had
stopped on an unknown option; the target now also requires the script's
last line, and a selftest with a 5 ns hold requirement fails as it should.

This run wrote ``runs/signoff.csv`` (``signoff run --record``), against
which later runs are compared.
