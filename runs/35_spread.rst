.. ==========================================================================
.. 35_spread.rst: the spread window and the bank step order
.. ==========================================================================

==========================================================
Runs 35 to 40: the spread window and the bank step order
==========================================================

Runs 35 to 40 mend the extractor for the window of run ``spread`` and place
each candidate RTL to judge its timing and size. They lay nothing out and
sign nothing off. Bench figures are spacing and first-candidate latency in
cycles from the probe bench's ``FIGURE`` lines. Extraction figures come from
a copy of the probe bench with a ``$display`` of the extractor's start and
done, built outside the tree.

Cause
=====

The window of ``tests/fixtures/spread_parents.txt`` spaced its copies
4,115 cycles apart on ``6184905`` (first candidate 4,131), with 892 cycles
of extraction against the 856 left by the evolution bound. A monitor of the
walker pool, bound into the extractor outside the tree, split the 892
cycles of the second copy as follows:

.. table:: Extraction of the spread window on 6184905 (second copy)

   =====================================  ======  ==========================================
   Part                                   Cycles  What held it
   =====================================  ======  ==========================================
   196 tops that end at once, 8 records   290     drops held their walker 11 to 33 cycles
   seven groups                           505     about 72 cycles a group
   values 6 to 2 and drain                97      14 cycles a value with one top
   =====================================  ======  ==========================================

A drop ends within 10 cycles of its walker when its top's first check is
granted at once. Here the first check waited up to 16 cycles at its bank
(19.5 cycles of walker time a drop on average), behind the steps of other
walks, among them the step that every count-7 top also asks at its
predecessor's bank in the cycle of its probe offer. Most predecessors lay
in one lane. The tops then waited with all sixteen walkers held.

Mend
====

A walker asks for no bank step in the cycle of its probe offer and waits
for the probe, which ends most such walks without the bank. A top that ends
at once (a walk of one cell, not joined) leaves the numbering as soon as it
ends, since it is neither recorded nor joined, so it no longer waits for the
walks ahead of it to be numbered before its walker is freed. The chi-square
clock gate now opens for any kink waiting to issue, a register, in place of
the issue itself, which reached the gate's latch 1.2 ns late after the clock
tree (run 36). The reread and write picks take their start as a registered
mask.

.. table:: Spread and groups on the candidates (spacing / latency)

   ========================================  =============  =============  =============
   RTL                                       ``spread``     ``groups``     logic cells
   ========================================  =============  =============  =============
   ``6184905``                               4,115 / 4,131  3,993 / 4,009  95,304
   oldest-first steps (run 35, 36)           3,978 / 3,994  3,955 / 3,971  97,175
   oldest-first, one shared pick (run 37)    3,978 / 3,994  3,955 / 3,971  96,278
   head first, offer steps last (run 38)     3,982 / 3,998  3,955 / 3,971  96,262
   head first, no offer step (run 39)        3,995 / 4,011  3,967 / 3,983  95,315
   ========================================  =============  =============  =============

Oldest-first steps gave the best figures but 97,175 logic cells, over the
size check's bar of 96,000, and -2.74 ns at placement on the grant of the
bank read (run 36). A step asked beside the offer but served after every
other step (run 38) still came to 96,262. The RTL of run 39 keeps the
head-first order of ``6184905`` and drops the offer step altogether, at 12
to 17 cycles more than the oldest-first order on ``spread`` and ``groups``.

A search for slow windows by hill climbing over parent lists of the spread
construction (about 4,300 bench runs on an early form of the mend, then
some 19,500 on the oldest-first forms) found windows of 4,164 cycles on the
oldest-first order without the offer rule: young drops lost every first
check to older drops' offer steps, two cycles a drop. On the RTL of run 39
the worst of 132 windows kept from those searches spaces its copies 4,016
cycles apart (latency 4,032). A further search of some 12,800 windows on
that RTL, seeded from those, found 4,058 (latency 4,074, 835 cycles of
extraction), 38 cycles inside the limit: about 180 drops among a few
joins, nine long walks in blocks of fifteen top-alone joins, many of them
on older walks, and a tail of values 6 to 2. That window is now run
``searched`` (``tests/fixtures/searched_parents.txt``).

The searches also found two faults of intermediate forms, neither of which
landed. Numbering a drop at once left its discard flag set in the cycle of
the record limit (the summary benches' discard check), and the rule now
counts that numbering in the discard register. With drops freeing their
walkers early, a join past the fifteenth walk after the 128th record read
its junction before the limit stopped it, one read over the probe bench's
budget. The reference model now counts only the walks that hold a walker
there (``model/test_model.py``, with the window in
``tests/fixtures/overflow_reads_parents.txt``; the test fails on the old
rule).

Layout figures
==============

.. table:: Placement and clock tree (flow SDC, slow corner)

   ===  ==========  =============  ========  ========  ======================================
   Run  Commit      Stage          WNS (ns)  TNS (ns)  Worst paths
   ===  ==========  =============  ========  ========  ======================================
   35   --          placement      -4.578    -1,708    bank step grant through a second pick
   36   365cd91     placement      -2.741    -681      bank step grant
   36   365cd91     clock tree     -1.16     -314      chi-square gate enable, step grant
   36   365cd91     global route   --        --        GRT-0116, 57 overflows (Metal5 34)
   38   --          placement      -2.430    -1,040    stopped for size
   39   1fbc606     placement      -2.002    -715      candidate SRAM address, step grant
   39   1fbc606     clock tree     -0.88     -305      write pick (wb_sum), head_third chain
   39   1fbc606     global route   -2.158    -658      write pick, link write word, step grant
   40   2cffe02     placement      -1.707    -402      taken back: 95,959 logic cells
   ===  ==========  =============  ========  ========  ======================================

Run 40 found the walk two after the head from the age order at once (the
walk with exactly one older candidate besides the head) in place of behind
the walk after the head. It read -1.707 ns at placement but took 644 logic
cells more, which left 95,959, 41 under the bar, so it was taken back.

Global route of run 39 had no overflow (38.8% of resources, 11.90 m of
wire). The hold figure with global route parasitics is before any repair of
that stage, which the flow leaves to the routed database. The setup paths
after the clock tree start at the walkers' numbered flags. On one of them
a chain of 24 ``sg13g2_buf_1`` cells, which the clock tree stage's repair
names as rebuffers, takes 2.5 ns, so that stage's repair and not the logic
alone sets part of the figure.

Nothing here is a proof that every window meets the limits, and the
specification's section 5 says what a bound would need. The RTL is not
frozen and no run goes past global route.
