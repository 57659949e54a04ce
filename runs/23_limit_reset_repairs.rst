.. ==========================================================================
.. 23_limit_reset_repairs.rst: RTL repairs and revision A routed again
.. ==========================================================================

=====================================================
Run 23: limit and reset repairs, revision A again
=====================================================

Run 23 repairs four faults of the RTL frozen at ``ba0c98a``, freezes the
RTL again at ``56fa757`` and routes revision A on it in the same outline,
at 8 threads, in ``build/r23``. Each fault has a test that fails on
``ba0c98a`` and passes on ``56fa757``.

Faults and repairs
==================

Cycle limits on windows of short joined walks. A conflict-free window of
128 walks, 125 of them joined (the first window of case ``forest``),
spaced windows 4,214 cycles apart and left its first candidate 4,233
cycles after its last cell. Evolution at the four-neighbor bound took
about 3,595 cycles and extraction about 618, against 4,088 for both. The
trace of extraction showed the walks of each value waiting for every walk
of the value above to stop, and the ring of sixteen walkers full while
the head waited four cycles for each claimer's record. Two changes were
made. The tops of the next value are now issued once every walk still
checking has passed that count, which took extraction of the window from
618 to 583 cycles. A trial with claimer reads made free of cost, which
gives a bound for any change to retirement, reached 460 cycles: not
enough on its own for every form, so retirement was left as it is. The
first iteration of evolution now makes one counter request per cell,
since every count is 0 there and the lowest used neighbor always matches.
That takes the evolution bound from 3,616 to 3,232 cycles for every
window with four neighbors and leaves 856 cycles for extraction.

Status registers after a core reset. The core-side snapshot was reset by
``rst_n``, so a core reset between the copy and the APB side's load gave
zeros. The snapshot now has no reset, like the configuration snapshot.

Core stopped by an APB reset. The configuration handshake waited for an
acknowledge that the APB side, held in reset, never gave, both at each
window start and after a core reset. The internal APB reset is now
synchronized into ``clk``, and a request made while it is asserted
completes at once with the default weights.

SRAMs enabled in scan shift. The wrappers gated the enable with
``test_mode`` before the input register, which sits on a scan chain. The
gate is now after the register.

.. table:: Tests of the repairs

   =====================================  ==========================================  ==========================
   Test                                   ``ba0c98a``                                 ``56fa757``
   =====================================  ==========================================  ==========================
   Run ``forest`` (probe bench)           FAIL: 4,214 spacing, 4,233 latency          PASS: 3,808, 3,832
   Status crossing sweep (run ``resets``)  FAIL: ``CHAINS`` reads 0 after the reset    PASS: 20 of 20 shots
   Run ``apbhold`` (probe bench)          FAIL: 1 of 6 windows left in the hold       PASS: 6 of 6
   Scan shift, SRAM enables               FAIL: all 10 macros enabled with scan_en    PASS: 10 inactive
   =====================================  ==========================================  ==========================

.. table:: Design bench figures, spacing and latency (cycles)

   ============  ================  ================
   Run           ``ba0c98a``       ``56fa757``
   ============  ================  ================
   ``workload``  3,593 / 3,609     3,252 / 3,268
   ``ordered``   3,361 / 3,375     2,989 / 3,003
   ``ring``      4,044 / 4,060     3,688 / 3,704
   ``joins``     4,093 / 4,109     3,681 / 3,697
   ``forest``    4,214 / 4,233     3,808 / 3,832
   ============  ================  ================

Revision B's model counts ``CONFLICTS`` with the first iteration's single
requests, and both revision B benches pass with the new runs (12 and 8
runs each); the case patches in ``eco/`` were written again from the
patched model.

Mutants
=======

The first mutant run on ``56fa757`` (``make function``) caught 25 of 30:
with the limit runs now far inside 4,096 cycles, the mutants that only slow
extraction (26, kink ranks saturated at one; 29, the reread rotation
skipping walker 6; 31, an idle top search cycle) no longer failed a limit,
as they had when the ``joins`` run was three cycles inside it. An
extractor monitor bound into ``tcc_extractor`` was added to the probe bench
(summary registers and the reread rotation); it rejects its faulty copies
in ``bench-probe-selftest``, but sign-off simulates mutants on a flattened
copy, where it has nothing to bind to, and the count stayed at 25. The
limit runs now hold every window's spacing to the cycles recorded from the
frozen RTL (``make spacing-figures``, ``tests/cases/NAME.spacing.mem``;
``make spacing-selftest`` shows a wrong figure failing).

