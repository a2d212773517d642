# openroad -exit -no_init scripts/clock_targets.tcl, with TARGET_DATABASE set to a database with its clock tree

source flow/scripts/setup.tcl
if {![info exists ::env(TARGET_DATABASE)] || ![file isfile $::env(TARGET_DATABASE)]} {
  error "TARGET_DATABASE does not name a database"
}

proc result {name target measured verdict} {
  puts [join [list result $name $target $measured $verdict] \t]
}

# slow corner alone
read_db $::env(TARGET_DATABASE)
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $library
}
source flow/scripts/rvt.tcl
read_rvt_liberty "" SS
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
apply_settings
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
# a routed database is extracted, and an earlier one estimated from placement. A database with
# some wires but not all is neither, and its clock would be timed without the wires it has.
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired && ![design_is_routed]} {
  error "clock targets: $wired nets have wires, but the database is not fully routed"
}
if {[design_is_routed]} {
  # extraction alone leaves the timer without wires here, so the parasitics go through a SPEF
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(FLOW_RESULTS)/clock_targets.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"

  # every driver of a clock net must have its wires
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock targets: parasitic annotation report can't be read"
  }
  set clock_drivers {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_drivers $name
    }
  }
  if {[llength $clock_drivers]} {
    error "clock targets: clock nets without parasitics, driven by [join $clock_drivers {, }]"
  }
  puts "parasitics: $unannotated drivers without wires, none of them on a clock net"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, with the platform's clock wire values"
}

# buffers of each tree up to its clock gates
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set buffers 0
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set tree_buffers($clock) $buffers
}

# registers on port paths, scan ports aside
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend outputs $port
  }
}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  set port_register([get_full_name [get_cells -of_objects $pin]]) 1
}

# latency of the rising edge at every register clock pin, late side with the derates
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set macro_master([$master getName]) 1
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set latency [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[info exists macro_master([get_property $inst ref_name])]} {
    lappend macro_latency($clock) $latency
    continue
  }
  lappend register_latency($clock) $latency
  if {[info exists port_register($name)]} {
    lappend port_latency($clock) $latency
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

set target_skew 40
result "clock parasitics" "extracted where the database is routed" $parasitics report
foreach clock {clk ring_clk} {
  if {!$tree_buffers($clock) || ![info exists register_latency($clock)]} {
    result "$clock tree" "built" "no buffer between the port and its registers" FAIL
    continue
  }
  lassign [spread $register_latency($clock)] low high skew mean
  result "$clock skew, all registers" "<= $target_skew ps" \
    [format "%.1f ps over %d registers, %d tree buffers" $skew [llength $register_latency($clock)] $tree_buffers($clock)] \
    [expr {$skew <= $target_skew ? "pass" : "FAIL"}]
  result "$clock insertion delay" "report" [format "%.1f to %.1f ps, mean %.1f ps" $low $high $mean] report
  if {[info exists port_latency($clock)]} {
    lassign [spread $port_latency($clock)] low high skew mean
    result "$clock skew, port registers" "<= $target_skew ps" \
      [format "%.1f ps over %d registers, %.1f to %.1f ps" $skew [llength $port_latency($clock)] $low $high] \
      [expr {$skew <= $target_skew ? "pass" : "FAIL"}]
  } else {
    result "$clock skew, port registers" "<= $target_skew ps" "no port register found" FAIL
  }
  if {[info exists macro_latency($clock)]} {
    lassign [spread $macro_latency($clock)] low high skew mean
    result "$clock macro clock pins" "report" [format "%.1f to %.1f ps over %d macros" $low $high [llength $macro_latency($clock)]] report
  }
}
puts "clock_targets: done"
