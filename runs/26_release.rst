.. ==========================================================================
.. 26_release.rst: release runs of both revisions for release 1.1
.. ==========================================================================

=============================================
Run 26: release runs of revisions A and B
=============================================

Revision A ran ``signoff run signoff/tcc.toml --release -D build=build/r23
-j 8 --out build/signoff/tcc_release`` on run 24's database, with the
inputs of commit ``d7ad9fe`` (the pending rows of run 24 removed and its
figures recorded), in 28 minutes beside ECO 1's stage. The lines below are
the tool's own:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 766 s
   PASS  slack        39 of 39 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1191 s
   PASS  lvs          12 of 12 items passed, 1206 s
   PASS  routing      6 of 6 items passed, 1653 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars the mutant check counts the design's own bench alone:
27 of 30 (90%, at least 85) and 20 of 20 in control, with survivors 7 (a
clock gate's clock inverted at one gate's pin), 30 (``alloc_now`` stuck at
0 in ``numbered_next``) and 31 (one bit of ``local_hot`` inverted in
``group_more``), and mutants 0 and 9 set aside by the tool's rule. Every
other figure is run 24's, and the record check finds all 18 within their
bounds. Revision A of release 1.1 is signed off for release.

Revision B has no release run in release 1.1: ECO 2 is not made on run
24's database (run 25).
