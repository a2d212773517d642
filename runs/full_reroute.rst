Full reroute
============

From a clean checkout, the RTL of commit c0dba52 stopped in the global-route stage, as in run
``writer_select``. Every stage before it gave the same figures again (placement -229.6 ps,
detail -37.8 ps, 4,187 hold buffers in the tree repair, leaves -84.0 ps and hold -5.7 ps), and
so did the stage itself up to its last route: 870 endpoints under the hold margin on the global
routes, 1,245 hold buffers, then::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: groute.tcl, 103 GRT-0116

Cause
-----

A copy of the stage, run beside it on the same database with ``-allow_congestion`` on that
incremental route, printed the route's congestion table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              900943        572022           63.49%            65529 /  0 / 196587
    M3             1696035        976766           57.59%             0 / 65524 / 65524
    Total          9116857       3318693           36.40%            65529 / 65524 / 262111

An overflow of 65,529 tracks on one gcell edge is 2^16 less seven, so the count wrapped. A full
route of the same placement, made right after it, found no overflow at 33.51% of the resources,
with M2's demand at 377,237 against the 572,022 above. The 1,245 hold buffers lie across the
whole block (at most 127 in any 20 um square, the one at 220 to 240 um east and 280 to 300 um north), not in one crowded
place. The failure is the incremental router's count, not a lack of tracks.

Change
------

The stage's last incremental route now runs with ``-allow_congestion`` and is followed by a full
route (``-congestion_iterations 30``), which replaces its routes and must end without overflow.
The full route takes about one minute.

Flow
----

Every stage from synthesis of c0dba52 at eight threads, detailed routing at 14.

===============  =======  ===================================================================
Stage            Minutes  Result
===============  =======  ===================================================================
global route     63.8     no overflow, 33.51% of resources; -59.6 ps (TNS -16.5 ns), hold
                          -9.6 ps, 38,532 um2 (51%)
detailed route   83.9     clean after 8 passes (59,259, 13,313, 11,496, 557, 24, 1, 1, 0)
fill             4.2      extracted: -69.0 ps (TNS -26.5 ns), hold +0.4 ps, 28 slew or
                          capacitance violations
eco              8.7      430 flavour swaps: -66.4 ps (TNS -10.3 ns), hold +5.2 ps, 25 slew or
                          capacitance violations; 1,448 SLVT and 17 RVT of 103,196 cells
final            4.8      -66.4 ps, hold +5.2 ps, slew 354.9 ps at most against 320 ps
===============  =======  ===================================================================

The full route moved clock and data routes after the repairs were made on the incremental ones,
and setup on the new routes reads 23.5 ps below the -36.1 ps that the repair left. A fresh route
of the stage's database, timed with the constraints read after the parasitics, gives the worst
paths by kind:

- from the load-return inputs at the flow's 625 ps, -60.9 ps into
  ``writeback.entries[0].warp_bits[4]`` (sign-off times them at 500 ps);
- inside the block, -32.8 ps into ``scheduler.buffer.warps[3].head_entry[140]``;
- hold, -9.3 ps at ``writeback.entries[1].lanes[3].data[113]`` from ``ld_ret_data``, and five
  endpoints below zero, all in that lane.

The final database has 25 pins over the 320 ps slew limit at the slow corner (354.9 ps at most).
They lie on two nets, each driven by a BUFx6f (SLVT) at about 120 um east and 175 um north, with
23 and 29 loads in two groups 100 um apart (173 to 195 um and 267 to 287 um north). The stage's
slew repair, with its 30% margin, ran on the incremental routes before the full route. On the
full route's parasitics no pin is over 320 ps, and the ECO stage can only swap flavours, which
both drivers already have at their fastest. On the ECO stage's database with the extracted
wires, the sign-off constraints give +0.4 ps of setup (``writeback.count`` into
``scheduler.issue_word_1``) and -3.7 ps of hold (a scan input of ``ring.count_snapshot[80]``),
from one parasitics file for both corners, so hold there is indicative only.

Trial: a repair round after the full route
------------------------------------------

On a copy of the stage's database (a script outside the repository, four threads), the full
route was made again and followed by one more round on its parasitics: slew repair with the
30% margin (40 buffers on 26 nets), setup repair (-50.3 to -44.6 ps, 139 cells resized, 17
cloned), hold repair (129 endpoints, 135 buffers) and an incremental route. That route ended
without overflow (33.54%), at -44.7 ps of setup and +2.0 ps of hold on the global routes,
in 21 minutes. The global-route stage has since taken this round after its full route, and run
``slew_round`` took it to a final database and a sign-off run.

Sign-off
--------

The whole run (``signoff run signoff/warp_issue.toml --record -j 10``) on the final database
failed electrical on slew at every corner and in both modes, the same two nets as above::

    FAIL  electrical   7 of 13 items passed, 2743 s
            fail slew/func/FF: 25 pins over; worst _143526_/A2 0.3549 ns (at most 0.32), ...

Slack passed (36 of 36 items). From its reports, the worst setup slack is +0.4 ps at SS and the
worst hold slack +4.2 ps at FF, in func; ``refused_port`` had +0.27 and +5.3 ps. Lock, size,
structure, design, bench, coverage, equiv, mutants (survivors 8, 30 and 107), rtl, gatesim, lvs,
crossings, drc, grid, power, macros, parasitics, corners, placement, ir, exceptions, clocks,
constrained, sdc and routing passed, and goals is open on its listed row. The verdict, after
134 minutes::

    SIGNOFF FAIL warp_issue (not signed off): 26 passed; failed: electrical; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew row was added to the pending list after this run, which was not repeated with it. IR
drop is 1.63% on ``VDD`` and 2.07% on ``VSS`` at 121 mW, the clock pin slew 33.5 ps at TT and the
port skew of ``clk`` 32.3 ps at FF (62.5 ps allowed).

Own checks on the final database: scan shift passed on all nine chains, the four-state checks on
the RTL and on the final netlist passed, and the targets check failed only the listed ``clk``
skew (59.3 ps over 17,595 registers, 38.8 ps over 4,531 port registers, ``ring_clk`` 14.8 ps).
The base's views were written and their checks passed, and every check script failed on its bad
input as it should.

Not done
--------

The ECO revision on this base, its sign-off run, own checks and views (``make signoff`` still
builds it, and it stopped on DRT-1231 in run ``eco_revision``).
