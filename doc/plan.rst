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
``j``, or one idle cycle for a cell without used neighbors. In the first
iteration every count is 0, so the lowest used neighbor always matches, and
a cell makes that one request alone. Each bank grants
one request per cycle to the lowest requesting lane (revision A), and a losing
lane repeats its request. Every cycle in which a lane's request loses counts
one in ``CONFLICTS``. The counter loop is two cycles. In cycle A the lane's
registered request is arbitrated and the bank entry is read into a register
beside the bank. In cycle B the value crosses the crossbar to the lane's
evaluator, which compares it and writes its own entry back. A read returns
count minus raised, which is the count at the start of the iteration whether
or not the entry was already updated, so the result does not depend on
arbitration order. Only these lane requests are arbitrated. Extraction reads
the banks while no lane requests, and the lane's own count is read through a
copy of its own slot kept beside the bank, so neither takes part in a grant
or counts in ``CONFLICTS``. In extraction that copy takes the slot of the
extractor's count probes (section 4.3.3). Revision B changes the grant order
(section 8.2).

4.3 Extraction
--------------

Extraction follows the counts and predecessor slots and gives the same chain
set as the following sequential procedure. Every cell starts with its used
flag clear.

1. For each value ``k`` from 7 down to 2, and for each cell with count ``k``
   and used flag clear in ascending cell number (a top), walk a chain.
2. A walk starts with the top. From the last cell ``c`` of the chain the walk
   ends if count(c) is 0. Otherwise the predecessor ``p`` is neighbor
   ``pred(c)`` of ``c``. The walk ends, keeping ``c`` as the last cell, if
   count(p) is not count(c) - 1. Otherwise ``p`` is appended, whether or not
   it is used, and the walk goes on from ``p``.
3. Every cell of the chain is marked used. A used cell is excluded only as a
   top.
4. A chain of fewer than three cells is dropped. Other chains are recorded in
   walk order with record numbers 0, 1, 2 and so on, and counted in
   ``CHAINS``. A walk that appended a cell already used by an earlier walk
   is counted in ``CHAINS_JOINED``, whether its chain is recorded or
   dropped. When the 128th chain of a window has been recorded, extraction
   of that window ends and ``OVERFLOWS`` counts one.

A chain of ``L`` cells (3 to 8) gives ``L + 1`` hits, outermost first: the
outer hit of the top, then the inner hit of each cell from the top down. Its
chi-square is the sum of its ``L - 1`` kink terms (section 4.4). Chains that
share cells are all ranked, and the cleaner settles the reuse of hits in
rank order (section 4.6).

4.3.1 Shared cells
~~~~~~~~~~~~~~~~~~

Each cell has one predecessor slot, so the part of a chain from a cell
downward depends on that cell alone. The first used cell ``x`` that a walk
reaches is its junction, and the earlier walk that first reached ``x`` is its
claimer. The joining walk shares every cell from ``x`` down with its
claimer, so the hardware stops walking at ``x`` and takes the rest from the
claimer's record. The following properties follow from the walk order.

* A junction is never a top. A walk of value ``k`` reaches only cells of
  count below ``k``, while every earlier top has a count of ``k`` or more and
  a later top was unused when it was taken.
* A junction at depth ``m`` of the joining walk (its ``m``-th cell after the
  top) lies at depth ``i >= m`` of the claimer, so a joined chain is never
  longer than its claimer's. Walks of one value meet a cell at one depth.
* A claimer that ends at ``x`` with ``x`` not its top and only two cells is
  dropped. A walk that joins it at ``x`` then has its top and ``x`` alone and
  is dropped too.
* With ``P`` the claimer's chi-square from its top down to ``x`` and ``T``
  its whole chi-square, the joined chain's chi-square is its own terms down
  to ``x`` plus ``T - P``.

Kink terms saturate at 32,767 each. Sums are kept unsaturated in 18 bits
(seven terms reach at most 229,369), and the chi-square of a chain is its sum
saturated at 32,767 when it is ranked and sent. Saturating each term first
gives the same result as saturating the sum alone, and keeping the sums exact
is what lets ``T - P`` be formed.

With shared cells 128 chains need as few as 130 cells, so real windows reach
the record limit. The chains past it are never walked, and so never ranked,
whatever their chi-square. This is a capacity limit of the block (interface
section 4, ``OVERFLOWS``). A seven-cell trunk with 250 tops that join it
records its first 128 walks, and its best chain (chi-square 2,510) is lost
while the one candidate has 3,730 (review case J4).

4.3.2 Data kept for joins
~~~~~~~~~~~~~~~~~~~~~~~~~

A walk reads a cell's cell-list and link words when it claims the cell. The
link word's neighbor fields are dead once that read has returned, and so is
the predecessor slot of the cell's bank entry. The claimer keeps what a later
join at the cell needs in both, in two writes.

1. When the claimer leaves the cell (its next check decides, or the cell's
   data shows no predecessor), it sets the bank entry's raised bit, which
   marks the cell resolved, and writes its last flag into the predecessor
   slot. This needs nothing but the claimer's own walk.
2. When the kink term into the cell is summed and the claimer's record number
   is known (or the claimer is dropped), it writes the link word below and
   sets the linked flag in the predecessor slot in the same cycle.

The raised bits are cleared when extraction starts. In extraction a bank
read returns the count, the used bit, and the raised bit with the two flags
of the predecessor slot (bit 1 linked, bit 0 last), which mean nothing while
the raised bit is clear.

.. table:: Link word after the claim

   ========  =================================================================
   Bits      Contents
   ========  =================================================================
   6:0       claimer's record number (0 when the claimer is dropped)
   9:7       depth of the cell in the claimer's chain, 1 to 7
   27:10     claimer's chi-square sum from its top down to the cell, 18 bits
   28        last: the claimer's chain ends at the cell
   47:29     zero
   ========  =================================================================

Records are written to both candidate SRAMs at once: bits 63:0 to the first
and 127:64 to the second, at address ``{parity, record}``. A record is
therefore written and read in one cycle, by a join or by the cleaner. A
window's extraction starts only when the sorter is empty, so the cleaner's
reads of the previous window's records never meet its writes.

