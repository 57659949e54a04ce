.. ==========================================================================
.. plan.rst: Kunsan-TCC sector engine specification
.. ==========================================================================

==========================================
Kunsan-TCC sector engine: specification
==========================================

1 Design
========

Kunsan-TCC is one sector engine of the online tracking ASIC, hardened once as
block ``tcc`` and placed six times by the chip top. It takes windows of cells
(doublets) from the doublet builder on its west edge, runs a cellular
automaton over each window, extracts, scores, ranks and cleans the resulting
chains, and sends the surviving track candidates east to the track fitter.
Configuration and status sit behind an APB slave. The block is built in IHP
SG13G2 with the kit's single-port SRAM macros and is implemented flat.

The sizing parameter is ``LANES`` (3 to 6), the number of update lanes. Each
lane holds 128 cells of a window, so the window capacity is ``128 x LANES``
cells. The lane count was set after the first synthesis of the full RTL to the
value whose cell count lies nearest the planned 32,000 cells (section 9). That
is ``LANES = 3``, which gives a capacity of 384 cells and ten SRAM macros.

.. table:: Derived sizes at ``LANES = 3``

   ==============================  ==========  ==================================
   Quantity                        Value       Derivation
   ==============================  ==========  ==================================
   Window capacity                 384 cells   128 slots x 3 lanes
   Cell number width               9 bits      0 to 383
   Counter bank entries            3 x 128     count 3, raised 1, pred 2, used 1
   Link and cell-list SRAMs        3 + 3       256x48, two halves of 128 words
   Claimed-hit SRAMs               2           256x16 = 4,096 hit flags
   Candidate SRAMs                 2           256x64 = 128 records of 128 bits
   Sorter                          128 keys    length 4, chi-square 15, record 7
   ==============================  ==========  ==================================

With 384 cells a window holds at most 128 disjoint chains of three cells, so
the record limit of section 4.3 is reached only by such a window.

2 Clocks, resets and modes
==========================

The block has two functional clocks and one test mode. The SDC clock names
equal the port names.

.. table:: Clocks

   ===========  ====  ============================  ==============  ===========================
   Clock        Port  Functional                    Scan shift      Domain
   ===========  ====  ============================  ==============  ===========================
   Core clock   clk   140 MHz (7.142 ns)            25 MHz (40 ns)  everything but APB
   APB clock    pclk  50 MHz (20 ns), asynchronous  25 MHz (40 ns)  APB slave and its registers
   ===========  ====  ============================  ==============  ===========================

Each domain has an active-low reset port (``rst_n`` for the core, ``presetn``
for APB). In functional mode the reset is passed through a two-flop
synchronizer built from flops without a reset of their own, so that both its
assertion and its release are synchronous to the domain's clock. The internal
reset therefore never changes a stream or APB output between clock edges
(design review case 4 of the second review). Assertion takes effect on the
second rising edge after the port falls and release on the second rising edge
after it rises. The clock must run while the reset port is low.

The modes are ``func`` and ``shift``. In ``shift`` the ports ``test_mode`` and
``scan_en`` are 1, every clock gate is forced open by its test enable, and the
scan chains shift at 25 MHz. With ``test_mode`` at 1 each internal reset is
taken straight from its port through a multiplexer in ``tcc_reset_sync``, and
the synchronizer flops stay off the chains, so that shifting can never assert a
reset. Each chain holds flops of one clock domain only. The SRAMs take no part
in scan: with ``test_mode`` at 1 their enables are held inactive, their BIST
inputs are tied off, and ``A_DLY`` is tied to 1.

2.1 Core reset alone
--------------------

A core reset abandons every window in flight, drops ``cell_ready`` and
``cand_valid``, and marks both SRAM halves free. After the release the core
clears both claimed-hit SRAMs (256 cycles), takes a configuration copy from the
APB domain (section 4.8), and only then raises ``cell_ready``. It then
realigns to the cell stream: every beat is accepted and dropped, and counted,
until a beat with ``cell_first`` set, which starts a new window and is loaded
as its cell 0. A candidate window cut short by the reset is never closed, and
the fitter discards an open candidate window when the block's core reset is
asserted. The first candidate window after the reset belongs to the first cell
window that started with ``cell_first`` after the release. APB reads and
writes complete during a core reset, and status reads return the last
snapshot.

