source flow/scripts/setup.tcl
load_design $results/3_4_chains.odb
read_sdc flow/constraints/flow.sdc

# tree
# the macros stay on the tree with the flops, since hanging them on leaves afterwards put them up to
# 100 ps behind the flops. Dummy loads are left out because the builder picks an SLVT inverter for
# them and then stops with CTS-0118, finding no physical master for it.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# balance: delay buffers ahead of early groups and sinks (see balance.tcl), timed with the wire
# estimate that matched the routed clock nets
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_balance_layer
estimate_parasitics -placement
source flow/scripts/balance.tcl
balance_clock clk $clock_balance_quantile $clock_balance_tolerance $clock_balance_step $clock_balance_cell $clock_balance_rounds
set_wire_rc -clock -layer $clock_wire_layer

detailed_placement
check_placement -verbose

# skew and insertion, with the wires estimated before the constraints choose the ports' reference
# register
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
write_db $results/4_1_cts.odb
