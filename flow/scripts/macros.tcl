source flow/scripts/setup.tcl
load_design $results/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# register file band
# strip g holds lane group g of every bank, two macro columns facing one pin channel
# the west column is mirrored so that both columns turn their pins to the channel
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {banks\\?\[(\d)\\?\]\.bank\.lanes\\?\[(\d)\\?\]\.sram\.memory$} $name -> bank lane_group]} {
    error "macro $name is not a register file macro"
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set strip_left [expr {$core_left + $lane_group * (2 * $width + $pin_channel)}]
  if {$bank % 2 == 0} {
    set x $strip_left
    set orientation MY
  } else {
    set x [expr {$strip_left + $width + $pin_channel}]
    set orientation R0
  }
  # the upper row starts on the grid at least band_row_gap above the lower one
  set y [expr {$grid_y * ceil($band_bottom / $grid_y)}]
  if {$bank / 2} {
    set y [expr {$grid_y * ceil(($y + $height + $band_row_gap) / $grid_y)}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "found $placed register file macros, expected 16"
}

# taps
# rows are cut around the macros first, so that short rows in the channels get their own taps
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/2_2_macros.odb
