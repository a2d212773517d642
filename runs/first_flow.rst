First flow run
==============

``make flow`` on the RTL of the complete design (four collectors), from synthesis to detailed
placement, with wirelength-driven placement and the scan enable rebuilt by placement.

================  ========  ===========================================================
Stage             Minutes   Result
================  ========  ===========================================================
synthesis         5.6       75,580 cells, 17,301 flops, 123 clock gates, 11,000 um2
floorplan         0.3       core 227.664 x 319.680 um, 46.0% with the macros
macros            0.3       16 macros in the band, 2,368 end caps, 2,686 taps
pins              0.3       3,952 pins
pdn               0.4
scan              0.3       17,301 scan flops, enable leaves for 125 clocks
place             2.5       -3,570 ps before any buffering
repair            14.9      +2.3 ps, hold +10.0 ps
detail            4.9       -3.1 ps, TNS -38.5 ps, hold +9.6 ps
================  ========  ===========================================================

Detailed placement holds 83,532 cells (taps and macros aside), 692 of them SLVT (0.8%), in
36,089 um2 with the macros, 50% of the core. Global routing of it found no overflow on any
layer, with 21% of the resources used and M3 the fullest at 41%.

The remaining failures all end on the head entries of the instruction buffers. The worst comes
from the load-return clear of the scoreboard:

::

    writeback.clear_load_warp[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)         54.39
    wire6002/Y (BUFx16f_ASAP7_75t_SL)                                    83.34
    _061145_/Y (BUFx12f_ASAP7_75t_SL)                                   218.51
    ...
    scheduler.buffer.warps[2].head_entry[33]$_DFF_P_/SI                1190.44
    -3.09   slack (VIOLATED)

It is the one-cycle issue loop of the plan: 24 cells from the clear register through the warp
compare in the scoreboard, readiness, greedy-then-oldest select and the pairing check to the head
update of the instruction buffer. 135 ps of it is the wire from the writeback unit, which sits
with the load-return queue, to the scoreboard. The loop can lose that wire if the clear registers
are moved into the scoreboard or a copy of them is kept there.

Run on later RTL
----------------

The same flow on the RTL of an hour later (75,867 cells, 17,287 flops, 11,058 um2 of cells, core
228.096 x 319.680 um) reached -34.2 ps. Repair took 25.4 minutes. Of the 537 failing endpoints,
454 are head entries of the instruction buffers, 37 pending bits of the scoreboard, 31 other
scheduler registers and 11 load-return queue entries. The worst path has the same shape:

::

    writeback.clear_load_reg[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)          52.62
    wire6070/Y (BUFx12f_ASAP7_75t_SL)                                    138.01
    _061412_/Y (XNOR2x2_ASAP7_75t_SL)                                    186.22
    ...  four OR5x1 in series                                            844.80
    _087100_/Y (BUFx5_ASAP7_75t_SL)                                     1103.01
    scheduler.buffer.warps[2].head_entry[78]$_DFF_P_/D                  1216.99
    -34.24   slack (VIOLATED)

The warp and register compare of the clear takes about 200 ps after 85 ps of wire, the readiness
and select reduction about 300 ps, and the head-advance select about 250 ps to reach all bits of
a warp's head. Two RTL changes would each remove most of the deficit: registering the clear as a
decoded 12 x 40 mask, so that the scoreboard only masks, and registering the head advance one
cycle after the select, with the issued entry bypassed.

================  ========  ========  ========  ==========  ============  ==============
Run               Cells     WNS (ps)  TNS (ns)  Hold (ps)   Overflow      Area (um2)
================  ========  ========  ========  ==========  ============  ==============
first run         75,580    -3.1      -0.039    +9.6        0             36,089 (50%)
later RTL         75,867    -34.2     -8.08     +9.8        0             36,159 (50%)
================  ========  ========  ========  ==========  ============  ==============

``make flow-ci`` on that RTL spends 11.3 minutes in synthesis through global placement (6.3 of
them in synthesis) and 4.7 minutes in its checks, all of which passed, the early sign-off with
SIGNOFF PARTIAL (lock, placement, exceptions, constrained and sdc).

The later run has 83,971 placed cells, 958 of them SLVT (1.1%). Its global route again found no
overflow (21.5% used, M3 at 40.8%).

Both SDC files were read again with ``clock_tree_built`` set after a trial clock tree on the
first run's placement, in a session outside the flow. ``at_mean_arrival`` then gave each budget a
reference pin near the mean arrival of its clock, and neither file raised an error.

Not run: the flow's own clock tree, routing and the whole sign-off. Hold is against ideal clocks.
