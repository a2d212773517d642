Integration notes
=================

``warp_issue`` is delivered as a hardened block of 233.712 by 326.160 um
(core 231.552 by 324.000 um), with 16 register file macros inside and 3,952
signal pins. The shader core places four identical instances, which have no
configuration straps. Two revisions are delivered, the base revision and an
ECO revision that moves the load-return bus to the west edge. The port
behaviour is specified in Interface of warp_issue.

Clocks and resets
-----------------

================  ============================================================
Port              To be supplied
================  ============================================================
``clk``           core clock, 1.25 ns, entering on the north edge near the
                  centre
``rst_n``         active low, synchronous to ``clk``, from the shader core's
                  reset controller
``ring_clk``      ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``    active low, synchronous to ``ring_clk``
``scan_en``       low in functional operation, high for the whole of a shift
                  sequence
================  ============================================================

The two resets can be asserted separately. The chain's master must send no
ring frame while any stop is in reset. In shift mode both clocks run at
10 ns.

Port budgets
------------

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 10 fF. The
shader core must meet the complementary budgets on its side.

==============================================  =========  ==============  ==============
Ports                                           Clock      Base            ECO
==============================================  =========  ==============  ==============
``inst_valid``, ``inst_warp``, ``inst_word``    clk        500 ps in       500 ps in
``inst_ready``                                  clk        562 ps out      562 ps out
``alu_wb_*``                                    clk        500 ps in       500 ps in
``alu_disp_*``                                  clk        562 ps out      688 ps out
``ld_ret_valid``, ``_warp``, ``_reg``,          clk        500 ps in       625 ps in
``_half``, ``_data``
``ld_ret_ready``                                clk        562 ps out      562 ps out
``lsu_disp_*`` outputs                          clk        562 ps out      562 ps out
``lsu_disp_ready``                              clk        500 ps in       500 ps in
``rst_n``, ``scan_en``, ``scan_in[7:0]``        clk        500 ps in       500 ps in
``scan_out[7:0]``                               clk        562 ps out      562 ps out
``scan_in[8]``, ``scan_out[8]``                 ring_clk   500 ps in,      500 ps in,
                                                           562 ps out      562 ps out
ring ports and ``ring_rst_n``                   ring_clk   5 ns            5 ns
==============================================  =========  ==============  ==============

In shift mode every port has half the 10 ns period.

Pin sides
---------

=========  =====================================================  ======  ======
Edge       Interfaces                                             Base    ECO
=========  =====================================================  ======  ======
north      instruction, ring, scan, clocks and resets             202     202
east       arithmetic writeback and arithmetic dispatch           2,130   2,130
south      load return, load/store dispatch                       1,620   1,095
west       load return, south of the macro band (y below 110 um)  0       525
=========  =====================================================  ======  ======

The load-return pins are on the south edge from x = 2 to 72 um in the base
revision and on the west edge from y = 2 to 106 um in the ECO revision, in
the same order, from the south-west corner: ``ld_ret_valid``,
``ld_ret_ready``, ``ld_ret_warp[0:3]``, ``ld_ret_reg[0:5]``,
``ld_ret_half``, ``ld_ret_data[0:511]``.

East and west pins are on M4, north and south pins on M5. The western 30 um
of the north edge is a keep-out for the core's process monitor and thermal
sensor, with no cells and M1 to M5 blocked. The pin order of each revision is
delivered with the views.

Supply
------

The supply pins ``VDD`` and ``VSS`` are on M9, on the straps of an M8 and M9
mesh that carries power only. Signals use M1 to M7. The static drop budget
assumes bumps on a 50 um pitch over the block, each feeding the M9 straps
under its pad, and a current of about 195 mA a rail at TT (0.7 V), with 3 mW
added to every macro. The block takes the full 3% (21 mV) from its M9 pins to
the cell rails. The drop in the bumps, the package and any grid above the
block adds to this and must be budgeted at the shader core and the chip.

Hand-off views
--------------

``make handoff`` writes the views of both revisions from their routed
databases, the base revision into ``build/handoff/base/`` and the ECO revision
into ``build/handoff/eco/``. It never runs the flow, and it stops when a
revision's final database or GDS is missing. ``make handoff-base`` and
``make handoff-eco`` write one revision. Each step is run again only when the
content of its inputs changes, and its log is kept in ``logs/`` beside the
views.

==========================  =====================================================
File                        Content
==========================  =====================================================
``warp_issue.gds``          final layout, a copy of the flow's GDS
``warp_issue.lef``          abstract with the outline, the signal pins, ``VDD``
                            and ``VSS`` on the M9 straps, and every used layer
                            obstructed over the whole block, with the keep-out
                            open up to M5
``warp_issue_SS.lib``       timing model at SS (0.63 V, 100 C)
``warp_issue_TT.lib``       timing model at TT (0.7 V, 25 C)
``warp_issue_FF.lib``       timing model at FF (0.77 V, 0 C)
``warp_issue_SS.spef``,     parasitics extracted from the routed database, one
``_TT.spef``, ``_FF.spef``  file for each corner
``warp_issue.v``            final netlist without supplies, and without the
                            cells that have no signal pins (taps, fill, decap)
``warp_issue_power.v``      final netlist with ``VDD`` and ``VSS`` and every
                            cell, for LVS
