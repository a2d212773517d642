Integration notes
=================

``warp_issue`` is delivered as a hardened block of about 228 by 319 um
(core about 226 by 317 um), with 16 register file macros inside and 3,952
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

``make handoff`` builds the views of both revisions, the base revision into
``build/handoff/base/`` and the ECO revision into ``build/handoff/eco/``.

=============  ====================================================
View           Content
=============  ====================================================
GDS            final layout
LEF            abstract with pins, obstructions and supply pins
Liberty        timing model, one file for each of SS and FF
netlist        final Verilog netlist
SPEF           extracted parasitics
SDC            ``func`` and ``shift`` constraints
pin order      pin order of the revision
=============  ====================================================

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
uses the views of the revision that matches its floorplan.
