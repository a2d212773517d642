# the swaps that eco.tcl decided, made on the filled database in a session without the global
# router or the resizer, whose callbacks took out the wires of the swapped cells' nets
source flow/scripts/setup.tcl
load_design $results/5_3_fill.odb
# the timer's callback on a swap needs a timing view of the new master, or it crashes
source flow/scripts/rvt.tcl
read_rvt_lef
read_rvt_liberty slow SS
read_rvt_liberty fast FF
set block [ord::get_db_block]

# nets with wires before
proc routed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed [routed_nets]

# a swap is made only between masters of one outline and the same pin shapes
proc outline {master} {
  set key [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend key [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $key]
}
set handle [open $results/6_1_eco.swaps]
set swaps 0
while {[gets $handle line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  set current [[$inst getMaster] getName]
  if {$current ne $from} {
    error "eco_apply: $name is $current, not $from"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL" || [outline [$inst getMaster]] ne [outline $master]} {
    error "eco_apply: $to differs from $from in outline or pins"
  }
  $inst swapMaster $master
  incr swaps
}
close $handle

set after [routed_nets]
if {$after != $routed} {
  error "eco_apply: $routed nets had wires before the swaps and $after after"
}
puts "eco_apply: $swaps swaps of flavour, $after nets keep their wires"
write_db $results/6_1_eco.odb
