.. ==========================================================================
.. 06_frozen_rtl_routed.rst: frozen RTL to GDS, repair and sign-off
.. ==========================================================================

==============================================
Run 06: frozen RTL to GDS and sign-off
==============================================

The RTL of commit ``d230a88`` (the freeze) was taken to GDS with the flow of
commit ``c4925b3`` (repair margins, clock fanout split, shift-mode bounds),
then through the first version of the post-route repair, and signed off
with 8 threads. The floorplan script sized the outline that is now frozen:
core 2,852.16 x 1,428.84 um, die 2,872.32 x 1,451.52 um, 45.9% at the
floorplan.

.. table:: Flow stages

   ========================  ======================================================
   Stage                     Result
   ========================  ======================================================
   Placement                 flow SDC WNS -0.264 ns, TNS -1.51 ns; cycle A 0.485 ns
   Clock tree and repair     4 buffers split, setup +0.19 ns, hold +0.10 ns
   Global route and repair   overflow 0, 320 hold buffers, 8.5 min
   Detailed route            0 violations, 0 antenna
   Post-route repair         120 cells moved or added, 208 nets routed again, 0 violations
   ========================  ======================================================

.. table:: Sign-off of the repaired database

   ============  =============================================================
   Check         Result
   ============  =============================================================
   passed        25 checks, among them drc, lvs, ir, crossings, equiv, rtl,
                 clocks, routing, antenna, power and coverage
   slack         setup -0.804 ns func slow (4 endpoints), hold +0.051 ns
   electrical    7 pins over capacitance at the slow corner, worst 316.6 fF
                 on a repair buffer and 72.3 fF on an SRAM A_DOUT (limit 64)
   gatesim       every run from an all-ones start: cell_ready high before the
                 power-up reset had acted
   record        no row in runs/signoff.csv yet
   mutants       25 of 30 (listed)
   ============  =============================================================

Other figures of the run: 60,774 logic cells, 80,082 placed cells, 53.2%
utilization, 76.4 mW (43.1 mW of it in the clock network), IR drop 1.27 mV
(0.11%), clock latency 2.74 ns and skew 0.54 ns at the slow corner, 0 DRC
markers (main rules), setup +0.61 ns at the typical corner and +0.79 ns at
the fast corner.

.. code-block:: text

   g_lane[0].u_lane.rq_bank[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)            3.4299
   8  237.9184    1.4986    1.1342    5.7054 ^ fanout37913/X (sg13g2_buf_1)
   ...
                                      -0.8043   slack (VIOLATED)

The worst path runs through a buffer that the post-route repair added. That
repair had sign-off's parasitics read, so the nets it created had none, and
it left a 1x buffer on 238 fF. Before repair the same database read -0.20 ns
with sign-off's parasitics and +0.18 ns with placement estimates. OpenROAD
refuses to mix read and estimated parasitics in one session (EST-0104), so
the repair now runs on placement estimates with a setup margin of 0.45 ns
and 30% slew and capacitance margins (commit ``89c7fd6``).

The gate-level runs from all ones failed in the bench, not the design: its
model of the reset synchronizer starts low, so it took the first cycles for
a reset release and judged ``cell_ready`` before the power-up reset. The
check now waits until the port itself has been seen low (commit
``cd455ff``). Every run then passed on the RTL from all-zero, all-one and
random starts.
