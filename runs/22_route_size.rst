.. ==========================================================================
.. 22_route_size.rst: sizing by load on run 21's routed database
.. ==========================================================================

==================================================
Run 22: post-route sizing by load (make route-size)
==================================================

Run 22 takes the database that run 21's second round left in
``build/r20`` (sign-off: setup -0.791 ns on 11 endpoints, one claimed-hit
SRAM output at 72.0 fF against 64 fF) through the new stage
``make route-size`` (``flow/route_size.tcl`` with
``flow/routed_fix.tcl``, commits ``2c380ac`` and the extraction fix after
it), at 8 threads.

Why a new stage
===============

Run 21's second round of ``make route-eco`` repaired on sign-off's own
parasitics and ended at +0.059 ns against its 0.15 ns margin, but sign-off
then read -0.791 ns. A test session on that database showed why:
``replace_cell`` keeps a net's annotated parasitics and only changes the
pin capacitance, but the resizer's own moves estimate each net they touch,
so repair judged its inserted and sized cells on placement estimates. The
worst path after round 2 (``u_extractor.head_hot[1]`` to
``u_extractor.stage_inner[91]``) runs through ``sg13g2_buf_4``,
``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_buf_2`` that drive 217,
62, 45 and 224 fF, and through an ``sg13g2_a221oi_1``, a kind with no
larger size in the library, that drives 83 fF (1.15 ns). In the same
test session, sizing the ``sg13g2_buf_2`` alone to ``sg13g2_buf_16`` took
that path from -0.791 to -0.47 ns on the same parasitics. A buffer that
``insert_buffer`` adds leaves the old wire on the driver's side until the
nets are routed again, so its effect is judged only after routing.

The stage
=========

The stage loads the routed database, removes the fill and extracts it with
the platform's rules and sign-off's corner scaling (``routed_extract``).
On run 21's database that read -0.79 ns, TNS -2.51 ns and hold +0.05 ns,
the figures of sign-off. Then, in each round:

- every driver on a path with less than 0.1 ns of setup slack that carries
  more than 16 fF per unit of drive strength is sized to the smallest size
  of its kind within that bound, or, where its kind has no larger size and
  the load is over 32 fF per unit, given a buffer of its own at its
  output;
- every SRAM output whose net carries more than 48 fF (three quarters of
  the 64 fF limit of the SRAM timing views) gets a buffer just outside the
  macro edge nearest the pin;
- only the changed cells are legalized (the others locked), only the nets
  whose pins changed or whose cells moved or were resized are routed
  again, antenna repair runs up to three times, and the layout is
  extracted again.

Round 1 on run 21's database found 25 endpoints under 0.1 ns with 350
drivers on them, sized 58, buffered 18 and buffered 15 SRAM outputs (48.5
to 72.0 fF). Legalization moved 91 cells (at most 208.7 um, the macro
output buffers), and 157 nets were routed again.

Two faults found on the way
===========================

- **Extraction reorders the routed wires.** The first start stopped in
  detailed routing with ``[ERROR DRT-1010] Unsupported non-orthogonal
  wire`` on two nets the stage had not changed (``cand_data[109]``, an
  output port's net, and ``net840``, a tie cell's net). Their wires on the
  database are orthogonal; after ``extract_parasitics`` each is one
  reordered path, which the router then reads wrongly. The stage now keeps
  every routed wire as its net's global wire while extraction runs and
  puts it back afterwards.
- **adjust_rc scales by the ratio to its last factor.** The second start
  routed round 1 to 0 violations (4 antenna diodes), and its second
  extraction read -0.92 ns and TNS -56.29 ns. A test session that
  extracted run 21's unchanged database twice read -0.79 ns and then
  -1.41 ns, and one net's wire capacitance went from 145.8 to 165.7 fF,
  1/0.88 times as much: ``adjust_rc`` had kept the fast corner's 0.88 and
  scaled the next extraction by 1.12/0.88. The stage now sets the factors
  back to 1.0 after each extraction, and the same test session then read
  -0.79 ns twice. That start had gone on to a second round on the
  inflated figures (810 endpoints, 1,116 cells to size, 2,452 nets) and
  was stopped. The ECO stage's trial in run 21 read its changed cone after
  its first sizing round in the same way, so its -0.312 ns there is not a
  true figure either.

Third start
===========

The third start (``ROUTE_SIZE_ROUNDS=1``) made the same changes as the
second (extraction before the first round is unchanged): 58 drivers sized,
18 buffered, 15 SRAM outputs buffered, 91 cells legalized and 157 nets
routed again. Detailed routing reached 0 violations in four iterations,
and antenna repair inserted 4 diodes. The stage with its report and GDS
stages took 55 minutes at 8 threads.
Its own extraction after the round:

