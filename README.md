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

The picture is the final database of `eco_stage`, routed and filled, after its ECO stage: the
register-file band of 16 macros in two rows across the west and centre, the north-west keep-out,
instruction and ring pins on the north edge, arithmetic buses on the east edge, load/store buses
on the south edge.

## Targets and results

Figures are from the runs named. `full_pass` used the RTL of commit 29ee076 (the RTL freeze)
and the band's earlier floorplan, whose two macro rows abutted. `band_gap` used the same RTL with
the committed floorplan. The committed RTL adds one change since the freeze (commit c6090bd, a
reset fix), the committed power grid two strap pairs (see below), and the clock-tree stage a
balancing step (commit 0dce8f7). `clock_balance` ran on all three to global route, and
`eco_stage` took its databases on to the final database. Timing is at the slow corner (setup) and the fast corner (hold) with 5% derates and 38 ps
of setup uncertainty. Up to global route it is on parasitics estimated by the flow, and from the
fill stage on, on parasitics extracted from the routed database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns, WNS >= 0 | -31.6 ps (TNS -0.78 ns, 58 endpoints) in the whole sign-off run on the final database before the ECO stage; -1.3 ps (TNS -2.6 ps) after repair at global route; -10.1 ps (TNS -74 ps) at global route with the balanced tree; -47.4 ps (TNS -1.81 ns) extracted after detailed route, and -9.7 ps (TNS -73 ps) after the ECO stage's flavour swaps, on the same parasitics, with the constraints read before them; +0.8 ps in sign-off's timing of that final database. With the constraints read after the parasitics, as in sign-off, -47.4 ps (TNS -1.59 ns) extracted, +0.3 ps after the ECO stage's swaps and +0.4 ps on the final database's extraction; +0.76 ps in the whole sign-off run on that final database | `full_pass`; `band_gap`; `clock_balance`; `eco_stage` |
| hold | >= 0 at every corner | -23.3, -21.3 and -22.9 ps at SS, TT and FF in the whole sign-off run before the ECO stage, from the `ld_ret_data` pins; +2.1 ps on global routes after the second hold repair (1,242 buffers); -2.5 ps with the balanced tree; -10.1 ps extracted after detailed route, and -6.0 ps after the ECO stage's swaps; -7.0, -2.1 and -9.5 ps at SS, TT and FF in sign-off's timing of that final database. With the constraints read after the parasitics, -13.4 ps extracted, -0.1 ps after the ECO stage's wider hold swaps and -0.7 ps on the final database's extraction; in the whole sign-off run on that final database +6.8 ps at SS, +3.9 ps at TT and -0.35 ps at FF (one endpoint, from `ld_ret_data[151]`) | `full_pass`; `band_gap`; `clock_balance`; `eco_stage` |
| sustained rate, two-source mix | >= 500 warp instructions per 1,000 cycles | 419 | testbench `workload` run |
| select to first half at a pipe | <= 6 cycles | 5 cycles, asserted in every run | testbench `latency` run |
| cells | about 50,000 placed (limit: 150,000 synthesized) | 84,237 synthesized at the freeze; 95,999 placed in the final database (1.92 times 50,000) | `full_pass`; `eco_stage`, own targets check |
| collectors | 2 to 4 | 4 | `rate_study` |
| starting utilization | 46% | 46.0% at the floorplan | `first_flow`, own targets check |
| outline | about 1.4:1, long edges east and west | 228.096 x 319.680 um core | `first_flow` |
| SLVT share | <= 28% of cells | 0.2% (220 of 95,999) in the final database | `eco_stage`, own targets check |
| clock skew | 40 ps at SS | 139.5 ps over the 17,589 registers of `clk` and 112.2 ps over its 4,531 port registers, on the routed and extracted final database with the balancing step (own targets check); `ring_clk` 22.1 ps. Without it, 176.2 and 160.9 ps, and sign-off's port skew 68.0 ps against its 62.5 ps | `eco_stage`; `full_pass` |
| clock pin slew | 60 ps at TT (sign-off) | at SS, 5 pins over 60 ps after the leaf stage, at most 85.2 ps at a macro's clock pin (226 pins and 137.9 ps before it); with the balanced tree 6 pins over 60 ps, at most 134.1 ps (161.3 ps before the leaf stage) | `full_pass`; `clock_balance` |
| global-route overflow | none | none, 31.85% of resources used; none, 31.65% with the balanced tree | `band_gap`; `clock_balance` |
| routing, DRC | clean | 8 metal spacing markers on M4 where the band's rows abutted, after the router's 64 passes and in sign-off's routing check; no violation after 7 passes on the committed floorplan, and after 6 in `eco_stage`, where sign-off's routing check found nothing under the M4 markers' pending row (now removed); the drc check passed on 159 of 792 windows, with the stock blocks' 56,763 markers (57,448 in `eco_stage`) not judged | `full_pass`; `band_gap`; `eco_stage` |
| static IR drop | <= 3% per rail | 3.26% (22.8 mV) on `VDD` and 3.38% (23.6 mV) on `VSS`, at the north-east corner, 119 mW in all | `full_pass` sign-off run |
| LVS, antennas | clean | lvs passed (metal and vias traced to the cells' pins, no device extraction, which the kit lacks); antennas N/A, the kit has no antenna rules | `full_pass` and `eco_stage` sign-off runs |
| scan chains | 8 on `clk`, 1 on `ring_clk` | 8 of 2,198 or 2,199 flops and 1 of 334; the own scan shift check passed on all nine chains of the routed final netlist | `full_pass`; `eco_stage`, own scan check |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | built for the base revision from the final database; the abstract (232.848 by 326.160 um) matches the pin order and each corner's model gives the block's clock-to-output delay within 0.4 ps | `eco_stage` |
| coverage | 90% of lines and branches | 100% (433 of 433) and 100% (128 of 128) | mutant check on c6090bd |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | mutant check on c6090bd |

## What is closed and what is open

Closed in this state of the repository: the specification and interface, the
design review tables, the full-size RTL with four collectors (frozen at commit
29ee076, with one change since, from a failing testbench check), the reference
model, the self-checking testbench (twelve runs, 100% line and branch coverage,
28 of 30 mutants caught), the constraints for `func` and `shift`, the flow as
scripted stages from synthesis to the final database and GDS, the project's
own checks (scan shift through every chain, a four-state reset simulation,
measured targets), the hand-off view targets and `make signoff`.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- The whole sign-off run on the final database of `eco_stage`, after its
  second ECO stage (`runs/eco_stage.rst`), passed the function, logic,
  placement, power, grid, lvs, drc, macros, parasitics, electrical and
  corners checks, setup in both modes at every corner, and hold at SS
  (+6.8 ps) and TT (+3.9 ps). Hold at FF misses by 0.35 ps at one endpoint
  (`ld_ret_data[151]` to `writeback.entries[1].lanes[1].data[23]`), in
  `signoff/pending`. Its figures are in `runs/signoff.csv`, but its last
  lines, and so its verdict and the ir, clocks, routing, sdc, constrained,
  exceptions and goals checks, were never read: the machine that held its
  build folder was replaced first. A run of those checks on the database
  of the first ECO stage (same wires and grid) had passed sdc, constrained
  and exceptions, failed routing only on a stale pending row (now removed)
  and left one rail over 3% in ir.
- Every stage was rebuilt from an empty build folder as run
  `port_reference` (`runs/port_reference.rst`), with one change to the
  flow: the stages after the clock tree estimate the wires before they read
  the constraints, so that the register the port budgets count from is
  chosen as sign-off chooses it (the old choice was 13.2 ps late at SS).
  Global route ended with no overflow at -7.4 ps of setup and +6.2 ps of
  hold, detailed routing clean after six passes, and the final database's
  own extraction gives +3.0 ps of setup and -0.83 ps of hold after the ECO
  stage. The hand-off views, own checks and whole sign-off run on that
  database had not been run when this state was committed, so the figures
  above from `eco_stage` stand in the table.
- The whole sign-off run on the final database of `full_pass` before its ECO
  stage (`runs/full_pass.rst`) passed the function, logic, placement, power,
  grid, lvs, drc, parasitics, corners and macros checks. Slack (setup
  -31.6 ps, hold -23.3 ps), electrical (73 slew pins) and ir (3.26% and
  3.38%) failed and are in `signoff/pending` with their figures, as is the
  clocks check's port skew (68.0 ps against 62.5 ps) and the routing
  check's eight M4 markers where the band's rows abutted. The run ended
  SIGNOFF FAIL after 5 hours 6 minutes, on routing and clocks, which were not
  yet listed, and its figures are in `runs/signoff.csv`.
- Run `eco_stage` (`runs/eco_stage.rst`) is the pass on the committed RTL
  and grid with the balanced clock tree (`runs/clock_balance.rst` took it to
  global route), with the leaf stage also buffering two event registers hung
  on a branch of the tree. Global route ended at -7.8 ps of setup (TNS
  -41 ps) and +1.8 ps of hold, with no overflow; detailed route ended clean
  after six passes (3 hours 36 minutes at 14 threads). Extracted, it missed
  setup by 47.4 ps (TNS -1.81 ns, 183 endpoints), 40 ps more than its global
  routes showed, hold by 10.1 ps, and had 5 slew violations. Of the 50 ps
  that the worst path lost, 47.5 ps are wire delay on a chain of seven
  buffers that placement's repair strung on one select signal, with the
  wires' capacitance unchanged; the chain is not yet replaced by a tree.
- The ECO stage no longer routes. Its earlier form inserted hold and slew
  buffers and routed the changed nets again, but the router passed over the
  whole die at each pass (43 minutes at 14 threads for 65 changed nets),
  kept 3,912 spacing markers on M1 and M2 after two passes, and stopped with
  DRT-1231 on a pin of an untouched net, as it had on run `band_gap`. It now
  swaps threshold-voltage flavours only, which keep every pin shape, and
  makes the swaps in a session of its own that checks every net keeps its
  wires. It also reads the parasitics before the constraints, as sign-off
  does: read the other way, the register that the port budgets count from
  was chosen on arrivals without wires, 10.8 ps late at SS and 3.6 ps at FF,
  which was the whole gap between the stage's timing at the inputs and
  sign-off's. On `eco_stage`'s filled database it took setup from -47.4 to
  +0.3 ps and hold from -13.4 to -0.1 ps, with 50 swaps (33 for hold, on
  the data path, the capturing register and up to twelve cells of the
  capture clock's path). In `eco_stage` the stages before fill still read
  the constraints before they estimated parasitics; run `port_reference`
  is the first with them the other way round.
- The static drop exceeds 3% at the north-east corner, where no M9 strap lay
  east of x = 209 um and no M8 strap north of y = 293 um. The committed grid
  adds a pair of each (commit be20f7a); its drop is measured at the next routed
  database.
- Clock skew on `clk` is 139.5 ps over all its registers and 112.2 ps over
  its port registers on the routed and extracted final database of
  `eco_stage` (own targets check), against the specification's 40 ps
  (`targets_clk_skew` in `signoff/pending`); it was 176.2 and 160.9 ps in
  `full_pass`. The tree builder balanced the groups behind the clock gates
  only by their means, which spread over 137 ps. The balancing step raises
  early groups by delay buffers, but late sinks are not moved.
- After a single-cycle core reset the RTL raised `inst_ready` in the first
  live cycle, before the configuration was taken. The testbench now fails on
  that, and commit c6090bd holds `inst_ready` low under reset. Runs
  `full_pass` and `band_gap` predate the fix; `eco_stage` carries it.
- The sustained rate is 419 warp instructions per 1,000 cycles against 500.
  `runs/rate_study.rst` shows that the goal needs reads that pass waiting load
  returns (an interface change), bank-aware select and a parked half-1 read.
- The cell count is about 1.9 times the planned 50,000 (95,999 placed in the
  final database of `eco_stage`). The
  specification plans about 85,000 placed cells from the measured counts.
- The load-return input registers are not fenced into the south-west corner,
  because a fence broke the issue loop's timing (`runs/load_return_fence.rst`).
- The ECO revision is not built, so `make handoff` fails on its second
  revision.
- The rules added to the specification after the design review were worked
  through against the RTL and the testbench (`doc/design_review.rst`,
  section "Rules added after the review"). All eight are sound and
  implemented as stated, but four findings are open: a refused load/store
  port can hold all issue through the starvation guard (R16, medium), the
  interface states the latency bound too narrowly (R17), the narrowed
  write-after-read wait has no test that fails when it is widened again
  (R18), and two sentences of the specification and interface are wrong
  (R19).
- The four-state check on the RTL is optimistic, because Icarus takes the
  else branch of an unknown condition: it failed to catch a missing reset of
  `alu_disp_valid`. A second run on the netlist (`make xprop-gate`) catches
  that fault, but still lets a flop behind a clock gate with an unknown
  enable take its input, since Icarus counts 0 to x as a rising edge.
- Two mutants survive the default draw. One was proved equivalent outside the
  command, and the other (`config_valid` in a warp's head readiness) can no
  longer change any output since the reset fix; the command's own proofs of
  both did not finish (`doc/verification.rst`).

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

Each stage runs again only when the content of its inputs changes. A clean
rebuild takes about two and a half hours to global route on eight threads
(timing-driven placement 38 to 44 minutes, the tree's repair 37 to 43, global
route with its two repair rounds 41 minutes, in runs `band_gap` and the pass
after it). Detailed routing took 3 hours 54 minutes more at 12 threads in run
`band_gap`, with other work beside it, and 3 hours 43 minutes alone at 14
threads in run `eco_stage`, the ECO stage 9 minutes, and the fill and final stages about
10 minutes each. The whole sign-off run took 5 hours 6 minutes at four
threads (run `full_pass`), with the flow beside it.
