# Kunsan-TCC sector engine (`tcc`)

Kunsan-TCC is the cellular-automaton track-candidate cleaner of a heavy-ion
online tracking ASIC. One sector engine is hardened as the block `tcc` in
IHP SG13G2 and placed six times by the chip top. It takes windows of cells
from the doublet builder on its west edge, evolves a cellular automaton over
them, extracts, scores, ranks and cleans the chains, and sends the surviving
track candidates east to the track fitter. Configuration and status sit
behind APB. The specification is `doc/plan.rst`, the ports and registers are
in `doc/interface.rst`.

![Placed layout](runs/placed.png)

*Placed layout of run 03: link SRAMs along the north edge, cell-list SRAMs
along the south edge, claimed-hit and candidate SRAMs at the east end of the
middle band, cell stream pins west, candidate stream pins east.*

## Targets and results

The block is not signed off. It has been taken through placement; clock
tree, routing, GDS and the full sign-off run are the next work. Each figure
names the run that made it (records in `runs/`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.142 ns, WNS >= 0 at sign-off; >= -0.36 ns at placement | WNS -0.345 ns at placement (planned SRAM clock offset modelled), -0.716 ns with ideal clocks | run 03, `6bb86a2` |
| APB clock | 20 ns | met at placement (pclk group slack > 0) | run 03, `6bb86a2` |
| Scan shift | 40 ns | met at placement (shift WNS 0) | run 03, `6bb86a2` |
| Counter loop cycle A slack | >= 0.8 ns | 0.525 ns at placement (open) | run 03, `6bb86a2` |
| Window spacing, back-to-back reference windows | <= 4,096 cycles | 3,650 | bench `workload`, `9fddd6c` |
| Last cell to first candidate | <= 4,200 cycles | 3,666 | bench `workload`, `9fddd6c` |
| Cell count | about 32,000 (ceiling 64,000) | 45,997 mapped cells at `LANES = 3` | run 01, `0fe9d20` |
| SRAM macros | 12 planned at four lanes | 10 at `LANES = 3` | run 01 |
| Outline | 2:1, 46% at the floorplan | core 2,828.16 x 1,417.50 um, 45.9% | run 03, `6bb86a2` |
| Port edges, layers, scan chains | cell W, cand E, APB and test S; Metal2 to Metal5; 8 chains | `make check-floorplan` passes | run 03, `6bb86a2` |
| Static IR drop | 1.5% per rail (block share) | not run | |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20 (open) | `make function`, `9fddd6c` |
| Coverage | 90% lines and branches | passes | `make function`, `9fddd6c` |

## Closed and open

Closed: the full RTL of every unit, the reference model and its cases, the
self-checking testbench (eleven runs against the model, both cycle goals
met), constraints for the `func` and `shift` modes, and the flow through
placement on the designed floorplan with scan, clock gates and the power
grid.

Open items are listed in `signoff/pending`:

- the mutant bar (25 of 30 caught; the survivors are argued unobservable at
  the ports there);
- the counter loop's cycle A slack at placement (below 0.8 ns);
- case S1 of the second review (`doc/design_review.rst`): the
  specification's extraction can block a better chain that shares a cell
  with a worse one before ranking;
- everything from the clock tree on (routing, GDS, DRC, LVS, IR drop,
  sign-off timing with extracted parasitics).

## Test command

`make ci` is the test command, and `.ci/run` calls it after installing what
it needs. It runs the model's unit tests, the case check, the second-review
script, the flow through placement with its constraint, supply, floorplan
and cycle A checks, `signoff run --early` on the placed database, and, beside
the flow, `signoff run signoff/tcc.toml --only lock,design,bench,coverage,mutants`.
It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make place`, `make function`, `make early`,
`make cell-count`, `make layout-png`.

## Tools

The project needs the `signoff` command (the sign-off tool; only its
`SIGNOFF PASS` is a sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator,
Python 3 with pytest, and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its pending list |
| `model/` | reference model, case generator, unit tests, review script |
| `tests/cases/` | generated test cases (see their README) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `scripts/` | floorplan check, cycle A slack, cell count, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
