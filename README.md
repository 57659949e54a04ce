# Kunsan-TCC sector engine (`tcc`)

Kunsan-TCC is the cellular-automaton track-candidate cleaner of a heavy-ion
online tracking ASIC. One sector engine is hardened as the block `tcc` in
IHP SG13G2 and placed six times by the chip top. It takes windows of cells
from the doublet builder on its west edge, evolves a cellular automaton over
them, extracts, scores, ranks and cleans the chains, and sends the surviving
track candidates east to the track fitter. Configuration and status sit
behind APB. The specification is `doc/plan.rst`, the ports and registers are
in `doc/interface.rst`.

![Floorplan of run 12](runs/floorplan.png)

*Run 12, drawn from its GDS by `make floorplan-png`: SRAM macros in red
with their sizes (256x48 link SRAMs along the north edge and cell-list
SRAMs along the south edge, lanes 0 and 1 west and lane 2 east; 256x16
claimed-hit and 256x64 candidate SRAMs at the east end of the middle band),
standard-cell density in 20 um bins in shades of blue, cell stream pins
west (green), candidate stream pins east (orange), APB, clock, reset and
test pins south (purple). The routed layout of the same run, with every
layer, is in `runs/routed.png`.*

The block comes in two revisions with the same outline, pins and clock
tree. Revision A is the frozen RTL. Revision B adds two late changes as
scripted ECOs on revision A's routed database: ECO 1 lets a lane that lost
a counter bank twice in a row win it next, and ECO 2 sends a chain whose
only claimed hit is its innermost without that hit, marked in bit 127
(specification, section 8).

## Release 1.0

Release 1.0 is commit `ea2fc16`, marked as such in the specification
(section 9). **Neither revision is signed off for release.** Revision A
passes every check of a normal sign-off run (run 12, SIGNOFF PASS) and every
check of its release run but the mutant bar, which counts the design's own
bench alone (run 15: 25 of 30 against 26). Revision B misses setup at the
slow corner by 0.166 ns on one endpoint after ECO 2 (run 14), and its
release run fails that check and the mutant bar (25 of 30) too (run 15). In
release 1.0 both revisions also share the review cases S1 and S5, which the
current RTL fixes.

## Current RTL

After release 1.0 the extraction was changed so that every chain is ranked
before the cleaner settles the reuse of hits (review cases S1 and S5,
specification section 4.3), and the RTL was frozen at `ba0c98a` in a new
outline, derived at 46% from that netlist, which replaces release 1.0's
outline for both revisions. Four faults of that RTL were then repaired:
windows of many short joined walks spaced over 4,096 cycles and left their
first candidate over 4,200 cycles after their last cell, a core reset during
the status crossing made every status register read 0, an APB reset held
alone stopped the core, and scan data enabled the SRAM macros in shift.
Each has a test that fails on `ba0c98a`. The RTL is frozen again at commit
`56fa757` in the same outline (specification, section 9), and revision A is
being routed again on it (run 23). **Revision A of this RTL is not signed
off yet**, and both ECOs and the release are still to be made on its
database, so the table after this one still describes release 1.0.

| Target | Specification | Frozen RTL `56fa757` |
|---|---|---|
| Cell count | about 32,000 (size check: 1.5 x 64,000 = 96,000) | 91,106 logic cells flat, 15,629 flops (run 23) |
| Window spacing, every conflict-free form | <= 4,096 cycles | 3,808 at most over the benches (run `forest`); reference 3,252 |
| Last cell to first candidate, every form | <= 4,200 cycles | 3,832 at most over the benches (run `forest`); reference 3,268 |
| Evolution bound, four neighbors on every cell | -- | 3,232 cycles, which leaves 856 for extraction (specification, section 5) |
| Fork case (S1) | the chain of chi-square 20 leaves | passes (run `directed`) |
| Outline | 2:1, 46% at the floorplan, die <= 5,240,000 um2 | die 3,197.76 x 1,614.06 um (5.16 mm2, aspect 1.981), kept from `ba0c98a` |
| Setup, slow corner, after the tree | aim -0.36 ns before routing | -0.13 ns on one endpoint (run 23) |
| Routing | no violation | detailed route: 0 router violations, 0 antenna violations, 8.34 m of wire (run 23) |
| Setup and hold, sign-off | >= 0 | **setup -0.173 ns** on 7 of 32,408 endpoints (TNS -0.354 ns), hold +0.024 ns, after two route ECO rounds (`--only parasitics,slack,electrical`); no whole sign-off run yet (run 23) |
| Slew, capacitance | Liberty limits | **one SRAM input at 0.688 ns** (limit 0.595), **one SRAM output at 64.46 fF** (limit 64), run 23 |
| Mutants, design bench alone | 26 of 30, 14 of 20 | 27 of 30, 20 of 20; both benches 29 of 30 (run 23) |
| Coverage | 90% | 99.6% lines, 99.3% branches by the design bench alone (run 23) |

## Targets and results of release 1.0