.. table:: Run 22, own extraction of the stage (slow corner, func mode)

   ===============  ===============  ==========  =========  ===========================
   Step             Setup WNS (ns)   TNS (ns)    Hold (ns)  Capacitance
   ===============  ===============  ==========  =========  ===========================
   Before           -0.79            -2.51       +0.05      A_DOUT[9] 72 fF (64 max)
   Round 1          -0.38            -0.97       +0.05      none over its limit
   ===============  ===============  ==========  =========  ===========================

Five endpoints still miss: ``u_extractor.stage_inner[91]`` (-0.38 ns),
``stage_inner[67]`` (-0.20), the two claimed-hit SRAMs' ``wmask_q[3]``
(-0.18, -0.15) and ``stage_inner[21]`` (-0.06). The worst path now leaves
``head_hot[0]`` and passes an ``sg13g2_buf_4`` that drives 280 fF, which
was not on the worst path of its endpoint before the round, and the
``sg13g2_a221oi_1`` of the select chain still drives 98 fF: its new
``sg13g2_buf_8`` ended beside the chain's far load, not beside the gate
(its input wire carries the 98 fF, its output 15 fF). Read from the
database: ``insert_buffer`` put it at the gate's place (x 2,209.44 um), and
legalization, with every unchanged cell locked, found the nearest free
site 166 um away (y 268.38 um against the gate's 434.70 um), beside the
load. A second round finds the ``sg13g2_buf_4``; the buffer's place needs
room made beside the gate, for example by leaving the cells within a few
rows of each new cell free to move. The list of fanout-limit pins (limit
8) that the stage prints gained ``place48888`` (12) and ``_204884_``
(10). The five extra loads of ``place48888`` on the database are antenna
diodes that the round's antenna repair added, which that report counts
as loads and sign-off counts as capacitance only; ``_204884_`` was not
read.

The round's database was written as the fill stage of the flow variant
``eco`` and its report and GDS stages ran (``make route-size``), so it is
now ``build/r20/final.odb``, with run 21's database kept beside it as
``route_size_in.odb``.

Sign-off of the round
=====================

``make signoff-run BUILD=build/r20 SIGNOFF_CORES=8`` (whole run, without
``--record``) on that database, 35 min. The lines below are the tool's
own:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 922 s
           fail slow_1p08V_125C: 6 of 118142 loaded nets have no or partial parasitics (unrouted or open?): routed_net58187, routed_net58185, routed_macro_net58167, routed_net58190, routed_net58189 and 1 more
   FAIL  electrical   19 of 20 items passed, 922 s
           fail pending/*: nothing fails under the pending row tcc:electrical: remove the row
   OPEN  slack        38 of 39 items passed, 926 s
           fail setup/func/slow_1p08V_125C: -0.37536 ns (at least 0), u_extractor.head_hot[0]$_DFFE_PN1P_/Q to u_extractor.stage_inner[91]$_DFFE_PN0P_/D; 5 of 32400 endpoints miss, by 0.968 ns in all
   FAIL  lvs          11 of 12 items passed, 1439 s
           fail opens: 6 opens: routed_net58190 is in 2 pieces, the smallest with _221839_/Y (1205.76, 474.39), routed_net58185 is in 2 pieces, ...
   PASS  drc          3 of 3 items passed, 1611 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  ir           2 of 2 items passed, 1845 s
   FAIL  routing      5 of 6 items passed, 2084 s
           fail opens: 6 of 118169 signal nets open: routed_net58185 (routed_buf58194/A on Metal1 at 2776.845 1192.380 um does not reach _244570_/Y), ...
   FAIL  record       9 of 18 items passed, 0 s
           fail cell_area_um2: 2.0189e+06, recorded as 1.4352e+06 (within 2.87e+04)
   SIGNOFF FAIL tcc (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical, record; open: slack; not applicable: frozen, rebuilt, levels, faults

The record check compares with release 1.0's row of ``runs/signoff.csv``
(the outline and netlist of that release), since the run was not made
with ``--record``. Power is 83.46 mW and 8.36 m of wire, as in run 21.

Setup agrees with the stage's own extraction (-0.375 against -0.38 ns, the
same 5 endpoints). Worst hold at the fast corner is +0.049 ns
(``timing/func/fast_1p32V_m40C/hold.rpt``). No pin is over its
capacitance limit, but one of the six nets without parasitics is a new
SRAM output net (``routed_macro_net58167``), so the electrical figure of
that output is not a true one, and the ``tcc:electrical`` row stays.

The six opens are new nets of the round. The stage opened the incremental
global route after ``insert_buffer`` had made them, so only those whose
cells legalization moved were seen as changed; the other six got no
route guide and the router left them open. ``routed_snapshot`` now opens
the incremental global route before any change (commit ``34043f3``); that
fix has not been run. The database in ``build/r20`` therefore has six
open nets and must be made again from ``route_size_in.odb`` with the fix.
