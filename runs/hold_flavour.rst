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
