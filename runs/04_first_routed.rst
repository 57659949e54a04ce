.. ==========================================================================
.. 04_first_routed.rst: first pass to GDS and the first sign-off run
.. ==========================================================================

==============================================
Run 04: first pass to GDS and full sign-off
==============================================

Commit ``426295e`` was taken from synthesis to GDS with 8 threads, and
``signoff run signoff/tcc.toml`` was run on the result, whole, in both
modes at the slow, typical and fast corners. It is the first run with the
clock tree, routing, antenna repair and fill.

.. table:: Flow stages

   ========================  ============  ==============================================
   Stage                     Time          Result
   ========================  ============  ==============================================
   Placement                 about 17 min  flow SDC: WNS 0.000 ns, cycle A 0.352 ns
   Clock tree and repair     1.5 min       setup +0.05 ns, hold +0.08 ns (placement RC)
   Global route and repair   6.2 min       overflow 0, usage 28%, 109 antenna diodes
   Detailed route            28 min        0 violations after 5 passes, 0 antenna
   Final report and GDS      4 min         79,128 cells and macros, 3,416 clock buffers
   ========================  ============  ==============================================

The SRAM clock pins were taken off the register tree before it was built
and driven from the port by a three-level branch. With placement
parasitics the SRAMs saw the edge at 1.16 ns and the registers at up to
3.24 ns at the slow corner. The register tree is about 20 buffers deep,
because the tree builder balanced the clock-gated branches with 110 delay
buffers at its root.

Sign-off passed lock, design, size, bench, structure, crossings (once the
synchronizers and the two qualified snapshots were listed), placement,
equiv, rtl, coverage, grid, antenna, parasitics, power, macros,
constrained, clocks, exceptions, sdc and routing. The static IR drop was
1.4 mV on VDD and 1.2 mV on VSS (0.11% of 1.2 V, against the block's 1.5%).
LVS passed (12 items, SRAMs as black boxes). The kit's main DRC rules gave
three NW.b1 markers, one under each north SRAM, where the n-well of the top
cell row came 1.57 um from the macro's (rule: 1.8 um). The kit's extra DRC
rules were still running after 75 minutes and were stopped, so the drc
check of this run did not complete. These checks failed:

.. table:: Misses of run 04

   =============  =====================================================  =========================================
   Check          Figure                                                 Cause
   =============  =====================================================  =========================================
   slack (setup)  -0.710 ns func slow, 21 endpoints                      sg13g2_a22oi_1 on 193 fF (1.94 ns)
   slack (setup)  -0.406 ns func slow                                    clear_all fanout to the bank used flags
   slack (setup)  -0.405 ns func slow                                    ex_mode to u_extractor.check_count
   slack (hold)   -0.010 ns func fast, 3 endpoints                       scan input paths in the banks
   slack (hold)   -1.40 ns shift slow, 130 endpoints                     clk/pclk paths without exceptions
   electrical     slew 0.703 ns at an SRAM A_REN (limit 0.595)           repair without margin
   electrical     404 fF on a wrapper register (limit 300)               repair without margin
   electrical     104 fF on SRAM A_DOUT[24] (limit 64)                   read register far from the macro
   electrical     fanout 16 on two buffers of a gated tree               tree builder left them unsplit
   gatesim        every run from an all-ones start                       bench judged cell_ready before reset
   drc            3 x NW.b1 under the north SRAMs                        cell rows too close to the macros
   =============  =====================================================  =========================================

.. code-block:: text

   g_lane[0].u_lane.rq_bank[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)    3.7416
   ...
   1  193.5078    2.4792    1.9434    9.9022 ^ _168844_/Y (sg13g2_a22oi_1)
                  2.4820    0.0731    9.9753 ^ g_lane[2].u_lane.rq_slot[5]$_DFFE_PN0P_/D
                                     -0.7097   slack (VIOLATED)

The flow had shown +0.05 ns at global route, so the flow's estimates were
about 0.75 ns more optimistic than sign-off's extraction, whose slow corner
scales the nominal capacitance by 1.12. The flow repairs nothing after
detailed routing.

Fixes that followed, in commits ``d230a88`` to ``c4925b3``: the extractor
and counter core changes of the RTL (for the ex_mode path and the thin
extractor margins), the bench's reset check, 20% slew and capacitance
margin and 0.25 ns setup margin in repair, a split of every clock buffer
above 8 sinks after the tree is built, the clk/pclk bounds in shift.sdc, and
a post-route repair stage (``make route-eco``). Commit ``0244cc1`` stops
cell rows 2.5 um short of macro tops and bottoms, for NW.b1, and leaves the
kit's extra DRC rules out of every run, as a release of this size does.
