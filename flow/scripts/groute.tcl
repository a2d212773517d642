source flow/scripts/setup.tcl
load_design $results/4_3_leaves.odb
# the port budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are read, so the wires are estimated first, as sign-off reads
# the parasitics before the constraints;
# they are read again on the global routes below
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc

# clock wires at double spacing
# the width tables of M4 to M7 allow no wire of twice the minimum width, so clock nets keep
# their width and take twice the spacing
set tech [ord::get_db_tech]
set width {}
set spacing {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $name]
  lappend width $name [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  lappend spacing $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_spacing -width $width -spacing $spacing
assign_ndr -ndr clock_spacing -all_clocks

# leaf nets, whose sinks are all registers or macros, keep the default rule: with double spacing
# on them too, the router's first pass left 94,588 violations after 161 minutes (28,054 of them
# end-of-line keep-outs on M2), and a trial without it on the 2,312 leaf nets had 15,647 against
# 25,627 at 30% of that pass, on six threads against eight
set leaves 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
puts "$leaves leaf clock nets keep the default rule"

# global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_groute.congestion.rpt -verbose

# timing on global routes, with the ports' reference register chosen again on them
estimate_parasitics -global_routing
read_sdc flow/constraints/flow.sdc
report_worst_slack -max
report_worst_slack -min
report_tns

# the scan enable is held low by case analysis in func, and repair_design then leaves its nets
# alone: after global route its trunk from the port to the region buffers had 2.8 ns of slew. With
# the case analysis lifted for the repair, 24 buffers on 7 nets cleared every slew violation.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# hold is repaired on placement parasitics, because hold repair on global routes ran for over half
# an hour without an update on 5,500 endpoints, and took 5 minutes on placement parasitics
global_route -start_incremental
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# new and moved cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_groute.repair.congestion.rpt

# hold again, on global routes: after the repair on placement parasitics, the first pass on this
# floorplan still missed hold by 14.8 ps on global routes (242 endpoints had failed on placement
# parasitics, worst -6.0 ps), and the routed and filled database of the pass before it missed by
# 19.7 ps, from the load-return inputs to the writeback entries, whose gated clocks arrive later on
# routed wires than on estimated ones. The ECO stage then inserted 1,246 hold buffers, and its
# route of the 2,219 changed nets took over 70 minutes a pass. The few endpoints left are repaired
# here, where the router places their buffers from the start.
# The same routed database had 73 slew violations at the slow corner, mostly scan inputs over
# 0.32 ns by up to 26%, where global routes had shown two: the slew repair keeps a margin.
# With 20%, one BUFx24 of the writeback queue's entry select still drove 113 loads, which read
# 385 ps against 320 ps once routed and extracted, so the margin is 30%. A limit of 64 loads a net
# as well strung four buffers into the entry select and took the slack from -14.7 ps to -119.3 ps,
# so there is no fanout limit, and setup is repaired again after the slew repair.
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# after this round the incremental route reported an overflow of 65,529 on single M2 and M3 edges,
# a count that wrapped, where a full route of the same placement found none. Its routes are
# replaced by a full route, which must end without overflow.
global_route -end_incremental -allow_congestion -verbose
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_groute.hold.congestion.rpt -verbose

# the repairs above were made on the incremental routes that the full route replaced, and without
# a further round two nets read 355 ps of slew once extracted (run full_reroute), so slew, setup
# and hold are repaired once more on the full route's parasitics
estimate_parasitics -global_routing
read_sdc flow/constraints/flow.sdc
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_groute.final.congestion.rpt
check_placement -verbose
global_connect

# ASAP7 has no antenna rules, so check_antennas finds nothing to repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/5_1_groute.odb
