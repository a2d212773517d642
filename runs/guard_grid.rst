Guard counting and a finer M9 grid
==================================

This pass rebuilds every stage from synthesis on the RTL of commit 8038b50 and the grid of commit
bea6ab5, at eight threads up to global route and fourteen for detailed routing. Two inputs changed
against run ``hold_flavour``, so every stage ran again.

Causes
------

The static drop check of run ``hold_flavour`` passed ``VDD`` at 2.83% and missed ``VSS`` at 3.11%
(21.8 mV), both worst at (69, 277 um), east of the keep-out::

    fail drop/VSS: 3.1116 % (at most 3), 21.8 mV at ring.count_snapshot[255]$_DFFE_PP_
         (69.147, 276.48)

The M9 pairs stood at an 8 um pitch, and a 16 um bump pad on a 50 um pitch then covers one or two
straps of its rail, depending on where the pad falls. The ``VSS`` bumps at x = 100 and 200 um
covered one strap each, so ``VSS`` had 72 feed points against 96 on ``VDD``.

Review finding R16 showed that the starvation guard counted every cycle in which a collector read
lost its bank, including losses to the half-1 reads that collectors waiting for a refused
``lsu_disp_ready`` repeat. A younger read of that bank then passed T, ``hold_all`` followed the
first load return that beat it, and no warp was selected until the port opened.

Changes
-------

The M9 pairs now stand at 6.4 um over the whole width (35 pairs in place of 24 at 8 um and two at
17 um), so every pad covers two or three straps of its rail, and the feed points follow: 120 on
``VDD`` and 108 on ``VSS``. Before the rebuild, the M9 layer of the final database of
``hold_flavour`` was redrawn the same way in a scratch copy (straps, M8 to M9 vias and supply pins,
nothing else), and sign-off's grid and ir checks were run on it alone: the grid passed, and the
drop was 2.84% on ``VDD`` and 2.78% on ``VSS``. The real grid of this pass has the same 35 straps
and 945 M8 to M9 vias a rail.

The guard now counts only the cycles in which a writeback takes a read's bank, which is all that
its hold can relieve. The testbench's ``backpressure`` run gained the R16 case, once for each
collector and source slot of the waiting read. It fails on a copy of the RTL with the old counting,
and it catches control mutant 102 (read slot 8 with the old counting), which survived a first form
of the case that used one slot only.

Stages
------

The RTL change moved the synthesized area, so the floorplan step derived a core two sites wider
than in run ``hold_flavour`` (228.960 by 319.680 um, die 233.712 by 326.160 um), and placement,
tree and routes all differ from that run.

==============  ========  ==================================================================
Stage           Minutes   Result
==============  ========  ==================================================================
synthesis       2.4
place           19.2      -91.1 ps (TNS -10.9 ns) before repair
repair          1.3       +4.0 ps, hold +10.0 ps
detail          2.5
chains          1.1
cts             10.2
cts repair      11.8      +1.4 ps, hold +5.2 ps, 4,550 hold buffers (3,394 in ``hold_flavour``)
leaves          1.8       -9.2 ps (TNS -48 ps), hold -14.1 ps
global route    21.0      -5.8 ps (TNS -15 ps), hold -5.9 ps, no overflow, 31.52% of resources
detailed route  78.6      clean after 6 passes (58,912, 12,903, 10,837, 596, 19, 0)
fill            4.0       extracted: -26.9 ps (TNS -0.55 ns), hold -8.0 ps, 3 slew
eco             12.8      +0.3 ps, hold +5.0 ps, 106 flavour swaps, no slew violation
final           4.8       +0.29 ps (TNS 0), hold +5.01 ps on its own extraction
==============  ========  ==================================================================

The ECO stage found 87 endpoints below its 5 ps hold target, most of them load-return and
writeback inputs into ``writeback.entries[1]``, and raised all of them to 5 ps. Of the 106 swaps,
78 went to RVT (input, hold and placement buffers on the data paths, and three scan-input
buffers) and 28 to SLVT (setup cells and the clock buffers and gates ahead of the
``writeback.entries[1]`` lanes). Every one of the 100,932 routed nets kept its wires. The final
database has 97,709 cells, 129 of them SLVT and 78 RVT.

Views and own checks
--------------------

