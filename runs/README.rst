.. ==========================================================================
.. README.rst: table of runs of block tcc
.. ==========================================================================

================
tcc runs
================

Every run that decided something has a record beside this table. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty,
from placement parasitics until the design is routed. WNS and TNS are for
the flow SDC, which models the planned SRAM clock offset before the clock
tree; the functional sign-off SDC is given in the records.

.. table:: Runs

   ===  ==========  ===============  ========  ========  =========  ========  =====  ==========================
   Run  Commit      Stage reached    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area
   ===  ==========  ===============  ========  ========  =========  ========  =====  ==========================
   01   0fe9d20     synthesis        --        --        --         --        --     45,997 cells (3 lanes)
   02   9fddd6c     placement        -0.247    -4.12     +0.069     --        --     4.0 mm2 core, 48.7%
   03   6bb86a2     placement        -0.345    -0.446    +0.069     --        --     4.01 mm2 core, 46%
   04   426295e     sign-off         -0.710    -4.89     -1.40      0         3      4.01 mm2 core, 53%
   05   d230a88     placement        -6.691    -13,163   +0.069     --        --     region trials, dropped
   06   d230a88     sign-off         -0.804    -2.81     +0.051     0         0      4.08 mm2 core, 53.2%
   07   0244cc1     sign-off         +0.020    0.000     +0.040     0         0      4.08 mm2 core, 53.2%
   08   a774add     route ECO        +0.029    0.000     +0.041     --        --     run 07's database, timing only
   09   db1d097     sign-off         +0.068    0.000     +0.039     0         0      4.08 mm2 core, 53.2%
   10   b65e9f8     sign-off         +0.112    0.000     +0.040     0         0      4.08 mm2 core, 53.2%
   11   a25e51b     synthesis        --        --        --         --        --     60,786 logic cells (flow)
   12   64910f0     sign-off         +0.049    0.000     +0.061     0         0      4.08 mm2 core, 51.6%
   13   5a1c651     release          +0.049    0.000     +0.061     0         0      run 12's database, mutants 25/30
   14   ea2fc16     ECO sign-off     -0.166    -0.166    +0.057     0         0      revision B; ECO 1 +0.049, PASS
   15   ea2fc16     release          -0.166    -0.166    +0.060     0         0      A and B: mutants 25/30
   16   c55e7ab     global route     -0.41     -31.7     +0.10      0         --     88,274 cells, 56.2% at floorplan
   17   --          placement        -1.424    -165.9    +0.069     --        --     88,605 cells, 5.09 mm2 die, 45.9%
   18   8d5659d     clock tree       -0.17     -0.45     +0.10      --        --     90,581 cells, 5.09 mm2 die, 45.9%
   19   8d5659d     global route     -0.34     -15.6     +0.10      0         --     90,581 cells, 5.16 mm2 die; stopped
   20   ba0c98a     detailed route   -0.009    -0.0      -0.003     0         0      90,404 cells, 5.16 mm2 die, 45.9%
   21   a113f3c     route ECO        -0.239    -1.84     +0.029     --        0      run 20's database, round 1; 53.0%
   21   69ce9ce     sign-off         -0.791    -2.51     +0.049     --        0      round 2; FAIL: setup, SRAM cap
   22   2c380ac     route size       -0.79     -2.51     +0.05      --        --     run 21's database before sizing
   22   52fea2f     route size       -0.38     -0.97     +0.05      --        0      round 1, own extraction
   22   52fea2f     sign-off         -0.375    -0.968    +0.049     0         0      round 1; FAIL: setup, 6 opens
   23   56fa757     clock tree       -0.13     -0.13     +0.10      --        --     91,106 cells, 5.16 mm2 die
   23   8bec4b2     detailed route   -1.56     -215.15   -0.13      0         0      sign-off's extraction, no GRT repair
   23   8bec4b2     route ECO        -0.14     -0.77     +0.03      --        0      round 1, sign-off's extraction
   23   8bec4b2     route ECO        -0.173    -0.354    +0.024     --        0      round 2, sign-off timing groups
   24   bc4ba43     route size       +0.01     0.00      +0.02      --        0      run 23's database, round 2, own extraction
   24   d7ad9fe     sign-off         +0.010    0.000     +0.024     0         0      SIGNOFF PASS, recorded; 5.16 mm2 die
   25   bc4ba43     ECO sign-off     +0.010    0.000     +0.024     0         0      revision B, ECO 1: PASS, 125 cells
   25   df26406     ECO stage        +0.00     0.00      +0.02      --        --     ECO 2: 344 cells added or moved, stopped
   25   ab2474a     ECO stage        +0.01     0.00      +0.02      --        --     ECO 2: 310 cells added or moved, stopped
   26   d7ad9fe     release          +0.010    0.000     +0.024     0         0      revision A: SIGNOFF PASS, mutants 27/30
   27   edd947e     ECO sign-off     +0.010    0.000     +0.024     0         0      ECO 2: FAIL, one undriven input
   27   0c8dba6     ECO sign-off     +0.010    0.000     +0.024     0         0      ECO 2: PASS, recorded, 232 cells
   28   e5b958b     release          +0.010    0.000     +0.024     0         0      revision B: SIGNOFF PASS, mutants 27/30
   29   3c8d931     placement        -3.160    -1,475    +0.071     --        --     94,382 cells, age-ordered writes
   30   --          placement        -1.563    -302      +0.069     --        --     95,691 cells, writes in turn
   31   fc6d618     synthesis        --        --        --         --        --     93,977 logic cells
   32   e084c94     placement        -2.216    -746      +0.069     --        --     93,511 cells, reads ahead
   33   c4fa753     placement        -3.713    -2,435    +0.069     --        --     96,824 cells, probes per walker
   34   8c23c2f     placement        -2.233    -972      +0.069     --        --     95,304 cells, probes per lane
   34   8c23c2f     clock tree       -0.999    -229      --         --        --     in the stage's repair
   34   8c23c2f     global route     -1.753    -1,077    --         0         --     global route parasitics
   35   --          placement        -4.578    -1,708    +0.069     --        --     97,118 cells, oldest-first steps
   36   365cd91     placement        -2.741    -681      +0.070     --        --     97,175 cells, one-level pick
   36   365cd91     clock tree       -1.16     -314      +0.10      --        --     in the stage's repair
   36   365cd91     global route     --        --        --         57        --     GRT-0116, stopped
   37   --          synthesis        --        --        --         --        --     96,278 cells, one shared pick
   38   --          placement        -2.430    -1,040    +0.070     --        --     96,262 cells, offer steps last
   39   1fbc606     placement        -2.002    -715      +0.069     --        --     95,315 cells, no offer step
   39   1fbc606     clock tree       -0.88     -305      +0.10      --        --     in the stage's repair
   39   1fbc606     global route     -2.158    -658      -0.265     0         --     global route parasitics
   40   2cffe02     placement        -1.707    -402      +0.069     --        --     95,959 cells, third walk at once
   41   c871497     route ECO        -4.40     -1,495.9  -0.17      0         --     1fbc606 routed; sign-off's extraction
   41   0456cdc     sign-off         -1.579    -710.2    +0.030     --        0      round 1; FAIL: setup, recovery, SRAM slew, load
   42   0b1ceb0     placement        -1.198    -455      +0.070     --        --     72,176 logic cells, delay script
   42   0b1ceb0     clock tree       -0.80     -291      +0.10      --        --     in the stage's repair
   42   0b1ceb0     global route     -1.037    -654      --         --        --     repair stopped in hold repair
   43   0b1ceb0     clock tree       -0.94     -209      +0.10      --        --     run 42 without the buffer move
   44   0b1ceb0     placement        -1.632    -195      +0.070     --        --     75,280 logic cells (14e169e)
   44   0b1ceb0     clock tree       -1.07     -59       +0.10      --        --     in the stage's repair
   44   0b1ceb0     global route     -0.706    -28       --         --        --     after the stage's setup repair
   45   84a882d     placement        -1.560    -125      +0.071     --        --     75,561 logic cells, 6 threads
   46   84a882d     clock tree       -0.24     -6.0      +0.10      --        --     in the stage's repair, 6 threads
   46   63f8df2     global route     -0.468    -22.5     --         0         --     84a882d; after the stage's setup repair
   ===  ==========  ===============  ========  ========  =========  ========  =====  ==========================

