# settings of the clock tree and the stages after it

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
# leaves of at most 6 sinks within 15 um: 20 within 50 um gave a clock pin slew of 184 ps at SS
set clock_cluster_size 6
set clock_cluster_diameter 15
# a strip's share of a clock gate's registers that takes a gate of its own
set clock_gate_min_sinks 8
# balancing after the tree: early sinks are raised to the latency that 90% of the sinks reach, within
# 10 ps, one buffer of about 15 ps at a time. It is timed with M6's wire values: on the routed clock
# nets of run band_gap the placement estimate with M6's values gave the routed mean latency within
# 0.5 ps at the gated sinks and 8 ps at the free ones, M5's 22 and 16 ps late.
set clock_balance_quantile 0.9
set clock_balance_tolerance 10
set clock_balance_step 15
set clock_balance_cell BUFx4_ASAP7_75t_L
set clock_balance_rounds 10
set clock_balance_layer M6

# global route
# capacity held back on each layer, most on M2 and M3, where the pins are reached and the placed
# design used 24 and 41% of the tracks, against 22% on M4 and M5 and under 13% above
set route_adjustments {M2 0.5 M3 0.3 M4-M5 0.2 M6-M7 0.1}

# fill
# each threshold voltage needs fillers of its own implant
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# eco
# the routed database is repaired when its extracted slack falls below these
set eco_setup_margin 0
set eco_hold_margin 0
