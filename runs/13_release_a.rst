.. ==========================================================================
.. 13_release_a.rst: release run of revision A, mutant bar missed
.. ==========================================================================

===========================================
Run 13: release run of revision A
===========================================

``signoff run signoff/tcc.toml --release -D build=build/tcc -j 4`` was run at
commit ``5a1c651`` on run 12's routed database, rebuilt in the workspace with
the same commit and thread count (its ``final.odb`` is byte-identical to the
clean clone's). The run took 24 minutes and ended in SIGNOFF FAIL with 29
checks passed. The lock and the record of run 12 (18 figures within 2%)
pass here. One check fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1438 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
           note: survivor 7 (all): rtl/tcc_clock_gate.sv:11: u_core.g_bank[0].u_bank.u_clock_gate.clk inverted at pin CLK of u_extractor.g_walker[2].u_top_gate.u_icg
           note: survivor 23 (all): rtl/tcc_lane.sv:116: g_lane[2].u_lane.u_cell_sram.enable stuck at 1
           note: survivor 27 (all): rtl/tcc_extractor.sv:460: u_extractor.read_slot is never reset
           note: survivor 28 (all): rtl/tcc_counter_core.sv:163: u_core.eval_valid is never reset
           note: survivor 29 (all): rtl/tcc_extractor.sv:897: u_extractor.stop stuck at 0 in '!stop', in the logic of u_extractor.inc_blocked
           note: survivor 96 (control): rtl/tcc_sram_256x64.sv:33: g_lane[0].u_lane.u_cell_sram.test_mode stuck at 0 in '~test_mode', in the logic of u_cleaner.g_parity[0].u_cand_sram.enable_q
   SIGNOFF FAIL tcc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release counts only the design's own bench against the mutants. The probe
bench, which run 12 counted, catches 7, 23 and 96, so run 12 read 27 of 30
(90%) and 20 of 20 in control logic. The control bar (70%) passes here at 19
of 20.

Mutant 7 clocks a walker's outer-hit register on the falling edge. In
zero-delay simulation it takes the same read data half a cycle early, and
that register is read only when the chain is recorded, so no port changes.
Mutant 23 enables lane 2's cell-list SRAM in every cycle, which adds idle
reads that no output uses. Mutant 96 lets a candidate SRAM run in test mode,
where the outputs are not defined. Registers 27 and 28 are written in every
cycle on the free-running clock, so without a reset they differ only in the
cycle after reset is asserted, while everything they feed is held in reset.
Mutant 29 would count blocked walks that retire after the 128th record, and
a window of 384 cells has none, because 128 recorded chains of at least three
cells use every cell. A run of the mutant check with ``patience = 3`` (a
temporary configuration that includes ``signoff/tcc.toml``) left the same
survivors undecided, so the longer analysis does not replace them.

None of these is observable at the ports in zero-delay simulation, so no
test of the design's own bench was found that catches one of them without
reaching inside the design. The miss is listed in ``signoff/pending``
(``release_mutants``), and revision A is not released as signed off.
