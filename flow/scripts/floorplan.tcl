source flow/scripts/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_libraries
read_verilog $results/1_2_yosys.v
link_design warp_issue

# outline fixed at the RTL freeze, where the synthesized cells and macros over the core came to the
# starting utilization. A later netlist keeps the outline and reports the utilization it reaches
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "synthesized cells and macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $used_area $core_width $core_height [expr {100 * $used_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
apply_settings

# north-west keep-out for the process monitor and thermal sensor
# it reaches the die edge, so that no pin or wire of the block can enter it
set keepout_right [expr {$core_margin + $keepout_size}]
set keepout_bottom [expr {$core_margin + $core_height - $keepout_size}]
set box [list 0 [expr {round($keepout_bottom * $dbu)}] [expr {round($keepout_right * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[$block getTech] findLayer $name] {*}$box
}

# no row inside the keep-out
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] <= [lindex $box 1] || [$bounds xMin] >= [lindex $box 2]} continue
  set site [$row getSite]
  set start [expr {[lindex $box 2] + [$site getWidth] - 1}]
  set start [expr {$start - ($start - [$bounds xMin]) % [$site getWidth]}]
  set sites [expr {([$bounds xMax] - $start) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$bounds yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites [$site getWidth]
}

write_db $results/2_1_floorplan.odb
