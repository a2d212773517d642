RVT twins for hold after routing
================================

This pass rebuilds every stage from an empty build folder on the committed RTL and grid, at
eight threads up to global route and fourteen for detailed routing, with the flow of commit
62d5569. Up to fill it is the flow of run ``port_reference``, and every stage up to fill gave
that run's figures again, to the last digit shown. Only the ECO stage differs.

Cause
-----

In run ``port_reference`` the ECO stage left hold at -0.8 ps, and in run ``eco_stage`` sign-off
found -0.35 ps at FF on a load-return input. Both endpoints needed a slower data path, and the
stage had no slower cell to give it: its data paths were LVT, the slowest flavour that the flow
loaded, and any new cell would need a route, which the stage no longer makes.

Change
------

The kit's RVT cells have the outlines and pin shapes of their LVT twins (all 212 masters were
compared in the LEFs), so a swap to RVT, like one to SLVT, keeps every wire. ``flow/scripts/rvt.tcl``
reads the RVT LEF and the RVT Liberty files that sign-off reads. The ECO stage loads them after
its setup and slew repairs, and steps each cell of a hold path's data path down one flavour at a
time (SLVT to LVT to RVT) for as long as the endpoint rises, before it tries the capture side. A
swap is kept under the stage's rules, and now also only if no further pin breaks a slew or
capacitance limit. ``eco_apply.tcl`` and ``final.tcl`` load the same files, and ``final.tcl``
streams the RVT cell layouts too. The timing views, the targets check and the scan and netlist
simulations read RVT as well.

Before the route reached fill, the stage was tried on this run's leaf database, with the wires
estimated from placement written as parasitics and read the way the stage reads extracted ones.
It took hold from -8.6 ps to +0.8 ps and setup from -8.0 ps to +0.4 ps, with 48 RVT cells, and
a fresh session with the swaps applied gave +0.84 ps and +0.35 ps. The first form of
``eco_apply.tcl`` crashed there (signal 11 in ``equivCellsArcs``), because it swapped to RVT
masters without their Liberty loaded; it now loads them.

Stages
------

The machine was faster than the one of run ``port_reference``: the whole flow took 2 hours 40
minutes.

==============  ========  ==================================================================
Stage           Minutes   Result
==============  ========  ==================================================================
synthesis       2.2       as ``port_reference``
place           14.6      -81.3 ps (TNS -14.7 ns) before repair
repair          1.2       +6.1 ps, hold +10.0 ps
detail          2.1
chains          1.0
cts             8.8
cts repair      5.8       +0.2 ps, hold +9.5 ps, 3,394 hold buffers
leaves          1.5       -8.0 ps (TNS -121 ps), hold -8.6 ps
global route    20.3      -7.4 ps (TNS -34 ps), hold +6.2 ps, no overflow
detailed route  79.6      clean after 6 passes (61,149, 12,392, 10,963, 572, 16, 0)
fill            3.8       extracted: -50.4 ps (TNS -1.73 ns), hold -24.5 ps, 5 slew
eco             7.9       +0.9 ps, hold +5.0 ps, 61 flavour swaps, no slew violation
final           4.0       +0.93 ps (TNS 0), hold +5.09 ps on its own extraction
==============  ========  ==================================================================

ECO stage
---------

The resizer's flavour swaps took setup from -50.4 ps to +0.4 ps, and one flop took the faster
flavour for the slew of a scan input. Of the 26 endpoints below the stage's 5 ps of hold, all
reached it with 43 swaps: 36 cells to RVT on data paths and 7 clock buffers to SLVT. The worst,
the scan input of ``scheduler.board.pending[445]``, rose from -24.5 ps through the RVT twin of
its scan-in buffer (``scan_in_buffer_5``, to -12.0 ps) and further data-path and clock swaps to
6.0 ps. The load-return paths into the writeback entries took RVT on their input and hold
buffers (``writeback.entries[1].lanes[1].data[79]``: -1.8 to 8.5 ps). All 99,496 routed nets
kept their wires. The database has 165 SLVT and 36 RVT cells of 96,276.

=========================  ================  ================
Figure                     port_reference    this run
=========================  ================  ================
setup after the ECO        +0.1 ps           +0.9 ps
hold after the ECO         -0.8 ps           +5.0 ps
final, setup               +3.0 ps           +0.93 ps
final, hold                -0.83 ps          +5.09 ps
swaps                      47                61
=========================  ================  ================

Views and own checks
--------------------

