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

Not run: clock tree, routing and the whole sign-off. Hold is against ideal clocks.
