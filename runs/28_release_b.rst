.. ==========================================================================
.. 28_release_b.rst: release run of revision B for release 1.1
.. ==========================================================================

=============================================
Run 28: release run of revision B
=============================================

Before this run, revision B's sign-off configurations took in the probe
bench's limit runs ``joins``, ``junctions``, ``forest`` and ``apbhold``, as
revision A's does (commit ``e5b958b``). Without them mutant 31 of the draw
(bit 19 of ``local_hot`` inverted in the extractor's ``group_more``)
survived both revision B benches in runs 25 and 27. ``signoff run
signoff/tcc_eco2.toml --only bench,mutants`` on run 27's database, and
``signoff run signoff/tcc_eco1.toml --only bench,mutants`` on run 25's ECO
1 database, each with the ten probe runs, then caught 29 of 30 with both
benches (survivor 30) and 20 of 20 in control. Run 27's whole sign-off with
``--record`` was made with the six probe runs before this change; its
figures do not depend on the probe bench.

Revision B ran ``signoff run signoff/tcc_eco2.toml --release -D
eco=build/eco2 -D start=build/eco1/final.odb -j 8 --out
build/signoff/tcc_eco2_release`` on run 27's database at ``e5b958b``, in
31 minutes beside a CI run. The lines below are the tool's own:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  lvs          12 of 12 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1455 s
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  routing      6 of 6 items passed, 1854 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcc_eco2: 31 passed; not applicable: rebuilt, levels, faults

At the release bars the mutant check counts the design's own bench alone:
27 of 30 (90%, at least 85) and 20 of 20 in control, with survivors 7 (a
clock gate's clock inverted at one gate's pin), 30 (``alloc_now`` stuck at
0 in ``numbered_next``) and 31, as in revision A's release run 26, and
mutants 0 and 9 set aside by the tool's rule. Every other figure is run
27's, and the record check finds all 19 within their bounds. Revision B of
release 1.1 is signed off for release.