.. table:: Record in the candidate SRAMs

   ========  =================================================================
   Bits      Contents
   ========  =================================================================
   107:0     hits in slots of 12 bits, outermost in slot 0, zero above the
             last hit; when the chain has fewer than eight cells, slot 8 holds
             the hit count in its bits 3:0 (bits 99:96)
   125:108   chi-square sum, 18 bits, unsaturated
   126       zero
   127       full: the chain has eight cells and nine hits
   ========  =================================================================

The cleaner converts a record to the candidate word of the interface: the hit
count from bit 127 or slot 8, slot 8 cleared when the chain is not full, and
the sum saturated to 15 bits.

4.3.3 Walks in hardware
~~~~~~~~~~~~~~~~~~~~~~~

Up to sixteen walks run at once, one per walker. Each top takes the lowest
free walker, and a 16 x 16 age register orders the walkers held, so that
walks keep top order whichever walker each takes. Recorded walks retire in
that order, each when its walk has ended, its link writes are made and its
record is written. A walk numbered as dropped, or discarded at the record
limit, frees its walker as soon as its writes are made, one walker a cycle,
without waiting for older walks. A top that ends at once is neither
recorded nor joined, so it leaves the numbering as soon as it ends. The
tops of a value are issued only when every walk still checking has checked
its cell of that count, so that no older walk can claim one of them, and
walks of several values then run at once. A walk may check its cell of a count only after every older walk that
is still checking has checked its own cell of that count, which gives a
shared cell to the lower top whatever the SRAM timing. At each bank the
head's step goes before the others, because every younger recorded walk
waits for the head to retire.

Each step reads the cell's bank entry. A cell with the expected count that is
unused is claimed: it is marked used and its two words are read. A cell with
another count ends the walk. A used cell with the expected count is the
junction.

A count gap can only follow a top of count 7, at its first step, because the
predecessor of a cell of count 1 to 6 always has one count less (design
review, section 5). When the words of such a top arrive, the lane offers a
probe of the predecessor's count at its bank's own read port, which
evolution uses and extraction otherwise leaves idle. Each bank takes the
offer of the lowest lane. The walker asks for no step in the cycle of the
offer, so that it never takes the bank from a new top, and waits for the
probe: count 7 ends the walk as a count gap at the main port would, and
count 6 or a lost offer sends the walker to the main port. A walk that ends at once then never takes the main
port, which the tops, claims and junctions of that lane need. The probe
claims nothing, so it is outside the order rule.

1. The walk stops checking cells. A walk of its top alone is dropped at once
   when the junction is resolved and last. Otherwise, while the junction is
   not linked, the walker reads the bank entry again. These rereads come
   after every step request at that bank, and rereading walkers are served
   in turn.
2. The walker reads the junction's two words without marking it. The
   cell-list word gives the kink term and the junction's inner hit, which join
   the walk's own hits. The link word gives the claimer's record, the depth
   ``i``, the claimer's sum ``P`` and the last bit.
3. If the last bit is set the chain ends at the junction. Otherwise the
   claimer's record is read by the time the walk retires (it is written
   first, since the claimer is older). Its hits from slot ``i + 2`` to its last follow the
   walk's own ``m + 2`` hits, the sum is the walk's own sum plus ``T - P``,
   and the cell count is ``m + L_c - i`` with ``L_c`` the claimer's. The
   candidate SRAMs' read register keeps the last record read, so the joins
   that follow one claimer read it once.

A pointer numbers the walks in walk order. It passes a walk as recorded once
the walk has claimed three cells or joined with two own cells, or has joined
with one own cell at a resolved junction that is not last. It passes a walk
as dropped once the walk has ended with fewer than three cells. A join
decision never waits for a record number, because the resolved and last flags
are written as soon as the claimer leaves the cell. The walk that receives
record number 127 stops the issue of tops, every younger walk is discarded,
and ``OVERFLOWS`` counts one. ``CHAINS`` counts as records are written and
``CHAINS_JOINED`` as joined walks retire.

Each walker holds one pending pair of writes for the cell it left last, and
checks no further cell while that cell's link word waits. Each bank takes
one flag write per cycle, in turn. A link word takes the lane
SRAM port unless a claim reads there, and a join read that meets it is
retried, because joins wait on link writes and never the other way round.

Registers keep the longest decisions of extraction at flops, and
none of them changes what the ports see. The top search finds the lowest
pending slot in groups of eight, and a 16-bit register tracks which groups
still hold a pending top. During a value its tops only lose visited slots,
because a cell of count ``k`` becomes used only by its own walk, so the group
found keeps a pending top exactly when it held two, and every other group
keeps its state. The register is loaded from the new value's tops in the
second settle cycle. Each walker's rank among the pending kinks (the number
of lower walkers with a kink waiting, saturated at the two chi-square ports)
is computed from the next pending mask into a register, so that the kink
issue that gates a step request needs no priority search.
The walker next in line for numbering and the head, the oldest walk that is
recorded or not yet numbered, are one-hot registers found a cycle ahead from
the age register. Walks join the order only as the youngest, so either
register can lag a cycle behind a change and is checked before it is used.
A retiring walk passes its fields through a register stage, selected by the
head register, and the record's hit order and the merge
with the claimer's record are made from the stage. The stage keeps its own
copy of the claimer's record, taken as the walk retires. A claimer's record
is read for the head, or for the walk after the head once that walk is
ready, while the record register is empty. The read waits while its record
is the head's own or the one in the stage, so that it never reads a record
before its write. Each read carries its record number through a three-cycle
pipe, and the number of the record in the candidate SRAMs' read register
decides whether a join finds its claimer there. A join whose claimer's
record is still in the record register, with the stage empty, takes the
record from there without a read, which serves a top-alone join right after
its claimer. Joins that each need a read retire about every two and a half
cycles (run ``cross``), against four when only the head could read. The discard flag of each walker (not numbered when
the record limit stops the issue) is a register computed from the next stop
and numbered states, so that the stop flag does not fan out to every
walker's write and retirement logic. The summary testbench
(``tcc_summary_tb``) checks these registers against what they summarize in
every cycle, together with the age register against the order in which the
walkers were taken, the head register against the head candidates, each
``CHAINS_JOINED`` increment against the walks freed, and that a dropped or
discarded walk that is ready is freed within 16 cycles.

