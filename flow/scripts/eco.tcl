source flow/scripts/setup.tcl
load_design $results/5_3_fill.odb
# an ECO revision's database holds the base's RVT cells
source flow/scripts/rvt.tcl
if {[info exists ::env(ECO_FROZEN_TREE)]} {
  read_rvt_liberty slow SS
  read_rvt_liberty fast FF
}
# the parasitics come before the constraints, as in sign-off: the port budgets count from the
# register whose clock arrival is nearest the mean, and that register is chosen when the
# constraints are read. Read before the parasitics, the chosen register on run eco_stage's filled
# database was 10.8 ps past the mean at SS and 3.6 ps at FF once they were read, and the stage's
# hold at the inputs read that much better than sign-off's.
read_spef -corner slow $results/5_3_fill.spef
read_spef -corner fast $results/5_3_fill.spef
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc

# what is left
set setup [worst_slack -max]
set hold [worst_slack -min]
# the fanout count is left out because it crashes OpenSTA (signal 11 in CheckFanouts) on this design
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "extracted: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" $setup $hold $electrical]
# The stage changes cells only where their pins keep their shapes: swaps of threshold-voltage
# flavour. Its earlier form also inserted hold and slew buffers and routed the changed nets again;
# on run eco_stage's database that route went over the whole die at each pass (43 minutes at
# fourteen threads), kept 3,912 spacing markers on M1 and M2 after two passes, and stopped in its
# third with DRT-1231 on a pin of a net that the ECO had not touched. Misses that need new cells
# are left to the stages before detailed routing, and are reported here.
set eco_clock_slew 85
set slow_sinks 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
  if {$slew > $eco_clock_slew} {
    incr slow_sinks
    puts [format "clock sink %s: %.1f ps at SS, over the stage's %d ps" [get_full_name $pin] $slew $eco_clock_slew]
  }
}
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0} {
  puts "nothing to repair by flavour swaps"
  close [open $results/6_1_eco.swaps w]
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
set before [signatures]
# The resizer has the global router follow every change of master, which crashes (signal 11 in
# addDirtyNet) unless the router's incremental mode is open; closing that mode then took out the
# wires of the 224 nets on the swapped cells. So this session only decides the swaps, and
# eco_apply.tcl makes them on the filled database in a session of its own, without the router.
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# names hold brackets, which a pattern would read as a set of characters
proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}
# a cell swapped to another master of the same footprint, in the database, which the timer follows
proc swap_master {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
# a revision made by ECO on the routed base (ECO_FROZEN_TREE set) keeps the masters of its flops,
# macros and clock tree cells
proc frozen {inst} {
  if {![info exists ::env(ECO_FROZEN_TREE)]} {
    return 0
  }
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(ECO_FROZEN_TREE)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[frozen $inst]} {
      $inst setDoNotTouch 1
    }
  }
}
# the faster flavour of a cell, where the library has it
proc faster_flavour {inst} {
  if {[frozen $inst]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return 0
  }
  if {[get_lib_cells -quiet */$faster] eq ""} {
    return 0
  }
  swap_master $inst $faster
  return 1
}

# a master whose pins differ from the one it replaced would need a route: such changes are undone
proc footprint {master} {
  set m [[ord::get_db] findMaster $master]
  return [list [$m getWidth] [$m getHeight] [lmap mterm [$m getMTerms] {
    list [$mterm getName] [pin_shapes $mterm]
  }]]
}
proc undo_footprints {} {
  set undone 0
  foreach inst [$::block getInsts] {
    set old [dict get $::masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old ne $new && [footprint $old] ne [footprint $new]} {
      swap_master $inst $old
      incr undone
      puts "undone: [$inst getName] from $new back to $old"
    }
  }
  puts [format "setup: %d changes of footprint undone, worst slack %.1f ps" $undone [worst_slack -max]]
}

# setup by swaps of threshold-voltage flavour, which need no new wires; pin swaps would need them.
# The resizer's last phase also sizes cells up, which moves their pins: those changes are undone,
# and a second call without that phase swaps flavours for the endpoints left.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap
undo_footprints
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_last_gasp
  undo_footprints
}

# slew: the driver of each net with a pin over its limit takes its faster flavour
set report $::env(FLOW_BUILD)/reports/6_1_eco.slew.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set handle [open $report]
set swapped 0
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [literal $name]]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[faster_flavour $inst]} {
      incr swapped
      puts "slew: [$inst getName] takes the faster flavour for [get_full_name $pin]"
    }
  }
}
close $handle

