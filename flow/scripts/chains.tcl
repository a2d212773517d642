source flow/scripts/setup.tcl
load_design $results/3_3_detail.odb
read_sdc flow/constraints/flow.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock of each flop
# a gated clock belongs to the clock of its gate
proc clock_port {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# an item is {x y flops}: one free flop, or the flops of one clock gate in local order at their
# mean location
set domains [dict create clk {} ring_clk {}]
set gated [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from $port"
  }
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  if {[llength [$clock_net getBTerms]]} {
    dict lappend domains $port [list $x $y [list $inst]]
  } else {
    dict lappend gated [$clock_net getName] [list $inst $x $y]
  }
}

# flops behind one clock gate follow each other in a chain, so that the shift path crosses from
# one gated branch of the tree to another only at the ends of a group, where the branches' clock
# arrivals differ
proc row_order {items index} {
  set row [expr {round($::scan_row * $::dbu)}]
  set x [expr {$index - 1}]
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item $index] / $row}] $item
  }
  set order {}
  set count 0
  foreach key [lsort -integer [dict keys $rows]] {
    set direction [expr {$count % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index $x [dict get $rows $key]]
    incr count
  }
  return $order
}
dict for {net flops} $gated {
  set port [clock_port [$block findNet $net]]
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
  dict lappend domains $port [list $x $y [lmap flop [row_order $flops 2] {lindex $flop 0}]]
}

# items cut into parts of about equal flop count, in their order
proc split_by_count {items parts} {
  set total [tcl::mathop::+ {*}[lmap item $items {llength [lindex $item 2]}]]
  set result [lrepeat $parts {}]
  set seen 0
  foreach item $items {
    set size [llength [lindex $item 2]]
    set part [expr {min($parts - 1, (2 * $seen + $size) * $parts / (2 * $total))}]
    lset result $part [concat [lindex $result $part] [list $item]]
    incr seen $size
  }
  return $result
}

# serpentine order
# items are cut into stripes of equal flop count from west to east, and each stripe into a west
# half that runs north to south and an east half that runs back, row by row, so that a chain
# starts and ends near the scan pins on the north edge and crosses the macro band twice
proc serpentine {items stripes} {
  set row [expr {round($::scan_row * $::dbu)}]
  set order {}
  foreach members [split_by_count [lsort -integer -index 0 $items] $stripes] {
    foreach half [split_by_count $members 2] side {west east} {
      set rows [dict create]
      foreach item $half {
        dict lappend rows [expr {[lindex $item 1] / $row}] $item
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$side eq "west"} {
        set keys [lreverse $keys]
      }
      set index 0
      foreach key $keys {
        set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index 0 [dict get $rows $key]] {
          lappend order {*}[lindex $item 2]
        }
        incr index
      }
    }
  }
  return $order
}

# synchronizers
# the second stage follows its first stage, so that no chain ends on a first stage and the first
# stage reaches nothing beyond its own synchronizer
proc keep_synchronizers {order} {
  foreach inst $order {
    set name [$inst getName]
    if {![string match *_sync.first_stage* $name]} continue
    set second [$::block findInst [string map {first_stage data_out} $name]]
    if {$second eq "NULL" || [lsearch -exact $order $second] < 0} {
      error "no second stage of $name in its chain"
    }
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
  }
  return $order
}

set clk_order [keep_synchronizers [serpentine [dict get $domains clk] $clk_chains]]
set ring_order [keep_synchronizers [serpentine [dict get $domains ring_clk] 1]]

# chains
# clk chains differ by one flop at most, and the ring station takes the last index
set chains {}
set count [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend chains [lrange $clk_order [expr {$chain * $count / $clk_chains}] [expr {($chain + 1) * $count / $clk_chains - 1}]]
}
lappend chains $ring_order

for {set chain 0} {$chain < [llength $chains] - 1} {incr chain} {
  set flops [lindex $chains $chain]
  if {![string match *_sync.first_stage* [[lindex $flops end] getName]]} continue
  set next [lindex $chains [expr {$chain + 1}]]
  lset chains $chain [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $next 0]]
  lset chains [expr {$chain + 1}] [concat [lindex $flops end-1] [lrange $next 1 end]]
}
foreach flops $chains {
  if {[string match *_sync.first_stage* [[lindex $flops end] getName]]} {
    error "a chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}

# stitching
# every SDFH has only QN, so the data inverts at each flop
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set chain_file [open $results/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block scan_in_$chain]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED

  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # the tie behind each scan output is replaced by the last flop
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$chain < $clk_chains ? "clk" : "ring_clk"}]
  puts $chain_file "$chain $clock [llength $flops] [join [lmap flop $flops {string map {\\ {}} [$flop getName]}]]"
  puts "chain $chain on $clock: [llength $flops] flops"
}
close $chain_file

# long scan wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
write_db $results/3_4_chains.odb