4.3.4 Port operations
~~~~~~~~~~~~~~~~~~~~~

Each cell-list and link word is read once by its claim and once more for
each join at the cell, and each link word is written once, by its claimer.
Each record is written once and read at most once for each join whose
junction is not last, and once by the cleaner. In a window that reaches 128
records the walks after the last recorded one may have made their join reads
before they are discarded.

.. table:: Shared ports in extraction

   ==============================  ===============================================================
   Port                            Order of service
   ==============================  ===============================================================
   Lane SRAM port                  claim read first, then link write, then join read, then
                                   evolution read, then loader write; the loader waits and
                                   cell_ready is low for that cycle
   Counter bank read, extraction   walk steps first, the head's and then the lowest walker's;
                                   then rereads of junctions, each rereading walker in turn
   Counter bank own port,          count probes of the first step after a top of count 7,
   extraction                      lowest lane first
   Counter bank flag write         one per cycle, in turn from a pointer that moves every cycle
   Candidate SRAMs in extraction   record writes first, then reads of claimer records for the
                                   head or the walk after it, one per cycle, in walk order
   ==============================  ===============================================================

4.3.5 Storage and area
~~~~~~~~~~~~~~~~~~~~~~

The scheme stores nothing per cell beyond the words the cell already has: the
link word carries 29 bits of join data, the bank entry its raised bit and
predecessor slot, and a record its 18-bit sum in bits that the old record
format gave to the saturated sum and the count. A write-back scheme, in which
the claimer writes the chi-square below each of its cells when its walk ends,
needs every walker to keep its cells' data until then, sixteen stores of 235
bits (3,760 flops). Writing the sum from the top at the claim and taking the
claimer's whole sum from its record removes that store, and a join waits for
the claimer's record, not for a write-back. The added flops are in the
walkers and the join logic.

.. table:: Added flops at ``LANES = 3``

   ==============================  =========  ====================================================
   Item                            Flops      Derivation
   ==============================  =========  ====================================================
   Eight more walkers              8 x 205    hits 108, slopes and deltas 46, sum 18, position
                                              and order 33
   Join data in every walker       16 x 31    record 7, depth 3, sum 18, last, known, joined
   Pending writes                  16 x 32    cell 9, depth 3, sum 18, valid, flagged
   Record number and state         16 x 10    record 7, numbered, recorded, end pending
   Sums widened to 18 bits         16 x 3
   Total                           2,856
   ==============================  =========  ====================================================

The flow's synthesis counts 3,199 more flops (15,403 against 12,204, run
16), in line with the count above. The logic around them grew more than
the flops: the walker selects (one of sixteen walkers onto every lane, the
chi-square ports and the retirement path) and the bank flag port take most
of the added cells. Run 16 gives the count by unit. The block held 88,274
logic cells after the change (60,786 before, run 11). The three registers
of section 4.3.3 add 222 flops, and with the shuffle of a record's hits
after the retirement stage, the first-iteration requests of section 4.2 and
the value order of section 4.3.3 the frozen RTL holds 91,106 logic cells and
15,629 flops (run 23), which is the planned size at ``LANES = 3``, against
the requirements' estimate of 32,000 cells and the size check's bar of
96,000. The RTL in the tree adds the age register, the count probes and the
claimer reads ahead of retirement of section 4.3.3. With the area script of
ABC it held 95,315 logic cells (run 39), about 700 under the bar; the flow
now maps with ABC's delay script, which gives 75,561 (run 45). Sixteen
walkers were chosen in run 16, when evolution took 384 cycles more at its
bound: twelve and fourteen walkers then spaced the ``ring`` windows 4,126 and 4,103 cycles apart, and twenty counted 96,386
cells, over the bar. Fewer walkers have not been tried since.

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
marker alone. Revision B keeps a chain whose only claimed position is its
innermost, without that hit, if at least four hits remain (section 8.3).

4.7 Status
----------

The status counters are 16 bits wide, wrap, and are cleared by the core reset.
When a window's marker beat is accepted by the fitter, the core copies all
counters into a snapshot that the APB domain then reads. While the previous
snapshot is still crossing, the copy is made when that crossing ends, with
the counts of that cycle. A status read that starts 12 ``pclk`` cycles or
more after a marker beat transfers shows that snapshot or a later one. The
bound covers a deferred copy: three handshake steps into the ``pclk``
domain and two into the ``clk`` domain, each within three cycles of the
receiving clock, 223 ns at the clocks of section 2. A
snapshot is lost when a core reset acts before it is copied, and may be lost
when the reset acts less than four ``clk`` cycles after the copy; status
reads then give the one before. A
snapshot copied while the APB reset is asserted or less than one ``pclk``
cycle after its release may be lost, and the status registers then read 0
until the next one.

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
free. An APB reset acts on the weights as a write of the defaults that
completes when the reset acts.

5 Cycle budget
==============

The limits bind the delivered configuration, ``LANES = 3``. The budget is
stated for the reference window that the testbench uses for throughput and
power: 384 cells forming 48 tracks of eight cells, numbered layer by layer
from the innermost (cell ``48 l + t`` is layer ``l`` of track ``t``, so track
``t`` lies in lane ``t mod 3``). Every cell above layer 0 lists four
neighbors one layer inward: its own track in ``nb0`` and tracks ``t+1``,
``t+2`` and ``t+3`` (modulo 48) in ``nb1`` to ``nb3``. Neighbor ``j`` of a
cell in lane ``x`` then lies in lane ``(x + j) mod 3``, so lanes that run in
step never request one bank in the same cycle.

.. table:: Cycle budget at three lanes

   ==========================================  ================  ===============
   Phase                                       Reference window  Budget
   ==========================================  ================  ===============
   Evolution from the window start             2,945             3,232
   Extraction and scoring                      316               856
   Window spacing (core busy)                  3,269             4,096
   Last cell to first candidate                3,285             4,112
   ==========================================  ================  ===============