Runs 01 to 03 and 05 give placement timing with placement parasitics on the
flow SDC. Runs 04, 06, 07, 09, 10 and 12 give sign-off's figures on the routed database
(extracted parasitics, both modes, three corners): WNS and TNS of setup and
the worst hold over all modes and corners; overflow is global routing's and
DRC the markers of the kit's main rules. Run 03 (``03_ci_placement.rst``)
is the continuous-integration flow (``make ci``) in a clean clone. Run 05
(``05_core_region_trials.rst``) lists the best of three placement trials.
Run 08 repeated only the post-route repair on run 07's routed database and
ran sign-off's timing group. Run 09 is the first ``make signoff`` that ran
end to end without a stop. Run 10 repeated the post-route repair of run 09,
with the cycle A fanout sizing, and every later step of ``make signoff`` on
run 09's routed database. Run 11
(``11_cell_count.rst``) counts the cells of the frozen RTL by unit with the
first synthesis's script and with the flow's. Run 12
(``12_clean_signoff.rst``) is ``make signoff`` in a clean clone with the
shortened clock tree, the first SIGNOFF PASS, and the reference of
``runs/signoff.csv`` and of the README. Run 13 (``13_release_a.rst``) is
``signoff run --release`` on run 12's database, which fails only the mutant
bar of the design's own bench. Run 14 (``14_revision_b.rst``) builds and signs
off ECO 1 and ECO 2 on run 12's database, and run 15 (``15_release.rst``)
is the release run of both revisions. Run 16 (``16_extraction_change.rst``)
takes the extraction change through the clock tree and global route: WNS
and TNS are the flow SDC's after the tree with propagated clocks and
placement parasitics, and hold is the tree stage's own figure.
Runs 17 and 18 (``17_extractor_timing.rst``) fix the extractor's paths in
the RTL and judge them at placement and after the tree in an outline that
the floorplan script derived from run 16's netlist; run 17 is the first form
of the fix, which was not committed, and its WNS is the placement figure.
Runs 19 and 20 (``19_revision_a.rst``) build revision A in the outline
fixed from run 18's netlist. Run 19's WNS and TNS are the flow's after the
tree; it was stopped in global route's repair when the design bench's new
paired window failed on its RTL. Run 20, on the frozen RTL, gives the
figures of global route's repair on global route's parasitics, and the
router's own violation count after detailed routing. Run 21
(``21_revision_a_closure.rst``) repairs run 20's routed database on
sign-off's parasitics; its figures are sign-off's after the first round
(``--only logic,layout,decks,timing``), and the record gives the
diagnosis before repair and the state of the second round. Run 22
(``22_route_size.rst``) sizes run 21's database by load on the stage's own
extraction (``make route-size``); its rows give that extraction before
any change and after the first round, and the router's own count, and
sign-off's figures on that round's database (whole run). Run 23
(``23_limit_reset_repairs.rst``) repairs four faults of the RTL, freezes it
again at ``56fa757`` and routes revision A on it; its clock tree row is the
flow's own figure, its next rows are sign-off's extraction as the route
ECO reads it before each round, and the last is ``signoff run --only
parasitics,slack,electrical`` after the second round.
Run 24 (``24_route_size.rst``) sizes run 23's database by load with SRAM
input slews and room beside each change (``make route-size`` at
``bc4ba43``); its first row is the stage's own extraction after its second
round, and its second row the whole sign-off run with ``--record`` on that
database, at the commit that added its record (``d7ad9fe``).
Run 25 (``25_revision_b.rst``) makes ECO 1 and ECO 2 on run 24's database:
its first row is ECO 1's sign-off run with ``--record``, its next two the
ECO 2 stage's own extraction after its routed round in two starts, each of
which stopped over the cell goal. Run 26 (``26_release.rst``) is revision A's
release run on run 24's database. Run 27 (``27_eco2.rst``) makes ECO 2 on
ECO 1's database with the cone repaired one endpoint at a time: its first
row is the sign-off of its first start, which failed one structure item,
and its second the sign-off with ``--record`` of its third start. Run 28
(``28_release_b.rst``) is revision B's release run on run 27's database.
Runs 29 to 34 (``29_extraction_limits.rst``) change the extractor after
release 1.1 for the cycle limits and place each form with placement
parasitics; nothing is routed on them. Run 30 placed an uncommitted trial,
and run 31 is a synthesis alone. Runs 35 to 40 (``35_spread.rst``) mend the extractor
for run ``spread`` and place each candidate; runs 35 and 38 placed
uncommitted forms and run 37 is a synthesis alone. Run 40 placed a
change that was taken back for its size. Run 41 (``41_make_signoff.rst``)
is ``make signoff`` in a clean clone on the RTL of ``1fbc606``: its first
row is the route ECO's reading of the routed database on sign-off's
parasitics before its first round, where the stage stopped at ``c871497``,
and its second the sign-off run (``--only logic,layout,decks,timing,project``)
on the database of that round, made at ``0456cdc``; nothing after that round
was run. Runs 42 to 46 (``42_timing.rst``) change the synthesis script, the
flow's repair and the extractor's paths: run 42 is the flow of ``0b1ceb0``
on the RTL of ``1fbc606`` with the decoded term tag, run 43 its clock tree
without the buffer move, run 44 the RTL of ``14e169e`` and runs 45 and 46
that of ``84a882d``.
