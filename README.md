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

![routed layout](doc/images/routed.png)

The picture is the final database of `guard_grid`, routed and filled, after its ECO stage: the
register-file band of 16 macros in two rows across the west and centre, the north-west keep-out,
instruction and ring pins on the north edge, arithmetic buses on the east edge, load/store buses
on the south edge.

## Targets and results

Figures are from the runs named. `guard_grid` rebuilt every stage from synthesis on the
committed RTL (the freeze of commit 29ee076, a reset fix since, commit c6090bd, and the guard
change of commit 8038b50), floorplan and grid (commit bea6ab5), and its whole sign-off run
judged the final database. Earlier runs (`full_pass`, `eco_stage`, `port_reference`,
`hold_flavour`) are in `runs/`. Flow timing is at the slow corner
(setup) and the fast corner (hold) with 5% derates and 38 ps of setup uncertainty, on
parasitics estimated by the flow up to global route and extracted from the routed database
from fill on. Sign-off times each corner in a session of its own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup | 1.25 ns, WNS >= 0 | +0.3 ps at SS in sign-off (`writeback.alu_present` to `scheduler.issue_word_1[50]`), in `func` and `shift`, every corner passing; in the flow -5.8 ps (TNS -15 ps) at global route, -26.9 ps (TNS -0.55 ns) extracted after detailed route, +0.3 ps after the ECO stage's flavour swaps and +0.29 ps on the final database's extraction | `guard_grid` |
| hold | >= 0 at every corner | +5.4, +9.1 and +5.0 ps at SS, TT and FF in sign-off, in both modes (the worst at SS from `ld_ret_data[266]`, at FF a macro's write data); in the flow -5.9 ps at global route, -8.0 ps extracted after detailed route, +5.0 ps after the ECO stage (78 cells to RVT, 28 to SLVT) and +5.01 ps on the final database's extraction | `guard_grid` |
| sustained rate, two-source mix | >= 500 warp instructions per 1,000 cycles | 419 | testbench `workload` run |
| select to first half at a pipe | <= 6 cycles | 5 cycles, asserted in every run | testbench `latency` run |
| cells | about 50,000 placed (limit: 150,000 synthesized) | 84,842 synthesized (sign-off's count); 97,709 placed in the final database (1.95 times 50,000) | `guard_grid`, own targets check |
| collectors | 2 to 4 | 4 | `rate_study` |
| starting utilization | 46% | 46.0% at the floorplan | `guard_grid`, own targets check |
| outline | about 1.4:1, long edges east and west | 228.960 x 319.680 um core, derived from the synthesized area (228.096 um wide before the guard change) | `guard_grid` |
| SLVT share | <= 28% of cells | 0.1% (129 of 97,709) in the final database, with 78 RVT cells | `guard_grid`, own targets check |
| clock skew | 40 ps at SS | 168.5 ps over the 17,589 registers of `clk` and 131.8 ps over its 4,531 port registers, on the routed and extracted final database (own targets check); `ring_clk` 10.6 ps. Sign-off's port skew is 48.7 ps at SS over the 4,543 port registers, against its 62.5 ps (31.3 ps in `hold_flavour`) | `guard_grid` |
| clock pin slew | 60 ps at TT (sign-off) | 43.7 ps at most over 17,923 clock pins in sign-off | `guard_grid` |
| global-route overflow | none | none, 31.52% of resources used | `guard_grid` |
| routing, DRC | clean | detailed route clean after 6 passes; sign-off's routing check found no marker, open, short or wire above M7; the drc check passed on 159 of 792 windows, with 58,969 markers in the 16 rules that stock blocks break too not judged | `guard_grid` |
| static IR drop | <= 3% per rail | 2.52% (17.7 mV) on `VDD` and 3.08% (21.6 mV) on `VSS`, the `VSS` worst at a clock delay buffer in the upper pin channel of lane group 1 at (69.0, 280.3 um), 120.5 mW at TT on the workload (2.83% and 3.11% in `hold_flavour`, with M9 pairs at 8 um) | `guard_grid` |
| LVS, antennas | clean | lvs passed (metal and vias traced to the cells' pins, no device extraction, which the kit lacks); antennas N/A, the kit has no antenna rules | `guard_grid` |
| scan chains | 8 on `clk`, 1 on `ring_clk` | 8 of 2,198 or 2,199 flops and 1 of 334; the own scan shift check passed on all nine chains of the final netlist | `guard_grid`, own scan check |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | built for the base revision from the final database; the abstract matches the pin order and each corner's model gives the block's clock-to-output delay within 0.6 ps | `guard_grid` |
| coverage | 90% of lines and branches | 100% (434 of 434) and 100% (128 of 128) | mutant check on 8038b50 with the testbench of f060c69 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | mutant check on 8038b50 with the testbench of f060c69 |

## What is closed and what is open

Closed in this state of the repository: the specification and interface, the
design review tables and the review of the rules added since, the full-size
RTL with four collectors (frozen at commit 29ee076, with two changes since,
one from a failing testbench check and one from review finding R16), the
reference model, the self-checking
testbench (twelve runs, 100% line and branch coverage, 28 of 30 mutants
caught), the constraints for `func` and `shift`, the flow as scripted stages
from synthesis to the final database and GDS, the project's own checks (scan
shift through every chain, four-state reset simulations on the RTL and the
netlist, measured targets), the hand-off views of the base revision and
`make signoff`.

The whole sign-off run on the final database of `guard_grid`
(`runs/guard_grid.rst`) ended SIGNOFF OPEN: 26 checks passed, and ir and goals
are open, both on the pending list. Setup (+0.3 ps at SS) and hold (+5.4,
+9.1 and +5.0 ps at SS, TT and FF) pass in `func` and `shift` at every corner,
as do the function, logic, lvs, drc, routing, electrical, power, grid, macros
and clocks checks. The run judged the testbench with the R16 and R18 cases.
Its figures are in `runs/signoff.csv`. It is not SIGNOFF PASS, so the block is
not signed off.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- The static drop on `VSS` is 3.08% (21.6 mV) against 3%, at one clock delay
  buffer at the west end of the rows in the upper pin channel of lane group 1.
  Those rows reach a core M5 strap of their rail only at their east end, about
  10 um away. The M9 pairs at 6.4 um (commit bea6ab5) took `VSS` from 3.11% to
  3.08% there and `VDD` from 2.83% to 2.52%. The fix, an M5 pair inside each
  pin channel, is a grid change and needs the flow again from the power grid.
- Clock skew on `clk` is 168.5 ps over all its registers and 131.8 ps over
  its port registers on the routed and extracted final database (own targets
  check), against the specification's 40 ps (`targets_clk_skew` in
  `signoff/pending`). The tree builder balanced the groups behind the clock
  gates only by their means. The balancing step raises early groups by delay
  buffers, but late sinks are not moved.
- The sustained rate is 419 warp instructions per 1,000 cycles against 500.
  `runs/rate_study.rst` shows that the goal needs reads that pass waiting load
  returns (an interface change), bank-aware select and a parked half-1 read.
- The cell count is about 1.95 times the planned 50,000 (97,709 placed). The
  specification plans about 85,000 placed cells from the measured counts.
- The load-return input registers are not fenced into the south-west corner,
  because a fence broke the issue loop's timing (`runs/load_return_fence.rst`).
- The ECO revision is not built, so `make handoff` fails on its second
  revision.
- The four-state check on the RTL is optimistic, because Icarus takes the
  else branch of an unknown condition: it failed to catch a missing reset of
  `alu_disp_valid`. The run on the final netlist (`make xprop-gate`) passes
  and catches that fault, but still lets a flop behind a clock gate with an
  unknown enable take its input, since Icarus counts 0 to x as a rising edge.
- Two mutants survive the default draw. One was proved equivalent outside the
  command, and the other (`config_valid` in a warp's head readiness) can no
  longer change any output since the reset fix; the command's own proofs of
  both did not finish (`doc/verification.rst`).
- After routing, the ECO stage can only swap flavours (SLVT, LVT, RVT), which
  keep every wire. A miss that no swap mends needs a new cell and so the
  route again; an earlier form of the stage that routed its buffers passed
  over the whole die at each pass and stopped with DRT-1231
  (`runs/eco_stage.rst`).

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
| `make scan-shift`, `make xprop`, `make xprop-gate`, `make targets` | the own checks: a pattern shifted through every chain of the final netlist, the four-state reset simulation on the RTL and on the netlist of `final.odb` (or `XPROP_DATABASE`), and the measured targets |
| `make bench` | the testbench's twelve runs through `signoff run --only lock,design,bench` |
| `make model-check` | the model's tests and the check that the committed cases are current |

Each stage runs again only when the content of its inputs changes. In run
`guard_grid` the rebuild from synthesis took 2 hours 52 minutes to the final
database (timing-driven placement 19.2 minutes, global route 21.0, detailed
routing 78.6 at 14 threads, the ECO stage 12.8), and the whole sign-off run
2 hours 4 minutes at 12 jobs, with the views and own checks beside it for its first
32 minutes.
