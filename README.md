# Kunsan-TCC sector engine (`tcc`)

Kunsan-TCC is the cellular-automaton track-candidate cleaner of a heavy-ion
online tracking ASIC. One sector engine is hardened as the block `tcc` in
IHP SG13G2 and placed six times by the chip top. It takes windows of cells
from the doublet builder on its west edge, evolves a cellular automaton over
them, extracts, scores, ranks and cleans the chains, and sends the surviving
track candidates east to the track fitter. Configuration and status sit
behind APB. The specification is `doc/plan.rst`, the ports and registers are
in `doc/interface.rst`.

![Floorplan of run 10](runs/floorplan.png)

*Run 10, drawn from its GDS by `make floorplan-png`: SRAM macros in red
with their sizes (256x48 link SRAMs along the north edge and cell-list
SRAMs along the south edge, lanes 0 and 1 west and lane 2 east; 256x16
claimed-hit and 256x64 candidate SRAMs at the east end of the middle band),
standard-cell density in 20 um bins in shades of blue, cell stream pins
west (green), candidate stream pins east (orange), APB, clock, reset and
test pins south (purple). The routed layout of the same run, with every
layer, is in `runs/routed.png`.*

## Targets and results

**The block is not signed off.** `make signoff` ran end to end at commit
`db1d097` (run 09). Its post-route repair and every later step were then
run again with the cycle A fanout sizing of commit `b65e9f8` on the same
routed database (run 10), which ends in SIGNOFF OPEN: 29 checks pass and
the mutant bar is open, listed in `signoff/pending`. Every own check
passes. `make signoff` at `b65e9f8` has not been run end to end. Each
figure below names the run that made it (records in `runs/`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.2 ns setup uncertainty | 7.142 ns | setup slack +0.112 ns (typical +0.684, fast +0.853) | run 10, `b65e9f8` |
| Hold, 50 ps uncertainty, every corner | >= 0 | +0.040 ns (fast corner) | run 10, `b65e9f8` |
| APB clock, asynchronous | 20 ns | met, included in the slack above; crossings check passes | run 10, `b65e9f8` |
| Scan shift | 40 ns | setup +1.846 ns, hold +0.040 ns | run 10, `b65e9f8` |
| Port budgets (2.9, 3.2, 10 ns) | against the mean clock arrival | met; port register skew 0.162 ns | run 10, `b65e9f8` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | met | run 10, `b65e9f8` |
| Counter loop cycle A slack | >= 0.8 ns | 0.859 ns after routing | run 10, `b65e9f8` |
| Window spacing, back-to-back reference windows | <= 4,096 cycles | 3,661 (3,427 on the track-ordered windows) | bench `workload` and `ordered`, run 10 |
| Last cell to first candidate | <= 4,200 cycles | 3,677 (3,441 on the track-ordered windows) | bench `workload` and `ordered`, run 10 |
| Cell count | about 32,000 (ceiling 64,000) | 60,774 logic cells at `LANES = 3` | run 10, `b65e9f8` |
| SRAM macros | 12 planned at four lanes | 10 at `LANES = 3` | run 01, `0fe9d20` |
| Outline | 2:1, 46% at the floorplan | core 2,852.16 x 1,428.84 um (1.996:1), 45.9%; frozen | run 06, `d230a88` |
| Edges, layers, scan chains | cell W, cand E, APB and test S; Metal2 to Metal5; 8 chains | `make check-floorplan-final` passes; chains 7 x 1,679 to 1,680 and 444 | run 10, `b65e9f8` |
| Static IR drop | 1.5% per rail (block share) | 0.113% (1.36 mV) | run 10, `b65e9f8` |
| DRC, LVS | no marker, no waiver | 0 markers (main rules), LVS passes | run 10, `b65e9f8` |
| Power (workload run) | none set | 75.7 mW, 42.3 mW of it in the clock network | run 10, `b65e9f8` |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 19 of 20 | run 10, `b65e9f8` |
| Coverage | 90% lines and branches | 99.7%, 99.6% | run 10, `b65e9f8` |

## Closed and open

The RTL is frozen at commit `d230a88`, and the outline with it: core
2,852.16 x 1,428.84 um, die 2,872.32 x 1,451.52 um, long side west to east,
45.9% filled at the floorplan by the scan-inserted netlist and the ten
macros. The outline is set in `flow/config.mk` (`CORE_AREA`, `DIE_AREA`).
A later RTL change needs a reason from a report, a review or a failing test.

Closed: the full RTL, the reference model and its cases, the self-checking
testbench (twelve runs, both cycle goals met), constraints by mode, the
flow from synthesis to GDS with scan, clock gates, an early SRAM clock
branch, the power grid, antenna repair and fill, and a scripted repair on
the routed database, and the hand-off views. Sign-off passes every check
but the mutant bar: timing in both modes at the slow, typical and fast
corners, slew, capacitance and fanout, gate-level simulation of the
synthesized and final netlists, equivalence, crossings, clocks, power grid,
IR drop, DRC and LVS.

Open items are listed in `signoff/pending`:

- the mutant bar (25 of 30 caught; the survivors are argued unobservable at
  the ports there);
- case S1 of the second review (`doc/design_review.rst`): the
  specification's extraction can block a better chain that shares a cell
  with a worse one before ranking.

The kit's extra DRC rules are left out of every sign-off run
(`[decks] extra_rules = false`), as a release of this size does; they were
stopped unfinished after 75 minutes in run 04.

## Hand-off views

`make handoff` writes the views for the chip top from the routed database
into `$(BUILD)/handoff`: the GDS, an abstract LEF, the netlist with and
without supply pins, SPEF and Liberty timing models for the slow, typical
and fast corners (each corner written in an OpenROAD session of its own),
and the `func` and `shift` constraints in a form that any STA reads.
Their SPEF files are sign-off's own extraction of each corner, so
`make signoff` writes the views after the sign-off run, and the views then
read the same slacks as sign-off within 0.03 ns (run 10's database).
Their contents are given in `doc/integration.rst`.

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's unit tests, the case check, the second-review
script, the four-state reset simulation and its selftest, the flow through
placement with its constraint, supply, floorplan, cycle A and scan shift
checks and their selftests (twelve bench runs), `signoff run --early` on the placed database,
and, beside the flow, `signoff run signoff/tcc.toml --only
lock,design,bench,coverage,mutants`. It ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis,
placement, clock tree, routing, fill, GDS, `make route-eco`), writes the
hand-off views (`make handoff`), runs `signoff run signoff/tcc.toml` whole,
and then the project's own checks (`make signoff-scripts`). It takes about two hours on 8 threads. The own
checks cover what the sign-off command does not: the floorplan and scan
targets (`scripts/check_floorplan.py`), a shift simulation through every
chain (`scripts/scan_shift_sim.py`), a four-state reset simulation in Icarus
(`scripts/xprop_sim.sh`), the counter loop's cycle A slack
(`scripts/cycle_a_slack.tcl`) and the SRAM clock lead
(`scripts/sram_clock_offset.tcl`). Each has a selftest target that shows it
failing on a bad input.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make layout`, `make route-eco`, `make handoff`, `make function`, `make early`,
`make power-sources`, `make cell-count`, `make cell-count-flow`, `make layout-png`,
`make floorplan-png`, `make routed-png`.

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
| `mk/` | make targets of the own simulations and of the hand-off views |
| `model/` | reference model, case generator, unit tests, review script |
| `tests/cases/` | generated test cases (see their README) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | own checks, feed points, cell count, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
