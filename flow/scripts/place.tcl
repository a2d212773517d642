source flow/scripts/setup.tcl
load_design $results/2_5_scan.odb
read_sdc flow/constraints/flow.sdc

# global placement
set options [list -density $place_density -pad_left $place_pad -pad_right $place_pad]
if {$place_timing} {
  lappend options -timing_driven
}
if {$place_routability} {
  lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $results/3_1_place.odb
