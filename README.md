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

The picture is the final database of run `slew_round`, routed and filled: the register-file band of
16 macros in two rows across the west and centre, the north-west keep-out, instruction and ring
pins on the north edge, arithmetic buses on the east edge, load/store and load-return buses on the
south edge.

## Targets and results

Figures are from the runs named. The layout figures are from run `slew_round`
(`runs/slew_round.rst`): the present RTL (89,255 cells) and the present flow, whose stages up to
the clock tree's leaves are those of run `full_reroute` (`runs/full_reroute.rst`), rebuilt from
synthesis, and whose global-route stage repairs slew, setup and hold once more after its full
route. The testbench, mutant and rate figures are on the present RTL. The whole sign-off run of
`slew_round` judged the final database. Flow timing is at the slow corner (setup) and the fast corner (hold), and the flow reads 625 ps on the
load-return inputs and 688 ps on the arithmetic dispatch outputs. Sign-off times the base at its
own 500 and 562 ps, each corner in a session of its own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup (an estimate on paths into and out of the register-file macros, which are timed on their one typical view with a 10% derate) | 1.25 ns, WNS >= 0 | +0.02 ps at SS in sign-off, every corner and both modes passing; in the flow, at 625 and 688 ps, -44.7 ps at global route, -63.8 ps extracted after detailed route, -36.9 ps on the final database | `slew_round` |
| hold (an estimate on paths into and out of the macros, for the same reason) | >= 0 at every corner | +4.8 ps at FF in sign-off, both modes; +5.0 ps at FF in the flow | `slew_round` |
| slew | 320 ps (Liberty) | 318.6 ps at SS, 272.3 ps at TT and 267.1 ps at FF in sign-off, no pin over; capacitance 15.4 fF at most against 23.0 fF | `slew_round` |
| sustained rate, two-source mix | >= 500 warp instructions per 1,000 cycles | 423, after three attempts (listed); 307 with two collectors and 387 with three (`make bench-collectors`) | testbench `workload` run, RTL of c0dba52 |
| select to first half at a pipe | <= 6 cycles | 5 cycles, asserted in every run | testbench `latency` run |
| cells | about 50,000 placed | 89,255 synthesized; 103,394 placed: 79,851 from synthesis, 1,077 clock tree, 808 scan enable, 3,622 port buffers, 6,140 hold buffers, 11,896 repair | `slew_round`, own targets check |
| outline | about 1.4:1, 46% starting utilization | 231.552 x 324.000 um core, die 233.712 x 326.160 um (76,228 um2, the locked goal), fixed at the RTL freeze; 46.7% | `slew_round`, own targets check |
| SLVT share | <= 28% of cells | 1.3% (1,369 of 103,394), with 4 RVT cells | `slew_round`, own targets check |
| clock skew | 40 ps at SS | 60.4 ps over the 17,595 registers of `clk` and 40.2 ps over its 4,531 port registers, with the extracted wires (listed; 59.3 and 38.8 ps in `full_reroute`, 62.4 ps in `refused_port` and 131.0 ps in `port_mends` measured the same way); sign-off's port skew 27.0 ps at SS and 33.8 ps at FF against its 62.5 ps; `ring_clk` 14.5 ps | `slew_round`, own targets check |
| clock pin slew | 60 ps at TT (sign-off) | 35.0 ps | `slew_round` |
| global-route overflow | none | none, 33.51% of resources on the full route, and none on the last incremental route | `slew_round` |
| routing, DRC | clean | detailed route clean after nine passes; drc passed on 159 of 792 windows, with 62,968 markers in 16 stock rules not judged; sign-off's routing check passed | `slew_round` |
| static IR drop | <= 3% per rail | 1.63% (11.4 mV) on `VDD` and 2.07% (14.5 mV) on `VSS` at 121 mW | `slew_round` |
| LVS, antennas | clean | lvs passed (metal and vias traced to the cells' pins, no device extraction, which the kit lacks); antennas N/A, the kit has no antenna rules | `slew_round` |
| scan chains | 8 on `clk`, 1 on `ring_clk` | the own scan shift check passed on all nine chains of the final netlist | `slew_round`, own scan check |
| hand-off views, base | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | built; the abstract matches the pin order and leaves the keep-out free on M1 to M5, and each corner's model gives the block's clock-to-output within 0.4 ps | `slew_round` |
| ECO revision | load return west at 625 ps, dispatch at 688 ps, <= 5% disturbed | not finished: the edit stage disturbed 134 cells (0.14%), and the detailed route stopped three times on DRT-1231 | `eco_revision` |
| coverage | 90% of lines and branches | coverage check passed | `signoff run --only lock,design,bench,coverage,mutants`, RTL of c0dba52 with the testbench of b4d364a |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 19 of 20 (survivors 8, 30 and 107, argued) | the same run |

## What is closed and what is open

The whole sign-off run on the final database of `slew_round` (`runs/slew_round.rst`) ended
SIGNOFF FAIL: 26 checks passed, and goals is open on its listed row. Electrical failed on one item
only: no pin was over the slew limit, so the pending row for slew had nothing under it, and the
command asks for such a row to be removed. The row was removed after that run, and electrical,
run alone on the same database (`signoff run --only electrical`), then passed all 13 items. The
whole run was not repeated. It is not SIGNOFF PASS, so the block is not signed off. Its figures
are in `runs/signoff.csv`.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- The sustained rate is 423 warp instructions per 1,000 cycles against 500, after three attempts
  (`runs/rate_study.rst`). Every rule set above 500 lets reads pass waiting load returns, and the
  requirements' bank arbiter grants writes ahead of reads. No RTL change is made for it before
  release 1.0.
- Clock skew on `clk` is 60.4 ps over its registers and 40.2 ps over its port registers
  against the specification's 40 ps (`targets_clk_skew`), after four attempts: the balancing
  step, the leaf stage, clock gates cloned by strip and leaf buffers for registers on branch
  nets. Figures before run `refused_port` were timed without the wires.
- Setup in sign-off is +0.02 ps at SS and hold +4.8 ps at FF, below the +0.27 and +5.3 ps of
  the earlier layout of run `refused_port`, whose RTL still had the refused-port fault. Both
  pass, with little margin.
- The ECO revision has no final database yet (`runs/eco_revision.rst`), so it has no sign-off run,
  own checks or views, and `make handoff` fails on its second revision.
- The cell count is about 2.1 times the planned 50,000.
- The four-state check on the RTL is optimistic, because Icarus takes the else branch of an
  unknown condition, and the run on the final netlist lets a flop behind a clock gate with an
  unknown enable take its input (`doc/verification.rst`).
- Two drawn mutants and one control mutant survive the default draw. One was proved equivalent
  outside the command, one (`config_valid` in a warp's head readiness) can no longer change any
  output since the reset fix, and the control mutant removes the collector limit from a pair,
  which a pair always meets; none was proved by the command (`doc/verification.rst`).
- The abstract leaves the keep-out open on M1 to M5, but its outline is a rectangle, because the
  kit's technology LEF has no overlap layer. A placement check at the shader core reports its
  cells in the keep-out as overlaps with the block.
- The ECO revision's detailed route also mends wires of nets near the changed ones, beyond the
  nets whose pins changed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `warp_issue` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | cycle-level reference model in Python, its tests |
| `tests/cases/` | select-order cases generated by the model |
| `flow/` | synthesis settings, constraints by mode, Tcl stages, pin order |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state, targets, collector counts) and the feed-point generator |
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
| `make -k signoff` | every stage from a clean checkout, the base's whole `signoff run` into `build/signoff/warp_issue`, the ECO revision on the base and its whole run into `build/signoff/warp_issue_eco`, the own checks of both revisions and both sets of views; without `-k`, make stops at the first part that fails, and a sign-off run that is not SIGNOFF PASS fails |
| `make eco-revision` | the ECO revision's stages on the base's final database, into `build/eco`, and the disturbed-instance count |
| `make handoff` | the hand-off views of both revisions into `build/handoff/base` and `build/handoff/eco`, from the final databases |
| `make scan-shift`, `make xprop`, `make xprop-gate`, `make targets` | the own checks: a pattern shifted through every chain of the final netlist, the four-state reset simulation on the RTL and on the netlist of `final.odb` (or `XPROP_DATABASE`), and the measured targets |
| `make bench` | the testbench's twelve runs through `signoff run --only lock,design,bench` |
| `make bench-collectors` | the workload, backpressure and starve runs with two, three and four collectors, on copies of the RTL, against the rates before the refused-port mends |
| `make model-check` | the model's tests and the check that the committed cases are current |

Each stage runs again only when the content of its inputs changes. In run
`full_reroute` the stages from synthesis took about 3 hours 44 minutes to the
final database (timing-driven placement 22.7 minutes, global route with its
repairs 63.8, detailed routing 83.9 at 14 threads), and the whole sign-off run
about 2 hours 14 minutes at 10 jobs, with the views and own checks beside it. In
run `slew_round`, with the repair round after the full route, the global-route
stage took 106.7 minutes and detailed routing 93.1, and the whole sign-off run
about 1 hour 56 minutes at 13 jobs.
