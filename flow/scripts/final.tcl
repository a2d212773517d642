source flow/scripts/setup.tcl
load_design $results/6_1_eco.odb
source flow/scripts/rvt.tcl
read_rvt_liberty slow SS
read_rvt_liberty fast FF

# final views
global_connect
write_db $results/final.odb
# cells without a timing view (taps and fillers) are left out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# the keep-out obstructions belong to the database, not to the stream
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/final.def

# stream
# the layer file names its LEFs relative to the DEF folder, so it is written for this folder,
# and an empty macro cell is allowed only for the register file macro, which has no layout
set objects $::env(FLOW_BUILD)/objects
file mkdir $objects
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $objects/klayout.lyt \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
  --reference-dir $results
set ::env(GDS_ALLOW_EMPTY) {fakeram_256x128}
exec klayout -zz -rd design_name=warp_issue -rd in_def=$results/final.def \
  -rd "in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file= -rd out_file=$results/final.gds -rd tech_file=$objects/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# extracted timing of the final database
# the constraints follow the parasitics, since the port budgets' reference register is chosen
# when they are read (see eco.tcl)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
report_design_area
