.. ==========================================================================
.. 29_extraction_limits.rst: extraction changes for the cycle limits
.. ==========================================================================

=========================================================
Runs 29 to 34: extraction changes for the cycle limits
=========================================================

Runs 29 to 34 change the extractor after release 1.1, so that windows built
to load extraction meet both cycle limits, and place the changed RTL to
judge its timing. They lay nothing out and sign nothing off. The bench
figures are spacing and first-candidate latency in cycles, from the design
bench's ``FIGURE`` lines with ``+record_spacing`` where a recorded spacing
did not yet exist. The extraction figures come from a copy of the RTL with a
``$display`` of the extractor's start and done, built with ``make -f
mk/bench.mk fault-build`` and not kept in the tree.

Causes and changes
==================

Walkers held by dropped walks (``3c8d931``). Run ``deep`` on ``56fa757``
spaced its windows 4,204 cycles apart. Of its 278 walks, 205 end at once,
9 to 23 cycles after they take a walker, but each kept its walker about 31
cycles more, until the ring retired it in top order behind the recorded
walks; in 562 of the 972 extraction cycles of its first copy the next top
waited with all 16 walkers held. A walk numbered as dropped now frees its
walker as soon as its writes are made. Walkers are taken from a free mask
and a 16 x 16 age register orders them for the order rule, the numbering,
the head and, at first, the flag and link write picks.

Timing and area of the age order (``fc6d618``). Run 29 placed that RTL at
-3.16 ns: the age-ordered write pick put a 16-way compare in front of
every pending write's enables. Run 30 took the writes in turn from the
reread pointer, at -1.56 ns and 95,691 logic cells. Run 31 compares levels
for equality in the order rule (an older walker still checking never
trails, so one compare serves each pair) and keeps the walker next in line
for numbering in a register: 93,977 logic cells by the flow's synthesis.

Cross-lane drops and claimer reads (``e084c94``, ``84e3c42``). Run
``cross`` then missed both limits at 4,239 and 4,256 cycles: its 236
dropped tops all check their predecessor at lane 0's bank, so value 7 took
about 450 cycles, and its 126 joins each read a claimer record as they
retire, four cycles apiece. The retirement stage now keeps its own copy of
the claimer's record, so a read can be made for the walk after the head
while the head waits, and joins that each need a read retire about every
2.3 cycles. Run 32 placed that RTL at -2.22 ns, from the select of the walk
after the head to the candidate SRAM enables, so the two walks after the
head are now taken into registers a cycle ahead.

Predecessor probes and head-first steps (``c4fa753``, then run 34). The
first step after a count-7 top now reads the predecessor's count at its
bank's own port, which extraction otherwise leaves idle, so a walk that ends
at once never takes the main read port. Run ``groups`` (windows of some 180
at-once drops and eight long walks, each followed by fifteen top-alone
joins) missed the spacing limit at 4,108 cycles with the claimer reads
alone and measured 4,022 with the probes: the joins behind each long walk
won its bank port. The head's step now goes first at every bank, for 3,972
cycles. A trial that kept the order rule's wait in a register, a cycle
late, cost 162 cycles on ``groups`` and was dropped. The first form of the
probe arbitrated every walker at every bank (``c4fa753``, run 33: -3.71 ns
at placement, 96,824 logic cells); run 34 offers the probe from the
arrival of the top's words, one offer per lane, with the same cycle
figures. A third ``groups`` window, found by a search of some 2,100 windows
with the long walks moved between lanes, takes 770 cycles of extraction.

.. table:: Bench figures by RTL (spacing / first candidate, cycles)

   ============  ===============  ===============  ===============  ===============  ===============
   Run           ``56fa757``      ``3c8d931``      ``fc6d618``      ``84e3c42``      ``c4fa753``
   ============  ===============  ===============  ===============  ===============  ===============
   ``workload``  3,252 / 3,268    3,252 / 3,268    3,269 / 3,285    3,269 / 3,285    3,263 / 3,279
   ``ordered``   2,989 / 3,003    2,989 / 3,003    3,008 / 3,022    3,008 / 3,022    3,008 / 3,022
   ``ring``      3,688 / 3,704    3,657 / 3,673    3,669 / 3,685    3,662 / 3,678    3,665 / 3,681
   ``joins``     3,681 / 3,697    3,679 / 3,695    3,662 / 3,679    3,662 / 3,679    3,659 / 3,677
   ``forest``    3,808 / 3,832    3,810 / 3,826    3,806 / 3,836    3,732 / 3,759    3,741 / 3,774
   ``deep``      4,204 / 4,220    3,807 / 3,831    3,812 / 3,828    3,755 / 3,778    3,758 / 3,774
   ``cross``     not run          not run          4,239 / 4,256    4,031 / 4,048    3,836 / 3,852
   ``groups``    not run          not run          not run          4,108 / 4,124    3,993 / 4,009
   ============  ===============  ===============  ===============  ===============  ===============

