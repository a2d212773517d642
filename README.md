# warp_issue

`warp_issue` is the warp scheduler and operand-issue partition of a GPU shader
core. It buffers decoded instructions for 12 resident warps, tracks their
register dependences in per-warp scoreboards, selects up to two instructions a
cycle (greedy-then-oldest, with a pairing check), reads their operands from a
64 KB register file of four single-port banks (16 `fakeram_256x128` macros)
through four operand collectors, and dispatches them half a warp at a time to
the arithmetic pipe and the load/store pipe. A daisy-chained register ring on
its own 100 MHz clock sets the select policy, dual issue and bank priority, and
reads event counters. The block is implemented flat on ASAP7 at 800 MHz. It is
not signed off.

![layout after global route](doc/images/global_route.png)

The picture is the database of `full_pass` after global route and its repair: the register-file
band of 16 macros across the west and centre, the north-west keep-out, instruction and ring pins
on the north edge, arithmetic buses on the east edge, load/store buses on the south edge.

## Targets and results

Figures are from the runs named, on the RTL of commit 29ee076 (the RTL freeze) unless stated.
Timing is at the slow corner (setup) and the fast corner (hold) with 5% derates and 38 ps of
setup uncertainty. Up to global route it is on parasitics estimated by the flow; from the fill
stage on, on parasitics extracted from the routed database. The routed run `full_pass` used the
band's earlier floorplan, whose two macro rows abutted; the committed floorplan leaves a gap
between them and has not been routed yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns, WNS >= 0 | +13.9 ps after detailed placement (ideal clocks); +0.6 ps after the clock tree and its repair; +1.6 ps after repair at global route; -31.6 ps (TNS -0.78 ns) extracted after detailed route and fill, before the ECO stage | `full_pass` |
| hold at FF | >= 0 | +4.6 ps after the clock tree and its repair (3,836 hold buffers); -21.6 ps on global routes; -19.7 ps extracted after detailed route and fill, before the ECO stage | `full_pass` |
| sustained rate, two-source mix | >= 500 warp instructions per 1,000 cycles | 419 | testbench `workload` run |
| select to first half at a pipe | <= 6 cycles | 5 cycles, asserted in every run | testbench `latency` run |
| cells | about 50,000 placed (limit: 150,000 synthesized) | 84,237 synthesized; 94,495 after the clock tree and its repair | `full_pass` |
| collectors | 2 to 4 | 4 | `rate_study` |
| starting utilization | 46% | 46.0% at the floorplan | `first_flow`, own targets check |
| outline | about 1.4:1, long edges east and west | 228.096 x 319.680 um core | `first_flow` |
| SLVT share | <= 28% of cells | 0.3% (290 of 94,495) after the clock tree and its repair | `full_pass` |
| clock skew | 40 ps at SS | 132.6 ps over the clock pins of `clk` (388.1 to 520.7 ps), its port registers -60.0 to +39.5 ps about the mean; `ring_clk` 21.2 ps, after the tree's repair on placement parasitics | `full_pass` |
| clock pin slew | 60 ps at TT (sign-off) | at SS, 5 pins over 60 ps after the leaf stage, at most 85.2 ps at a macro's clock pin (226 pins and 137.9 ps before it) | `full_pass` |
| global-route overflow | none | none, 31.6% of resources used | `full_pass` |
| routing, DRC | clean | 8 metal spacing markers on M4 after the router's 64 passes (4 hours 25 minutes at 12 threads), one at the lowest pin of each upper macro of the band, where the two rows abutted; the committed floorplan puts a gap between the rows | `full_pass` |
| static IR drop | <= 3% per rail | not run | none |
| LVS, antennas | clean | not run | none |
| scan chains | 8 on `clk`, 1 on `ring_clk` | 8 of 2,198 or 2,199 flops and 1 of 334; the own scan shift check passed on the stitched database of `full_pass` | `full_pass`, own scan check |
| coverage | 90% of lines and branches | 100% (433 of 433) and 100% (128 of 128) | `make mutants` on 29ee076 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | `make mutants` on 29ee076 |

## What is closed and what is open

