set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries of this corner only
# with a second corner loaded, write_timing_model gives every model the slow corner's delays
source $platform/liberty_suppressions.tcl
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $library
}
source flow/scripts/rvt.tcl
read_rvt_liberty "" $corner
# the macro has one typical view, which serves every corner
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_DATABASE)

# parasitics
# the technology LEF has no cut resistance, so the via figures of the platform's setRC.tcl are set
# on the cut layers, in ohms, before extraction
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/warp_issue_$corner.spef
read_spef $folder/warp_issue_$corner.spef

# every driver with a load must have parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL"} {
    set loads [expr {[$port getNet] eq "NULL" ? 0 : [llength [[$port getNet] getITerms]]}]
  } else {
    set net [[get_pins $name] net]
    set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    lappend bare $name
  }
}
puts [lindex [split $annotation \n] 0]
if {[llength $bare]} {
  error "[llength $bare] drivers with loads have no parasitics, such as [lindex $bare 0]"
}

# constraints
# ports are read without a driving cell, because write_timing_model would count the clock port's
# driver into every arc
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set written $::env(VIEW_LOGS)/func_$corner.sdc
write_sdc $written
set constraints [open $written]
set driven [regexp -line {^set_driving_cell} [read $constraints]]
close $constraints
if {$driven} {
  error "$::env(VIEW_SDC) still sets a driving cell when ::timing_model is set"
}

# clock to output of the dispatch buses at the port load, for the check of the model
# the shader core applies its own on-chip variation to the model, so it carries none
unset_timing_derate
set reference [open $::env(VIEW_LOGS)/clock_to_output_$corner.txt w]
foreach bus {alu_disp lsu_disp} {
  set ends [find_timing_paths -to [get_ports ${bus}_*] -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    error "no timed path reaches ${bus}_* at $corner"
  }
  set arrival [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
  puts $reference [format "%s %.2f" $bus $arrival]
  puts [format "%s clock to output at %s: %.1f ps" $bus $corner $arrival]
}
close $reference

# timing model
# write_timing_model adds its own load steps to the port load of the SDC, so that load is removed,
# and the parasitics are read again because OpenSTA times a changed load wrongly until then
set_load 0 [all_outputs]
read_spef $folder/warp_issue_$corner.spef
write_timing_model -library_name warp_issue_$corner $folder/warp_issue_$corner.lib