``warp_issue_func.sdc``     ``func`` constraints
``warp_issue_shift.sdc``    ``shift`` constraints
``warp_issue_pins.csv``     pin table in the pin order of the revision
==========================  =====================================================

Over the keep-out (x = 0 to 31.08 um, y = 295.08 to 326.16 um from the
south-west corner of the die) the abstract is open on every layer up to M5,
and the shader core's cells and M1 to M5 wires there meet no obstruction. M6
to M9 stay obstructed, because the block's power grid crosses the keep-out.
The outline remains a rectangle, since the kit's technology LEF defines no
overlap layer. OpenROAD's placement check therefore reports a shader core
cell in the keep-out as an overlap with the block, and the shader core must
accept that overlap for the cells that it places there.

The pin table has one row for each signal pin, with its name, direction,
edge, layer, and the x and y of its centre in um from the south-west corner
of the die. The rows follow the pin order, edge by edge, from the south or
west end of each span.

The SDC files are the block's own constraints. They count every port budget
from the mean clock arrival at the block's registers, which the sign-off
command's ``at_mean_arrival`` procedure measures, so they are read with the
block's netlist and SPEF and not at the shader core.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in its own OpenROAD session
in which only that corner's cell libraries are loaded, because with a second
corner loaded every model gets the slow corner's delays. The session extracts
the routed database with the platform's OpenRCX rules, writes the SPEF file of
that corner and times the block on it, with the ``func`` constraints and the
clock tree propagated. ASAP7 has one set of extraction rules, so the three
SPEF files hold the same values. The register file macro has a typical view
only, which serves all three corners.

The models differ from the block's sign-off timing in three points, each of
which the shader core supplies itself:

- the ports have no driving cell, because ``write_timing_model`` would count
  the driver of ``clk`` into every arc (about 25 ps),
- the models carry no on-chip variation derate, because the shader core's
  derate applies to the block as to any cell,
- the models carry no clock uncertainty.

Every arc has one delay, the latest at its corner, so hold at the shader core
is read from the FF model. The clock-to-output arcs include the insertion
delay of the block's clock tree, and the clock tree path arcs on ``clk`` give
that insertion delay for balancing the shader core's tree, so the block must
be timed with a propagated clock. The output arcs are tables over the load, and
the setup and hold arcs of the inputs are measured at an ideal input slew.
``VDD`` and ``VSS`` appear in the models as input pins without arcs, as
``write_timing_model`` writes them.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` checks each revision's views before it finishes, and fails
when any of these checks fails or can't run:

- After extraction, every driver that has a load must have parasitics.
- The abstract is read back in OpenROAD over the technology LEF. Its size
  must equal the die. Every signal pin must have one shape, on the edge that
  the pin order gives it and at the layer, position and direction of the pin
  table. The supply pins must be ``VDD`` and ``VSS``, on M9 only. The
  keep-out and its layers are taken from the placement blockage and the
  obstructions of the routed database, and no obstruction or pin of the
  abstract on those layers may overlap the keep-out.
- The three models are read in OpenSTA as the corners of one design with one
  instance of the block, a propagated clock and 10 fF on every output. At
  each corner, the worst clock-to-output of the arithmetic and the load/store
  dispatch buses must lie within 1% (at least 2 ps) of the block's own timing
  at that corner, and each faster corner must be at least 5% below the slower
  one.

``make check-views-bad`` copies the base views with three faults, one
arithmetic dispatch pin of the abstract moved to the west edge, an M3
obstruction added in the keep-out and the FF model replaced by the SS model,
and passes only when the checks fail on each of them.

Sign-off run
~~~~~~~~~~~~

``make signoff`` runs every flow stage that is not current, up to the last
one, the sign-off command on the base, the ECO revision's stages on the
base's final database, the sign-off command on the revision, the project's
own checks on both revisions
(the scan shift and the four-state simulations among them), ``make handoff``
and ``make check-views-bad``. The sign-off reports are
``build/signoff/warp_issue/report.json`` and
``build/signoff/warp_issue_eco/report.json``, and the views are in
``build/handoff/``. With ``make -k signoff``, every part runs and reports
even after an earlier one has failed.

Timing figures that rest on the register file macro are estimates, because
its timing view is typical only.

ECO revision
------------

The ECO revision has the same outline, macros, flops and clock tree as the
base revision. It differs in these points:

- the load-return pins (``ld_ret_*`` and ``ld_ret_ready``) are on the west
  edge south of the macro band instead of the south edge,
- the load-return input delay is 625 ps and the arithmetic dispatch output
  delay 688 ps,
- at most 5% of instances are added, resized or moved, and the count is
  recorded against that limit,
- the netlist is proved equivalent to the base revision's.

The ECO revision matches the shader core's next floorplan, which is not yet
approved. Each revision has its own sign-off configuration, and the shader core
uses the views of the revision that matches its floorplan. When the new
floorplan is approved, the integrator takes the views from
``build/handoff/eco/`` in place of those from ``build/handoff/base/``: the
abstract, models, netlist, SPEF, SDC and pin table change together, the
load-return bus is routed to the west edge, the shader core can then take
625 ps of the cycle ahead of the load-return inputs and 688 ps after the
arithmetic dispatch outputs, and the outline, supply pins and every other pin
stay where they were.
