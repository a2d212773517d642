Slew round
==========

Run ``full_reroute`` ended with 25 pins over the 320 ps slew limit on two nets, because the
global-route stage repaired slew on its incremental routes and its closing full route then
replaced them. The stage now repairs slew, setup and hold once more on the full route's
parasitics, ahead of a last incremental route (commit 3882b8f). This run took the leaves database
of ``full_reroute`` (same RTL, commit c0dba52, and the same flow up to that stage) through the
stage again and on to the final database, at eight threads, detailed routing at 14.

Flow
----

Up to the full route the stage gave the figures of ``full_reroute`` again: -72.9 ps and hold
-16.3 ps on the first routes, 870 endpoints and 1,245 hold buffers in the second hold round, the
wrapped overflow count (65,529 on M2, 65,524 on M3) on that round's incremental route, and no
overflow at 33.51% on the full route. The new round on the full route's parasitics:

- slew: 26 violations, 40 buffers on 26 nets;
- setup: -50.3 ps to -44.6 ps (139 cells resized, 17 cloned, 7 buffers inserted, 1 removed,
  55 pin swaps);
- hold: 129 endpoints, 135 buffers;
- the last incremental route ended without overflow.

===============  =======  ===================================================================
Stage            Minutes  Result
===============  =======  ===================================================================
global route     106.7    no overflow; -44.7 ps (TNS -15.1 ns), hold +2.0 ps, 38,555 um2
                          (51%), 103,394 cells
detailed route   93.1     clean after nine passes (59,197, 13,259, 11,168, 572, 18, 3, 1, 1, 0)
fill             4.1      extracted: -63.8 ps (TNS -34.0 ns), hold +3.9 ps, 4 slew
                          violations (328.9 ps at most)
eco              7.1      261 flavour swaps: -36.9 ps (TNS -8.5 ns), hold +5.0 ps, no slew
                          or capacitance violation; 1,369 SLVT and 4 RVT of 103,394 cells
final            4.7      -36.9 ps, hold +5.0 ps, no slew or capacitance violation
===============  =======  ===================================================================

The four pins over the limit after fill were the output of one flop and the three loads of its
net (``writeback.lanes[2].data[34]``); the ECO stage gave that flop its faster flavour. Flow
timing is at the flow's 625 and 688 ps port budgets.

Sign-off
--------

The whole run (``signoff run signoff/warp_issue.toml --record -j 13``, 116 minutes) on the final
database passed 26 checks, among them slack, corners, clocks, drc, lvs, routing, ir and power, and
goals is open on its listed row. Electrical failed on one item only::

    FAIL  electrical   13 of 14 items passed, 1916 s
            fail pending/slew/*: nothing fails under the pending row warp_issue:electrical:slew/*: remove the row

    SIGNOFF FAIL warp_issue (not signed off): 26 passed; failed: electrical; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

No pin is over the slew limit at any corner: 318.6 ps at SS (``place19793/A``), 272.3 ps at TT
and 267.1 ps at FF, against 320 ps, and capacitance is 15.4 fF at most against 23.0 fF. The slew
row was removed from the pending list after this run. Electrical alone on the same database,
with the row removed (``signoff run --only electrical -j 8``, 22 minutes), then passed
13 of 13 items. The whole run was not repeated.

================================  ==============================  ==============================
Figure                            ``slew_round``                  ``full_reroute``
================================  ==============================  ==============================
setup, worst (func, SS)           +0.018 ps                       +0.438 ps
hold, worst (func and shift, FF)  +4.8 ps                         +4.2 ps
slew, worst                       318.6 ps at SS, none over       354.9 ps at FF, 25 pins over
clock pin slew (TT)               35.0 ps                         33.5 ps
port skew of ``clk`` (SS, FF)     27.0 ps, 33.8 ps                25.5 ps, 32.3 ps
IR drop (VDD, VSS)                1.63%, 2.07%                    1.63%, 2.07%
power (TT, workload)              121.2 mW                        121.2 mW
drc                               159 of 792 windows, passed      159 of 792 windows, passed
================================  ==============================  ==============================

The worst setup path runs from ``writeback.count[0]`` into
``scheduler.buffer.warps[6].head_entry[30]``, whose clock comes through the warp's head clock
gate; the worst hold path runs from the ``lsu_disp_ready`` input into ``lsu_port.skid_full``.
Sign-off times the ports at the base's 500 and 562 ps, the flow at 625 and 688 ps, so the
flow's -36.9 ps on the final database is on the load-return inputs at the tighter budget.

Own checks
----------

On the final database: scan shift passed on all nine chains, and the four-state checks on the RTL
and on the final netlist passed. The targets check failed on ``clk`` skew only: 60.4 ps over its
17,595 registers (insertion 418.2 to 478.7 ps) and 40.2 ps over its 4,531 port registers
(438.5 to 478.7 ps), against 40 ps; ``ring_clk`` 14.5 ps. Run ``full_reroute`` had 59.3 and
38.8 ps. The SLVT share is 1.3%.

The base's hand-off views were written from the final database, one corner a session, and
their checks passed: each corner's timing model gives the block's clock-to-output within
0.4 ps. Every check script failed on its bad input, as it should.

Not done
--------

The ECO revision on this base, its sign-off run, own checks and views (``make signoff`` still
builds it, and it stopped on DRT-1231 in run ``eco_revision``).