An iteration costs the lane with most work plus four cycles. The first
iteration costs one cycle per cell (section 4.2), 128 + 4 = 132 cycles, so
evolution takes 132 + 6 x (112 x 4 + 16 + 4) = 2,940 cycles for the
reference window and 132 + 6 x (128 x 4 + 4) = 3,228 with four neighbors on
every cell, which is a bound. Counted from the window start, evolution takes
four cycles more. The counter core is free for the next window eight cycles
after extraction ends, and the first candidate leaves 24 cycles after it
(sorter drain, first clean and output register). Because the last beat of
a window is accepted only when the core can start it, both limits hold when
evolution and extraction of a window take at most 4,088 cycles together.
With evolution at its bound this leaves 856 cycles for extraction. The
reference window's extraction is measured, and its evolution is the spacing
less extraction and eight cycles.

Extraction has no proven bound. Its serial resources are the issue of one
top a cycle, one main bank read a cycle at each lane for the tops, claims
and junctions of that lane's cells, one count probe a cycle at each lane for
the first step after a count-7 top, one access a cycle to the candidate
SRAMs for record writes and claimer-record reads, and the sixteen walkers
(section 4.3.3). Recorded walks retire in walk order, so the walk at the
head holds back every younger recorded walk that is ready. Once these fill
the walkers, no top is issued until the head retires. A join whose
claimer's record must be read costs about 2.3 cycles of the candidate SRAM
port.

The windows of the runs below were built to load extraction, each without a
bank conflict and with four neighbors on most cells, so that evolution is
near its bound as well. The ring windows (review case S5) hold 12 or 16
chains of eight cells, each followed in cell order by 7 to 14 tops of count
7 whose walk joins the chain after one or two own cells. The joins run holds
12 cascades (a chain of eight cells joined at its count-1 cell by a walk of
six own cells, that walk joined at its bottom cell by a walk of five, and so
on), 8 chains each joined by 15 walks of one own cell, a seven-cell trunk
joined by 121 tops, and the paired window of review case M1, 63 claimers
each followed at once by a top-alone join. The forest run holds windows with
one neighborless cell in each lane and every other cell joined to a parent
slot's cell in ``nb0`` and to the three neighborless cells in ``nb1`` to
``nb3``, whose 128 walks are mostly short and join, then the paired window
with 9 and 6 bottom cells in place of 12. The deep run holds a forest of the
same construction whose branches run up to 20 cells deep, sent four times;
205 of its 278 walks start at a top of count 7 on a cell of count 7 and end
at once. The cross run holds one window sent four times. Every cell names
one parent in any lane, and its other neighbors are lane roots placed so
that lanes in step never meet at a bank. Lane 0 holds an eight-cell chain
whose top cell carries 120 tops of count 7, and lanes 1 and 2 hold 63
joiners each at depth 2, on two claimers by turns, and 116 more count-7 tops
on lane 0's chain. The groups run holds three windows of the same neighbor
rule, each sent four times: some 180 count-7 tops that end at once, then
eight walks of eight cells, each followed by fifteen top-alone joins that
are ready long before the walk ahead of them. The second window adds one top
at each of values 6 to 2, and the third also moves the long walks between
lanes, which leaves room for 194 tops that end at once. The spread run
holds one window sent four times whose cells name parents in any lane, with
the other neighbors on the lane roots as in ``cross``: 196 count-7 tops that
end at once, then seven walks of eight cells, each followed by some fifteen
top-alone joins, many of them on an earlier group's walk. The searched run
holds the slowest window found by a search of windows of that construction
on this RTL (design review, section 7), sent the same way. The tight run
holds a reported window of the same construction, sent to an idle block and
then twice more. Its extraction makes 196 count-7 tops that end at once
and 128 records, 125 of them joined, and stops at the record limit.

.. table:: Bench figures at three lanes (RTL of run 39, and of 84a882d, whose recorded spacings are the same)

   ============  ==================  =======  ===============
   Run           Largest extraction  Spacing  First candidate
   ============  ==================  =======  ===============
   ``workload``  301                 3,254    3,270
   ``ordered``   343                 3,008    3,022
   ``ring``      555                 3,688    3,704
   ``joins``     532                 3,669    3,687
   ``forest``    527                 3,750    3,766
   ``deep``      464                 3,679    3,703
   ``cross``     607                 3,826    3,846
   ``groups``    744                 3,967    3,983
   ``spread``    772                 3,995    4,011
   ``searched``  835                 4,058    4,074
   ``tight``     845                 4,068    4,084
   ============  ==================  =======  ===============

The testbench prints ``FIGURE window_cycles N``, the largest spacing between
consecutive ``cell_last`` transfers after the second window with the input
always valid and ``cand_ready`` high, and ``FIGURE first_candidate_cycles
N``, the largest latency from a window's ``cell_last`` transfer to its first
candidate beat (the marker for a window without survivors) over the same
run. The specification's limits are 4,096 and 4,200 cycles. The same limits
are judged on back-to-back windows of 64 six-cell tracks sent track by track
(cell ``6 t + l``), whose tops all lie in lane 2, so that every walk starts
on one lane SRAM (run ``ordered``). Extraction is counted from the
extractor's start to its end. These runs also hold the spacing of every
window to the cycles recorded from the RTL, so that a change of evolution or
extraction timing fails them even inside the limits.

Every run meets both limits, and the tight run comes closest, with 845
cycles of extraction against the 856 left, 28 cycles of spacing inside the
limit. Its time, as that of runs ``spread`` and ``searched``, has three
parts: some 180 to 196 tops that end at once at about one cycle each,
groups, and a tail of one top at each of values 6 to 2. A group is a walk
of eight cells followed by fifteen records that wait for it. When sixteen
walks are held and the oldest is still walking, no top is issued until it
retires, so each group costs the period of that walk, at least the 56
cycles that a walk of eight cells takes alone. Joins whose claimers
alternate retire about every two cycles, because each reads its claimer's
record, and a value with tops ends about 14 cycles after its last top when
nothing competes.

These figures are measured, not proved. A bound would need the walk time
of every recorded walk under the arbitration of section 4.3.3, a count of
the stalls of the walker pool, and the wait for walks still checking at the
end of a value, and none of the three is proved. The limits therefore rest
on the windows measured, which include the worst windows found by searches
built to load extraction (design review, section 7).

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

