source flow/scripts/setup.tcl
load_design $results/4_1_cts.odb
set_wire_rc -clock -layer $clock_wire_layer

# budgets against the built tree
# the port budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are read, so the wires are estimated first, as sign-off reads
# the parasitics before the constraints
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# insertion, skew and clock slew
# the port budgets count from the mean arrival, so the flops on port paths are shown apart
report_clock_skew -setup
report_clock_skew -hold
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
set port_flops {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  if {[$pin is_top_level_port]} continue
  dict set port_flops [get_full_name [$pin instance]] 1
}
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  dict lappend arrivals $clock [list [get_full_name [$pin instance]] [expr {[get_property $pin arrival_max_rise]}]]
}
dict for {clock pins} $arrivals {
  set times [lmap entry $pins {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set at_ports [lmap entry $pins {
    expr {[dict exists $port_flops [lindex $entry 0]] ? [lindex $entry 1] - $mean : [continue]}
  }]
  puts [format "%s slow: %d clock pins, insertion %.1f ps mean, %.1f to %.1f ps" \
    $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {[llength $at_ports]} {
    puts [format "%s slow: %d registers on port paths, %+.1f to %+.1f ps about the mean" \
      $clock [llength $at_ports] [tcl::mathfunc::min {*}$at_ports] [tcl::mathfunc::max {*}$at_ports]]
  }
}
set slews [lmap pin [sta::all_registers -clock_pins] {expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}}]
puts [format "clock pin slew at the slow corner: %.1f ps at most" [tcl::mathfunc::max {*}$slews]]

# vt mix
set block [ord::get_db_block]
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

write_db $results/4_2_cts_repair.odb
