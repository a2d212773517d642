Placement mode
==============

Two placements of the same scan database (RTL of the first full synthesis, 77,699 cells) were
compared through timing repair and detailed placement, at the slow corner with ideal clocks.

Timing-driven placement (``-timing_driven``, with routability enabled but never triggered) took
33.2 minutes, almost all of it in the resizer's slack estimate at its two timing-driven
iterations. It ended at -54.6 ps, and repair and detailed placement brought it to +2.1 ps.

Wirelength-driven placement took 2.6 minutes. Repair then stopped at -80.8 ps with 7,751
failing endpoints, and every one of the worst was a scan enable pin:

::

    48   72.35  105.83   42.43 1137.39 v scan_enable_buffer_342/Y (BUFx6f_ASAP7_75t_SL)
               234.53   74.75 1212.14 v collectors[0].collector.lanes[3].sources[0].data[95]$_DFF_P_/SE
    -80.80   slack (VIOLATED)

The enable has 750 ps after its 500 ps input budget. Repair had strung wire buffers from the port
for 640 ps, and the leaves built before placement each drove 48 flops spread over one clock gate's
whole group, with a slew of 234 ps at the far pin. The repair stage now rebuilds the enable by
placement before it buffers the ports. Each 12 um tile of flops gets one ``BUFx4`` for every 32
enable pins, and each region of four by four tiles gets one ``BUFx12f`` on ``scan_en``.

==============================  ==================  ==================  ==================
After detailed placement        timing-driven       wirelength-driven   wirelength-driven,
                                                                        enable by placement
==============================  ==================  ==================  ==================
global placement                33.2 min            2.6 min             2.6 min
repair                          3.0 min             8.8 min             9.9 min
WNS                             +2.1 ps             -80.8 ps            -7.2 ps (repair)
TNS                             0                   -205.1 ns           -39 ps (repair)
hold (fast, ideal clocks)       +9.2 ps             +9.9 ps             +10.0 ps
==============================  ==================  ==================  ==================

The flow places by wirelength and builds the enable by placement. It gives up 9 ps against the
timing-driven placement, which is far inside the target of -62 ps, and saves half an hour of
every CI run. ``place_timing`` in ``flow/settings.tcl`` turns timing-driven placement back on.

Global routing of the timing-driven placement found no overflow on any layer (20% of the
resources used, M3 the fullest at 40%).

Later RTL
---------

On the RTL of the second flow run (75,867 cells) the gap is wider. Both placements start from the
same scan database and end after detailed placement.

==============================  ==================  ==================
After detailed placement        timing-driven       wirelength-driven,
                                                    enable by placement
==============================  ==================  ==================
global placement                37.4 min            3.1 min
repair                          3.8 min             25.4 min
detailed placement              6.1 min             5.5 min
WNS                             +5.2 ps             -34.2 ps
TNS                             0                   -8.08 ns
hold (fast, ideal clocks)       +9.6 ps             +9.8 ps
placed cells                    79,695              83,971
SLVT cells                      22                  958
area with macros                35,724 um2 (49%)    36,159 um2 (50%)
==============================  ==================  ==================

Timing-driven placement meets the clock at placement and saves 4,300 cells, for 13 more minutes
of the whole flow. The flow keeps wirelength-driven placement because CI runs it through global
placement, where it costs 3 minutes against 37, and -34 ps is within the target of -62 ps. The
choice should be made again when the clock tree and routing are added, which will take margin
from both.
