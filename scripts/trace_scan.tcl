# openroad -exit -no_init scripts/trace_scan.tcl, with SCAN_DATABASE, SCAN_NETLIST and SCAN_TRACE set

if {![info exists ::env(SCAN_TRACE)]} {
  error "SCAN_TRACE is not set"
}

# netlist for simulation
set ::env(NETLIST_DATABASE) $::env(SCAN_DATABASE)
set ::env(NETLIST) $::env(SCAN_NETLIST)
source [file join [file dirname [info script]] write_netlist.tcl]
set block [ord::get_db_block]

# buffers and inverters that a chain may pass
proc stage_kind {master} {
  switch -glob $master {
    BUF* - HB* { return buffer }
    INV* - CKINV* { return inverter }
  }
  return ""
}

# scan inputs and scan_out ports reached from a net through buffers and inverters
proc successors {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] $inverted]
      continue
    }
    set kind [stage_kind $master]
    if {$kind eq "" || $pin ne "A"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend found {*}[successors $output [expr {$inverted ^ ($kind eq "inverter")}]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

# clock port of a flop, back through the tree and clock gates
proc clock_root {net} {
  if {[info exists ::roots($net)]} {
    return $::roots($net)
  }
  set root "?"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[stage_kind $master] ne ""} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  set ::roots($net) $root
  return $root
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# chains
set trace [open $::env(SCAN_TRACE) w]
puts $trace "flops\t$scan_flops"
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs [$bterm getName]
  }
}
foreach input [lsort -dictionary $inputs] {
  set net [[$block findBTerm $input] getNet]
  set inverted 0
  set flops {}
  set clocks {}
  set end ""
  set problem ""
  array unset visited
  while {$net ne "NULL"} {
    set next [successors $net $inverted]
    if {[llength $next] != 1} {
      set problem [format "%d scan successors after %d flops" [llength $next] [llength $flops]]
      break
    }
    lassign [lindex $next 0] kind name inverted
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[info exists visited($name)]} {
      set problem "loop at $name"
      break
    }
    set visited($name) 1
    set flop [$block findInst $name]
    lappend flops $name
    dict incr clocks [clock_root [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  if {$net eq "NULL"} {
    set problem "an unconnected output after [llength $flops] flops"
  }
  set clock_counts [join [lmap {clock count} $clocks {string cat $clock = $count}] ,]
  puts $trace [join [list chain $input $end [llength $flops] $inverted $clock_counts $problem] \t]
  foreach name $flops {
    puts $trace "flop\t$name"
    set chained($name) 1
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists chained([$inst getName])]} {
    puts $trace "unchained\t[$inst getName]"
  }
}
close $trace
