# floorplan
# the outline was derived at the RTL freeze from the synthesized area at 46% utilization and 1.4:1
set utilization 0.46
set core_width 231.552
set core_height 324.000
set core_margin 1.08
set keepout_size 30.0
set keepout_layers {M1 M2 M3 M4 M5}

# row grid of the band
set grid_y 2.16

# macro band
set band_bottom 110.0
set pin_channel 15.12
set macro_halo 2.0
# gap between the band's two rows: with the rows abutting, the router left eight M4 spacing markers
# between the lowest pin of each upper macro and the macro below it
set band_row_gap 2.0

# taps
set tap_distance 25

# power grid
set rail_pitch 0.54

# scan enable tree
set scan_group_size 48
set scan_tile 12.0
set scan_leaf_size 32
set scan_region_tiles 4

# placement
set place_density 0.55
set place_pad 1
# timing-driven placement takes 45 minutes against 3, and is the only mode that meets the issue loop
set place_timing 1
set place_routability 0

# timing repair
set setup_margin 0
set hold_margin 10
set max_slvt_fraction 0.28

# scan chains
# eight chains on clk and one on ring_clk, each a serpentine over rows of flops
set clk_chains 8
set scan_row 5.4

# settings of the clock tree and later stages are in settings_late.tcl, which only those stages
# take as inputs, so that a change there keeps the placement