2.2 APB reset alone
-------------------

An APB reset alone returns the APB registers to their defaults and holds
``pready`` low while the internal APB reset is asserted. Status registers read
0 until the next snapshot. The core keeps its configuration copy until the
next window start, where it copies the defaults. The snapshot that the core
copies is written only in answer to the core's request, never by the reset, so
a copy never mixes old and default bits.

3 Ports and formats
===================

Ports, fields and registers are specified in the interface document
(``doc/interface.rst``). Both streams transfer a beat when valid and ready are
high at a rising edge of ``clk``.

4 Processing
============

This section fixes the function at the window level. The reference model
(``model/tcc_model.py``) implements exactly these rules.

4.1 Framing and loading
-----------------------

Cells are numbered from 0 in arrival order within their window. Cell ``n`` is
placed in lane ``n mod LANES`` at slot ``n div LANES``. A cell with
``n >= 128 x LANES`` is accepted, dropped and counted in ``CELLS_DROPPED``.
The beat that carries ``cell_last`` closes the window, whether it was loaded or
dropped. The ``cell_last`` beat is held (``cell_ready`` low) until the counter
core is free to start that window, while the earlier beats of the window load
at full rate into the free half of each lane SRAM. Outside realignment
(section 2.1) ``cell_first`` is ignored.

Neighbor ``j`` (0 to 3) of cell ``n`` is used only when its valid bit is set
and its cell number ``m`` is lower than ``n``. The loader converts ``m`` to
lane ``m mod LANES`` and slot ``m div LANES`` and writes the link word of the
cell. The cell-list word is bits 47:0 of the cell word unchanged.

4.2 Evolution
-------------

Every cell has a count (0 to 7), a raised flag and a predecessor slot (0 to
3), all cleared when the window starts. In each iteration every cell compares
its count at the start of the iteration with the counts at the start of the
iteration of its used neighbors. If any is equal, the cell's count rises by
one and its predecessor slot is set to the lowest neighbor index ``j`` whose
count was equal. A cell without used neighbors never rises.

Evolution ends after the first iteration in which no count rose, or after
seven iterations, so counts never exceed 7. ``ITERATIONS`` reports the number
of iterations run for the last window (1 to 7).

In hardware each lane visits its cells in slot order once per iteration and
issues one counter request per cycle, one for each used neighbor in order of
``j``, or one idle cycle for a cell without used neighbors. Each bank grants
one request per cycle to the lowest requesting lane (revision A), and a losing
lane repeats its request. Every cycle in which a lane's request loses counts
one in ``CONFLICTS``. The counter loop is two cycles. In cycle A the lane's
registered request is arbitrated and the bank entry is read into a register
beside the bank. In cycle B the value crosses the crossbar to the lane's
evaluator, which compares it and writes its own entry back. A read returns
count minus raised, which is the count at the start of the iteration whether
or not the entry was already updated, so the result does not depend on
arbitration order.

4.3 Extraction
--------------

Extraction follows the counts and predecessor slots and gives the same chain
set as the following sequential procedure. Every cell starts with its used
flag clear.

1. For each value ``k`` from 7 down to 2, and for each cell with count ``k``
   and used flag clear in ascending cell number (a top), walk a chain.
2. A walk starts with the top, which is marked used. From the last cell ``c``
   of the chain the walk ends if count(c) is 0. Otherwise the predecessor
   ``p`` is neighbor ``pred(c)`` of ``c``. The walk ends, keeping ``c`` as the
   last cell, if count(p) is not count(c) - 1. It ends and the chain is
   blocked if ``p`` is already used. Otherwise ``p`` is marked used and
   appended.
3. A blocked chain is dropped and counted in ``CHAINS_BLOCKED``. A chain of
   fewer than three cells is dropped without a count. Cells marked by a
   dropped chain stay used.
