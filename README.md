# Kunsan-TCC sector engine (`tcc`)

Kunsan-TCC is the cellular-automaton track-candidate cleaner of a heavy-ion
online tracking ASIC. One sector engine is hardened as the block `tcc` in
IHP SG13G2 and placed six times by the chip top. It takes windows of cells
from the doublet builder on its west edge, evolves a cellular automaton over
them, extracts, scores, ranks and cleans the chains, and sends the surviving
track candidates east to the track fitter. Configuration and status sit
behind APB. The specification is `doc/plan.rst`, the ports and registers are
in `doc/interface.rst`.

![Floorplan of run 24](runs/floorplan.png)

*Run 24, drawn from its GDS by `make floorplan-png`: SRAM macros in red
with their sizes (256x48 link SRAMs along the north edge and cell-list
SRAMs along the south edge, lanes 0 and 1 west and lane 2 east; 256x16
claimed-hit and 256x64 candidate SRAMs at the east end, beside the middle
band), standard-cell density in 20 um bins in shades of blue, cell stream
pins west (green), candidate stream pins east (orange), APB, clock, reset
and test pins south (purple). The routed layout of the same run, with every
layer, is in `runs/routed.png` (`make routed-png`).*

The block comes in two revisions with the same outline, pins and clock
tree. Revision A is the frozen RTL. Revision B adds two late changes as
scripted ECOs on revision A's routed database: ECO 1 lets a lane that lost
a counter bank twice in a row win it next, and ECO 2 sends a chain whose
only claimed hit is its innermost without that hit, marked in bit 127
(specification, section 8).

## Release 1.1

Release 1.1 is built on the RTL frozen at commit `56fa757` (specification,
section 9), in the outline fixed with `ba0c98a`. That RTL repairs four
faults of `ba0c98a`, each with a test that fails there: windows of many
short joined walks over both cycle limits, status registers that read 0
after a core reset met the status crossing, a core that stopped while the
APB domain alone was in reset, and SRAM macros enabled by scan data in
shift. **Revision A is signed off**: SIGNOFF PASS in a normal run with
`--record` (run 24) and in its release run (`signoff run --release`,
run 26). **Revision B is signed off**: ECO 1 (SIGNOFF PASS, run 25) and
ECO 2 on ECO 1's database (SIGNOFF PASS with `--record`, run 27), and its
release run gave SIGNOFF PASS as well (run 28). Windows built later miss
both cycle limits on this RTL in both revisions (run `deep` at 4,204
cycles). The RTL in the tree has moved on from `56fa757` to mend them and
meets both limits on every window built, but it is not frozen or laid out,
and no bound over every window is proved (see Closed and open).

Release 1.0 (commit `ea2fc16`, RTL frozen at `d230a88`, a smaller
outline) is described in runs 12 to 15; it signed off neither revision for
release.

## Targets and results

The figures below are release 1.1's, on the RTL frozen at `56fa757`, and
`runs/signoff.csv` records them. The RTL in the tree is not signed off:
`make signoff` on the RTL of `1fbc606` (run 41) missed setup and
electrical limits, and the later RTL is not yet routed, as the section
Closed and open gives.

