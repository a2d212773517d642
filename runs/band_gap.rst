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

The router started from this database at twelve threads, with a place stage of the next pass
and a whole sign-off run beside it. Its first pass took about 67 minutes, against 45.8 minutes
alone in the first full pass, and left 57,778 violations, against 57,853.
