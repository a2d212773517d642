Rebuild with the port mends
===========================

This pass rebuilds every stage from synthesis on commit 4a527dd and later (RTL of commit 8513a08),
at eight threads up to global route and fourteen for detailed routing. The RTL mends four faults
seen at the ports of the routed base of run ``closure``, and the flow changes the slew repair at
global route. The abstract of the hand-off views leaves the keep-out open.

Causes
------

- A load return to a register with no pending write (an initialisation write) that waited in the
  load-return queue behind a return held up by arithmetic writebacks was passed by a younger
  reader of the same warp, which read the old value. Readiness looked only at the pending bits.
- With the load/store port refused, load/store heads took each collector that freed, and each
  waited for the port, until no collector was left for arithmetic and all issue stopped.
- A core reset stopped the counter snapshot's sends and cleared its request but not the
  acknowledges. Reads during the reset returned stale counts, and after a short reset the core
  could reload the snapshot while the ring still captured on a withdrawn request.
- A core reset that ended while the ring was in reset waited for a configuration toggle that the
  ring sends only out of reset, so ``inst_ready`` stayed low until the ring's reset ended.
- The routed base had up to 385 ps of slew on 55 pins of the writeback queue's entry select, where
  one BUFx24 drove 113 loads. Global routes had shown no violation at a 20% margin.

Changes
-------

=============================  ==================================================================
Change                         Where
=============================  ==================================================================
queued initialisation write    ``writeback_input`` passes the one-hot warp and register of each
                               valid queue entry, and ``warp_scheduler`` holds a head or second
                               entry whose registers have no pending write and such a return
load/store collector limit     a load/store instruction is selected only while two collectors
                               are free or hold arithmetic instructions (a flag per collector)
crossing hold                  ``ring_station``: the ring reset and three ring cycles after it
                               stop both handshakes; the core reset no longer touches the counter
                               handshake; a core reset that ends in the hold takes the defaults
late slew repair               ``groute.tcl``: a 30% margin, then setup repair again
abstract                       ``view_layout.tcl`` opens the keep-out on every layer up to M5
=============================  ==================================================================

The first placement of the mended RTL read -174.2 ps with a total of -565 ns, against -112.5 ps
and -101 ns in ``closure``. Every failing path started at ``writeback.count`` and ran through the
served return and the scoreboard's clear into the select, and the initialisation term had been
ORed into the pending mask on that path. With the term moved into the heads' early conditions
(commit 8513a08) the placement read -152.1 ps and -404 ns, and repair reached +0.4 ps.

The first global route also set a limit of 64 loads a net in the late slew repair. It strung four
buffers (``fanout``, ``load_slew`` and ``wire`` buffers) into the entry select behind the
load-return inputs, and took the slack from -14.7 ps after the setup repair to -119.3 ps, with a
total of -134.9 ns::

    place13681/Y (BUFx10_ASAP7_75t_SL)          39.3  1546.6
    fanout31438/Y (BUFx2_ASAP7_75t_L)           44.5  1591.1
    load_slew31444/Y (BUFx4f_ASAP7_75t_L)       39.0  1630.1
    load_slew31442/Y (BUFx10_ASAP7_75t_L)       37.3  1667.4
    wire31441/Y (BUFx10_ASAP7_75t_L)            37.7  1705.1
    writeback.entries[0].lanes[2].data[40]      slack -118.8 (VIOLATED)

Detailed routing of that database was stopped. The limit was dropped, and setup is now repaired
again after the late slew repair, which found 188 violations at 30% and added 227 buffers on 141
nets (-24.1 ps, repaired to -14.1 ps).

Flow
----

Timing in the flow is at the ECO revision's 625 and 688 ps budgets.

