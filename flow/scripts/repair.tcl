source flow/scripts/setup.tcl
load_design $results/3_1_place.odb
read_sdc flow/constraints/flow.sdc

# scan enable tree by placement
# the enable reaches every flop within the cycle in func, so the leaves built before placement are
# replaced by one buffer for each tile of flops, and one driver for each region of tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {![string match scan_enable_buffer_* [$inst getName]]} continue
  set leaf_net [[$inst findITerm Y] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $scan_enable
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $leaf_net
}

set tile [expr {round($scan_tile * $dbu)}]
set tiles [dict create]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE"} continue
  set bounds [[$iterm getInst] getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $iterm]
}

proc centre {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

proc add_buffer {name master input members} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[centre $members]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set leaves [dict create]
set count 0
dict for {key members} $tiles {
  set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
  for {set first 0} {$first < [llength $members]} {incr first $scan_leaf_size} {
    set chunk [lrange $members $first [expr {$first + $scan_leaf_size - 1}]]
    set buffer [add_buffer scan_enable_leaf_$count BUFx4_ASAP7_75t_L $scan_enable $chunk]
    lassign [$buffer getLocation] x y
    set region [list [expr {$x / ($tile * $scan_region_tiles)}] [expr {$y / ($tile * $scan_region_tiles)}]]
    dict lappend leaves $region [list $x $y [$buffer findITerm A]]
    incr count
  }
}
set regions 0
dict for {key members} $leaves {
  add_buffer scan_enable_region_$regions BUFx12f_ASAP7_75t_L $scan_enable $members
  incr regions
}
puts "scan enable tree: $regions regions, $count leaves"

estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# electrical repair
repair_design

# timing repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# vt mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $max_slvt_fraction * $cells} {
  error "SLVT cells exceed [expr {100 * $max_slvt_fraction}]% of the cells"
}

write_db $results/3_2_repair.odb
