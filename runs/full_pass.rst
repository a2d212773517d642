Full pass to GDS
================

The flow ran from an empty build folder on the RTL of commit 29ee076 (the RTL freeze), at eight
threads, with the flow of commits 25d0d85 to 9e4020d. Timing is at the slow corner for setup
and the fast corner for hold: on placement parasitics up to the leaf stage, on global-route
parasitics at global route, and on extracted parasitics after detailed routing.

==============  ========  ==================================================================
Stage           Minutes   Result
==============  ========  ==================================================================
synthesis       3.8       84,237 cells, 17,923 flops, 33,989 um2 with the macros
floorplan       1.8       floorplan, macros, pins, grid and scan flops
place           32.7      timing-driven, -63.6 ps before repair
repair          3.1       +11.8 ps
detail          5.0       +13.9 ps, hold +9.7 ps, 87,317 cells, 36,590 um2 (49%)
chains          2.1       +13.0 ps, hold +8.0 ps
cts             4.5       -107.0 ps (TNS -47.3 ns), hold -72.6 ps, 37,459 um2
cts repair      32.5      +0.6 ps, hold +4.6 ps, 94,495 cells, 37,740 um2 (50%)
leaves          2.7       -5.0 ps (TNS -37.6 ps), hold -33.5 ps
global route    13.4      no overflow; +1.6 ps, hold -21.6 ps after repair, 94,753 cells
==============  ========  ==================================================================

What changed since the first route
----------------------------------

The first run to routing (see *First run to routing*) left -27.0 ps at the load-return queue's
clock-gate enables after the tree, needed 12,586 hold buffers after the tree and 15,710 more at
global route, mostly on scan paths between gated branches, and had 184 ps of clock pin slew.
Four changes followed, each from a report of that run:

- The queue's gates take their enables from registers and pins (commit 29ee076). No gate
  enable is among the failing endpoints after the tree.
- Chains keep the flops of one clock gate together (commit 25d0d85). Hold repair after the tree
  found 2,408 failing endpoints and inserted 3,836 buffers; at global route 238 endpoints took
  234 buffers.
- Leaf clusters of 6 sinks within 15 um replace 20 within 50 um (commit 25d0d85).
- Leaf buffers move to the middle of their sinks after the post-tree repair (commit 3cb177a).

Clock tree
----------

After the post-tree repair, at the slow corner on placement parasitics (``cts_repair.tcl``):

::

    clk slow: 17605 clock pins, insertion 463.4 ps mean, 388.1 to 520.7 ps
    clk slow: 4546 registers on port paths, -60.0 to +39.5 ps about the mean
    ring_clk slow: 334 clock pins, insertion 125.0 ps mean, 111.8 to 133.0 ps
    ring_clk slow: 61 registers on port paths, +5.0 to +8.0 ps about the mean
    clock pin slew at the slow corner: 137.9 ps at most
    SLVT 290 of 94495 cells (0.3%)

The worst clock pin slews were on leaves behind clock gates, whose buffer sat at a corner of a
sinks' box up to 50 by 75 um:

::

    137.9 ps scheduler.buffer.warps[4].second_entry[7]$_DFF_P_/CLK   driver slew 19.5 ps, 17 pins
    132.1 ps collectors[3].collector.lanes[2].sources[0].data[120]$_DFF_P_/CLK   7 pins
    112.9 ps banks[3].bank.lanes[0].sram.memory/clk   delay buffer driving two macros 121 um apart

``leaves.tcl`` moved 2,310 leaf buffers to the middle of their sinks and gave 2 macros a buffer of
their own. Clock pins over 60 ps at SS went from 226 to 5, all but one of them macro clock pins:

::

    clock pin slew at the slow corner after: 85.2 ps at most, 5 pins over 60 ps
      85.2 ps at banks[3].bank.lanes[0].sram.memory/clk
      83.1 ps at banks[2].bank.lanes[2].sram.memory/clk
      78.1 ps at banks[0].bank.lanes[0].sram.memory/clk
      72.1 ps at banks[2].bank.lanes[0].sram.memory/clk
      70.8 ps at arbiter.lost_to_load[5]$_SDFFE_PP0P_/CLK
    clk arrival at the slow corner: 389.4 to 522.0 ps

The same move on the tree before repair took setup from -107.0 ps (TNS -47.3 ns) to -82.7 ps
(TNS -7.1 ns). It was applied after the repair here, which left -5.0 ps and -33.5 ps of hold for
global route to repair.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              896444        353601           39.44%             0 /  0 /  0
    M3             1705535        890031           52.18%             0 /  0 /  0
    M4             1422144        530596           37.31%             0 /  0 /  0
    M5             1591727        591555           37.16%             0 /  0 /  0
    M6             1770230        410471           23.19%             0 /  0 /  0
    M7             1739286        199512           11.47%             0 /  0 /  0
    Total          9125366       2975766           32.61%             0 /  0 /  0

The first global route of this pass left 27 slew violations on the scan enable's trunk, up to
2.8 ns at the region buffers, because ``repair_design`` leaves a net alone while ``func`` holds
it constant. The stage was run again with the case analysis lifted for that repair: 21 buffers
on 6 nets cleared them. Setup on global-route parasitics went from -39.7 ps (TNS -1.51 ns) to
+1.6 ps. Hold, repaired on placement parasitics, reads -21.6 ps on global routes at the
load-return tail, whose data comes from the ``ld_ret_data`` pins:

::

    writeback.entries[1].lanes[1].data[127]$_DFF_P_/D   335.25  313.69  -21.56 (VIOLATED)

Detailed route
--------------

Detailed routing started from the global-route database at eight threads. Pin access took 9
minutes. The router's first pass took 161 minutes and left 94,588 violations:

===========  ==========  ================
First pass   Minutes     Open violations
===========  ==========  ================
10%          4.0         0
30%          17.4        25,627
50%          44.2        41,419
80%          94.5        67,583
90%          124.1       67,583
100%         161.1       94,588
===========  ==========  ================

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1459      0   1948      0    124      0     91      0
    EOL                  0      0   4142      0    775      0    652      0    184      0     52      0     17
    Metal Spacing      614      0   9457      0  11002      0   2729      0   1468      0    288      0     50
    Recheck              7      0   4026      0   2975      0   1871      0    601      0     44      0      0
    Short                0      1   5247    225   5714     87   1517    270   1144     22    312      2     22
    eolKeepOut           0      0  28054      0   3504      0   2915      0    741      0    177      0     57

Each tenth of the pass took longer than the one before, from 4 minutes to 37. The first route
run was at the same pace with 20% more cells. Every clock net carried the double-spacing rule,
leaves included. A trial on a copy of the global-route database, with the rule taken off the
2,312 leaf clock nets (kept on the 1,062 others) and six threads, ran:

===========  ===================  ===================
First pass   Trial, 6 threads     Main, 8 threads
===========  ===================  ===================
10%          4.0 min, 0           4.0 min, 0
30%          14.7 min, 15,647     17.4 min, 25,627
40%          23.6 min, 15,647     28.2 min, 25,627
===========  ===================  ===================

The main route was stopped at the start of its second pass, and the global-route stage now keeps
the default rule on leaf clock nets (commit a0e1821). The flow was started again from global
route with that change, at eight threads.

Global route with the default rule on leaves (9.8 minutes): no overflow, 31.61% of resources used,
-57.4 ps (TNS -2.73 ns) on global-route parasitics before repair, +0.1 ps and -21.2 ps of hold
after it. The router's first pass then took 66.5 minutes, against 161, and left 57,853
violations, against 94,588:

===========  ==========  ================
First pass   Minutes     Open violations
===========  ==========  ================
10%          2.1         0
30%          10.3        16,639
50%          23.5        25,975
80%          44.0        40,327
100%         66.4        48,798
end          66.5        57,853
===========  ==========  ================

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    868      0   1814      0     83      0     77      0
    EOL                  0      0   3624      0    433      0    534      0    143      0     41      0     12
    Metal Spacing      680      0   1140      0   1569      0   1796      0   1368      0    163      0     57
    Recheck             14      0   4123      0   2816      0   1545      0    523      0     34      0      0
    Short                0      1   2672    100   1242     29   1049    233   1146     16    208      3     21
    eolKeepOut           0      0  23148      0   1467      0   2256      0    621      0    147      0     36

Metal spacing on M2 and M3 fell from 20,459 to 2,709 and shorts on them from 10,961 to 3,914.
End-of-line keep-outs on M2 (23,148) are now the bulk, which points at pin access on M2 rather
than at the clock rule. The second pass had started when this record was written; the stage had
not ended, and the fill, ECO and final stages have not run on any routed database.

Detailed route at twelve threads
--------------------------------

The router was started again from the same global-route database with its thread count pinned at
12 (``DROUTE_THREADS`` in the Makefile), since it scales with threads and the later stages do not
need the cores while it runs. Its first pass gave the same 57,853 violations as at eight threads,
in 45.8 minutes against 66.5. Passes, from the stage's log:

===========  ===========  ================
Pass         Minutes      Violations left
===========  ===========  ================
0            45.8         57,853
1            76.6         12,809
2            56.3         10,506
3            28.8         577
4            6.3          22
5            2.4          8
6 to 26      0.3 to 2.6   8
===========  ===========  ================

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    (after pass 2)
    CutSpcTbl            0      0      0      0    132      0    101      0     13      0      6      0
    EOL                  0   1221      0    102      0     39      0      4      0      0      0      0
    Metal Spacing      302    248      0    363      0    108      0     54      0      1      0      2
    Recheck              5    288      0    224      0     30      0      0      0      0      0      0
    Short                0    630      6    255      0     50      1      4      0      0      0      0
    eolKeepOut           0   5742      0    379      0    172      0     21      0      0      0      0

    Viol/Layer          M4
    (after pass 5 and every later one)
    Metal Spacing        8

The end-of-line keep-outs on M2 that made up most of the first passes were all cleared by pass 4.
The stage ran all 64 passes (4 hours 25 minutes) and ended with eight markers, each metal spacing
on M4 at y = 194.16 to 194.208 um, between the wire on a macro's ``read_data[0]`` pin and the
macro below it::

    violation type: Metal Spacing
        srcs: inst:banks\[1\].bank.lanes\[2\].sram.memory net:banks\[3\].bank.lanes\[2\].sram.read_data\[0\]
        bbox = (130.0400, 194.1600) - (130.0640, 194.2080) on Layer M4

The two rows of the register-file band abut: banks 0 and 1 stand from y = 110.16 to 194.16 um and
banks 2 and 3 from 194.16 to 278.16 um, with no gap. The lowest pin of each upper macro is then
48 nm from the obstruction of the macro below, and no pass of the router could reach it cleanly.
The cause is in the macro placement, not in the route: the next pass of the flow needs a gap
between the two rows of the band.

Fill, extraction and the ECO stage
----------------------------------

The fill stage placed fillers of both threshold voltages and extracted the routed database with
the platform's rules. Its report, slow corner for setup and fast for hold:

===============================  ==============
Extracted (fill stage)           Figure
===============================  ==============
worst setup slack                -31.6 ps
setup TNS                        -0.776 ns
worst hold slack                 -19.7 ps
max slew violations              73
cell area, utilization           37,764 um2, 50%
===============================  ==============