4. Other chains are recorded in walk order with record numbers 0, 1, 2 and so
   on, and counted in ``CHAINS``. When the 128th chain of a window has been
   recorded, extraction of that window ends and ``OVERFLOWS`` counts one.

The hardware runs up to eight walks at once. Walks are issued in ascending top
order and retire in that order, so record numbers, keys and counts follow the
sequential procedure. Within one value a walk meets a cell only at the depth
``k - count``, so the only hazard is two walks of one value reaching one cell
at the same depth. A walk may claim its cell at depth ``s`` only after every
older active walk has claimed or ended at depth ``s``, which gives the cell to
the lower top number whatever the SRAM timing. A word is read only for a cell
that its walk has claimed, so each cell-list and link word is read at most
once per window. Walks advance and stall independently, so a window whose
tops all lie in one lane keeps every lane SRAM busy (second review, case S2).

A chain of ``L`` cells (3 to 8) gives a record of ``L + 1`` hits, outermost
first: the outer hit of the top, then the inner hit of each cell from the top
down.

4.4 Chi-square
--------------

For consecutive cells ``c`` (outer) and ``d`` (inner) of a chain, with
signed 10-bit slopes ``a`` and ``b`` and the 8-bit weight ``w`` of the layer
of ``c``::

    term = (w x ((a(c) - a(d))^2 + (b(c) - b(d))^2)) >> 8

The chi-square of a chain is the sum of its ``L - 1`` terms, saturated at
32,767. Weights come from the configuration copy that the window took at its
start.

4.5 Ranking
-----------

Chains are ranked by length (longer first), then chi-square (smaller first),
then record number (smaller first). The sorter stores each key at the entry of
its record number and keeps the best key as keys arrive, so the first key is
ready as soon as the window closes. Each further key is found by a search of
two key bits per cycle over the entries still held, ten cycles, which is
shorter than the cleaner's shortest chain.

4.6 Cleaning
------------

Chains are taken in rank order. A chain whose hits include one that is already
claimed in this window is dropped and counted in ``REJECTED``. Otherwise all
of its hits are claimed and the chain leaves as a candidate, counted in
``CANDIDATES``. A chain may repeat one of its own hits without being dropped.
After the last chain the window's marker beat (hit count 0, ``cand_last``)
leaves, and ``WINDOWS`` counts one. A window without survivors sends the
marker alone.

4.7 Status
----------

The status counters are 16 bits wide, wrap, and are cleared by the core reset.
When a window's marker beat is accepted by the fitter, the core copies all
counters into a snapshot that the APB domain then reads. Until the first
snapshot after an APB reset the status registers read 0.

4.8 Configuration
-----------------

The core asks the APB domain for a snapshot of the weight registers when a
window starts evolving, and once after each core reset. The APB domain copies
its registers into a snapshot register on the first ``pclk`` edge after the
synchronized request, and acknowledges. The core copies the snapshot when the
synchronized acknowledge arrives. A weight write that completes more than
three ``pclk`` cycles before the window's ``cell_last`` transfer applies to
that window. A write that completes more than six ``pclk`` cycles after the
window's ``cell_last`` transfer never applies to it. A write between the two
bounds applies either to that window or to the next one, and the order is
free.

5 Cycle budget
==============

The budget is stated for three lanes and for the reference window that the
testbench uses for throughput and power: 384 cells forming 48 tracks of eight
cells, numbered layer by layer from the innermost (cell ``48 l + t`` is layer
``l`` of track ``t``, so track ``t`` lies in lane ``t mod 3``). Every cell
above layer 0 lists four neighbors one layer inward: its own track in ``nb0``
and tracks ``t+1``, ``t+2`` and ``t+3`` (modulo 48) in ``nb1`` to ``nb3``.
Neighbor ``j`` of a cell in lane ``x`` then lies in lane ``(x + j) mod 3``, so
lanes that run in step never request one bank in the same cycle.