# hold: flavour swaps on the data path, on the capture register and on the capture clock's path.
# After fill in run eco_stage the misses were from the load-return inputs into writeback entries
# whose gated branch the balancing step had delayed (-10.1 ps at FF), and from scan inputs at SS;
# their data paths were all LVT, the slowest flavour that the stages before had loaded, and a
# delay cell would need a route. The data path's cells now step down one flavour at a time, from
# SLVT to LVT to RVT, whose cells keep the LVT outlines and pins. The stage then climbs the capture
# clock's path from the register, through buffers and clock gates, up to twelve cells, and tries
# the faster flavour on each. It aims above zero, since sign-off times each corner in a session of
# its own.
source flow/scripts/rvt.tcl
read_rvt_lef
read_rvt_liberty slow SS
read_rvt_liberty fast FF
set hold_target 5
# a swap stays only if the endpoint's hold improves, the summed shortfall below the target over all
# endpoints shrinks (an earlier clock also launches other registers' paths earlier), setup's
# worst and total negative slack get no worse, and no slew or capacitance limit is newly broken
proc endpoint_slack {pin kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {$paths eq ""} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}
proc hold_shortfall {} {
  set sum 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $::hold_target] {
    set sum [expr {$sum + [get_property $path slack] - $::hold_target}]
  }
  return $sum
}
proc clock_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      return [list $inst A]
    }
    if {[string match ICG* $master]} {
      return [list $inst CLK]
    }
  }
  return ""
}
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
# tries one swap and keeps it if the rules above allow; returns the endpoint's slack
proc try_swap {inst endpoint slack swap} {
  set master [[$inst getMaster] getName]
  set setup_before [worst_slack -max]
  set setup_tns_before [total_negative_slack -max]
  set shortfall_before [hold_shortfall]
  set electrical_before [electrical_violations]
  if {![$swap $inst]} {
    return $slack
  }
  set after_swap [endpoint_slack $endpoint min]
  if {$after_swap > $slack && [hold_shortfall] > $shortfall_before
      && [worst_slack -max] >= min($::setup_margin, $setup_before)
      && [total_negative_slack -max] >= $setup_tns_before
      && [electrical_violations] <= $electrical_before} {
    puts [format "hold: %s from %s to %s for %s, %.1f to %.1f ps" [$inst getName] $master \
      [[$inst getMaster] getName] [get_full_name $endpoint] $slack $after_swap]
    incr ::hold_swaps
    return $after_swap
  }
  puts [format "hold: %s kept as %s for %s (%.1f ps with the swap)" [$inst getName] $master [get_full_name $endpoint] $after_swap]
  swap_master $inst $master
  return $slack
}
# the next slower flavour of a cell, for data paths
proc slower_flavour {inst} {
  if {[frozen $inst]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]
      && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return 0
  }
  if {[get_lib_cells -quiet */$slower] eq ""} {
    return 0
  }
  swap_master $inst $slower
  return 1
}
set hold_swaps 0
# the endpoints are taken by name first, since the timer's paths do not outlive a change of master
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
  lappend hold_ends [get_full_name [get_property $path endpoint]]
}
puts "hold: [llength $hold_ends] endpoints below the stage's target of $hold_target ps"
# a macro's pin is a bit of a bus, whose brackets are the pin's own
proc find_pin {name} {
  set pin [get_pins -quiet [literal $name]]
  if {$pin eq "" && [regexp {^(.*)/([^/]+)$} $name -> inst port]} {
    set pin [get_pins -quiet "[literal $inst]/$port"]
  }
  return $pin
}
foreach name $hold_ends {
  set endpoint [find_pin $name]
  if {$endpoint eq ""} {
    error "hold: no pin named $name"
  }
  set slack [endpoint_slack $endpoint min]
  # data path: each cell steps down while that helps
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      lappend cells [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
  }
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} continue
    while {$slack < $hold_target} {
      set master [[$inst getMaster] getName]
      set slack [try_swap $inst $endpoint $slack slower_flavour]
      if {[[$inst getMaster] getName] eq $master} break
    }
  }
  # capture clock: the register's own flavour (its hold time and clock pin change with it), then
  # the clock's path from the register up
  set clock_pin [get_pins -quiet "[literal [get_full_name [get_cells -of_objects $endpoint]]]/CLK"]
  if {$clock_pin eq ""} continue
  if {$slack < $hold_target} {
    set slack [try_swap [[sta::sta_to_db_pin $clock_pin] getInst] $endpoint $slack faster_flavour]
  }
  set pin $clock_pin
  for {set level 0} {$level < 12 && $slack < $hold_target} {incr level} {
    set driver [clock_driver $pin]
    if {$driver eq ""} break
    lassign $driver inst input
    set slack [try_swap $inst $endpoint $slack faster_flavour]
    # the database's names carry their brackets escaped already
    set pin [get_pins "[$inst getName]/$input"]
  }
}
puts "hold: $hold_swaps swaps"

# nothing may have changed that needs a wire
set after [signatures]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    puts "changed: $name"
    incr changed
  }
}
if {$changed || [dict size $after] != [dict size $before]} {
  error "the ECO changed the pins of $changed nets, which would need a route"
}

# what is left, on the same parasitics, since no wire changes
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set slvt 0
set rvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_R $master]} {
    incr rvt
  }
}
puts [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations, %d slew swaps, %d hold swaps, SLVT %d and RVT %d of %d cells" \
  $setup $hold $electrical $swapped $hold_swaps $slvt $rvt $cells]
report_tns

# the swaps, for eco_apply.tcl
set handle [open $results/6_1_eco.swaps w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $handle [list [$inst getName] [dict get $masters [$inst getName]] $master]
  }
}
close $handle