Beside the sign-off run, on the final database: ``make handoff-base`` built the views, and the
abstract (232.848 by 326.160 um) matched the pin order. Each corner's model gave the dispatch
buses' clock-to-output within 0.6 ps of the block's own timing (alu_disp 773.5 ps at SS, 464.0 ps
at FF). ``make scan-shift`` passed on all nine chains, ``make xprop`` and ``make xprop-gate``
(the final netlist, 96,276 cells) passed, and ``make check-scripts-bad`` saw every script fail
on its bad input. ``make targets`` failed only on ``clk`` skew: 137.0 ps over its 17,589
registers and 109.7 ps over its 4,531 port registers, against 40 ps (``targets_clk_skew`` in
``signoff/pending``). SLVT is 0.2% of the cells, and signal routing stays on M1 to M7.

Whole sign-off run
------------------

``signoff run signoff/warp_issue.toml -D flow=build/flow --out build/signoff/warp_issue -j 12
--record`` started at the final database and ended after 1 hour 49 minutes. In the tool's own
lines, with the early checks grouped under the latest of their times::

    PASS  lock, size, design, structure, coverage, bench          (59 s at most)
    N/A   antenna      the kit has no antenna rules
    PASS  equiv, crossings, rtl, mutants, gatesim                  (288 s at most)
    PASS  lvs          7 of 7 items passed, 519 s
    PASS  drc          3 of 3 items passed, 814 s
            note: the deck ran on 159 of the die's 792 windows; --seed draws others
            note: 57123 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 1082 s
    PASS  parasitics   3 of 3 items passed, 2068 s
    PASS  electrical   13 of 13 items passed, 2068 s
    PASS  slack        36 of 36 items passed, 2071 s
    PASS  placement    4 of 4 items passed, 2072 s
    PASS  corners      11 of 11 items passed, 2072 s
    PASS  grid         7 of 7 items passed, 2217 s
    PASS  macros       7 of 7 items passed, 4001 s
    PASS  exceptions   3 of 3 items passed, 6036 s
    FAIL  clocks       16 of 17 items passed, 6036 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row
                 warp_issue:clocks:port_skew/func/SS/clk: remove the row
    PASS  constrained  19 of 19 items passed, 6036 s
    PASS  sdc          23 of 23 items passed, 6038 s
    OPEN  ir           1 of 2 items passed, 6179 s
            fail drop/VSS: 3.1116 % (at most 3), 21.8 mV at ring.count_snapshot[255]$_DFFE_PP_
                 (69.147, 276.48) [open: ...]
    PASS  routing      6 of 6 items passed, 6536 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_warp_instructions_per_kilocycle: 419 (at least 500) [open: ...]
    SIGNOFF FAIL warp_issue (not signed off): 25 passed; failed: clocks; open: ir, goals;
                 not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold pass in both modes at every corner. The worst setup slack is +0.9 ps at SS
(``writeback.count[1]`` to ``scheduler.buffer.warps[3].head_entry[76]``), and hold is +9.5 ps at
SS, +11.4 ps at TT and +4.2 ps at FF, the worst from the ``alu_wb_reg`` and ``ld_ret_data``
inputs. No pin breaks a slew or capacitance limit. The clocks check's port skew, which missed in
run ``full_pass`` (68.0 ps against 62.5 ps), is now 31.3 ps at SS over 4,546 port registers, and
the worst clock pin slew is 46.6 ps at TT against 60 ps. Its pending row was stale, which the
tool fails as it should, and that is the whole of the FAIL. The row is removed. The static drop
passes on VDD (2.83%, 19.8 mV) and misses on VSS by 0.11 points (3.11%, 21.8 mV), both worst at
(69, 277 um), east of the keep-out and below the ring pins, not at the north-east corner where
run ``full_pass`` had it. VSS is fed at 72 points and VDD at 96 (``power.sources``): in the bump model the VSS bumps stand in four columns across the core (x = 50 to 200 um) against five for VDD, and the VSS bump at x = 100 um reaches one M9 strap, since the strap at 92.08 um lies within 0.8 um of its pad's edge. Any change there needs the flow again from the power grid, and none was made in this run. The ir row
now carries these figures. ``runs/signoff.csv`` holds this run's figures.

A second whole run with the pending list corrected, into ``build/signoff/warp_issue_second``
at 10 jobs, ended after 1 hour 51 minutes with the same figures (``runs/signoff.csv`` did not
change)::

    PASS  clocks       16 of 16 items passed, 6121 s
    OPEN  ir           1 of 2 items passed, 2213 s
            fail drop/VSS: 3.1116 % (at most 3), 21.8 mV at ring.count_snapshot[255]$_DFFE_PP_
                 (69.147, 276.48) [open: ...]
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN warp_issue (not signed off): 26 passed; open: ir, goals;
                 not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is now on the pending list. That run read the testbench before its
write-after-read case of commit 5565779 was added; the bench passed its twelve runs again after
that commit (``make bench``), but no whole run has judged it.