Closed in this state of the repository: the specification and interface, the
design review tables, the full-size RTL with four collectors, frozen at commit
29ee076, the reference model, the self-checking testbench (twelve runs, 100%
line and branch coverage, 28 of 30 mutants caught), the constraints for `func`
and `shift`, the flow as scripted stages from synthesis to the final database
and GDS, the project's own checks (scan shift through every chain, a
four-state reset simulation, measured targets), the hand-off view targets and
`make signoff`.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- Run `full_pass` was routed in detail, filled and streamed to GDS. The router
  ended after its 64 passes with eight metal spacing markers on M4, at the
  lowest pin of each upper macro of the band, where the band's two rows
  abutted. The floorplan now leaves a gap of 2.4 um between the rows; that
  floorplan has been run only from the floorplan to the power grid, not
  placed or routed (`runs/full_pass.rst`).
- The first whole sign-off run read the final database made from the fill
  stage's output, before the ECO stage, because the ECO stage's route was
  still running (`runs/full_pass.rst`). The function, logic, placement,
  power, grid, lvs, drc, parasitics, corners and macros checks passed; slack
  (setup -31.6 ps, hold -23.3 ps) and electrical (73 slew pins) failed and are
  in `signoff/pending` with their figures. The routing, clocks, sdc,
  constrained, exceptions, ir, goals and record checks had not reported when
  this state was committed, so the run has no verdict. The ECO stage's repair
  (1,246 hold buffers, 29 slew buffers) had not finished routing.
- Extracted after fill, setup is -31.6 ps and hold -19.7 ps, with 73 slew
  violations, most on scan hops.
- Clock skew on `clk` is 132.6 ps in the flow's report after the tree's
  repair, against the specification's 40 ps (`targets_clk_skew` in
  `signoff/pending`). Four macro clock pins and one flop still see 70 to 85 ps
  of clock slew at SS after the leaf stage, against the 60 ps that sign-off
  allows at the typical corner.
- The sustained rate is 419 warp instructions per 1,000 cycles against 500.
  `runs/rate_study.rst` shows that the goal needs reads that pass waiting load
  returns (an interface change), bank-aware select and a parked half-1 read.
- The cell count is about 1.9 times the planned 50,000 after the clock tree
  and its repair (94,753 at global route). The specification plans about
  85,000 placed cells from the measured counts.
- The load-return input registers are not fenced into the south-west corner,
  because a fence broke the issue loop's timing (`runs/load_return_fence.rst`).
- The ECO revision is not built, so `make handoff` fails on its second
  revision.
- The rules added after the design review have had no independent review
  (listed in `doc/design_review.rst`).
- The four-state check runs on the RTL, where Icarus takes the else branch of
  an unknown condition, so it can miss an unknown. It failed to catch a
  missing reset of `alu_disp_valid` and is seen to fail on a missing reset of
  `second_valid`.
- The targets check now extracts parasitics on a routed database before it
  measures clock latency; it has not yet been run on one.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `warp_issue` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | cycle-level reference model in Python, its tests |
| `tests/cases/` | select-order cases generated by the model |
| `flow/` | synthesis settings, constraints by mode, Tcl stages, pin order |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, targets) and the feed-point generator |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, verification, review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
pytest. `build/` holds every result and is not committed.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, coverage, mutants, the model's tests, the flow through global placement with its checks, and the early sign-off run |
| `make flow` | synthesis through detailed placement, each stage saving a database in `build/flow/results/asap7/warp_issue/base` |
| `make final` | the rest of the flow: scan chains, clock tree, repair, leaf buffers, global and detailed route, fill, the ECO stage, and `final.odb`, `final.v`, `final.def` and `final.gds` |
| `make signoff` | every stage from a clean checkout, the full `signoff run` into `build/signoff/warp_issue`, the own checks and the hand-off views |
| `make handoff` | the hand-off views of both revisions into `build/handoff/base` and `build/handoff/eco`, from the final databases |
| `make scan-shift`, `make xprop`, `make targets` | the own checks: a pattern shifted through every chain of the final netlist, the four-state reset simulation, and the measured targets |
| `make bench` | the testbench's twelve runs through `signoff run --only lock,design,bench` |
| `make model-check` | the model's tests and the check that the committed cases are current |

Each stage runs again only when the content of its inputs changes. A clean
rebuild takes about 100 minutes to global route on eight threads (timing-driven
placement 33 minutes, the tree's repair 33); detailed routing took 4 hours 25
minutes more at 12 threads in run `full_pass`, and the fill and final stages
about 10 minutes each.
