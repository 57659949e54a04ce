.. ==========================================================================
.. 02_first_placement.rst: first placement at 7.142 ns
.. ==========================================================================

=============================================
Run 02: first placement on the floorplan
=============================================

The flow was taken through detailed placement at 7.142 ns on the RTL of
commit ``9fddd6c`` with the flow scripts that were committed next, with 8
threads. Scan flops were swapped in after the floorplan and eight chains
were stitched after global placement (seven of 1,603 flops on ``clk``, one
of 444 on ``pclk``).

The floorplan sizes a 2:1 core from the synthesized area: 0.993 mm2 of
cells, 0.175 mm2 for the scan flops (11,669 flops at 15 um2) and 0.668 mm2
of macros give 46.0% of a 2,825.28 x 1,413.72 um core. The die is
2,845.44 x 1,436.40 um.

.. table:: Timing at placement, slow corner, placement parasitics

   ==================================  ========  ========  =========
   Constraints                         WNS (ns)  TNS (ns)  Hold (ns)
   ==================================  ========  ========  =========
   flow SDC, SRAM clocks 1 ns early    -0.247    -4.12     +0.069
   func.sdc, ideal clocks              -0.672    -22.7     -0.748
   shift.sdc                           0.000     0.000     -0.748
   ==================================  ========  ========  =========

The flow SDC models the timing plan's SRAM clock offset (section 6 of the
specification) as a latency of -1.0 ns on the SRAM clock pins, which the
clock tree must build for real. ``func.sdc`` sees the ideal clocks, so its
extra misses are SRAM read paths and SRAM input hold. The worst paths on
the flow SDC end at ``u_cell_in.in_data`` (the skid buffer's load enable
depends on ``cell_last``), and the worst path on ``func.sdc`` came from the
extractor's top search:

.. code-block:: text

   Startpoint: u_extractor.settle$_DFF_PN0_
   Endpoint: u_extractor.visited[118]$_DFFE_PN0P_
     0.65    0.65 ^ u_extractor.settle$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...     2.16 v place33499/X (sg13g2_buf_1)
     ...     7.17 v u_extractor.visited[118]$_DFFE_PN0P_/D
                 -0.59   slack (VIOLATED)

The settle flop gated all 128 bits of the search mask through a chain of
buffers. Commit ``f09525b`` takes it out of the mask and applies it to the
load only. An earlier placement of the same day showed the sorter's lowest
entry search as a ripple chain of 128 NAND stages (-3.73 ns); commit
``9fddd6c`` rebuilt it as a seven-stage tree.

The counter loop's cycle A (``scripts/cycle_a_slack.tcl``) has 0.609 ns of
slack, short of the 0.8 ns that the specification keeps for ECO 1. It is
listed in ``signoff/pending``.

Clock tree, hold repair and routing were not run.
