.. ==========================================================================
.. 24_route_size.rst: sizing by load on run 23's database, whole sign-off
.. ==========================================================================

==========================================================
Run 24: post-route sizing on run 23's database, sign-off
==========================================================

Run 24 takes the database that run 23's second route ECO round left in
``build/r23`` (RTL ``56fa757``; sign-off's timing groups: setup -0.1733 ns
on 7 endpoints, one SRAM input at 0.688 ns of slew, one SRAM output at
64.46 fF) through ``make route-size BUILD=build/r23 NUM_CORES=8`` at
commit ``bc4ba43``, and then through a whole sign-off run,
``make signoff-run BUILD=build/r23 SIGNOFF_CORES=8``.

Two changes to the stage
========================

Both are in ``flow/routed_fix.tcl`` and were made for this run from what
runs 22 and 23 showed:

- **SRAM inputs by slew** (``routed_macro_inputs``). The input at 0.688 ns
  (``g_lane[2].u_lane.u_link_sram.u_macro/A_DIN[39]``) is on no path
  within the stage's 0.1 ns margin, so sizing by path never reached its
  driver. The stage now reads the slew of every SRAM input pin and mends
  the driver of each pin over ``ROUTE_SIZE_MACRO_SLEW`` (0.45 ns, three
  quarters of sign-off's 0.595 ns): sized to carry half the usual load per
  unit of strength, or buffered at the macro edge where its kind has no
  larger size.
- **Room beside a change** (``ROUTE_SIZE_ROOM``, 10 um). In run 22 the
  buffer for an ``sg13g2_a221oi_1`` was legalized 166 um from the gate,
  because every unchanged cell near it was locked. Legalization may now
  shift the unchanged cells within about 10 um of a new or resized cell;
  those that move have their nets routed again. The ECO stage calls the
  same procedure with no room, so its cell count is as before.

The stage
=========

.. table:: Run 24, the stage's own extraction (slow corner, func mode)

   ===========  ===============  ==========  =========  ==============================================
   Step         Setup WNS (ns)   TNS (ns)    Hold (ns)  Changes
   ===========  ===============  ==========  =========  ==============================================
   Before       -0.17            -0.35       +0.02      --
   Round 1      +0.01            0.00        +0.02      53 sized, 19 buffered, 17 SRAM outputs buffered,
                                                        2 SRAM input drivers sized; 527 nets routed again
   Round 2      +0.01            0.00        +0.02      5 sized, 1 buffered, 1 SRAM output buffered;
                                                        46 nets routed again
   ===========  ===============  ==========  =========  ==============================================

Round 1 found 54 endpoints under 0.1 ns with 577 drivers on them. On the
worst path of run 23 it sized the head select's ``sg13g2_inv_4`` (140 fF)
to ``sg13g2_inv_16`` and five ``sg13g2_buf_4`` (89 to 199 fF) to
``sg13g2_buf_8`` and ``sg13g2_buf_16``, and gave the ``sg13g2_nand4_1``
that drove 68.5 fF (1.14 ns) an ``sg13g2_buf_8``. The two SRAM input
drivers over 0.45 ns were an ``sg13g2_buf_2`` (158.8 fF, the pin at
0.688 ns) and an ``sg13g2_buf_4`` (235.1 fF, ``u_cleaner/g_word[0]``
candidate SRAM ``A_DIN[11]`` at 0.579 ns), both sized to
``sg13g2_buf_16``. 2,185 unchanged cells were left free to move in round
1 and 220 in round 2. The stage with its report and GDS stages took 55
minutes at 8 threads. Its own fanout report lists ``fanout59438/X`` at 9
against 8; sign-off counts 7 there (below), and this was not read further.

Sign-off
========

The whole run (``make signoff-run BUILD=build/r23 SIGNOFF_CORES=8``,
33 minutes) passed every check of the design. It failed only because the
pending rows ``tcc:slack`` and ``tcc:electrical`` had nothing left to fail
under them, and on the record check, which compares with release 1.0's row
of ``runs/signoff.csv`` (another outline and netlist). The lines below are
the tool's own::

    FAIL  electrical   19 of 20 items passed, 951 s
            fail pending/*: nothing fails under the pending row tcc:electrical: remove the row
    FAIL  slack        39 of 40 items passed, 956 s
            fail pending/*: nothing fails under the pending row tcc:slack: remove the row
    PASS  lvs          12 of 12 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1401 s
    PASS  routing      6 of 6 items passed, 1877 s
    PASS  ir           2 of 2 items passed, 2000 s
    figures: bench_window_cycles=3252 bench_first_candidate_cycles=3268 synth_cells=1.9055e+05
    die_area_um2=5.1614e+06 core_area_um2=5.0568e+06 cell_area_um2=2.0428e+06 wire_length_um=8.3817e+06
    power_mw=84.944 period_ns=7.142 setup_slack_ns=0.010179 hold_slack_ns=0.023958 timed_endpoints=94875
    exceptions=18 excepted_endpoints=31834 max_delays_ns=7 die_aspect=1.9812
    SIGNOFF FAIL tcc (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. table:: Run 24, sign-off figures of revision A

   =========================================  ==========================================================
   Item                                       Figure
   =========================================  ==========================================================
   Setup, func, slow corner                   +0.0102 ns, ``u_extractor.head[3]`` to
                                              ``u_extractor.g_lane[0].write_word[16]``
   Setup, func, typical and fast corners      +0.572 and +0.764 ns (output ``cell_ready`` from ``cell_last``)
   Hold, worst of both modes and corners      +0.0240 ns at the fast corner
   Setup, shift, slow corner                  +3.384 ns (reset recovery +0.903 ns)
   Slew, capacitance, fanout                  0 pins over; worst SRAM input 0.377 ns (limit 0.595),
                                              SRAM output 47.9 fF (limit 64), fanout 7 (limit 8)
   Routing                                    0 violations, 0 opens, 8.38 m of wire, 942,982 vias
   DRC, LVS                                   590 rules, 0 markers; LVS 12 of 12
   IR drop (static)                           0.104% (VSS), 0.092% (VDD)
   Power, typical corner, workload            84.94 mW, 36.58 mW of it in the clock network
   Mutants                                    29 of 30 by both benches, 27 of 30 (90%) by the design
                                              bench alone; control 20 of 20
   Coverage                                   99.6% lines, 99.3% branches
   =========================================  ==========================================================

The two pending rows were then removed, and a second whole run with
``--record`` (``make signoff-run BUILD=build/r23 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record``, 32 minutes, at the inputs of commit ``d7ad9fe``,
which adds its figures to ``runs/signoff.csv``) gave the same figures::

    PASS  electrical   19 of 19 items passed, 987 s
    PASS  slack        39 of 39 items passed, 992 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision A of the RTL frozen at ``56fa757`` is signed off on this
database. ``signoff run --release`` refuses ``--record`` in the same run
("write it in a run of your own"), so the release run is separate (run 26).
