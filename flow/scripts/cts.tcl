source flow/scripts/setup.tcl
load_design $results/3_4_chains.odb
read_sdc flow/constraints/flow.sdc

# clock gates by strip
# the registers of one gate spread over 120 um at the median, so that the builder's branch below a
# gate crossed strips and its far registers came 50 to 100 ps after the others. A gate whose
# registers lie in several strips is cloned, one gate for each strip with at least
# clock_gate_min_sinks of them, and each clone starts at the centre of its registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set macro_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set strip_width [expr {2 * $macro_width + round($pin_channel * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set strips [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    set box [[$iterm getInst] getBBox]
    set strip [expr {(([$box xMin] + [$box xMax]) / 2 - $core_left) / $strip_width}]
    dict lappend strips $strip $iterm
  }
  if {[dict size $strips] < 2} continue
  # the largest group keeps the gate
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {strip sinks} $strips {llength $sinks}]] 0]
  dict for {strip sinks} $strips {
    if {$strip == $largest || [llength $sinks] < $clock_gate_min_sinks} continue
    set name "[$gate getName]_strip$strip"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clock [odb::dbNet_create $block "[$net getName]_strip$strip"]
    $clock setSigType CLOCK
    [$clone findITerm GCLK] connect $clock
    set x 0
    set y 0
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $clock
    }
    $clone setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates: [llength $gates], $clones clones for the strips of their registers"
detailed_placement
# the constraints are read again, since the timer does not follow the new gates otherwise
read_sdc flow/constraints/flow.sdc

# tree
# the macros stay on the tree with the flops, since hanging them on leaves afterwards put them up to
# 100 ps behind the flops. Dummy loads are left out because the builder picks an SLVT inverter for
# them and then stops with CTS-0118, finding no physical master for it.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# registers on a branch of the tree
# the builder leaves a register that it did not cluster on a branch net beside the leaf buffers of
# its neighbours, one level above them. Balancing puts no buffer at a sink and finds no room at the
# branch, whose other sinks are late, so such registers stayed 30 to 70 ps early. Each branch net
# gives its registers a leaf buffer of the tree's kind in the middle of their box.
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc
set branch_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set master [[$load getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      dict lappend branch_sinks [$net getName] $pin
      break
    }
  }
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name pins} $branch_sinks {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_branch -net_name clknet_branch
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}
puts "[dict size $branch_sinks] branch nets of clk gave their registers a leaf buffer"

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
