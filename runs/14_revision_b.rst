.. ==========================================================================
.. 14_revision_b.rst: ECO 1 and ECO 2 on run 12's routed database
.. ==========================================================================

=============================================
Run 14: revision B on run 12's database
=============================================

Revision B was built in the workspace from run 12's routed database
(``build/tcc/final.odb``, byte-identical to the clean clone's) with
``make eco1 ECO_THREADS=8`` at commit ``e553a4c`` and ``make eco2
ECO_THREADS=8`` at the same commit, and signed off with ``make eco1-signoff``
with ``SIGNOFF_FLAGS=--record`` (4 threads each). ECO 2 was built again at
commit ``ea2fc16`` after its first build missed setup (below). Each stage
took about 14 and 21 minutes.

.. table:: Cells of each change

   ==========  ===========  =============  =============  ===========  =================
   Change      Cells added  Cells removed  Cells resized  Cells moved  Added plus moved
   ==========  ===========  =============  =============  ===========  =================
   ECO 1       90           6              4              1            91 (goal 300)
   ECO 2       241          90             36             21           262 (goal 300)
   ==========  ===========  =============  =============  ===========  =================

ECO 1 adds the 18 flops of the three arbiters and their grant logic, and
ECO 2 replaces the cleaner's claimed flag by 13 flops (claims of the
innermost and of the other positions, the innermost pipeline, the
innermost slot and the shortened count) and the word and decision logic.
The matching of ``flow/eco_netlist.py`` keeps every other cell of the
resynthesized modules. Each new flop sits on an existing leaf of the
free-running ``clk`` tree that drives fewer than eight sinks, and joins the
scan chain of a neighbour on that leaf. The chains hold 1,679 to 1,691 flops
on ``clk`` and 444 on ``pclk`` after ECO 2 (12,230 flops in all).

ECO 1 first routed at 8 threads with -0.105 ns of setup slack at the slow
corner, on cycle A from an arbiter's qualification flop through a new
``sg13g2_and2_1`` with seven loads and three ``sg13g2_buf_1`` of the bank
select tree, where the stage's own estimate read +0.41 ns. The same stage at
4 threads had routed with +0.049 ns, so the routes decided the sign. The
stage now sizes new gates of strength 1 with more than three loads to
strength 2, and buffers of strength 1 or 2 on paths through new cells with
less than 0.7 ns of estimated slack to ``sg13g2_buf_4``. Sizing every buffer
downstream of the change instead moved 289 cells, over the goal.

Gate simulation of ECO 1's synthesized netlist from the random start of
seed 1 failed every run on a candidate beat sent before the reset
synchronizer had asserted. The bench judged candidate beats from cycle 3
whatever the reset, and now judges them once the first core reset has acted
(commit ``108790c``). Revision A's runs 12 and 13 used the earlier bench.

Sign-off
--------

ECO 1 (commit ``ea2fc16``) gave SIGNOFF PASS with 30 checks passed, and
wrote its row of ``runs/signoff.csv``. The frozen check passes with the 18
new flops excepted from the clock tree, equivalence proves the routed
netlist against the patched RTL, and the goal reads 91 cells added or
moved.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed, 1527 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS tcc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

ECO 2's first build (249 cells added) routed with -0.18 ns at the slow
corner, and the stage now also sizes gates of strength 1 on paths through
the new cells for ECO 2 (commit ``ea2fc16``). The second build missed
setup by 0.166 ns on one endpoint of the same path, from ``write_busy``
through the hit select to a claimed-hit SRAM's address register. Its
strength-1 gates are cells that ECO 2 kept, which now drive 44 to 96 fF of
wire, and the stage's sizing looks only at paths through new cells. The
normal sign-off run of ECO 2 was stopped by the kernel's out-of-memory
killer after 630 s, with four other sign-off runs and the CI run on the
machine. By then 19 checks had passed (design, logic, frozen, equivalence,
timing but setup, electrical, power and grid) and slack had failed. Its
release run (run 15) ran every check on the same database, and its figures
stand in the ECO 2 column below. The sign-off tool counts 236 cells added
and 21 moved for ECO 2 (goal 257), the stage 241 and 21.

.. table:: Sign-off figures of revision B

   ===================================  ==============  ==============
   Figure                               ECO 1           ECO 2
   ===================================  ==============  ==============
   Setup slack, func, slow (ns)         +0.049          -0.166
   Hold slack, worst corner (ns)        +0.057          +0.060
   Setup slack, shift, slow (ns)        +1.844          +1.844
   Cycle A slack, slow (ns)             0.310           0.310
   Power, workload run (mW)             58.2            58.3
   Static IR drop                       0.088%          0.088%
   Mutants, all benches                 28 of 30        not run
   Mutants, design bench alone          26 of 30        25 of 30
   Coverage, lines and branches         99.7%, 99.6%    99.7%, 99.6%
   Verdict                              SIGNOFF PASS    not run whole
   ===================================  ==============  ==============

Own checks
----------

The shift simulation passes through every chain of both changes (8 chains,
12,218 flops after ECO 1 and 12,230 after ECO 2), the floorplan check finds
no fault, cycle A keeps 0.310 ns after ECO 1 and after ECO 2 with each
change's extracted parasitics, and the abstracts of both changes have
revision A's outline (2,872.32 x 1,451.52 um) and all 336 pins in the same
shapes (``flow/eco_abstract.py``, whose selftest rejects a pin moved by
0.48 um). ``make clock-report`` on ECO 2 gives a mean register latency of
2.448, 1.561 and 1.066 ns at the slow, typical and fast corners, within 1 ps
of revision A's. The views of revision B were written by ``make
handoff-views BUILD=build/eco2 SIGNOFF_OUT=build/signoff/tcc_eco2``.
