source flow/scripts/setup.tcl
load_design $results/3_2_repair.odb
read_sdc flow/constraints/flow.sdc

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $results/3_3_detail.odb
