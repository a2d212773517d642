source flow/scripts/setup.tcl
load_design $results/5_2_droute.odb
# an ECO revision's database holds the base's RVT cells
source flow/scripts/rvt.tcl
if {[llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_R]]} {
  read_rvt_liberty slow SS
  read_rvt_liberty fast FF
}

# fill
# plain fillers only, because decaps placed after routing can break spacing to the wires
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $results/5_3_fill.odb

# extracted timing
# extraction drops the router's patches from the session, so it follows the database
# the constraints follow the parasitics, since the port budgets' reference register is chosen
# when they are read (see eco.tcl)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_fill.spef
read_spef -corner slow $results/5_3_fill.spef
read_spef -corner fast $results/5_3_fill.spef
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
report_design_area