The register tree of each clock is built by the tool from its port, with
``sg13g2_buf_16`` repeaters at most 200 um apart on the trunk and
``sg13g2_buf_4`` leaves that drive at most eight sinks (the kit's fanout
limit, which a split after the tree also enforces on the small gated trees),
and without dummy loads. The SRAM clock pins are taken off the clock net
before the tree is built and get a branch of their own from the ``clk`` port:
a spine of ``sg13g2_buf_16`` repeaters at most 500 um apart runs north from
the port through the gap between the macro rows, a tap on the spine at each
row of macro clock pins feeds runs west and east along the row, and a leaf
buffer stands beside each macro. The branch is three to six buffers deep and
the register tree 12 to 18, so the SRAMs see the edge ahead of the
registers. SRAM inputs are driven from wrapper registers, so a lead larger
than the hold requirement costs no setup. ``scripts/sram_clock_offset.tcl``
holds every SRAM's lead over the mean register arrival to at least its input
hold at each corner. In run 12 the smallest lead was 1.179 ns at the slow
corner and 0.524 ns at the fast corner, both at lane 0's link SRAM, the
macro farthest from the clock port.

That lead sets the floor of the register tree. The mean register arrival
must stay at least 1.08 ns after the latest SRAM edge at the slow corner,
and lane 0's link SRAM, about 2,660 um of wire from the port, sees its edge
at 1.27 ns, so the register tree cannot come much below 2.35 ns of
insertion at the slow corner. Run 12 gives 2.45 ns (2.17 to 2.71 ns over
the registers), 1.56 ns at the typical corner and 1.07 ns at the fast one.

Cycle A of the counter loop (arbitration and the 128-to-1 bank read into the
register beside the bank, section 4.2) is the designed critical path, and
revision A keeps at least 0.8 ns of setup slack on it at the slow corner, for
ECO 1's extra mux level and its wiring. Run 12 measured 0.827 ns. The
flow's own SDC gives these paths 0.8 ns less than the period,
so that repair after the clock tree and after routing works on them. The
post-route repair also sizes the buffers in the fanout of cycle A's start
registers to at least ``sg13g2_buf_4``, because placement estimates read
chains of small buffers about 0.5 ns faster than extraction. On the
larger netlist of the frozen RTL the gap grew: placement estimates read run
20's routed database at -0.24 ns where sign-off's extraction read -1.26 ns,
on select nets of the extractor's retirement stage. The post-route repair
(``make route-eco``) therefore repairs on the parasitics that sign-off
extracts from the routed database (``signoff run --only parasitics``),
and estimates only the nets that it changes itself. It also places the
cells of a failing port-to-port path (``cell_last`` to ``cell_ready``)
beside the two ports before repair. Its resizer estimates every net that
it touches, so a last stage (``make route-size``) judges the routed
database on its own extraction with sign-off's corner scaling and changes
no wire before it routes: each driver on a path within 0.1 ns that carries
more than 16 fF per unit of drive strength is sized to the smallest size
within that bound, or given a buffer of its own where its kind has no
larger size, and each SRAM output over 48 fF (three quarters of its
limit) is buffered at the macro edge; only those cells are legalized and
their nets routed again. The ECO stages apply the same rule to the
near-failing paths of their changed cone after their first route. ECO 2
takes those paths one endpoint at a time, worst first, times each endpoint
again after the changes made for those before it, and leaves alone a path
that is no worse than on the start's own extraction (run 27); ECO 1 keeps
the rule as it was made with (run 25).
``scripts/cycle_a_slack.tcl`` measures the slack on the routed database
with sign-off's slow-corner parasitics and the propagated clock tree. The
chi-square multipliers are pipelined in two stages. Any path longer than
one cycle is fixed in the RTL.

7 Floorplan
===========

The outline is a 2:1 rectangle, long side west to east, sized so that the
standard cells of the scan-inserted netlist and the ten macros fill 46% of
the core at the floorplan. The floorplan script derives it from the
synthesized netlist: the cell area without synthesis buffers, 15 um2 more
for every flop that becomes a scan flop, and the macro area give 46% of a
2:1 core. ``make outline`` prints the result. The outline of release 1.0
(die 2,872.32 x 1,451.52 um) was sized for the netlist of the first freeze
and is replaced. For the netlist of the RTL frozen after the extraction
change (commit ``ba0c98a``, run 20) the script counts 1,419,832 um2 of
cells, 234,375 um2 for 15,625 scan flops and 667,715 um2 of macros, the same
outline as for run 18's netlist. The outline is fixed in the flow's
settings.

.. table:: Outline

   =====  =========================  ========================================
   Area   Size (um)                  Corners (um)
   =====  =========================  ========================================
   Core   3,177.60 x 1,591.38        (10.08, 11.34) to (3,187.68, 1,602.72)
   Die    3,197.76 x 1,614.06        (0, 0) to (3,197.76, 1,614.06)
   =====  =========================  ========================================

The core is 1.997 times as wide as it is high and 45.9% filled at the
floorplan. The die covers 5.16 mm2.

The macros are placed by ``flow/macros.tcl`` from the data flow. The lane
SRAMs form a row along the north edge (link SRAMs) and one along the south
edge (cell-list SRAMs), each lane's cell-list SRAM under its link SRAM. The
rows are centred on the core, so that every lane sequencer stays close to
the counter core and the walkers in the middle of the core. Lanes 0 and 1
stand west of a gap in each row and lane 2 east of it. The gap is sized for
the south ports at 4 um each plus a 40 um channel at each side (103 ports,
492 um). The pin placer puts the ports on its own track grid inside the
412 um span, so the channels keep their 40 um. ``clk`` takes the west end
of the span, nearest lane 0's link SRAM, which is the macro farthest from
the port on the SRAM clock branch. The centre of the core lies over lane 1's
cell-list SRAM, 72 um west of the gap, so the clock and reset enter about
300 um east of the counter core.

The table gives each macro's lower left corner, with the sizes of the kit's
views.

