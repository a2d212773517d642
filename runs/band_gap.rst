Band with a row gap
===================

The second pass to layout ran on the RTL of commit 29ee076 with the band's two macro rows 2.4 um
apart (commits be4419b and fe98c2b), at eight threads, with detailed routing at twelve. In the
first full pass (see *Full pass to GDS*) the rows abutted at y = 194.16 um, and the router ended
with eight metal spacing markers on M4, each between the lowest pin of an upper macro and the
macro below. The upper row now starts at y = 196.56 um.

==============  ========  ==================================================================
Stage           Minutes   Result
==============  ========  ==================================================================
place           38.2      timing-driven, -60.0 ps before repair
repair          3.6       +0.3 ps
detail          5.5       -0.5 ps, hold +9.6 ps, 36,610 um2 (49%)
chains          3.0       -40.4 ps, hold +7.9 ps
cts             5.0       -138.8 ps, hold -49.2 ps, 37,487 um2
cts repair      42.5      +0.4 ps, hold +5.3 ps, 37,853 um2 (51%)
leaves          3.5       -3.1 ps (TNS -5.9 ps), hold -29.9 ps
global route    41.7      no overflow, 31.85% used; -1.3 ps (TNS -2.6 ps), hold +2.1 ps
==============  ========  ==================================================================

Hold repair on global routes
----------------------------

The global-route stage repairs hold on placement parasitics, because a repair on global-route
parasitics had run for over half an hour on 5,500 endpoints in an earlier pass. In the first
full pass that left -21.6 ps on global routes and -19.7 ps after extraction, and the ECO stage
then inserted 1,246 hold buffers for 701 endpoints. Its route of the 2,219 changed nets took over
70 minutes a pass. On this floorplan the first run of the stage gave the same picture: 242
endpoints failed on placement parasitics (worst -6.0 ps) and were repaired, and global routes
still showed -14.8 ps.

The stage now repairs hold a second time on global-route parasitics, after the first repair's
cells are placed and routed (commit 11be0ad). The slew repair in that round keeps a margin of
20%, since the routed database of the first pass had 73 slew violations at SS where global
routes had shown two. With the two repairs done, the second round found 992 endpoints below the
10 ps margin and inserted 1,242 buffers in a few minutes, and 56 slew violations took 60 buffers
on 37 nets:

=============================  =================  =================
Global route (SS setup, FF)    first run          with second round
=============================  =================  =================
worst setup slack              +0.2 ps            -1.3 ps
setup TNS                      0                  -2.6 ps
worst hold slack               -14.8 ps           +2.1 ps
area                           37,853 um2         37,980 um2 (51%)
stage time                     15.8 min           41.7 min
=============================  =================  =================

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              897732        348786           38.85%             0 /  0 /  0
    M3             1705781        883650           51.80%             0 /  0 /  0
    M4             1420115        524989           36.97%             0 /  0 /  0
    M5             1591696        582942           36.62%             0 /  0 /  0
    M6             1770230        380859           21.51%             0 /  0 /  0
    M7             1739286        184827           10.63%             0 /  0 /  0
    Total          9124840       2906053           31.85%             0 /  0 /  0

The incremental routes after the second round wrote no congestion report, so they have no
overflow.

Detailed route
--------------

The router started from this database at twelve threads, with the next pass's stages and a
whole sign-off run beside it, so its times are longer than they would be alone. Its first pass
took about 67 minutes, against 45.8 minutes alone in the first full pass, and left 57,778
violations, against 57,853. It ended clean after its seventh pass, in 3 hours 54 minutes:

======  ================
Pass    Violations left
======  ================
0       57,778
1       12,344
2       10,756
3       586
4       31
5       1
6       0
======  ================

The gap between the band's rows removed the eight M4 markers that the first full pass kept to
its 64th pass.

Fill and the ECO stage
----------------------

The fill stage (6.4 minutes) extracted the routed database. With hold repaired before routing,
it has less left to repair than the first full pass at the same point:

===============================  ==============  ==============
Extracted (fill stage)           ``full_pass``   ``band_gap``
===============================  ==============  ==============
worst setup slack                -31.6 ps        -18.3 ps
setup TNS                        -0.776 ns       -1.119 ns
worst hold slack                 -19.7 ps        -8.7 ps
slew or capacitance violations   73              8
cell area, utilization           37,764 um2      37,980 um2
===============================  ==============  ==============

The ECO stage found 2 slew violations to repair (3 buffers) and 185 setup endpoints. Its repair
warns that it has no estimated parasitics and uses wire load models, so the nets that it changes
are timed without their wires until the next extraction. The setup repair left +0.5 ps (37 cells
resized), and the hold repair put 333 buffers on 310 endpoints; 775 nets changed and 336 cells
were added.

