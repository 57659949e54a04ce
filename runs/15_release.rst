.. ==========================================================================
.. 15_release.rst: release runs of both revisions for release 1.0
.. ==========================================================================

=============================================
Run 15: release runs of revisions A and B
=============================================

Both revisions were run with ``signoff run --release`` for release 1.0.
Revision A ran on run 12's database at commit ``108790c`` (``signoff run
signoff/tcc.toml --release -D build=build/tcc -j 4``), with the bench that
judges outputs only once the core reset has acted. Revision B ran on run
14's ECO 2 database at commit ``ea2fc16`` (``signoff run
signoff/tcc_eco2.toml --release -D eco=build/eco2 -D
start=build/eco1/final.odb -j 3``). Revision A's files are the same at both
commits, so release 1.0 is commit ``ea2fc16``.

.. code-block:: text

   revision A
   FAIL  mutants      1 of 2 items passed, 1576 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   SIGNOFF FAIL tcc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   revision B
   FAIL  slack        38 of 39 items passed, 465 s
           fail setup/func/slow_1p08V_125C: -0.16556 ns (at least 0), u_cleaner/write_busy$_DFFE_PN0P_/Q to u_cleaner/g_parity[1].u_claim_sram.addr_q[0]$_DFF_PN0_/D; 1 of 25606 endpoints miss
   FAIL  mutants      1 of 2 items passed, 2094 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   ERROR record       runs/signoff.csv has no row for tcc_eco2
   SIGNOFF FAIL tcc_eco2 (not signed off): 28 passed; failed: mutants, slack, record; not applicable: rebuilt, levels, faults

Revision A repeats run 13 with the changed bench: the same 25 of 30 by the
design's own bench, the same survivors, and every other check passing.
Revision B misses setup by 0.166 ns on one endpoint (run 14), and its
design bench catches 25 of 30 mutants with the same five survivors as
revision A (7, 23, 27, 28 and 29), where ECO 1's copy had caught 26. The
record check has no row for ``tcc_eco2``, because the normal sign-off run
that was to write it was stopped by the out-of-memory killer (run 14).
Every other check passes: hold +0.060 ns, shift setup +1.844 ns, power
58.3 mW (25.0 mW clock), IR drop 0.088%, DRC with no marker, LVS, frozen
and equivalence.

Neither revision is released as signed off. The misses are listed in
``signoff/pending`` (``release_mutants``, ``tcc_eco2:slack``).
