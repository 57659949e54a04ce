.. ==========================================================================
.. 11_cell_count.rst: cell count by unit after the freeze
.. ==========================================================================

==============================================
Run 11: cell count by unit after the freeze
==============================================

The first synthesis counted 45,997 mapped cells at ``LANES = 3`` (run 01),
and the layouts since run 06 carry 60,786 logic cells. The rise comes from
the synthesis script, not from the RTL. Both counts were taken again at the
frozen RTL (``d230a88``, unchanged since) at commit ``a25e51b``.

``make cell-count`` repeats run 01's count: Yosys ``synth`` with ABC's
default script at 7.142 ns, hierarchy kept, macros and clock gates
included. It gives 46,467 cells, 470 more than run 01, which is what the
RTL changes between ``0fe9d20`` and ``d230a88`` added (the registered top
mask and held walker fields of the extractor, the counter core's own-slot
read beside the banks, and the sorter's search tree). ``make cell-count-flow`` counts the flow's own synthesis
(ABC's area-recovering delay script, ``ABC_AREA = 1``, as the layout is
built), once flat and once with every unit kept. The flat netlist holds
125,521 mapped cells, of which 64,725 are buffers that the floorplan step
removes (``REMOVE_ABC_BUFFERS``) and 10 are macros, which leaves 60,786
logic cells. Run 06 quoted 60,774 for the same netlist by an earlier count
that is not kept.

.. table:: Mapped cells by unit at ``LANES = 3``

   ===============  ==============  ==============  =====================  ========
   Unit             Run 01          Count script,   Flow script, units     Ratio
                    (``0fe9d20``)   ``d230a88``     kept, no buffers       flow/run 01
   ===============  ==============  ==============  =====================  ========
   u_core           14,278          14,886          21,792                 1.53
   u_extractor      14,091          13,948          20,080                 1.43
   u_sorter          8,098           8,080          12,070                 1.49
   g_lane (all)      4,379           4,358           6,329                 1.45
   u_cleaner         1,716           1,744           2,371                 1.38
   u_apb             1,567           1,567           1,717                 1.10
   u_cell_in           827             827           1,183                 1.43
   u_loader            583             599             840                 1.44
   u_evolve            314             314             387                 1.23
   u_cand_out          138             138             140                 1.01
   reset sync.           6               6              14                 2.33
   total            45,997          46,467          66,923                 1.45
   ===============  ==============  ==============  =====================  ========

Kept as separate units the flow's script gives 66,923 logic cells, and
flattened 60,786, because flat synthesis optimizes across unit boundaries.
The flow's script maps for delay, and the units with the widest
multiplexers and comparators (the counter banks, the extractor's walkers,
the sorter's search) grew by 40 to 50% under it. The script has been the
flow's setting since run 02, and its timing was not measured against the
default script on this design.

The planned size is therefore 60,786 logic cells at ``LANES = 3`` for the
RTL of ``d230a88``, against the requirements' 32,000 and the
specification's ceiling of 64,000. No unit was padded or cut to reach a
size.