.. table:: Macro placement

   ========================  =====  ================  =====================================  ==========
   Macro                     Count  Size (um)         Lower left corner (um)                 Pins face
   ========================  =====  ================  =====================================  ==========
   Link SRAM 256x48          3      596.48 x 118.78   north row: x = 438.24, 1,074.72,       south
                                                      2,163.20; y = 1,483.94
   Cell-list SRAM 256x48     3      596.48 x 118.78   south row: the same x; y = 11.34       north
   Claimed-hit SRAM 256x16   2      236.80 x 118.78   (2,126.40, 1,215.16), (2,126.40,       cleaner
                                                      280.12)
   Candidate SRAM 256x64     2      784.48 x 118.78   (2,403.20, 1,215.16), (2,403.20,       cleaner
                                                      280.12), flush with the east edge
   ========================  =====  ================  =====================================  ==========

From west to east each row holds a free strip of 428.2 um, lanes 0 and 1
one channel apart, the gap of 492 um (x = 1,671.20 to 2,163.20 um), lane 2,
and a free strip of 428.0 um. Cell rows run through the free strips and
the gap. The channel between lanes 0 and 1 carries no pins and is kept free
of cells. The claimed-hit and candidate SRAMs stand in the middle band, 150
um from the pin edge of the lane row across from their back edge, parity 0
above the centre line with its pins facing south and parity 1 below it
facing north, so that all four face the cleaner between them. The
candidate stream ports pass between the two candidate SRAMs. Both pairs lie
under lane 2, so lane 2's SRAM pins face the back edges of the claimed-hit
and candidate SRAMs across the 150 um strip. That strip holds lane 2's SRAM
wrapper registers next to the pins, and the lane's other nets leave it
through the 40 um channel between the two pairs and round the west end of
the claimed-hit SRAMs. Cell rows stop
2.5 um short of the top and bottom edges of every macro, because a cell's
n-well reaches 0.39 um past its row and must keep 1.8 um from the SRAM's
n-well (rule NW.b1).

The middle band holds, from west to east, the cell input and loader at the
west pins, the lane sequencers between their SRAMs, the counter core with
its banks around the arbiters at the centre, the walkers of the extractor
beside it, chi-square and the sorter, then the cleaner and the candidate
output at the east pins. Both streams enter and leave at mid-height. No
region is set: the placer gathers each unit around its own wires, with a
density target of 0.72. The loader's write paths to the far lanes are
registered at each end and take a full cycle, and the crossbar is cycle B of
the counter loop, so only cycle A has to be short, and it lies inside the
counter core.

The placer puts the counter core against the west flank of the walkers,
not at the centre, because its 384 top-mask nets and the bank reads tie it
to the walkers, which take the centre. A region that held the core's flops
at the centre stopped the resizer during timing-driven placement (run 18,
as in run 05), so none is set. The counter loop (cycle B, the crossbar) and
the walkers' bank reads are registered at both ends. The table gives the
measured centre of each unit's flops beside its planned place.

.. table:: Unit places, planned and measured (run 20, placed database)

   ====================  ======  ====================================  ===============
   Unit                  Flops   Planned place                         Centre (um)
   ====================  ======  ====================================  ===============
   Cell input            231     west pins, mid-height                 (863.7, 830.1)
   Loader                112     beside the cell input                 (1,108.6, 827.1)
   Lanes 0, 1, 2         514     between each lane's two SRAMs         (1,114.9, 983.2),
                                                                       (1,294.4, 958.4),
                                                                       (1,801.6, 966.9)
   Counter core          3,169   centre of the core                    (619.7, 865.2)
   Extractor walkers     5,786   centre of the middle band             (1,813.5, 760.2)
   Chi-square            431     beside the walkers                    (1,632.6, 587.2)
   Sorter                3,007   east of the walkers                   (2,463.3, 718.7)
   Cleaner               474     between its four SRAMs                (2,751.8, 754.0)
   Candidate output      132     east pins, mid-height                 (3,055.9, 631.0)
   APB                   876     south pins                            (1,644.0, 199.8)
   ====================  ======  ====================================  ===============

The centres come from ``scripts/unit_centres.py``. The lane sequencers sit
near the middle of the core between the rows, not under their own SRAMs,
and the cell input sits about 860 um east of its pins, so its input and
output paths carry the wire to the west edge within their 2.9 ns budgets.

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

8.1 Revision B
--------------

Revision A is the RTL frozen in section 9. Revision B is revision A with two
functional changes, ECO 1 in the bank arbiters and ECO 2 in the cleaner. Each
is a script on revision A's routed database, with its RTL change kept as a
patch in ``eco/`` that is applied to a copy of the RTL. Each is proved
equivalent to its patched RTL and signed off against the same limits.
Floorplan, macros, pins and clock tree stay as in revision A, each ECO adds or
moves at most 300 cells, and new flops are placed on existing clock leaves and
scan chains. Both revisions have the same ports. They differ at the ports and
registers only as listed below.

.. table:: Differences between the revisions

   ===========================  =======================  ===============================================
   Item                         Revision A               Revision B
   ===========================  =======================  ===============================================
   Counter bank grant           lowest requesting lane   lowest lane that lost twice in a row, else
                                                         lowest requesting lane (section 8.2)
   Only innermost claimed       chain rejected           chain sent without that hit (section 8.3)
   Candidate word bit 127       0                        1 on a shortened candidate
   ===========================  =======================  ===============================================

8.2 ECO 1: bank arbitration
---------------------------

A request of a lane to bank ``b`` loses in a cycle in which another lane is
granted ``b``, and the losing lane repeats the same request in the next cycle
(section 4.2). Only the lane requests of evolution take part, as in revision
A. The streak of a lane at bank ``b`` is the number of consecutive cycles, up
to the last one, in which its request to ``b`` lost. The streak returns to 0
in a cycle in which the lane is granted ``b`` or does not request ``b``, at a
window start and at a core reset. A lane whose streak at ``b`` is at least 2
at the start of a cycle is qualified at ``b`` in that cycle. Each bank grants
one request per cycle as follows:

1. If any requesting lane is qualified at the bank, the lowest such lane is
   granted.
2. Otherwise the lowest requesting lane is granted, as in revision A.

A qualified lane that loses stays qualified. Banks are independent, so a grant
at one bank never changes the order at another. A request that revision A
would have granted can lose to a qualified lane. That loss counts in
``CONFLICTS`` and starts the losing lane's own streak.

