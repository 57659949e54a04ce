.. ==========================================================================
.. 01_first_synthesis.rst: cell count and the choice of LANES
.. ==========================================================================

==============================================
Run 01: first synthesis and the lane count
==============================================

The first synthesis of the full RTL (commit ``1b6ebe9``, yosys with abc,
slow 1.08 V library, flattened) gave 52,113 cells at four lanes and 45,825
with ``LANES = 3``. The per-unit table below was made with
``scripts/count_cells.py 3 4`` (the same synthesis with hierarchy kept) at
commit ``0fe9d20``, whose RTL differs from ``1b6ebe9`` only in the default of
``LANES``. The counts are mapped cells, macros and clock gates included.

.. table:: Mapped cells per unit

   ====================  =========  =========
   Unit                  LANES = 3  LANES = 4
   ====================  =========  =========
   u_core                14,278     19,022
   u_extractor           14,091     14,788
   u_sorter              8,098      8,104
   g_lane (all)          4,379      5,864
   u_cleaner             1,716      1,733
   u_apb                 1,567      1,567
   u_cell_in             827        830
   u_loader              583        388
   u_evolve              314        222
   u_cand_out            138        138
   reset synchronizers   6          6
   total                 45,997     52,662
   ====================  =========  =========

Both counts lie above the planned 32,000 cells and below the specification's
ceiling of 64,000. Three lanes lie nearest the plan, so ``LANES`` was set to 3
in the next commit. That gives ten SRAM macros instead of twelve and a window
capacity of 384 cells. The floorplan and the cycle budget were redrawn for
three lanes (specification, sections 1, 5 and 7). A run of 5 or 6 lanes was
not made, since each lane adds about 5,000 cells.

Before this count the sorter was changed from the plan's insertion array
(17,257 cells alone, measured by the same kind of synthesis on the unit) to
a selection sorter of the same ports and ranking (about 8,100 cells). The
extractor's eight walkers and the three counter banks are now the largest
units.