==============  =======  ====================================================================
Stage           Minutes  Result
==============  =======  ====================================================================
synthesis       2.4      85,587 cells (84,842 in ``closure``)
placement       20.7     -152.1 ps, TNS -404 ns
repair          2.5      +0.4 ps
scan chains     1.5      -88.9 ps
tree            11.4     -234.1 ps before repair
tree repair     22.7     -61.2 ps, hold +6.1 ps, ``clk`` insertion 482.7 ps mean
                         (400.7 to 528.8), clock pin slew 163.1 ps at most
global route    51.6     -17.1 ps, hold +2.0 ps, no overflow (32.73% of resources)
detailed route  75.7     clean after 5 optimization passes
fill            3.7      extracted: -41.3 ps (TNS -12.6 ns), hold -3.7 ps, no slew or
                         capacitance violation
ECO stage       8.5      -29.3 ps, hold +5.0 ps, 32 hold flavour swaps
final           4.2      -29.1 ps, hold +4.9 ps
==============  =======  ====================================================================

With the sign-off constraints (500 and 562 ps) on the flow's own extraction of the final
database, setup is +0.27 ps at SS (``scheduler.buffer.warps[9].head_entry[126]``) and hold
+4.9 ps at FF, read in a separate session. The final database has 100,724 placed cells (20,216
registers and clock gates and 58,608 gates from synthesis, 1,139 clock tree, 808 scan enable,
3,348 port buffers, 5,066 hold buffers, 11,539 setup, slew and wire repair), 1,157 SLVT and 30
RVT, and 38,279 um2 (51%).

Own checks
----------

=====================  =================================================================
Check                  Result
=====================  =================================================================
scan shift             pass on all nine chains of the final netlist
xprop, xprop-gate      pass
targets                fail on clk skew only: 132.7 ps over 17,595 registers and
                       102.9 ps over 4,531 port registers (103.0 and 90.5 ps in
                       ``closure``); ``ring_clk`` 8.3 ps. These were timed without
                       the wires (see ``refused_port``); with them, 131.0 and 87.2 ps
base views             built; abstract check passed, with the keep-out free on M1 to M5;
                       each model's clock-to-output within 0.4 ps of the block's
bad views              fail on the moved pin, the M3 obstruction in the keep-out and the
                       slow FF model
=====================  =================================================================

The skew is worse than in ``closure`` and stays listed. The keep-out is open in the abstract,
but the outline remains a rectangle, so a placement check at the shader core reports its cells
there as overlaps (Integration notes of warp_issue, section Hand-off views).

The bad case of ``xprop-gate`` looked for an AND2 in front of the dispatch valid register, and the
new synthesis gives a NOR2 there, so the plant now ties the register's D to its own QN.

Sign-off
--------

The whole sign-off run (``signoff run signoff/warp_issue.toml --record -j 10``, about 2 hours 15
minutes) on the final database ended::

    SIGNOFF OPEN warp_issue (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

==========================  ========================  ========================
Figure                      ``closure``               ``port_mends``
==========================  ========================  ========================
setup, SS                   +2.3 ps                   +0.3 ps
hold, SS / TT / FF          +4.7 / +9.0 / +5.1 ps     +5.9 / +6.9 / +4.7 ps
slew, worst pin             385.3 ps (open)           297.7 ps at SS
port skew ``clk``, SS       44.6 ps                   39.3 ps (53.0 ps at FF)
clock pin slew, TT          56.3 ps                   46.6 ps
drop ``VDD`` / ``VSS``      1.62% / 2.05%             1.63% / 2.06%
power                       119.6 mW                  120.9 mW
==========================  ========================  ========================

Electrical passed, so its pending row is removed. The goals check fails only on the listed rate
(419). The routing check found end-of-line markers on M2 and M4 in its first windows of tiles 17
and 21, judged them again, and passed. The mutant check of this run used the testbench before
the pairing sweep and had survivors 8, 22 and 30 of the draw and control mutant 107. Mutant 30
is now caught by the dual run (Verification of warp_issue). The drc check with other seeds and
the ECO revision were not run.