::

    PASS  mutants      2 of 2 items passed, 585 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 30 (all): rtl/tcc_extractor.sv:609: u_extractor.alloc_now stuck at 0 ...
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

Both benches catch 29 of 30 and the design bench alone 27 of 30 and 20 of
20, so the release bar on mutants is met on this RTL. Coverage is 99.6%
of lines and 99.3% of branches by the design bench alone.

Layout
======

Synthesis: 91,106 logic cells and 15,629 flops (90,404 and 15,625 on
``ba0c98a``). The outline is kept. Placement: -0.837 ns on the flow SDC,
all on the port path ``cell_last`` to the cell input registers. After the
clock tree and its repair: -0.13 ns on one endpoint, hold +0.10 ns.

Global route had no overflow and 10.83 m of wire, but the incremental route
after its timing repair (44 buffers, 179 cells sized) stopped with
GRT-0116, congestion, after 26 minutes. The flow now skips global route's
incremental repair (``SKIP_INCREMENTAL_REPAIR``), and timing is repaired on
the routed database by ``make route-eco`` and ``make route-size``.

Detailed routing (55 min) ended with 0 violations and 0 antenna
violations, 8.34 m of wire. Sign-off's extraction of that database, read by
``make route-eco``'s first round, gave setup -1.56 ns and TNS -215.15 ns,
hold -0.13 ns: global route's repair was skipped, so every repair of the
routed design falls to this stage (run 20 read -1.257 ns with it).

.. table:: Route ECO rounds on run 23's routed database

   =====================================  ============  ============  ==========
   Database                               Setup (ns)    TNS (ns)      Hold (ns)
   =====================================  ============  ============  ==========
   detailed route                         -1.56         -215.15       -0.13
   after round 1                          -0.14         -0.77         +0.03
   after round 2 (sign-off, ``--only``)   -0.173        -0.354        +0.024
   =====================================  ============  ============  ==========

Round 1 sized 1,079 buffers of strength 1 and 2 on paths within its margin
to ``sg13g2_buf_4``, repaired 330 slews, 73 capacitances and 42 fanouts
(125 sized, 289 buffers), repaired setup to +0.061 ns on its own estimates
(339 sized, 93 buffers) and hold (67 buffers); 2,230 cells moved, sized
or added and 4,052 nets were routed again with 0 violations and 0 antenna
violations. On sign-off's extraction of that database the worst setup
endpoints are ``u_extractor.stage_inner[90]`` (the retirement stage, as
in runs 21 and 22) and ``u_extractor.g_walker[3].delta_b[9]`` at -0.14 ns,
two SRAM inputs have 0.69 ns of slew against 0.60 ns, and 12 drivers have
a fanout of 9 to 13 against 8.

Round 2 sized 56 buffers, repaired 75 nets for slew, capacitance and fanout
(11 sized, 27 buffers), setup (101 sized, 47 buffers, +0.004 ns on its own
estimates) and hold (11 buffers), and routed 441 nets again with 0
violations and 0 antenna violations. Its report stage was finished by hand
with the same ORFS targets after the make run stopped on a moved log file.
Sign-off's timing groups on that database
(``signoff run --only parasitics,slack,electrical``, 12 threads)::

    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.1733 ns (at least 0), u_extractor.head_hot[0]$_DFFE_PN1P_/Q
            to u_extractor.stage_inner[19]$_DFFE_PN0P_/D; 7 of 32408 endpoints miss, by 0.3539 ns in all
    OPEN  electrical   15 of 19 items passed
            fail slew: g_lane[2].u_lane.u_link_sram.u_macro/A_DIN[39] 0.688 ns (at most 0.5952)
            fail capacitance: u_cleaner/g_word[0].u_cand_sram.u_macro/A_DOUT[29] 64.46 fF (at most 64)
    figures: period_ns=7.142 setup_slack_ns=-0.1733 hold_slack_ns=0.023652

The worst paths leave the retirement stage's one-hot head select, as on
``ba0c98a``, which is what ``make route-size`` sizes by load. Not run on
this database: ``make route-size``, a whole sign-off run (DRC, LVS, IR,
power), and both ECOs.