With three lanes a request of lane 0 or lane 1 loses in at most two
consecutive cycles, and a request of lane 2 in at most three, so every request
is granted by the fourth cycle in which it is presented. A qualified lane
loses only to a lower qualified lane, which then leaves the qualified set, and
lanes 0 and 1 are never qualified at one bank in the same cycle. That would
need lane 2 to win the two cycles before against both of them, and lane 2 can
win against them only as a qualified lane, which it is not in the cycle after
a win. Lane 2 reaches three losses when lane 0 wins two consecutive requests
to the bank while lanes 1 and 2 wait, and lane 1 then wins as the lower
qualified lane. An enumeration of every request pattern of three lanes at one
bank over eight cycles gives longest losing runs of 2, 2 and 3 cycles for
lanes 0, 1 and 2 (``model/revb_grant_enum.py``). The rule is defined for
three lanes only. At four lanes it does not bound the wait, since lanes 0 to
2 can take turns as qualified lanes while lane 3 loses in every cycle, so the
revision B arbiter refuses to elaborate with ``LANES`` other than 3. In
revision A a request waits for as long as lower lanes keep requesting its
bank.

Each bank arbiter holds two flops per lane, written in every cycle: the
lane's loss at the bank in this cycle, and its qualification, which is the
loss in this cycle and in the cycle before. A qualified lane always requests
the bank in functional operation, because a losing lane repeats its request.
The grant still masks the qualification with the request, so that a
qualification left by a scan test or any other state is never granted, and
a lane that stops requesting leaves the qualified set within one cycle.
Functional operation after a scan test starts with a core reset, which
clears the flops. The qualification is known at the start of cycle A, and
ECO 1 adds one 2:1 multiplexer to the request-to-grant path, which the 0.8 ns
kept on cycle A (section 6) covers. At three lanes this is 18 flops. They are
clocked by the free-running ``clk`` tree, as the arbiters' clock is never
gated, because a gated leaf would miss losses in a closed cycle and break the
bound. No request is pending at a window start, so every streak is already 0
there, and the flops are 0 outside evolution.

``CONFLICTS`` keeps its definition: every cycle in which a lane's request
loses counts one, whichever rule granted the bank. A read returns count minus
raised, which is the count at the start of the iteration whatever the order
of grants. Counts, predecessor slots, chains and candidates of a window are
therefore the same in both revisions for the same configuration copy, and
every status counter except ``CONFLICTS`` counts the same. ECO 1 changes the
cycle timing of evolution when lanes conflict, and with it the time of each
``cell_last`` transfer. A weight write or an APB reset while windows flow can
therefore reach a different window in revision B than in revision A (section
4.8), and a status read at a fixed time can see another snapshot.

8.3 ECO 2: cleaning rule
------------------------

Let the hits of a chain be ``h0`` (outermost) to ``h(n-1)`` (innermost), with
``n`` from 4 to 9. A hit is claimed when an earlier candidate of the same
window has claimed it. As in revision A the cleaner reads the flags of all
``n`` hits before it claims any, so a hit that a chain repeats is never
claimed by that chain's own earlier position. A position is claimed when its
hit is claimed, so a repeated hit is claimed at each of its positions. The
requirements keep a chain "whose only reused hit is its innermost one", which
the specification reads by position: a chain is shortened only if ``h(n-1)``
is its only claimed position and at least four hits remain. Read by value, a
chain whose claimed innermost hit also stands at an earlier position would
send a claimed hit again. The outcome depends on the positions that are
claimed.

.. table:: Cleaning outcome

   ===========================  ==========  ===========  ==============================
   Claimed positions            n           Revision A   Revision B
   ===========================  ==========  ===========  ==============================
   none                         4 to 9      candidate    candidate
   ``h(n-1)`` only              5 to 9      rejected     shortened candidate
   ``h(n-1)`` only              4           rejected     rejected
   any of ``h0`` to ``h(n-2)``  4 to 9      rejected     rejected
   ===========================  ==========  ===========  ==============================

A shortened candidate carries ``h0`` to ``h(n-2)`` in slots 0 to ``n-2``, a
hit count of ``n-1`` with slot ``n-1`` zero, the chi-square of the whole
chain, and bit 127 set. It claims ``h0`` to ``h(n-2)``, and ``h(n-1)`` stays
claimed by the earlier candidate. It leaves at the chain's place in the rank
order, which was set by the chain's full length, so it can be followed by a
candidate with more hits. It counts in ``CANDIDATES`` and not in
``REJECTED``.

No status counter is added, and the register map and the ``ID`` register
are the same in both revisions, so that ECO 2 changes the cleaner alone.
The shortened candidates of a window are exactly its beats with bit 127
set, while a counter with its snapshot in both clock domains would take 48
flops and about a third of the ECO's 300 cells.

The cases beside the rule are settled as follows:

- A chain that repeats one of its own hits and whose only claimed hit is its
  innermost is shortened, and the repeated hit appears twice in the candidate.
- A chain of five hits whose innermost hit is claimed leaves with four hits. A
  chain of four hits is rejected, because three hits would remain.
- A chain whose innermost hit equals one of its own earlier hits is sent whole
  when that hit is not claimed. When it is claimed, the earlier position is
  claimed too, and the chain is rejected.
- Chains that share cells below a junction (section 4.3.1) share the inner
  hit of every shared cell. Doublets that are neighbors also share a hit, the
  inner hit of the outer cell being the outer hit of the inner one, so when
  the hits of a window are consistent the two cells just above the junction
  carry the same inner hit. A joined chain then shares at least two hits
  with its claimer and is rejected behind it in both revisions. A chain that
  joins at its own innermost cell shares only its innermost hit when its cell
  above the junction carries another inner hit than the claimer's, and only
  then can revision B send it shortened (review case J8). The rule is applied
  to the candidate word that the cleaner forms from the stored record.
- The first chain of a window finds no hit claimed, so it is never shortened.

8.4 Cycle budget of revision B
------------------------------

