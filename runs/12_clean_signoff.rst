.. ==========================================================================
.. 12_clean_signoff.rst: make signoff from a clean clone, new clock tree
.. ==========================================================================

=====================================================
Run 12: make signoff from a clean clone, SIGNOFF PASS
=====================================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` was run at
commit ``64910f0`` in a fresh clone with an empty build folder, and ran
through without a stop in 1 h 35 min. The sign-off command gave SIGNOFF PASS
with 28 checks passed. Seven of the eight own checks passed. ``make
ring-latency`` failed as expected on the frozen RTL (review case S5, listed in
``signoff/pending``), so ``make signoff`` ended with exit status 2.
``runs/signoff.csv`` is this run's record.

A second build of the same commit in another folder with the same thread
count gave a byte-identical ``final.odb``. The revision B scripts were
developed on that copy.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 236 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  lvs          12 of 12 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1060 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1139 s
   SIGNOFF PASS tcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean clone, which lies
outside the project's workspace, and reported itself not applicable; its
line is left out above. ``signoff lock`` passes in the workspace at the same
commit.

.. table:: Flow stages

   ========================  =========  ==================================================
   Stage                     Time       Result
   ========================  =========  ==================================================
   Synthesis and floorplan   1.4 min    125,511 cells with buffers, 60,774 logic cells
   Global placement          5.1 min    --
   Clock tree and repair     1.5 min    1,037 hold buffers (1,773 in run 10)
   Global route and repair   6.8 min    overflow 0, 24 hold buffers, 105 antenna diodes
   Detailed route            27 min     0 violations, 0 antenna
   Post-route repair         about 15   218 buffers sized to sg13g2_buf_4 in cycle A's
                                        fanout, 733 cells moved, sized or added, 1,375
                                        nets routed again
   Sign-off                  19 min     28 checks pass
   Hand-off views and own    about 10   views read sign-off's slacks within 0.03 ns
   checks
   ========================  =========  ==================================================

Clock tree
----------

Run 10's register tree was about twenty buffers deep. The tool put a
repeater every 100 um on the trunk, gave each leaf the trunk's
``sg13g2_buf_16`` and balanced the gated branches with dummy loads and delay
buffers. The trunk repeaters now stand 200 um apart, the leaves are
``sg13g2_buf_4`` (at most eight flops within about 50 um), and dummy loads
are off. On this placement run 10's settings give 3,361 ``sg13g2_buf_16``,
56 ``sg13g2_buf_8`` and 393 inverters in the clk tree, and the new settings
1,869 ``sg13g2_buf_16`` and 1,070 ``sg13g2_buf_4`` and no inverter, beside
the 155 clock gates in both. The SRAM branch, three levels of ``sg13g2_buf_16`` in run 10 (one
beside the port, one for each half of the die, one beside each macro), is now a spine of repeaters at most 500 um apart
from the clock port north through the gap between the macro rows, with a tap
at each row of macro clock pins and runs west and east to a leaf buffer
beside each macro (``flow/cts_post.tcl``).

The table compares both trees on the same placement. "CTS" figures come from
``scripts/clock_tree_report.tcl`` on the database after the tree, with
placement estimates at the slow corner (run 10's settings rebuilt from
commit ``fc03b8c`` for this table). Sign-off figures are run 10's record and
``make clock-report`` on this run's database with sign-off's parasitics.

.. table:: Clock tree before and after

   ======================================  ==================  ==================
   Figure                                  Run 10's tree       Run 12
   ======================================  ==================  ==================
   Cells in the clk tree (with 155 gates)  3,965               3,094
   Register levels, CTS (min, mean, max)   17, 20.0, 23        12, 15.1, 18
   SRAM levels                             3                   3 to 6
   Register insertion, CTS, slow (mean)    2.28 ns             1.84 ns
   Register insertion, sign-off, slow      2.73 ns             2.45 ns (2.17 to 2.71)
   Register insertion, sign-off, fast      --                  1.07 ns (0.93 to 1.22)
   Least SRAM lead, sign-off, slow / fast  1.509 / 0.600 ns    1.179 / 0.524 ns
   Skew at the port registers (sign-off)   0.162 ns            0.252 ns
   Hold buffers after the tree             1,773               1,037
   Clock network power, workload run       42.3 mW             24.9 mW
   Total power, workload run               75.7 mW             58.1 mW
   Setup slack, slow (sign-off)            +0.112 ns           +0.049 ns
   Hold slack, fast (sign-off)             +0.040 ns           +0.061 ns
   ======================================  ==================  ==================

The aim of 1.5 ns of insertion at the slow corner is not reached. The SRAMs'
inputs need 1.08 ns of hold at the slow corner and 0.42 ns at the fast one,
and the branch has to cross the die to them. Lane 0's link SRAM lies about
2,660 um of wire from the clock port and sees the edge at 1.27 ns at the
slow corner, so the mean register arrival can come down to about 2.35 ns
at most before the lead of that macro falls under its hold. The register
tree now sits 0.10 ns above that floor at the slow corner and 0.10 ns at the
fast corner. A shorter tree needs the SRAM inputs' hold met on the data
side instead of by the lead, which the specification does not allow.
Two further attempts with SRAM repeaters 300 and 200 um apart were started
in an earlier session and lost with its machine before they finished, so
they decided nothing.

Timing and power
----------------

.. table:: Sign-off figures, run 12

   =====================================  ==========  ========  ========
   Figure                                 Slow        Typical   Fast
   =====================================  ==========  ========  ========
   Setup slack, func (ns)                 +0.049      +0.682    +0.850
   Hold slack, func (ns)                  +0.230      +0.123    +0.061
   Setup slack, shift (ns)                +1.844      +3.937    +5.113
   Mean clk arrival (sign-off, ns)        2.331       1.486     1.015
   Mean pclk arrival (sign-off, ns)       1.064       0.680     0.458
   =====================================  ==========  ========  ========

Power on the workload run is 58.1 mW (internal 44.3, switching 13.8,
clock network 24.9, macros 1.7), static IR drop 0.088% (1.05 mV) against
the block's 1.5%. Cycle A has 0.827 ns of setup slack with sign-off's
slow-corner parasitics (``make cycle-a-final``), against 0.859 ns in run 10
and the 0.8 ns kept for ECO 1. Utilization of the core is 51.6% with the
macros.

Own checks
----------

.. code-block:: text

   === check-floorplan-final     pass
   === scan-sim-final            pass, 8 chains
   === xprop-sim                 pass
   === cycle-a-final             cycle_a_slack_ns 0.827
   === sram-offset               0 failed at slow and at fast
   === sram-offset-selftest      pass
   === ring-latency              FAIL RING window_cycles 4666 (limit 4096), first_candidate_cycles 4682 (limit 4200)
   === ring-latency-selftest     pass
   own checks: 7 passed, 1 failed

Not run in this run: the kit's extra DRC rules (left out in every run) and
``make clock-report``, which was run afterwards on this run's database.
