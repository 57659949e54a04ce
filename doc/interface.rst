.. ==========================================================================
.. interface.rst: ports, formats and registers of tcc
.. ==========================================================================

=====================================
Kunsan-TCC sector engine: interface
=====================================

1 Ports
=======

Every port of ``tcc`` is listed below. Budgets are the specification's, in
functional mode, counted from the mean clock arrival at the registers. Both
revisions have the same ports. Revision B differs from revision A only in the
candidate word's bit 127, the cleaner's outcome (section 3) and the order of
grants at a counter bank (section 6).

.. table:: Ports

   ===============  =====  ======  ====  ======  ==================================================
   Port             Dir    Width   Edge  Clock   Function
   ===============  =====  ======  ====  ======  ==================================================
   clk              in     1       S     --      core clock, 140 MHz
   rst_n            in     1       S     clk     core reset, active low
   cell_valid       in     1       W     clk     cell beat valid, 2.9 ns
   cell_ready       out    1       W     clk     cell beat accepted, 2.9 ns
   cell_first       in     1       W     clk     first beat of a window, 2.9 ns
   cell_last        in     1       W     clk     last beat of a window, 2.9 ns
   cell_data        in     96      W     clk     cell word, 2.9 ns
   cand_valid       out    1       E     clk     candidate beat valid, 3.2 ns
   cand_ready       in     1       E     clk     candidate beat accepted, 3.2 ns
   cand_last        out    1       E     clk     marker beat of a window, 3.2 ns
   cand_data        out    128     E     clk     candidate word, 3.2 ns
   pclk             in     1       S     --      APB clock, 50 MHz, asynchronous to clk
   presetn          in     1       S     pclk    APB reset, active low
   psel             in     1       S     pclk    APB select, 10 ns
   penable          in     1       S     pclk    APB enable, 10 ns
   pwrite           in     1       S     pclk    APB write, 10 ns
   paddr            in     12      S     pclk    APB byte address, 10 ns
   pwdata           in     32      S     pclk    APB write data, 10 ns
   prdata           out    32      S     pclk    APB read data, 10 ns
   pready           out    1       S     pclk    APB ready, 10 ns
   pslverr          out    1       S     pclk    APB error, 10 ns
   test_mode        in     1       S     --      test mode, 0 in functional mode
   scan_en          in     1       S     --      scan shift enable, 0 in functional mode
   scan_in          in     8       S     shift   chain inputs; 0 to 6 on clk, 7 on pclk
   scan_out         out    8       S     shift   chain outputs
   ===============  =====  ======  ====  ======  ==================================================

2 Cell stream
=============

A beat transfers when ``cell_valid`` and ``cell_ready`` are high at a rising
edge of ``clk``. ``cell_ready`` may fall with ``cell_valid`` high: the beat
that carries ``cell_last`` waits until the counter core is free, and loading
waits for a cycle when an SRAM port is taken by extraction or evolution.
``cell_valid`` stays high, with ``cell_data``, ``cell_first`` and
``cell_last`` unchanged, until the beat transfers. The cell word is laid out
as follows.

.. table:: Cell word

   ============  ======  ============================================================
   Field         Bits    Meaning
   ============  ======  ============================================================
   hit_inner     11:0    hit index on the inner layer of the pair
   hit_outer     23:12   hit index on the outer layer of the pair
   layer         27:24   inner layer of the pair, selects the chi-square weight
   slope_a       37:28   direction slope, signed
   slope_b       47:38   direction slope, signed
   nb0 to nb3    59:48,  inner neighbors: bit 11 valid, bits 10:0 cell number
                 71:60,
                 83:72,
                 95:84
   ============  ======  ============================================================

3 Candidate stream
==================

A beat transfers when ``cand_valid`` and ``cand_ready`` are high at a rising
edge of ``clk``. Candidates of one window leave in rank order, then the
window's marker beat, which has ``cand_last`` set and a word of zeros.
Candidates have ``cand_last`` clear. ``cand_valid`` never falls before its
beat transfers, and the word is stable while it waits.

.. table:: Candidate word

   ============  =======  =========================================================
   Field         Bits     Meaning
   ============  =======  =========================================================
   hits          107:0    hit ``j`` in bits ``12 j + 11 : 12 j``, outermost first,
                          unused slots zero
   count         111:108  number of hits, 4 to 9 (0 in the marker beat)
   chi2          126:112  chi-square, saturated at 32,767
   shortened     127      0 in revision A, 1 on a shortened candidate in revision B
   ============  =======  =========================================================

In revision B a chain whose only claimed position is its innermost, with
``n`` hits and ``n`` at least 5, leaves as a shortened candidate. A hit that
the chain repeats at an earlier position is claimed there too, and the chain
is then rejected. Its word holds the
first ``n-1`` hits, a count of ``n-1`` with slot ``n-1`` zero, the chi-square
of the whole chain and bit 127 set (specification section 8.3). It leaves at
the chain's place in the rank order, so it can be followed by a candidate with
more hits. Every other candidate has bit 127 clear in both revisions.

4 APB registers
===============

The slave completes every access in two ``pclk`` cycles (``pready`` high in the
access phase) except while its reset is asserted, when ``pready`` is low. An
access that starts while the reset is asserted completes on the second
``pclk`` edge after the release.
``pslverr`` is set for an address outside the map and for a write to a
read-only register, which changes nothing. Bits 1:0 of ``paddr`` are ignored.
Reserved bits read 0.