Neither change alters the figures of section 5. The reference window and the
ordered window have no bank conflict, so no lane loses or becomes qualified,
and their evolution and extraction take the same cycles in both revisions.
The windows of section 5 that load extraction give the same figures in both
revisions, since neither change touches extraction and none of them has a
bank conflict. The first chain of a window is
never shortened, so ECO 2 does not move the first candidate. The effect of
each change by phase is given below.

.. table:: Budget effects of the ECOs

   ============================  ========================================  ========================================
   Phase                         ECO 1                                     ECO 2
   ============================  ========================================  ========================================
   Evolution                     none without bank conflicts, earlier or   none
                                 later end of an iteration with them
   Extraction and scoring        none                                      none
   Cleaning of one chain         none                                      the same ``n`` flag reads, and ``n-1``
                                                                           claim writes for a shortened chain
   Last cell to first candidate  none without bank conflicts               none
   ============================  ========================================  ========================================

With bank conflicts every losing cycle delays its lane by one cycle. ECO 1
bounds the wait of each request, but it also changes when later requests are
issued, so losses are not conserved between the revisions and an iteration
can end earlier or later than in revision A. The limits of section 5 are
stated without bank conflicts in both revisions. A shortened chain costs one
claim write fewer than a kept chain of the same length and more than a
rejected one, so a window's cleaning in revision B never takes longer than it
would if every chain were kept.

9 Implementation record
=======================

The lane count, the cell counts per unit and every run that decided
something are recorded in ``runs/``. The first synthesis gave 52,662 mapped
cells at four lanes and 45,997 at three (run 01), so ``LANES`` is 3.
Those counts used ABC's default script. The flow mapped with ABC's area
script (``ABC_AREA = 1``) until run 42, and with it the frozen RTL holds
60,786 logic cells at ``LANES = 3``
(buffers and macros not counted, run 11), which is the planned size of
the block. The rise from run 01 is 470 cells of RTL changes and the rest
the flow's mapping, by unit as run 11 gives it. The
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

Revision B
----------

Revision B is built by ``make eco1`` and ``make eco2`` on the routed
database of revision A. On the RTL frozen at ``56fa757`` it was built on
run 24's database (run 25). ECO 1 added 104 cells, removed 3 and sized 38,
which count as moved (142 of the 300 cells of section 8.1; sign-off counts
125), and its 18 flops joined chains 1 to 3. ECO 2 was made on ECO 1's
database (run 27): it added 217 cells, removed 60 and sized 32, with two
antenna diode names moved (251 of the 300 cells by the stage's count;
sign-off counts 232), and its 13 flops joined chain 6. Both changes keep the
outline, pins and clock tree of revision A, with the new flops on existing
leaves of the free-running tree. Cycle A keeps 0.163 ns of setup slack after
ECO 1 and after ECO 2 at the slow corner, so the 0.8 ns kept in revision A
covered the change. Release 1.0's revision B was built in the same way on run 12's
database (run 14).

Release 1.0
-----------

Release 1.0 is commit ``ea2fc16``. Revision B's release run was made at that
commit, and revision A's at commit ``108790c``, whose files of revision A
are the same. The outcome of each check is given in ``runs/`` and in the
README. Neither revision is signed off for release while
``signoff/pending`` lists open items.

Extraction change
-----------------

The RTL was changed after the freeze for review cases S1 and S5 (run 16,
commit ``97ce3ea`` and the timing changes after it). Every chain is now
extracted and ranked as section 4.3 states, and walks join at shared cells
instead of being blocked. The change took the block from 60,786 to 88,274
logic cells, which filled 56% of release 1.0's outline. Revision A is
rebuilt on the changed RTL, so its outline is derived again.

RTL freeze after the extraction change
--------------------------------------

The RTL is frozen again at commit ``ba0c98a``, after the timing changes of
section 4.3.3 (runs 17 to 20): setup at the slow corner after the clock tree
is -0.24 ns on the flow's constraints, against the aim of -0.36 ns, and cycle
A keeps 1.057 ns beyond the 0.8 ns reserve (run 20). The outline of section
7 is fixed with it, and it replaces release 1.0's outline for both
revisions. A later change to ``rtl/`` needs a reason from a report, a review
or a failing test, and is recorded in ``runs/``.

RTL freeze after the limit and reset repairs
--------------------------------------------

The RTL is frozen at commit ``56fa757``. It repairs four faults of
``ba0c98a``, each shown by a test that fails there: windows of many short
joined walks over both cycle limits (first-iteration requests, section 4.2,
and the value order of section 4.3.3), status registers that read 0 after a
core reset met the status crossing (section 4.7), a core that stopped while
the APB domain was held in reset (section 2.2), and SRAM macros enabled by
scan data in shift (section 2). The outline of section 7 is kept, since the
repairs add 702 logic cells (run 23). Revision A is routed again on this
RTL, and both late changes are made again on its database.

Release 1.1
-----------

Release 1.1 is built on the RTL frozen at ``56fa757``. Revision A gave
SIGNOFF PASS in a normal run (run 24) and in its release run (run 26).
Revision B gave SIGNOFF PASS after ECO 1 (run 25) and after ECO 2 (run 27),
and in its release run (run 28). The outcome of each check is given in
``runs/`` and in the README.

RTL after release 1.1
---------------------

Windows built after release 1.1 miss both cycle limits on ``56fa757``
(design review, section 7). The RTL in the tree changes the extractor for
them: the walker of a dropped walk is freed at once under an age register,
a top that ends at once leaves the numbering as soon as it ends, the first
step after a count-7 top probes its predecessor's count at the bank's own
port and asks for no step at the bank in the cycle of that offer, claimer
records are read for the walk after the head, and the head's step goes
first at every bank (sections 4.3.3 and 5). This RTL is not frozen.
``make signoff`` routed revision A on the RTL of ``1fbc606`` (run 41),
which missed setup at the slow corner by 1.58 ns after the first round of
repair on the routed database. The extractor's worst paths have since been
shortened without a cycle changed, and the flow maps and repairs for delay
(runs 42 to 46): the RTL in the tree reads -0.468 ns after repair at
global route (run 46). No layout of the RTL in the
tree is routed or signed off, and revision B is not made on it. Release 1.1 stays on ``56fa757``,
and ``runs/signoff.csv`` holds release 1.1's figures.