The last column is run 34's RTL, with ``groups`` holding its three
windows (3,972 / 3,988 on its first two). Its largest extraction is 770
cycles against the 856 that the evolution bound leaves, and every design,
probe and summary bench run passes, as do both revision B benches.

Bound
=====

No bound over every window is proved. A sound bound that adds each walk's
own time and each port's total work runs to about 15,000 cycles. The
windows measured point at one term: a walk at the head with recorded walks
ready behind it that fill the walkers stops the issue for the head's own
time, about 64 to 67 cycles. Fitted to the group windows, extraction is at
most 322 cycles plus seven group periods, 777 at a period of 65 and within
856 for a period of at most 76. The steps argued but not proved are the
cycles a group's walk loses before it becomes the head, the walk time of
every recorded walk, and the wait for walks still checking at the end of a
value (specification, section 5).

Placement
=========

``make place BUILD=build/rNN`` with the flow SDC and placement parasitics.

.. table:: Placement of the changed RTL

   ===  ============  ========  ========  ===========  ==============================================
   Run  Commit        WNS (ns)  TNS (ns)  Logic cells  Worst endpoints
   ===  ============  ========  ========  ===========  ==============================================
   29   ``3c8d931``   -3.160    -1,475    94,382       flag and link write registers (age pick)
   30   (trial)       -1.563    -302      95,691       the same, through the rotating pick
   32   ``e084c94``   -2.216    -746      93,511       candidate SRAM enable, from the second walk
   33   ``c4fa753``   -3.713    -2,435    96,824       flag and link write registers
   34   ``8c23c2f``   -2.233    -972      95,304       flag and link write registers, then the
                                                       registers of the walks after the head
   ===  ============  ========  ========  ===========  ==============================================

Run 34 then went on through the clock tree and global route (``make cts
grt BUILD=build/r34 NUM_CORES=6``). The clock tree stage's repair left
-0.999 ns (TNS -229 ns) on ``write_word[10]`` of lane 2, against -0.13 ns
for run 23, and global route had no overflow (38.4% of the routing
resources). With global route parasitics the flow SDC reads -1.753 ns (TNS
-1,077 ns) on the write slot of lane 2, the registers of the walks after
the head and the APB status snapshot. The snapshot's clock arrives 0.59 ns
before the counters' clock, and the clock tree stage's hold repair put
three delay cells on the ripple increment of the counters in front of it.

Run 31 synthesized ``fc6d618`` alone, to 93,977 logic cells. The size
check's bar is 96,000 cells, so run 34 leaves about 700 cells for the
ECOs of revision B, and run 33's form of the probe was over it. Run 23's
RTL placed at -0.837 ns (91,106 logic cells), and its layout closed at
+0.010 ns after route repair and sizing (runs 23 and 24), so the write
pick and the registers of the walks after the head are the paths to work
on before the next layout.

Function checks
===============

``make function`` (sign-off's lock, design, bench, coverage and mutants
groups) on ``8c23c2f`` passes: coverage 99.6% of lines and 99.3% of
branches, mutants 28 of 30 by the design's own bench alone and 20 of 20 in
control. The survivor left (``u_extractor.head_hot is never reset``)
changes no output: after a reset every walker is free, so the head is not
ready whatever the register holds, and the register takes the oldest
candidate in the next cycle. The tool's proof did not settle it within its
time. ``bench-probe-selftest`` rejects every faulty copy but ``joined``,
and both revision B benches pass with the regenerated case patches.

Not run
=======

No layout, sign-off, ECO or release run was made on the changed RTL. The
faulty copy ``joined`` of ``bench-probe-selftest`` is not rejected, since
no window builds a dropped joined walk (design review, section 5).
