source flow/scripts/setup.tcl
load_design $results/4_2_cts_repair.odb
set_wire_rc -clock -layer $clock_wire_layer
# the port budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are read, so the wires are estimated first, as sign-off reads
# the parasitics before the constraints
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/flow.sdc

# leaf buffers at their sinks
# the tree builder leaves a leaf buffer at a branch point of its H-tree, which can be a corner of
# its sinks' box: behind clock gates, leaves of 5 to 17 flops spread over up to 75 um, and the
# sinks' clock slew reached 138 ps at SS against 20 ps at the buffer. Each buffer that drives
# only registers and macros moves to the middle of its sinks' box, which shortens the leaf wire and
# lengthens only the wire to the buffer's own input, without adding a level.
estimate_parasitics -placement
set slews [lmap pin [sta::all_registers -clock_pins] {expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}}]
puts [format "clock pin slew at the slow corner before: %.1f ps at most" [tcl::mathfunc::max {*}$slews]]

set block [ord::get_db_block]
set moved 0
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      set leaf 0
      break
    }
    # the pin's own shapes, so that a macro counts at its clock pin, not its middle
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || [llength $xs] == 0} continue
  lappend leaves $inst
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "$moved leaf buffers moved to their sinks"

# macros on a shared leaf
# the builder's delay buffers can drive two macros 120 um apart, whose clock pins then had 107 ps
# of slew at SS after the move. Each macro beyond the first gets a buffer of the same kind, beside
# its clock pin and driven from the same net as the leaf buffer, so its level and delay stay.
set split 0
foreach inst $leaves {
  set input [[$inst findITerm A] getNet]
  set output [$inst findITerm Y]
  set macros {}
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    incr sinks
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    }
  }
  if {[llength $macros] == 0 || $sinks < 2} continue
  if {$sinks == [llength $macros]} {
    set macros [lrange $macros 1 end]
  }
  foreach iterm $macros {
    set name "[$inst getName]_macro_$split"
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "$split macro clock pins given a leaf buffer of their own"

detailed_placement

# registers on a branch of the tree
# a register or macro driven from a net that also feeds further tree cells keeps the branch's long
# wire: in run clock_balance two event registers hung on a branch buffer with 139.8 and 119.0 ps of
# clock slew at SS after this stage, which moves only leaf buffers. Such sinks over 85 ps at SS get
# a leaf buffer of the tree's kind in the middle of their box, ahead of routing. The limit is the
# worst sink slew at SS of a routed database that met the sign-off limit of 60 ps at TT (85.2 ps);
# at 75 ps two SRAMs on the balancing stage's delay nets (79.1 and 80.3 ps) took a buffer too, which
# made them 15 ps later than any other sink.
set sink_slew_limit 85
estimate_parasitics -placement
report_worst_slack -max
set branch_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
  if {$slew <= $sink_slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      set branch 1
      break
    }
  }
  if {!$branch} continue
  dict lappend branch_sinks [$net getName] $pin
  puts [format "clock sink %s on branch %s: %.1f ps at SS" [get_full_name $pin] [$net getName] $slew]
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
    -buffer_name branch_leaf -net_name branch_leaf_net
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}
puts "[dict size $branch_sinks] branch nets gave their slow sinks a leaf buffer"
if {[dict size $branch_sinks]} {
  detailed_placement
}
check_placement -verbose
global_connect

estimate_parasitics -placement
# a full timing update first: the vertex slews read below are not updated on their own
report_worst_slack -max
set slews {}
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  lappend slews [list [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}] [get_full_name $pin]]
  if {[get_full_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "clock pin slew at the slow corner after: %.1f ps at most, %d pins over 60 ps" \
  [lindex $slews 0 0] [llength [lmap slew $slews {expr {[lindex $slew 0] > 60 ? 1 : [continue]}}]]]
foreach slew [lrange $slews 0 4] {
  puts [format "  %.1f ps at %s" {*}$slew]
}
puts [format "clk arrival at the slow corner: %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/4_3_leaves.odb