Each figure names the run that made it (records in `runs/`). Revision A's
figures come from run 12, `make signoff` in a clean clone at commit
`64910f0`, and its release run 13. Revision B's come from run 14 (ECO 1 and ECO 2 at commits `e553a4c` and `ea2fc16`, signed off at `108790c` and `ea2fc16`) and its release run 15.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.2 ns setup uncertainty | 7.142 ns | setup slack +0.049 ns (typical +0.682, fast +0.850), run 12 | **-0.166 ns** at one endpoint after ECO 2 (listed); +0.049 ns after ECO 1, run 14 |
| Hold, 50 ps uncertainty, every corner | >= 0 | +0.061 ns (fast corner), run 12 | +0.057 ns after ECO 1 (run 14), +0.060 ns after ECO 2 (run 15) |
| APB clock, asynchronous | 20 ns | met, in the slack above; crossings check passes, run 12 | crossings check passes, run 14 |
| Scan shift | 40 ns | setup +1.844 ns, run 12 | met after both changes, run 14 |
| Port budgets (2.9, 3.2, 10 ns) | against the mean clock arrival | met; port register skew 0.252 ns, run 12 | met, run 14 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | met, run 12 | met, run 14 |
| Counter loop cycle A slack | >= 0.8 ns in A, >= 0 after ECO 1 | 0.827 ns, run 12 | 0.310 ns after ECO 1 and after ECO 2, run 14 |
| Window spacing, back-to-back reference windows | <= 4,096 cycles | 3,661 (3,427 on the track-ordered windows), run 12 | 3,661 (3,427), revision B bench, run 14 |
| Last cell to first candidate | <= 4,200 cycles | 3,677 (3,441 on the track-ordered windows), run 12 | 3,677 (3,441), revision B bench, run 14 |
| Windows of long chains followed by short walks (review case S5) | <= 4,096 and <= 4,200 cycles | missed: 4,666 and 4,682, run 12 | missed as in revision A: 4,666 and 4,682 (probe run `ring`) |
| Cell count | about 32,000 (ceiling 64,000) | 60,774 logic cells at `LANES = 3`, run 12 | revision A plus 331 cells added and 96 removed by the two changes, run 14 |
| ECO size | cells added + moved <= 300 per change | -- | ECO 1: 90 added, 1 moved (4 resized, 6 removed); ECO 2: 241 added, 21 moved (36 resized, 90 removed; the sign-off tool counts 236 and 21), runs 14, 15 |
| SRAM macros | 12 planned at four lanes | 10 at `LANES = 3`, run 01 | 10 |
| Outline | 2:1, 46% at the floorplan | die 2,872.32 x 1,451.52 um (1.979:1), core 51.6% used, run 12 | the same outline and pins (abstracts compared by `flow/eco_abstract.py`), run 14 |
| Edges, layers, scan chains | cell W, cand E, APB and test S; Metal2 to Metal5; 8 chains | checks pass; chains 7 x 1,679 to 1,680 and 444, run 12 | chains 1,679 to 1,691 and 444 (12,230 flops); shift simulation passes, run 14 |
| Clock latency, clk, mean at the registers | none set | 2.447 / 1.560 / 1.065 ns slow / typical / fast, run 12 | 2.448 / 1.561 / 1.066 ns, run 14 |
| Static IR drop | 1.5% per rail (block share) | 0.088% (1.05 mV), run 12 | 0.088% (1.05 mV), run 15 |
| DRC, LVS | no marker, no waiver | 0 markers (main rules), LVS passes, run 12 | 0 markers (main rules), LVS passes, run 15 |
| Power (workload run) | none set | 58.1 mW, 24.9 mW of it in the clock network, run 12 | 58.3 mW, 25.0 mW in the clock network, run 15 |
| Mutants, all benches | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20, run 12 | ECO 1: 28 of 30, 20 of 20, run 14 |
| Mutants, design bench alone (release) | 26 of 30 | 25 of 30 (missed), 19 of 20, run 13 | 25 of 30 (missed) at the release run, run 15 |
| Coverage | 90% lines and branches | 99.7%, 99.6%, run 12 | 99.7%, 99.6%, run 15 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (run 12); release run FAIL on the mutant bar (run 13) | ECO 1: SIGNOFF PASS (run 14); ECO 2 and release: FAIL on setup and mutants (runs 14, 15) |

## Closed and open

The RTL is frozen at commit `56fa757`, in the outline fixed with `ba0c98a`:
core 3,177.60 x 1,591.38 um, die 3,197.76 x 1,614.06 um, long side west to
east, set in `flow/config.mk` (`CORE_AREA`, `DIE_AREA`). Release 1.0 was
built on the RTL frozen at `d230a88` in an outline of 2,872.32 x 1,451.52
um, which this one replaces. Revision B's RTL changes are the patches in
`eco/`, applied to a copy.

Closed: the full RTL, the reference model and its cases, the self-checking
testbench with a probe bench and a summary bench beside it, constraints by
mode, the flow from synthesis to GDS with scan, clock gates, a repeated SRAM
clock branch, the power grid, antenna repair and fill, a scripted repair on
the routed database, both ECO stages, and the hand-off views of both
revisions. On the frozen RTL of release 1.0, sign-off passed every check on
revision A in a normal run (run 12).