Each figure names the run that made it (records in `runs/`). Revision A's
come from run 24 (`make route-size` and sign-off on run 23's routed
database, commits `bc4ba43` and `d7ad9fe`) and its release run 26.
Revision B's come from run 25 (ECO 1 at `bc4ba43` on run 24's database and
its sign-off), run 27 (ECO 2 at `0c8dba6` on ECO 1's database and its
sign-off with `--record`) and its release run 28; a figure given "after
ECO 2" is revision B's.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.2 ns setup uncertainty | 7.142 ns | setup slack +0.010 ns (typical +0.572, fast +0.764), run 24 | +0.010 ns after ECO 2 (typical +1.736, fast +2.491), run 27 |
| Hold, 50 ps uncertainty, every corner | >= 0 | +0.024 ns (fast corner), run 24 | +0.024 ns after ECO 2 (fast corner), run 27 |
| APB clock, asynchronous | 20 ns | met, in the slack above; crossings check passes, run 24 | crossings check passes after ECO 2, run 27 |
| Scan shift | 40 ns | setup +3.384 ns at the slow corner (reset recovery +0.903 ns), run 24 | setup +3.390 ns after ECO 2 (reset recovery +0.909 ns), run 27 |
| Port budgets (2.9, 3.2, 10 ns) | against the mean clock arrival | met; port register skew 0.339 ns at the slow corner, run 24 | met after ECO 2; port register skew 0.327 ns, run 27 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | met; worst SRAM input 0.377 ns (limit 0.595), SRAM output 47.9 fF (limit 64), run 24 | met after ECO 2; worst SRAM input 0.377 ns, SRAM output 47.9 fF, run 27 |
| Counter loop cycle A slack | >= 0.8 ns in A, >= 0 after ECO 1 | 0.972 ns, run 24 | 0.163 ns after ECO 1 (run 25) and after ECO 2 (run 27) |
| Window spacing, every conflict-free form | <= 4,096 cycles | release 1.1: reference windows 3,252, run 24; **missed** by run `deep` at 4,204. RTL in the tree: 4,068 at most over the benches (run `tight`, a reported window; 4,058 for run `searched`, the slowest window found by a search), reference windows 3,254 (RTL of run 39; the same on `84a882d`); no bound over every window proved | release 1.1: reference windows 3,252, revision B bench, run 27 |
| Last cell to first candidate, every form | <= 4,200 cycles | release 1.1: reference windows 3,268, run 24; **missed** by run `deep` at 4,220. RTL in the tree: 4,084 at most over the benches (run `tight`; 4,074 for run `searched`), reference windows 3,270 (RTL of run 39; the same on `84a882d`); no bound proved | release 1.1: reference windows 3,268, run 27 |
| Evolution bound, four neighbors on every cell | -- | 3,232 cycles, which leaves 856 for extraction (specification, section 5) | the same bound |
| Fork case (S1) | the chain of chi-square 20 leaves | passes (run `directed`) | passes |
| Cell count | about 32,000 (size check: 1.5 x 64,000 = 96,000) | 91,097 logic cells flat at `LANES = 3`, 15,629 flops (sign-off's size check, run 24) | ECO 1's sources synthesize to 90,892 logic cells and 15,647 flops (sign-off's size check), and its layout is revision A's plus 104 cells added and 3 removed, run 25; after ECO 2, 91,185 logic cells (sign-off's size check) and 15,658 registers proved by equivalence, run 27 |
| ECO size | cells added + moved <= 300 per change | -- | ECO 1: 104 added, 38 moved (3 removed, 38 resized; sign-off counts 125), run 25; ECO 2: 217 added, 34 moved (60 removed, 32 resized; sign-off counts 232), run 27 |
| SRAM macros | 12 planned at four lanes | 10 at `LANES = 3` | 10 |
| Outline | 2:1, 46% at the floorplan, die <= 5,240,000 um2 | die 3,197.76 x 1,614.06 um (5.16 mm2, aspect 1.981), 46.1% at the floorplan, run 24 | the same outline and pins (abstracts compared by `flow/eco_abstract.py`), runs 25 and 27 |
| Edges, layers, scan chains | cell W, cand E, APB and test S; Metal2 to Metal5; 8 chains | checks pass; chains 7 x 2,168 to 2,169 and 444, run 24 | chains 2,168 to 2,182 and 444 after ECO 2, run 27 |
| Clock latency, clk, mean at the registers | none set | 2.994 / 1.909 / 1.309 ns slow / typical / fast, run 24 | 2.994 / 1.910 / 1.309 ns after ECO 2, run 27 |
| Static IR drop | 1.5% per rail (block share) | 0.104% (1.25 mV), run 24 | 0.104% after ECO 2, run 27 |
| DRC, LVS | no marker, no waiver | 0 markers (main rules), LVS passes, run 24 | 0 markers, LVS passes after ECO 1 (run 25) and after ECO 2 (run 27) |
| Power (workload run) | none set | 84.9 mW, 36.6 mW of it in the clock network, run 24 | 85.3 mW after ECO 2, run 27 |
| Mutants, all benches | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20, run 24 | 29 of 30, 20 of 20 after ECO 2 with the probe bench's limit runs (run 28); 28 of 30 in run 27's sign-off without them |
| Mutants, design bench alone (release) | 26 of 30 | 27 of 30, 20 of 20, release run 26 | 27 of 30, 20 of 20, release run 28 |
| Coverage | 90% lines and branches | 99.6%, 99.3%, run 24 | 99.6%, 99.3% after ECO 2, run 27 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (run 24); release run SIGNOFF PASS (run 26) | ECO 1: SIGNOFF PASS (run 25); ECO 2: SIGNOFF PASS (run 27); release run SIGNOFF PASS (run 28) |

## Closed and open

Release 1.1's RTL is frozen at commit `56fa757`, in the outline fixed with
`ba0c98a`: core 3,177.60 x 1,591.38 um, die 3,197.76 x 1,614.06 um, long
side west to east, set in `flow/config.mk` (`CORE_AREA`, `DIE_AREA`).
Revision B's RTL changes are the patches in `eco/`, applied to a copy.

Closed: the full RTL, the reference model and its cases, the self-checking
testbench with a probe bench and a summary bench beside it, constraints by
mode, the flow from synthesis to GDS with scan, clock gates, a repeated SRAM
clock branch, the power grid, antenna repair and fill, scripted repair and
sizing on the routed database, both ECO stages, the hand-off views of both
revisions (runs 24 and 27), and the sign-off of both revisions (runs 24 to
28). Open:

- Both cycle limits on every conflict-free window. On `56fa757` run `deep`
  (a forest with branches up to 20 cells deep) spaced its windows 4,204
  cycles apart, because a walk that ends at once kept its walker until the
  walker ring retired it in top order, and on `6184905` run `spread` spaced
  them 4,115 apart. The RTL in the tree frees such a walker at once, lets a
  top that ends at once leave the numbering at once, probes the predecessor
  of a count-7 top at its bank's own port without a bank step beside the
  offer, reads claimer records for the walk after the head and gives the
  head's steps first place at every bank (runs 29 to 40). On it every bench
  run meets both limits, the highest being run `tight`, a reported window
  of the spread construction, at 4,068 and 4,084 cycles (845 cycles of
  extraction against the 856 left by the evolution bound, 28 cycles of
  spacing inside the limit). The slowest of some 12,800 windows tried by a
  search on this RTL, run `searched`, gives 4,058 and 4,074. No bound over
  every window is proved (specification, section 5), and this RTL is not
  frozen.
- Sign-off of the RTL in the tree. `make signoff` routed the RTL of
  `1fbc606` (run 41), and sign-off of the route ECO's first round missed
  setup on 1,487 endpoints (-1.579 ns) and recovery on 14, and five SRAM
  input slews and one SRAM output load (`signoff/pending`, rows
  `tcc:slack`, `tcc:electrical` and `tcc:record`). The flow now maps with
  ABC's delay script, holds every net to 1.0 ns of transition, keeps
  `sg13g2_buf_1` out of repair (and the delay cells out of the route ECO's
  setup repair) and repairs timing at global route, and the extractor's
  worst paths are shortened without a cycle changed. The RTL in the tree (`84a882d`) holds 75,561 logic cells
  and reads -1.560 ns at placement (run 45) and -0.24 ns after the clock
  tree's repair (TNS -5.97 ns, run 46), against -0.88 ns (TNS -305 ns) for
  `1fbc606` (run 41). After the repair at global route it reads -0.468 ns
  on 326 endpoints with no overflow (run 46), against -2.16 ns for
  `1fbc606` without that repair. The extractor's bank read grant and
  retirement stage lead the failing paths (runs 42 to 46). No layout of
  the RTL in the tree is routed or signed off, and revision B is not made
  on it, so `make signoff` gives no sign-off of it.

The kit's extra DRC rules are left out of every sign-off run
(`[decks] extra_rules = false`), as a release of this size does.

## Hand-off views

`make handoff` writes the views for the chip top from each revision's
routed database: into `build/tcc/handoff` for revision A and
`build/eco2/handoff` for revision B. Each holds the GDS, an abstract LEF,
the netlist with and without supply pins, SPEF and Liberty timing models for
the slow, typical and fast corners (each corner written in an OpenROAD
session of its own), and the `func` and `shift` constraints in a form that
any STA reads. The SPEF files are sign-off's own extraction of each corner,
so the views read the same slacks as sign-off within about 0.04 ns (runs 12,
24 and 27).
`flow/eco_abstract.py` shows that both abstracts have the same outline and
pin shapes. Their use is described in `doc/integration.rst`.

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's unit tests, the case check, the second-review
script, the check of revision B's case patches against its model and its
selftest, the enumeration of the revision B grant rule and its selftest, the
four-state reset simulation and its selftest, the summary bench (five runs
that hold the extractor's summary registers to what they summarize; its
faulty copies are in `make -f mk/bench.mk bench-probe-selftest`), the flow
through placement
with its constraint, supply, floorplan, cycle A and scan shift checks and
their selftests, `signoff run --early` on the placed database, and, beside
the flow, `signoff run signoff/tcc.toml --only
lock,design,bench,coverage,mutants` (twelve design bench runs and thirteen
probe bench runs). It ends with a line `N passed, N failed`.

`make signoff` rebuilds revision A from a clean checkout to GDS (synthesis,
placement, clock tree, routing, fill, GDS, `make route-eco`,
`make route-size`) and runs
`signoff run signoff/tcc.toml` whole. `make route-eco` runs two rounds of
repair on the routed database, each on the parasitics that
`signoff run --only parasitics` extracts from it, because placement
estimates read run 20's routed database 1 ns optimistic (run 21).
`make route-size` then sizes, or buffers where no larger size exists, each
driver that carries more than 16 fF per unit of drive strength on a path
within 0.1 ns, buffers SRAM outputs over 48 fF, and mends the driver of
each SRAM input over 0.45 ns of slew, judged on the stage's own extraction
with sign-off's corner scaling; it lets legalization shift the cells within
about 10 um of each change and routes only what it changed, in up to two
rounds (run 24): the resizer of `make route-eco` estimates
every net that it touches, and its second round read +0.06 ns where
sign-off read -0.791 ns (run 21). `make signoff` then
makes ECO 1 and ECO 2 on that
database (`make eco1`, `make eco2`) and signs each off with its own
configuration (`signoff/tcc_eco1.toml`, `signoff/tcc_eco2.toml`), writes the
views of both revisions (`make handoff`), and runs the project's own checks
of revision A (`make signoff-scripts`) and of both changes
(`make eco-scripts`). Run 12 took 1 h 35 min on 8 threads for revision A;
on the RTL of `1fbc606` synthesis to the layout took 2 h 51 min, and each
route ECO round about 1 h 50 min (run 41). With the flow of `0b1ceb0`
placement takes about 40 minutes and the clock tree about 25 (run 44).
The own checks cover what the sign-off command does not: the floorplan and
scan targets (`scripts/check_floorplan.py`), a shift simulation through
every chain that also fails when an SRAM macro is enabled with `scan_en`
at 1 (`scripts/scan_shift_sim.py`), a four-state reset simulation in
Icarus (`scripts/xprop_sim.sh`), the counter loop's cycle A slack
(`scripts/cycle_a_slack.tcl`), the SRAM clock lead
(`scripts/sram_clock_offset.tcl`), the comparison of both revisions' abstracts
(`flow/eco_abstract.py`) and the ECO stage's check for inputs that a change
leaves undriven (`flow/eco_undriven.py`). Each has a selftest target that
shows it failing on a bad input. `make clock-report` gives the levels, cells and latency of
the clock trees at each corner.

Revision B's sources are built by `make revb-copy ECO=eco1|eco2`, and
`make revb-bench`, `make revb-model` and `make revb-selftest` run its
benches, its model tests and its faulty copies. Its case patches are
written from its model by `scripts/revb_cases_patch.py`, and
`make revb-cases-check` (with its selftest) holds them to it.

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