.. table:: Cycle budget at three lanes

   ==========================================  ================  ===============
   Phase                                       Reference window  Bound
   ==========================================  ================  ===============
   Evolution, 7 iterations                     3,276             3,612
   Extraction and scoring                      480               480
   Counter core busy per window                3,756             4,092
   Sorter drain, first clean, output register  30                30
   Last cell to first candidate                3,786             4,122
   ==========================================  ================  ===============

An iteration costs the lane with most work plus four cycles: 7 x (112 x 4 +
16 + 4) = 3,276 for the reference window and 7 x (128 x 4 + 4) = 3,612 with
four neighbors on every cell. Extraction is bounded by 128 reads of each lane
SRAM plus the walks' pipeline. Because the last beat of a window is accepted
only when the core can start it, the first candidate leaves within 4,200
cycles of the last cell. The testbench prints ``FIGURE window_cycles N``, the
largest spacing between consecutive ``cell_last`` transfers after the second
window with the input always valid and ``cand_ready`` high, and
``FIGURE first_candidate_cycles N``, the largest latency from a window's
``cell_last`` transfer to its first candidate beat (the marker for a window
without survivors) over the same run. The specification's limits are 4,096
and 4,200 cycles. The same limits are judged on back-to-back windows of 64
six-cell tracks sent track by track (cell ``6 t + l``), whose tops all lie
in lane 2, so that every walk starts on one lane SRAM. Measured figures are kept in ``runs/`` with the run that
made them.

6 Timing plan
=============

At the slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty) a cycle
leaves about 6.3 ns for logic and wire. The SRAMs' clock to output is 5.3 ns
at the slow corner, so every read data bit is registered next to the macro.
Their data, mask and address inputs need up to 1.08 ns of hold at the slow
corner and 0.42 ns at the fast one, and the enables have a positive setup of
up to 0.85 ns. The SRAM clock pins are balanced about 1 ns ahead of the
register clock, which meets hold on the SRAM inputs and leaves read data about
2 ns to its register. SRAM address, data and enables come from registers in
the wrapper, so a read issued in cycle 0 gives data in a register in cycle 3.

The register tree of each clock is built by the tool from its port with
``sg13g2_buf_16`` buffers and at most eight sinks to a buffer, the kit's
fanout limit, which a split after the tree also enforces on the small gated
trees. The SRAM clock pins are taken off the clock net before the tree is
built and get a branch of their own from the ``clk`` port: one buffer beside
the port, one for each half of the die and one beside each macro. The branch
is three buffers deep and the register tree about twenty, because the tool
balances the gated branches with delay buffers at its root, so the SRAMs see
the edge well ahead of the registers. SRAM inputs are driven from wrapper
registers, so a lead larger than the hold requirement costs no setup.
``scripts/sram_clock_offset.tcl`` holds every SRAM's lead over the mean
register arrival to at least its input hold at each corner. In run 10 the
smallest lead was 1.509 ns at the slow corner and 0.600 ns at the fast
corner.

Cycle A of the counter loop (arbitration, 128-to-1 bank read, crossbar, read
register) is the designed critical path, and revision A keeps at least 0.8 ns
of setup slack on it at the slow corner, for ECO 1's extra mux level and its
wiring. The flow's own SDC gives these paths 0.8 ns less than the period,
so that repair after the clock tree and after routing works on them. The
post-route repair also sizes the buffers in the fanout of cycle A's start
registers to at least ``sg13g2_buf_4``, because placement estimates read
chains of small buffers about 0.5 ns faster than extraction.
``scripts/cycle_a_slack.tcl`` measures the slack on the routed database
with sign-off's slow-corner parasitics and the propagated clock tree. The
chi-square multipliers are pipelined in two stages. Any path longer than
one cycle is fixed in the RTL.

7 Floorplan
===========

The outline is a 2:1 rectangle, long side west to east, sized so that the
standard cells of the scan-inserted netlist and the ten macros fill 46% of
the core at the floorplan. The outline is fixed at RTL freeze.