Open items are listed in `signoff/pending`:

- setup after ECO 2 (`tcc_eco2:slack`): -0.166 ns at the slow corner on one
  path of the cleaner in release 1.0; ECO 1 is signed off (SIGNOFF PASS,
  run 14);
- the rows of revision A's layout (`tcc:slack` and the others), which
  describe the last routed database of `ba0c98a` (runs 21 and 22) until run
  23 on the current RTL is signed off.

**The block is therefore not signed off for release.** The kit's extra DRC
rules are left out of every sign-off run (`[decks] extra_rules = false`),
as a release of this size does.

## Hand-off views

`make handoff` writes the views for the chip top from each revision's
routed database: into `build/tcc/handoff` for revision A and
`build/eco2/handoff` for revision B. Each holds the GDS, an abstract LEF,
the netlist with and without supply pins, SPEF and Liberty timing models for
the slow, typical and fast corners (each corner written in an OpenROAD
session of its own), and the `func` and `shift` constraints in a form that
any STA reads. The SPEF files are sign-off's own extraction of each corner,
so the views read the same slacks as sign-off within about 0.03 ns (run 12).
`flow/eco_abstract.py` shows that both abstracts have the same outline and
pin shapes. Their use is described in `doc/integration.rst`.

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's unit tests, the case check, the second-review
script, the enumeration of the revision B grant rule and its selftest, the
four-state reset simulation and its selftest, the summary bench (five runs
that hold the extractor's summary registers to what they summarize; its
faulty copies are in `make -f mk/bench.mk bench-probe-selftest`), the flow
through placement
with its constraint, supply, floorplan, cycle A and scan shift checks and
their selftests, `signoff run --early` on the placed database, and, beside
the flow, `signoff run signoff/tcc.toml --only
lock,design,bench,coverage,mutants` (twelve design bench runs and ten probe
bench runs). It ends with a line `N passed, N failed`.

`make signoff` rebuilds revision A from a clean checkout to GDS (synthesis,
placement, clock tree, routing, fill, GDS, `make route-eco`,
`make route-size`) and runs
`signoff run signoff/tcc.toml` whole. `make route-eco` runs two rounds of
repair on the routed database, each on the parasitics that
`signoff run --only parasitics` extracts from it, because placement
estimates read run 20's routed database 1 ns optimistic (run 21).
`make route-size` then sizes, or buffers where no larger size exists, each
driver that carries more than 16 fF per unit of drive strength on a path
within 0.1 ns, and buffers SRAM outputs over 48 fF, judged on the stage's
own extraction with sign-off's corner scaling, and routes only what it
changed, in up to two rounds: the resizer of `make route-eco` estimates
every net that it touches, and its second round read +0.06 ns where
sign-off read -0.791 ns (run 21). `make signoff` then
makes ECO 1 and ECO 2 on that
database (`make eco1`, `make eco2`) and signs each off with its own
configuration (`signoff/tcc_eco1.toml`, `signoff/tcc_eco2.toml`), writes the
views of both revisions (`make handoff`), and runs the project's own checks
of revision A (`make signoff-scripts`) and of both changes
(`make eco-scripts`). Run 12 took 1 h 35 min on 8 threads for revision A.
The own checks cover what the sign-off command does not: the floorplan and
scan targets (`scripts/check_floorplan.py`), a shift simulation through
every chain that also fails when an SRAM macro is enabled with `scan_en`
at 1 (`scripts/scan_shift_sim.py`), a four-state reset simulation in
Icarus (`scripts/xprop_sim.sh`), the counter loop's cycle A slack
(`scripts/cycle_a_slack.tcl`), the SRAM clock lead
(`scripts/sram_clock_offset.tcl`) and the comparison of both revisions' abstracts
(`flow/eco_abstract.py`). Each has a selftest target that shows it failing
on a bad input. `make clock-report` gives the levels, cells and latency of
the clock trees at each corner.

Revision B's sources are built by `make revb-copy ECO=eco1|eco2`, and
`make revb-bench`, `make revb-model` and `make revb-selftest` run its
benches, its model tests and its faulty copies.

Other targets: `make synth`, `make place`, `make cts`, `make grt`, `make route`,
`make layout`, `make route-eco`, `make route-size`, `make handoff-views`, `make function`,
`make early`, `make power-sources`, `make cell-count`, `make cell-count-flow`,
`make layout-png`, `make floorplan-png`, `make routed-png`, and
`make spacing-figures` with `make spacing-selftest`, which record and test
the window spacing that the limit runs check exactly (after a change of the
RTL's timing only).

## Tools

The project needs the `signoff` command (the sign-off tool; only its
`SIGNOFF PASS` is a sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/scan/`, `tests/xprop/` | benches of the scan shift and reset simulations |
| `mk/` | make targets of the benches, the own simulations, revision B and the hand-off views |
| `eco/` | revision B as patches to the RTL, model, bench and cases |
| `model/` | reference model, case generator, unit tests, review scripts |
| `tests/cases/` | generated test cases (see their README) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | own checks, feed points, cell count, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