Most slew violations are scan inputs and outputs of flops on long scan hops (404 ps against
320 ps at ``alu_port.lanes[2].sources[0].data[16]``'s scan input) and four clock gates' enables.
The ECO stage found the database below its margins and repaired it on the extracted parasitics:
29 buffers on 19 nets for slew, 7 cells resized for setup (58 endpoints), and 1,246 hold buffers
for 701 endpoints; 2,219 nets changed and 1,275 cells were added. Its route, with the
router's passes capped at five, reached 40% of its first pass in 27 minutes at eight threads, with
1,957 violations open; it had not ended when this record was written.

So that the whole sign-off could run in this session, the final stage was also run by hand on the
fill stage's database, taken as the ECO stage's output, in the folder ``build/flow-pre``. That
final database has the fill stage's timing above, and is the one that the sign-off run below
reads.

Whole sign-off run on the database before the ECO stage
-------------------------------------------------------

``signoff run signoff/warp_issue.toml -D flow=build/flow-pre --out build/signoff/pre -j 6
--record``, started at 01:15 on the final database of ``build/flow-pre``, with the ECO stage's
route and, from 01:43, the next pass's flow running beside it. The checks that had ended by
03:20, in the tool's own lines (times are from the run's start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  size         2 of 2 items passed, 101 s
    PASS  structure    6 of 6 items passed, 119 s
    PASS  bench        16 of 16 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 159 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  rtl          6 of 6 items passed, 704 s
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  placement    4 of 4 items passed, 1934 s
    PASS  power        4 of 4 items passed, 3446 s
    PASS  crossings    4 of 4 items passed, 3559 s
    PASS  lvs          7 of 7 items passed, 3750 s
    PASS  grid         7 of 7 items passed, 3972 s
    PASS  parasitics   3 of 3 items passed, 4910 s
    FAIL  electrical   11 of 13 items passed, 4910 s
            fail slew/func/SS: 73 pins over; worst alu_port.lanes[2].sources[0].data[16]$_DFF_P_/SI 0.4041 ns (at most 0.32)
            fail slew/shift/SS: 73 pins over; (the same pins)
    FAIL  slack        29 of 36 items passed, 4915 s
            fail setup/func/SS: -0.031605 ns (at least 0), writeback.count[0]$_SDFF_PP0_/QN to scheduler.buffer.warps[3].head_entry[129]$_DFFE_PP_/D; 58 of 38177 endpoints miss, by 0.7757 ns in all
            fail hold/func/SS: -0.023254 ns (at least 0), ld_ret_data[255] to writeback.entries[1].lanes[1].data[127]$_DFF_P_/D; 73 of 38173 endpoints miss, by 0.6314 ns in all
            fail hold/func/TT: -0.021326 ns (at least 0), ...; 79 of 38173 endpoints miss, by 0.6844 ns in all
            fail hold/func/FF: -0.022886 ns (at least 0), ...; 175 of 38173 endpoints miss, by 1.251 ns in all
            fail hold/shift/SS, TT, FF: the same figures as func
    PASS  corners      11 of 11 items passed, 4915 s
    PASS  macros       7 of 7 items passed, 4928 s
    PASS  drc          3 of 3 items passed, 5730 s
            note: the deck ran on 159 of the die's 792 windows; --seed draws others
            note: 56763 markers lie in 15 rules that stock blocks break too, and are not judged

Mutants: 28 of 30 and 20 of 20 caught; the survivors are ``alu_port.push`` stuck at 1 in the
queue's count and ``ring.config_valid`` stuck at 1 in a warp's head permission. Sign-off's slack
agrees with the flow's extracted figures after fill (-31.6 ps setup, and hold within 4 ps of the
flow's -19.7 ps). That run was stopped at the end of its session with routing, clocks, sdc,
constrained, exceptions, ir, goals and record still running.

The run was started again on the same database with ``-j 4`` at 04:16 of the next session, with
the band_gap route and the next pass's stages beside it. Its checks agreed with the first run
where both ended, and it went further (times from the run's start)::

    OPEN  electrical   11 of 13 items passed, 7725 s
    OPEN  slack        29 of 36 items passed, 7742 s
    OPEN  ir           0 of 2 items passed, 9013 s
            fail drop/VDD: 3.262 % (at most 3), 22.8 mV at (231.957, 324.27)
            fail drop/VSS: 3.3766 % (at most 3), 23.6 mV at (231.903, 324.54)
    PASS  exceptions   3 of 3 items passed, 17458 s
    FAIL  clocks       15 of 16 items passed, 17460 s
            fail port_skew/func/SS/clk: 0.068008 ns (at most 0.0625), writeback.lanes[0].data[82]$_DFF_P_/CLK at 0.3382, mean 0.4062; 127 of 4546 port registers over
    PASS  constrained  19 of 19 items passed, 17460 s
    PASS  sdc          23 of 23 items passed, 17466 s

    FAIL  routing      5 of 6 items passed, 18348 s
            fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: banks[2].bank.lanes[0].sram.read_data[0] and inst:banks[0].bank.lanes[0].sram.memory at 17.788 194.184 um, ...
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL warp_issue (not signed off): 22 passed; failed: routing, clocks; open: ir, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical, slack, ir and goals are OPEN because their misses are in ``signoff/pending``. The
clocks check's port skew and the routing check's eight markers (the abutted rows' M4 spacing,
found by the router too) were not listed when the run started, and are now. The timing audit of
each mode took about 70 minutes on one thread, and the routing check split one tile four times
to judge the markers at its edges. The whole run took 5 hours 6 minutes. Its figures are in
``runs/signoff.csv``.

The drop is worst at the north-east corner, 73 um from the nearest ``VDD`` feed point, where no
M9 strap lay east of x = 209 um and no M8 strap north of y = 293 um. The grid now adds a pair of
each there (commit be20f7a), and the ``VDD`` bumps of the east column are then fed; that grid has
not been routed yet.

Hand-off views and the project's checks on the same database
------------------------------------------------------------

``make handoff-base`` and ``make scan-shift targets check-scripts-bad`` were run on the final
database of ``build/flow-pre`` at two threads. The views were written, and both of their checks
passed: the abstract (233.280 by 326.160 um, 2,130 signal pins on the east edge, 202 on the
north and 1,620 on the south) matches the pin order, and each corner's timing model gives the
block's own clock-to-output delay within 0.6 ps:

=======  ==========================  ==========================
Corner   ``alu_disp``, model/block   ``lsu_disp``, model/block
=======  ==========================  ==========================
SS       754.3 / 754.9 ps            722.6 / 723.0 ps
TT       568.2 / 568.8 ps            541.8 / 542.1 ps
FF       462.1 / 462.6 ps            443.0 / 443.3 ps
=======  ==========================  ==========================

The scan shift simulation passed on all nine chains of the routed netlist (eight of 2,198 or
2,199 flops on ``clk``, one of 334 on ``ring_clk``). The targets check failed on the clock skew
of ``clk``, measured on the routed wires::

    clk skew, all registers        <= 40 ps   176.2 ps over 17589 registers, 545 tree buffers    FAIL
    clk insertion delay            report     210.0 to 386.1 ps, mean 281.8 ps                   report
    clk skew, port registers       <= 40 ps   160.9 ps over 4531 registers, 210.0 to 370.8 ps    FAIL
    clk macro clock pins           report     213.5 to 314.5 ps over 16 macros                   report
    ring_clk skew, all registers   <= 40 ps   12.3 ps over 334 registers, 61 tree buffers        pass

Its other rows passed: starting utilization 46.0%, aspect 1.40, the keep-out, 3,952 pins on
their planned sides, the 16 macros, 17,923 scan flops, signals on M1 to M7 only, the mesh on M8
and M9, and 0.3% SLVT (295 of 94,755 cells). Each of the three scripts failed on its bad input,
as ``check-scripts-bad`` requires.
