source flow/scripts/setup.tcl
set database [expr {[info exists ::env(REPORT_DATABASE)] ? $::env(REPORT_DATABASE) : "$results/3_3_detail.odb"}]
load_design $database
read_sdc flow/constraints/flow.sdc
set stage [file rootname [file tail $database]]

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 25 -endpoint_path_count 1 \
  -format end > $reports/$stage.worst_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
  > $reports/$stage.worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/$stage.hold_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

# vt mix
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
