Runs
====

Timing is at the slow corner for setup and the fast corner for hold, with scan flops, clock
gates, 5% derates (10% on the macro) and 38 ps of setup uncertainty, on parasitics estimated from
placement or, at global route, from the global routes. Clocks are ideal up to detailed placement
and propagated after the tree. Hold before the clock tree is indicative only. At every stage before fill, and in the
fill and ECO rows up to ``ECO stage, swaps``, the constraints are read before the parasitics, so
the ports' budgets count from a register chosen on arrivals without wires; from ``ECO stage,
reread`` on, the fill, ECO and final stages read them after the parasitics, as sign-off does
(`eco_stage`_). In run ``port_reference`` every stage after the tree estimates the wires before it
reads the constraints (`port_reference`_), and run ``hold_flavour`` repeats it with RVT twins in
the ECO stage (`hold_flavour`_). The ``fill``
and ``eco`` rows are on parasitics extracted from the routed database (the ECO stage swaps
flavours only, so its wires are the fill stage's), the ``final`` row on the final database's own
extraction, and the DRC count is the router's markers at
the end of detailed routing. From run ``closure`` on, the flow times the load-return inputs at
625 ps and the arithmetic dispatch outputs at 688 ps, the ECO revision's budgets. Overflow is from a global route. Area is cells
and macros, with utilization over the core.

=====================  ===========  ===============  ========  ==========  =======  ========  =====  ================  ========================
Run                    Cells        Stage reached    WNS (ps)  TNS (ns)    Hold     Overflow  DRC    Area (um2)        Record
=====================  ===========  ===============  ========  ==========  =======  ========  =====  ================  ========================
first synthesis        77,699       synthesis        n/a       n/a         n/a      n/a       n/a    33,330            this table
scan enable net        77,699       placement        n/a       n/a         n/a      n/a       n/a    n/a               `scan_enable_fanout`_
timing-driven          77,699       detail           +2.1      0           +9.2     0         n/a    35,937 (49%)      `placement_mode`_
wirelength             77,699       detail           -80.8     -205.1      +9.9     n/a       n/a    36,503 (50%)      `placement_mode`_
enable by placement    77,699       repair           -7.2      -0.039      +10.0    n/a       n/a    n/a               `placement_mode`_
queue fenced           75,580       repair           -170.7    -506.8      +10.0    n/a       n/a    n/a               `load_return_fence`_
lanes fenced           75,580       repair           -63.4     -43.7       +10.0    n/a       n/a    n/a               `load_return_fence`_
flow                   75,580       detail           -3.1      -0.039      +9.6     0         n/a    36,089 (50%)      `first_flow`_
flow, later RTL        75,867       detail           -34.2     -8.08       +9.8     0         n/a    36,159 (50%)      `first_flow`_
timing-driven, later   75,867       detail           +5.2      0           +9.6     n/a       n/a    35,724 (49%)      `placement_mode`_
one-hot clear          89,803       detail           -20.4     -1.92       +9.8     n/a       n/a    36,939 (50%)      `issue_loop`_
enables, wirelength    90,977       detail           -45.2     -1.33       +9.6     n/a       n/a    37,053 (50%)      `issue_loop`_
enables, timing        85,946       detail           +5.2      0           +9.2     n/a       n/a    36,464 (49%)      `issue_loop`_
first route            101,470      cts repair       -27.0     -0.048      -74.7    n/a       n/a    38,152 (51%)      `first_route`_
first route, global    117,184      global route     -4.7      -0.013      -22.8    0         n/a    39,299 (53%)      `first_route`_
earlier tree           105,745      cts repair       -27.8     -0.046      -89.9    n/a       n/a    38,517 (52%)      `route_flow`_
earlier tree, global   117,276      global route     +1.9      0           -29.8    0         n/a    39,359 (53%)      `route_flow`_
full pass              87,317       detail           +13.9     0           +9.7     n/a       n/a    36,590 (49%)      `full_pass`_
full pass, tree        94,495       cts repair       +0.6      0           +4.6     n/a       n/a    37,740 (50%)      `full_pass`_
full pass, global      94,753       global route     +1.6      0           -21.6    0         n/a    37,764 (50%)      `full_pass`_
full pass, fill        94,753       fill             -31.6     -0.776      -19.7    0         8      37,764 (50%)      `full_pass`_
band gap, tree         n/a          cts repair       +0.4      0           +5.3     n/a       n/a    37,853 (51%)      `band_gap`_
band gap, global       n/a          global route     -1.3      -0.003      +2.1     0         n/a    37,980 (51%)      `band_gap`_
band gap, fill         n/a          fill             -18.3     -1.119      -8.7     0         0      37,980 (51%)      `band_gap`_
balanced, tree         n/a          cts repair       +1.4      0           +9.5     n/a       n/a    37,727 (50%)      `clock_balance`_
balanced, global       n/a          global route     -10.1     -0.074      -2.5     0         n/a    37,843 (51%)      `clock_balance`_
ECO stage, global      n/a          global route     -7.8      -0.041      +1.8     0         n/a    37,850 (51%)      `eco_stage`_
ECO stage, fill        n/a          fill             -47.4     -1.808      -10.1    0         0      37,850 (51%)      `eco_stage`_
ECO stage, swaps       n/a          eco              -9.7      -0.073      -6.0     0         0      37,850 (51%)      `eco_stage`_
ECO stage, reread      n/a          fill             -47.4     -1.586      -13.4    0         0      37,850 (51%)      `eco_stage`_
ECO stage, swaps 2     n/a          eco              +0.3      0           -0.1     0         0      37,850 (51%)      `eco_stage`_
ECO stage, final       n/a          final            +0.4      0           -0.7     0         0      37,850 (51%)      `eco_stage`_
reference, global      96,276       global route     -7.4      -0.034      +6.2     0         n/a    37,870 (51%)      `port_reference`_
reference, fill        96,276       fill             -50.4     -1.728      -24.5    0         0      37,870 (51%)      `port_reference`_
reference, eco         96,276       eco              +0.1      0           -0.8     0         0      37,870 (51%)      `port_reference`_
reference, final       96,276       final            +3.0      0           -0.8     0         0      37,870 (51%)      `port_reference`_
RVT hold, global       96,276       global route     -7.4      -0.034      +6.2     0         n/a    37,870 (51%)      `hold_flavour`_
RVT hold, eco          96,276       eco              +0.9      0           +5.0     0         0      37,870 (51%)      `hold_flavour`_
RVT hold, final        96,276       final            +0.9      0           +5.1     0         0      37,870 (51%)      `hold_flavour`_
guard grid, global     97,709       global route     -5.8      -0.015      -5.9     0         n/a    38,014 (51%)      `guard_grid`_
guard grid, fill       97,709       fill             -26.9     -0.548      -8.0     0         0      38,014 (51%)      `guard_grid`_
guard grid, eco        97,709       eco              +0.3      0           +5.0     0         0      38,014 (51%)      `guard_grid`_
guard grid, final      97,709       final            +0.3      0           +5.0     0         0      38,014 (51%)      `guard_grid`_
closure, tree          93,755       cts repair       -27.7     -4.045      +8.9     n/a       n/a    37,633 (50%)      `closure`_
closure, global        94,036       global route     -0.1      -0.000      +1.0     0         n/a    n/a               `closure`_
closure, fill          94,036       fill             -15.3     -0.308      -10.9    0         0      n/a               `closure`_
closure, final         94,824       final            +1.2      0           +5.2     0         0      n/a               `closure`_
ECO on guard grid      n/a          edit             -45.9     -14.763     n/a      n/a       n/a    n/a               `eco_revision`_
ECO revision, edit     n/a          edit             -30.2     n/a         n/a      n/a       n/a    n/a               `eco_revision`_
port mends, place      n/a          placement        -152.1    -404.091    n/a      n/a       n/a    36,707 (49%)      `port_mends`_
port mends, tree       n/a          cts repair       -61.2     -15.996     +6.1     n/a       n/a    38,119 (51%)      `port_mends`_
port mends, global     n/a          global route     -17.1     -1.788      +2.0     0         n/a    38,279 (51%)      `port_mends`_
port mends, fill       n/a          fill             -41.3     -12.562     -3.7     0         0      38,279 (51%)      `port_mends`_
port mends, eco        n/a          eco              -29.3     -1.340      +5.0     0         0      38,279 (51%)      `port_mends`_
port mends, final      100,724      final            -29.1     -1.310      +4.9     0         0      38,279 (51%)      `port_mends`_
refused port, place    n/a          placement        -209.1    -177.488    n/a      n/a       n/a    36,553 (49%)      `refused_port`_
refused port, tree     n/a          cts repair       -54.1     -19.907     +9.8     n/a       n/a    37,951 (51%)      `refused_port`_
refused port, global   n/a          global route     -13.8     -1.076      -3.0     0         n/a    38,102 (51%)      `refused_port`_
refused port, fill     n/a          fill             -48.3     -16.014     -7.8     0         0      38,102 (51%)      `refused_port`_
refused port, eco      n/a          eco              -18.0     -2.067      +5.3     0         0      38,102 (51%)      `refused_port`_
refused port, final    98,472       final            -17.9     -2.052      +4.9     0         0      38,102 (51%)      `refused_port`_
writer wait, place     89,255       placement        -229.6    -399.157    n/a      n/a       n/a    36,890 (49%)      `writer_select`_
writer wait, detail    89,255       detail           -37.8     -18.422     +9.2     n/a       n/a    37,239 (50%)      `writer_select`_
writer wait, tree      n/a          leaves           -84.0     -39.207     -5.7     n/a       n/a    n/a               `writer_select`_
writer wait, global    n/a          global route     stopped   n/a         n/a      GRT-0116  n/a    n/a               `writer_select`_
full reroute, global   n/a          global route     -59.6     -16.503     -9.6     0         n/a    38,532 (51%)      `full_reroute`_
full reroute, fill     n/a          fill             -69.0     -26.469     +0.4     0         0      38,532 (51%)      `full_reroute`_
full reroute, eco      n/a          eco              -66.4     -10.293     +5.2     0         0      38,532 (51%)      `full_reroute`_
full reroute, final    103,196      final            -66.4     -10.293     +5.2     0         0      38,532 (51%)      `full_reroute`_
slew round, global     n/a          global route     -44.7     -15.085     +2.0     0         n/a    38,555 (51%)      `slew_round`_
slew round, fill       n/a          fill             -63.8     -34.018     +3.9     0         0      38,555 (51%)      `slew_round`_
slew round, eco        n/a          eco              -36.9     -8.547      +5.0     0         0      38,555 (51%)      `slew_round`_
slew round, final      103,394      final            -36.9     -8.547      +5.0     0         0      38,555 (51%)      `slew_round`_
=====================  ===========  ===============  ========  ==========  =======  ========  =====  ================  ========================

``runs/signoff.csv`` holds the figures of the last whole sign-off run, as ``signoff run
--record`` writes them. It is from run ``slew_round``, on its final database (see
`slew_round`_).

Cells are those of the synthesized netlist. The first synthesis (four collectors) had 17,729
flops, 128 clock gates and 9,912 buffers, with 11,315 um2 of cells beside the 22,472 um2 of
macros. The RTL changed after that synthesis. The flow rows have 17,301 and 17,287 flops and
123 clock gates. From ``one-hot clear`` on, cells are placed cells (taps and macros aside), and
the RTL has 17,923 flops (82,600 synthesized cells at commit d9cb942, 84,237 at the RTL freeze,
commit 29ee076, which the ``full pass`` rows use). The clock trees compared
on the ``enables, timing`` placement are in `tree_choice`_.

The skid buffer and room counter for two collectors were chosen on testbench and model runs,
with no layout (`two_collector_skid`_).

The writer's wait at select was chosen on testbench runs, and its first layout stopped at global
route (`writer_select`_).

Its layout was finished from a clean checkout once the global-route stage's last incremental route
was replaced by a full route (`full_reroute`_).

The global-route stage's repair round on the full route's parasitics was run from the leaves
database of ``full_reroute`` to a final database (`slew_round`_).

.. _scan_enable_fanout: scan_enable_fanout.rst
.. _port_mends: port_mends.rst
.. _refused_port: refused_port.rst
.. _writer_select: writer_select.rst
.. _full_reroute: full_reroute.rst
.. _slew_round: slew_round.rst
.. _placement_mode: placement_mode.rst
.. _first_flow: first_flow.rst
.. _load_return_fence: load_return_fence.rst
.. _issue_loop: issue_loop.rst
.. _first_route: first_route.rst
.. _route_flow: route_flow.rst
.. _tree_choice: tree_choice.rst
.. _full_pass: full_pass.rst
.. _band_gap: band_gap.rst
.. _clock_balance: clock_balance.rst
.. _eco_stage: eco_stage.rst
.. _port_reference: port_reference.rst
.. _hold_flavour: hold_flavour.rst
.. _guard_grid: guard_grid.rst
.. _closure: closure.rst
.. _eco_revision: eco_revision.rst
.. _two_collector_skid: two_collector_skid.rst
