.. ==========================================================================
.. integration.rst: notes for the chip top
.. ==========================================================================

=========================================
Kunsan-TCC sector engine: integration notes
=========================================

1 Placement and supplies
========================

The block is placed six times by the chip top, each copy the same GDS, LEF,
Liberty and netlist. The cell stream arrives on the west edge from the
doublet builder, which abuts the block, and the candidate stream leaves on the
east edge towards the track fitter across a channel. APB, clocks, resets and
test ports are on the south edge.

The block's supply pins are its TopMetal1 vertical straps. The chip top joins
them from TopMetal2, which the block leaves empty. The requirements allow 3%
of static IR drop per rail, and the drops of the top and the block add, so the
block takes 1.5% per rail, measured with feed points where the top's
TopMetal2 straps cross the block's TopMetal1 straps, and the top keeps 1.5%.

2 Streams
=========

The doublet builder must set ``cell_first`` on the first beat of every window.
After a core reset the block drops every beat up to the first one with
``cell_first``, so a builder that keeps running across the block's reset loses
at most the tail of one window, and a builder reset together with the block
loses nothing.

The track fitter matches candidate windows to cell windows by order. When the
block's core reset is asserted, the fitter must discard the candidate window
that is open (the beats received since the last marker). The next candidate
window belongs to the first cell window that started with ``cell_first``
after the release.

Note that ``cell_ready`` depends combinationally on ``cell_last`` for one gate
level: the beat that closes a window is refused until the counter core can
start it. Both ports carry the 2.9 ns budget of the specification's limits.

3 Timing views
==============

The Liberty views of the block are written in one session for each corner,
because a session with several corners loaded gives the fast view the slow
clock-to-output and hides hold misses at the top.