Beside the sign-off run, on the final database: ``make handoff-base`` built the views, and the
abstract (233.712 by 326.160 um, 2,130 signal pins east, 202 north, 1,620 south) matched the pin
order. Each corner's model, written in a session of its own, gave the dispatch buses'
clock-to-output within 0.6 ps of the block's own timing (alu_disp 802.3 against 802.7 ps at SS,
498.2 against 498.8 ps at FF). ``make scan-shift`` passed on all nine chains, ``make xprop`` and
``make xprop-gate`` passed, and ``make check-scripts-bad`` saw every script fail on its bad
input. ``make targets`` failed only on ``clk`` skew: 168.5 ps over its 17,589 registers and
131.8 ps over its 4,531 port registers (287.6 to 419.5 ps), against 40 ps, up from 137.0 and
109.7 ps in run ``hold_flavour``. SLVT is 0.1% of the cells, and signal routing stays on M1 to M7.

Static drop
-----------

Sign-off's grid and ir checks were first run alone on the final database
(``--only grid,ir``, 20 minutes), so that the pending list would be right for the whole run.
The grid passed. ``VDD`` fell from 2.83% to 2.52%, but ``VSS`` still missed, by less::

    fail drop/VSS: 3.0827 % (at most 3), 21.6 mV at delaybuf_53_clk_macro_2 (68.958, 280.26)

The whole run had been started beside it without the ir row. It was stopped after 28 minutes,
the row was put back with the new figure, and the whole run below was started again.

The drop is local. On 20 um bins the worst ``VSS`` node reads 21.6 mV, where its neighbours
read 9 to 14 mV. It lies at the west end of the rows in the upper pin channel of lane group 1, between the
macros of banks 2 and 3 (rows from x = 68.4 to 79.4 um, up to y = 282.7 um), and ``VDD``
reads 17 mV at the same cells. The core M5 straps stand at a 10.8 um pitch, and the pair at
x = 67.8 to 68.1 um lies just west of the rows, so their M1 and M2 rails meet an M5 strap of
their rail only at x = 78.6 to 78.8 um, and the clock delay buffer at their west end is fed
through 10 um of rail. The trial on the placement of ``hold_flavour`` had no such cell there.
The fix is a grid change (an M5 pair inside each pin channel, near the rows' ends), which needs
the flow again from the power grid, and was not made in this pass.

Whole sign-off run
------------------

``signoff run signoff/warp_issue.toml --record -j 12`` started on the final database with the ir
row in place and ended after 2 hours 4 minutes. In the tool's own lines, with the early checks
grouped::

    PASS  lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, lvs, rtl
    PASS  drc          3 of 3 items passed, 990 s
            note: the deck ran on 159 of the die's 792 windows; --seed draws others
            note: 58969 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  crossings, grid, placement, macros, parasitics, electrical
    PASS  slack        36 of 36 items passed, 2302 s
    PASS  corners, exceptions, clocks, constrained, sdc, power
    PASS  routing      6 of 6 items passed, 7274 s
    OPEN  ir           1 of 2 items passed, 7443 s
            fail drop/VSS: 3.0827 % (at most 3), 21.6 mV at delaybuf_53_clk_macro_2 (68.958, 280.26) [open: ...]
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_warp_instructions_per_kilocycle: 419 (at least 500) [open: ...]
    SIGNOFF OPEN warp_issue (not signed off): 26 passed; open: ir, goals;
                 not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is on the pending list. The bench check ran the testbench of commit f060c69, with
the R16 and R18 cases. ``runs/signoff.csv`` holds this run's figures.

=========================  ====================  ====================
Figure                     ``hold_flavour``      this run
=========================  ====================  ====================
setup, SS                  +0.9 ps               +0.3 ps
hold, SS / TT / FF         +9.5 / +11.4 / +4.2   +5.4 / +9.1 / +5.0
port skew, ``clk``, SS     31.3 ps               48.7 ps (limit 62.5)
clock pin slew, TT         46.6 ps               43.7 ps
drop, ``VDD`` / ``VSS``    2.83% / 3.11%         2.52% / 3.08%
power, TT, workload        120.3 mW              120.5 mW
synthesized cells          83,481                84,842
placed cells               96,276                97,709
workload rate              419                   419
=========================  ====================  ====================

The worst setup path runs from ``writeback.alu_present`` to ``scheduler.issue_word_1[50]``, and the
worst hold endpoints are a load-return input (``writeback.entries[1].lanes[2].data[10]``, SS)
and a macro's write data (``banks[3].bank.lanes[0].sram.memory/wd_in[33]``, FF).

Not done
--------

The drop in the pin channels was diagnosed on the sign-off voltages only, and the M5 pair that
would mend it was not tried. Clock skew grew with the new tree (168.5 ps over all registers) and
was not worked on. The outline moved with the synthesized area, as the floorplan step derives it.