.. table:: Macro placement

   ========================  =====  ==============  ==============================  ==========
   Macro                     Count  Size (um)       Place                           Pins face
   ========================  =====  ==============  ==============================  ==========
   Link SRAM 256x48          3      596.5 x 118.8   north row, lanes 0 to 2 W to E  south
   Cell-list SRAM 256x48     3      596.5 x 118.8   south row, lanes 0 to 2 W to E  north
   Claimed-hit SRAM 256x16   2      236.8 x 118.8   middle band, east of centre     cleaner
   Candidate SRAM 256x64     2      784.5 x 118.8   east end of the middle band     cleaner
   ========================  =====  ==============  ==============================  ==========

The floorplan script derives the outline from the synthesized netlist: the
cell area without synthesis buffers, 15 um2 more for every flop that becomes
a scan flop, and the macro area give 46% of a 2:1 core. For the frozen RTL
(run 05) that is 1,019,261 um2 of cells, 183,060 um2 for 12,204 scan flops
and 667,715 um2 of macros. The outline is fixed at RTL freeze and set in the
flow's settings:

.. table:: Frozen outline

   =====  =========================  ========================================
   Area   Size (um)                  Corners (um)
   =====  =========================  ========================================
   Core   2,852.16 x 1,428.84        (10.08, 11.34) to (2,862.24, 1,440.18)
   Die    2,872.32 x 1,451.52        (0, 0) to (2,872.32, 1,451.52)
   =====  =========================  ========================================

The core is 1.996 times as wide as it is high and 45.9% filled at the
floorplan. In each SRAM row lanes 0 and 1 are packed from the west edge and
lane 2 sits at the east edge, which leaves the gap for the south ports. Cell
rows stop 2.5 um short of the top and bottom edges of every macro, because a
cell's n-well reaches 0.39 um past its row and must keep 1.8 um from the
SRAM's n-well (rule NW.b1).

Macros sit flush with the core edges where they meet them, keep channels of
at least 40 um, and never face their pin edge to another macro. The middle
band holds, from west to east, the cell input and loader, the lane sequencers
between their SRAMs, the counter core at the centre, the extractor,
chi-square and sorter, then the cleaner and the candidate output at the east
pins. Both streams enter and leave at mid-height, and APB and test ports sit
on the south edge.

Signals route on Metal2 to Metal5. The power grid uses Metal1 rails, Metal5
horizontal straps that also cross the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps that carry the block's supply pins. TopMetal2 stays
with the chip top. The block's share of the static IR drop is 1.5% per rail,
measured with feed points where the top's TopMetal2 straps cross the block's
TopMetal1 straps.

8 Test and late changes
=======================

Full scan is inserted after the floorplan with eight chains, seven on ``clk``
balanced within 10% and one on ``pclk``. No chain ends on the first stage of a
synchronizer. Clock gates (``sg13g2_slgcp_1`` behind ``tcc_clock_gate``) gate
the counter banks, the sorter array, the chi-square pipeline and the
configuration registers. Placement density is held down beside the bank
arbiters and the cleaner, for ECO 1 (a lane that lost at one bank twice in a
row wins it next, lowest lane first) and ECO 2 (a chain whose only reused hit
is its innermost is kept with that hit removed, unchanged chi-square and the
flag set, if four hits remain).

9 Implementation record
=======================

The lane count, the cell counts per unit and every run that decided
something are recorded in ``runs/``. The first synthesis gave 52,662 mapped
cells at four lanes and 45,997 at three (run 01), so ``LANES`` is 3. The
plan's insertion sorter was replaced by the selection sorter of section 4.5
before that count, and the plan's lockstep walks by the ordered walks of
section 4.3.

RTL freeze
----------

The RTL is frozen at commit ``d230a88``. That commit took the last changes
that sign-off of run 04 called for (the extractor's mode select and record
paths and the counter core's own-count read). The outline above is fixed
with it. A later change to ``rtl/`` needs a reason from a report, a review
or a failing test, and is recorded in ``runs/``. The two late changes of
section 8 are applied as scripts on the routed database of this RTL.