The ECO route did not finish. Its pin access took 11 minutes and its first pass over the whole die
67 minutes, at eight threads, and left 3,223 violations (1,818 of them metal spacing on M2), its
second pass another 67 minutes and 2,009. Six minutes into the third pass the router stopped with
DRT-1231 on two scan inputs (``writeback.lanes[2].data[78]`` and ``scheduler.board.pending[169]``)
that had no access point, on nets that the ECO had not changed. The stage now takes out the wires
of such pins' nets and routes again (commit 977b88d); it was not run again on this database, whose
RTL the committed one replaces. So no final database of this run exists, and none was signed off.
A copy of the stage that stops before the route ran on this database with the later script
(commits 977b88d and 6f426c0): two clock sinks over 75 ps at SS (77.4 and 94.3 ps) took leaf
buffers, hold repair inserted 336 buffers and slew repair 3, and 782 nets changed with 341 new
cells.

An ECO that adds a few hundred cells to a routed database of this size costs over two hours of
routing at eight threads, most of it in passes over the whole die. The repairs before detailed
routing are therefore what keeps the ECO stage short.

Two later copies of the stage that stop before the route ran on this database with the script of
commit 1eb8e0e, which repairs setup first by swaps of threshold-voltage flavour, counts a net as
changed by its pins' shapes (the flavours share them), and repairs hold to 5 ps rather than the
earlier stages' 10 ps:

=====================================  ===============  =====================  ==================
Trial up to the route                  6f426c0          hold 10 ps, sink 75    1eb8e0e
=====================================  ===============  =====================  ==================
clock sinks given a leaf buffer        2 (over 75 ps)   2 (over 75 ps)         1 (over 85 ps)
setup repair                           37 resized       29 swaps, +0.04 ps     29 swaps, +0.04 ps
hold endpoints repaired, buffers       310, 336         311, 336               36, 38
nets to route again                    782              663                    83
cells added                            341              341                    42
=====================================  ===============  =====================  ==================

The middle trial is commit 1eb8e0e's script with the earlier hold margin and clock sink limit.
Each trial also put three slew buffers on two nets. The route itself was not run on this
database.

The committed RTL and grid, to global route
-------------------------------------------

The next pass carries the reset fix of commit c6090bd and the grid's two added strap pairs
(commit be20f7a), with the same flow. Its synthesized netlist differs from the one above, so its
placement does too. It ran to global route beside the router above, at a lower priority:

==============  ========  ==================================================================
Stage           Minutes   Result
==============  ========  ==================================================================
place           44.0      timing-driven, -81.3 ps before repair
repair          3.9       +6.1 ps
detail          5.4       -6.9 ps (TNS -35 ps), hold +8.9 ps, 36,572 um2 (49%)
cts repair      37.4      +3.5 ps, hold +7.2 ps, 37,809 um2 (51%)
leaves          3.8       +2.1 ps, hold -49.6 ps
global route    41.3      no overflow, 31.57% used; -18.5 ps (TNS -0.22 ns), hold -9.5 ps
==============  ========  ==================================================================

Here the global-route stage did not close. The setup repair left -8.8 ps at 65 endpoints, all
on the load-return entries (``writeback.entries[0].lanes[3].data[29]``), and the second hold
round, 861 endpoints with 506 buffers, took setup to -18.5 ps and still read -9.5 ps of hold after
the incremental route. Both limits fall on the load-return entries, where hold buffers on
the paths from the load-return pins lengthen paths that also miss setup. The pass was not
routed.

The worst setup path was read on a fresh global route of the stage's database (-31.6 ps, hold
+0.2 ps there). The port budgets are taken at the mean clock arrival of ``clk``,
which this path's reference register has at 493.5 ps, while the capturing entry's gated clock
arrives at 384.5 ps. The 109 ps of skew costs more than the miss. The data path itself decodes
the register number into the entry's write enable and drives 89 loads (171 ps in one cell)::

    500.0  993.5 ^ input external delay
     5.4   998.9 ^ ld_ret_reg[3] (in)
    ...
    28.2  1407.6 v place12423/Y (BUFx10_ASAP7_75t_SL)                  fanout 89
   171.4  1579.0 v _130323_/Y (OA211x2_ASAP7_75t_SL)
    20.9  1599.9 ^ _130324_/Y (AOI21x1_ASAP7_75t_L)
          1634.5 ^ writeback.entries[0].lanes[3].data[106]$_DFFE_PP_/CLK
          -31.6   slack (VIOLATED)

The clock skew of ``clk`` (160.9 ps over the port registers in the first full pass) is therefore
the first thing to close before this pass is routed. The load-return registers are not fenced
near their pins either (see *Load-return fence*).
