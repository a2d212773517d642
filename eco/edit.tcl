source flow/scripts/setup.tcl
load_design $::env(ECO_BASE)
source flow/scripts/rvt.tcl
read_rvt_liberty slow SS
read_rvt_liberty fast FF
set block [ord::get_db_block]

# the base as it was routed
proc pin_boxes {term} {
  set boxes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set base_pins [dict create]
foreach term [$block getBTerms] {
  dict set base_pins [$term getName] [pin_boxes $term]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# a net's pins as a route sees them: each cell pin by name, place and pin shapes, and each port.
# A flavour swap keeps the shapes, since the flavours of a cell share their outline and pins.
proc pin_shapes {master} {
  if {![info exists ::shapes($master)]} {
    set key [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend key [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::shapes($master) [lsort $key]
  }
  return $::shapes($master)
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [pin_shapes [$inst getMaster]]]
  }
  foreach term [$net getBTerms] {
    lappend pins [list [$term getName] [pin_boxes $term]]
  }
  return [lsort $pins]
}

remove_fillers

# flops, macros and the clock tree keep their cells and places, and only cells on paths through the
# moved pins may change
set on_paths [dict create]
set inputs [get_ports -quiet {ld_ret_valid ld_ret_warp* ld_ret_reg* ld_ret_half ld_ret_data*}]
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to [get_ports ld_ret_ready] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set on_paths [$inst getName] 1
  }
}
proc in_tree {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set free 0
foreach inst [$block getInsts] {
  if {[in_tree $inst] || ![dict exists $on_paths [$inst getName]]} {
    $inst setDoNotTouch 1
  } else {
    incr free
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
puts "$free cells on the moved pins' paths may change"

# incremental global route
# The resizer has the global router follow each change, which crashes (signal 11 in addDirtyNet)
# unless the router's incremental mode is open. In that mode it builds its trees from the routes
# that the router read from the database, and stopped on the first net that it had buffered
# (RSZ-0074, a route to 1 of 31 pins), so the routes are cleared first and the resizer estimates
# by placement. The router then routes only the nets that change.
foreach net [$block getNets] {
  $net clearGuides
}
set base_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_nets [$net getName] [net_pins $net]
  }
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# pins of the revision
# only the load-return pins may move
source flow/scripts/pin_order.tcl
place_pin_order $::env(ECO_PIN_ORDER)
set moved_pins {}
foreach term [$block getBTerms] {
  if {[pin_boxes $term] eq [dict get $base_pins [$term getName]]} continue
  if {![string match ld_ret_* [$term getName]]} {
    error "the revision's pin order moves [$term getName]"
  }
  lappend moved_pins [$term getName]
}
puts "[llength $moved_pins] load-return pins moved"

# the moved pins' nets lose their wires, which run to the old pin sites
foreach name $moved_pins {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# timing of the revision
# the wires are estimated before the constraints, which choose the port budgets' reference register
set_wire_rc -clock -layer $clock_balance_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
proc report_ports {title} {
  puts "$title"
  report_checks -from [get_ports {ld_ret_valid ld_ret_warp* ld_ret_reg* ld_ret_half ld_ret_data*}] -path_delay max \
    -format end -group_path_count 5
  report_checks -to [get_ports ld_ret_ready] -path_delay max -format end
  report_checks -to [get_ports alu_disp_*] -path_delay max -format end -group_path_count 3
  report_checks -from [get_ports {ld_ret_valid ld_ret_warp* ld_ret_reg* ld_ret_half ld_ret_data*}] -path_delay max \
    -fields {slew cap fanout} -digits 1
}
report_ports "load return and arithmetic dispatch before the repair"

# repair
repair_design
# the resizer's buffering moves read routes from the router, which holds none for most nets here
# (GRT-0703 on the rebuilt base), so repair falls back to moves that keep the nets
set repaired 0
foreach sequence {{unbuffer,vt_swap,sizeup,swap,buffer,clone,split} {unbuffer,vt_swap,sizeup,swap,clone} {vt_swap,sizeup}} {
  if {![catch {repair_timing -setup -setup_margin $eco_setup_margin -sequence $sequence} message]} {
    set repaired 1
    break
  }
  puts "repair with $sequence stopped: $message"
}
if {!$repaired} {
  error "every repair sequence stopped"
}
report_ports "load return and arithmetic dispatch after the repair"

# new and resized cells are legalized around the others, which are locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 3]
  }
}
check_placement -verbose

# the marks of the repair are not kept in the revision
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# changed cells
set added 0
set resized 0
set moved 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
  } elseif {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange [dict get $base_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  } else {
    continue
  }
  dict set changed_cells $name 1
  if {[in_tree $inst] && [dict exists $base_cells $name]} {
    error "the repair changed $name, which belongs to the clock tree or is a flop or macro"
  }
}
set removed 0
dict for {name cell} $base_cells {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $cell 0]]} {
    incr removed
    dict set changed_cells $name 1
  }
}
puts "cells: $added added, $resized resized, $moved moved, $removed removed"

# wires of every net whose pins changed or moved
# the router takes a net for routing when one of its pins is connected in its incremental mode, so
# each net without a wire has its first pin connected again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr unrouted
}
puts "$rerouted routed nets lose their wires, $unrouted nets to route"
# closing the incremental mode takes out the wires of the nets that the resizer touched, and their
# new routes reach the database without guides, so a global route of the whole design follows. It
# leaves every wire in place and gives each net without one its guides.
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "$unrouted nets to route after the incremental route"
global_route -congestion_iterations 30
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets to route have no global route, such as [lrange $unguided 0 4]"
}

write_db $results/5_1_groute.odb
