source flow/scripts/setup.tcl
load_design $results/5_3_fill.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef -corner slow $results/5_3_fill.spef
read_spef -corner fast $results/5_3_fill.spef

# what is left
set setup [worst_slack -max]
set hold [worst_slack -min]
# the fanout count is left out because it crashes OpenSTA (signal 11 in CheckFanouts) on this design
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "extracted: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $setup $hold $electrical]
# clock sinks with slow edges: the sign-off limit is 60 ps at TT, and a routed database whose worst
# sink had 85.2 ps at SS met it. The leaf stage buffers sinks on a branch of the tree that are over
# that at placement; a sink that routing makes slower gets a leaf buffer of the tree's kind here.
set eco_clock_slew 85
set slow_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
  if {$slew > $eco_clock_slew} {
    dict lappend slow_sinks [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    puts [format "clock sink %s: %.1f ps at SS" [get_full_name $pin] $slew]
  }
}
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0 && [dict size $slow_sinks] == 0} {
  puts "nothing to repair"
  file copy -force $results/5_3_fill.odb $results/6_1_eco.odb
  exit
}

# nets as they are routed
# a net counts by its pins' shapes, not their cells' names: the threshold-voltage flavours of a
# cell share their outline and pin shapes (their LEFs differ only in the implant layers of the
# obstructions), so a swap of flavour leaves the net's wires valid
set block [ord::get_db_block]
proc pin_shapes {mterm} {
  set key [expr {"[[$mterm getMaster] getWidth]x[[$mterm getMaster] getHeight]"}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend key [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $key]
}
proc signatures {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      set shape "[[$mterm getMaster] getName]/[$mterm getName]"
      if {![info exists ::shapes($shape)]} {
        set ::shapes($shape) [pin_shapes $mterm]
      }
      list [$inst getName] [$mterm getName] $::shapes($shape) [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $found
}
remove_fillers
set before [signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on extracted parasitics
global_route -start_incremental
set units [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name pins} $slow_sinks {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_leaf -net_name eco_clock_leaf_net
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts "eco: leaf buffer for [llength $pins] clock sinks on $name"
}
# the scan enable is held low by case analysis in func, and repair_design then leaves its nets
# alone: after global route its trunk from the port to the region buffers had 2.8 ns of slew. With
# the case analysis lifted for the repair, 24 buffers on 7 nets cleared every slew violation.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# setup first by swaps of threshold-voltage flavour, which need no new wires, and only then by the
# resizer's other moves (in run band_gap 27 of its 37 resized cells were such swaps)
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
# hold on extracted parasitics needs no allowance for the estimates' error, only for the gap to
# sign-off's own extraction: in run full_pass sign-off read hold 3.6 ps worse than this stage's
# input (-23.3 against -19.7 ps). The margin of the stages before, 10 ps, made 336 hold buffers in
# a trial of this stage on run band_gap's filled database, each a net to route again.
set eco_hold_repair_margin 5
repair_timing -hold -hold_margin $eco_hold_repair_margin

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets are routed again
set after [signatures]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets changed, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"
global_route -end_incremental -congestion_report_file $reports/6_1_eco.congestion.rpt
# the router's passes are capped: on a database that the main route left with violations, an
# uncapped ECO route would repeat the main route's search for up to 64 passes
set eco_route_passes 5
# the router can stop with DRT-1231 on a pin without an access point, on a net that the ECO did not
# touch but that a new neighbour crowds (band_gap: two scan inputs, after 2 h 40 min). The wires of
# those pins' nets are taken out too and the route runs again, at most twice.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -file $reports/6_1_eco.route.log [list detailed_route -output_drc $reports/6_1_eco.drc.rpt \
      -verbose 1 -droute_end_iter $eco_route_passes]
  } message]
  if {!$failed} break
  set handle [open $reports/6_1_eco.route.log]
  set route_log [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt > 2 || ![llength $pins]} {
    error "eco route failed: $message"
  }
  foreach {line pin} $pins {
    # the router names the pin as the database does: instance/terminal
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco route: wires of [$net getName] taken out for $pin"
  }
}
if {![design_is_routed]} {
  error "the eco left nets unrouted"
}

set markers 0
set drc [open $reports/6_1_eco.drc.rpt]
while {[gets $drc line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $drc
puts "eco route: $markers violations"

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $results/6_1_eco.odb