.. table:: Register map

   ========  ==============  ====  ============  ==================================================
   Address   Name            Type  Reset         Contents
   ========  ==============  ====  ============  ==================================================
   0x000     ID              RO    0x54434341    block identifier, both revisions
   0x004     GEOMETRY        RO    0x00030180    lanes in 19:16, window capacity in 15:0
   0x010     WEIGHT0         RW    0x10101010    weights of layers 0 to 3, layer ``j`` in byte ``j``
   0x014     WEIGHT1         RW    0x10101010    weights of layers 4 to 7
   0x018     WEIGHT2         RW    0x10101010    weights of layers 8 to 11
   0x01C     WEIGHT3         RW    0x10101010    weights of layers 12 to 15
   0x020     CORE            RO    0x00000000    bit 0: core running (out of reset, SRAMs cleared)
   0x040     WINDOWS         RO    0             windows whose marker beat left
   0x044     CELLS_DROPPED   RO    0             cells dropped past capacity or while realigning
   0x048     CHAINS          RO    0             chains recorded
   0x04C     CHAINS_JOINED   RO    0             walks that appended a cell of an earlier walk
   0x050     OVERFLOWS       RO    0             windows whose extraction stopped at 128 chains
   0x054     CANDIDATES      RO    0             candidates sent
   0x058     REJECTED        RO    0             chains dropped by the cleaner
   0x05C     CONFLICTS       RO    0             lost bank requests, one per lane and cycle
   0x060     ITERATIONS      RO    0             iterations of the last evolved window
   ========  ==============  ====  ============  ==================================================

Status registers 0x040 to 0x060 are 16 bits wide in 15:0 and show the last
snapshot (specification, section 4.7). ``CORE`` is synchronized from the
core domain and lags it by up to three ``pclk`` cycles. After an APB reset
``CORE`` reads 0 until three ``pclk`` cycles after the release.

A window records at most 128 chains, in walk order (tops by count from 7
down, then by cell number). When the 128th chain is recorded, extraction of
the window ends and ``OVERFLOWS`` counts one. The walks that would follow are
never made, so their chains are neither ranked nor counted in ``CHAINS`` or
``CHAINS_JOINED``, whatever their chi-square, and a better chain among them
is lost. This is a capacity limit of the block. Windows whose chains share
cells reach it with as few as 130 cells. For example a seven-cell trunk with
250 tops that join it records 128 chains, counts 127 joins and one overflow,
and sends one candidate of chi-square 3,730, while its best chain (2,510) is
among the walks not made.

The register map is the same in both revisions. In revision B ``CANDIDATES``
counts shortened candidates as well and ``REJECTED`` does not count them, and
no separate counter is kept: the shortened candidates are the beats with bit
127 set. ``CONFLICTS`` counts every cycle in which a lane's request loses in
both revisions, including a loss to a lane granted under the revision B rule.
Because the grant order differs, its value can differ between the revisions
on a window with bank conflicts. No other status value depends on the grant
order for a given configuration copy. With bank conflicts revision B can
finish evolution earlier or later, so a weight write or an APB reset while
windows flow can reach another window than in revision A (specification,
section 8.2).

5 Resets
========

The reset of each domain acts alone as follows.

.. table:: Reset behaviour

   ==========  ====================================================  ===================================================
   Reset       Asserted                                              After release
   ==========  ====================================================  ===================================================
   rst_n       windows in flight abandoned, cell_ready and           claimed-hit SRAMs cleared, configuration copied,
               cand_valid low, status counters cleared, open         then cell_ready high; cells dropped and counted
               candidate window left unclosed                        up to the first beat with cell_first
   presetn     pready low, registers to their reset values,          accesses complete; the core takes the default
               status registers read 0                               weights at its next window start
   ==========  ====================================================  ===================================================

Both resets act two clock edges after their port changes, in both directions
(section 2 of the specification). An access in the first cycle after a reset
ends completes normally. While the core reset is asserted ``cell_ready``,
``cand_valid``, ``cand_last`` and ``cand_data`` are 0, and while the APB reset
is asserted ``pready``, ``pslverr`` and ``prdata`` are 0. With ``test_mode``
at 1 each reset acts at once from its port, without the two-edge delay.

6 Shared resources
==================

Where two requests meet on one address or resource the outcome is fixed as
follows.

.. table:: Contention outcomes

   ==============================  ===============================================================
   Resource                        Outcome
   ==============================  ===============================================================
   Counter bank                    one grant per cycle; losers repeat; revision A grants the lowest
                                   requesting lane; revision B grants the lowest requesting lane
                                   that lost at the bank in each of the two cycles before, else the
                                   lowest requesting lane (section 8.2); the value read does not
                                   depend on the order
   Lane SRAM port                  extraction claim read first, then extraction link write, then
                                   join read, then evolution read, then loader write; the loader
                                   waits and cell_ready is low for that cycle
   Cell shared by two chains       both chains are recorded if long enough; the later walk takes the
                                   cells, hits and chi-square below the shared cell from the earlier
                                   one and counts in CHAINS_JOINED; reuse of hits is settled by the
                                   cleaner in rank order
   Hit claimed by two chains       the higher-ranked chain keeps it; the other is rejected, except in
                                   revision B when the other's innermost position is its only claimed
                                   one and at least four hits remain: it is then sent without it
                                   (section 8.3)
   Candidate and claimed SRAMs     used by alternate windows; a window's cleaning starts only after
                                   the clear of its claimed-hit SRAM, and extraction only when the
                                   sorter is empty
   Weight write at a window start  applies to the window if it completes three pclk cycles before
                                   its cell_last transfer, otherwise the order is free
   APB access during core reset    completes; status reads give the last snapshot
   ==============================  ===============================================================
