.. ==========================================================================
.. 03_ci_placement.rst: placement in the continuous-integration flow
.. ==========================================================================

==============================================
Run 03: placement in a clean clone
==============================================

The continuous-integration target (``make ci``) was run in a clean clone of
commit ``6bb86a2`` with 8 threads for the flow. It took the RTL with the
extractor fix of commit ``f09525b`` through detailed placement and ran the
constraint, floorplan, cycle A and early sign-off checks on the result.

.. table:: Outline and placement

   ===========================  ============================
   Item                         Value
   ===========================  ============================
   Core                         2,828.16 x 1,417.50 um
   Die                          2,848.32 x 1,440.18 um
   Utilization at floorplan     45.9%
   Utilization after placement  46% (design area 1,841,568 um2)
   Scan chains                  7 x 1,603 on clk, 1 x 444 on pclk
   Clock gates                  158
   ===========================  ============================

The timing below is at the slow corner with placement parasitics.

.. table:: Timing at placement

   ==================================  ========  ========  =========
   Constraints                         WNS (ns)  TNS (ns)  Hold (ns)
   ==================================  ========  ========  =========
   flow SDC, SRAM clocks 1 ns early    -0.345    -0.446    +0.069
   func.sdc, ideal clocks              -0.716    --        --
   ==================================  ========  ========  =========

The worst paths on the flow SDC end in the extractor's top search. The
endpoint ``u_extractor.row_valid`` misses by 0.35 ns and ``row[2]`` by
0.10 ns, both behind the row load and walker allocation terms. The next
group starts at +0.23 ns in the cell input's skid register. The functional
SDC's extra misses are SRAM read paths and SRAM input hold, which wait for
the clock tree's SRAM offset.

Cycle A of the counter loop has 0.525 ns of slack (0.609 ns in run 02),
against the 0.8 ns kept for ECO 1. ``signoff run --early`` on the placed
database gave SIGNOFF PARTIAL with its four checks passed.

The WNS of -0.345 ns is within the -0.36 ns allowed at placement. The
extractor paths and the cycle A margin were left for the clock tree stage,
where timing repair runs on propagated clocks.
