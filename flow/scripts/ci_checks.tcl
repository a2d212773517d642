source flow/scripts/setup.tcl
load_design $::env(CHECK_DATABASE)

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# constraints that match nothing
# each pattern of an SDC object query must find something on its own, so an error stops the read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [format {
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {![string match -* $pattern] && ![llength [unchecked_%1$s {*}$options $pattern]]} {
        error "%1$s $pattern matches nothing"
      }
    }
    return [unchecked_%1$s {*}$args]
  } $command]
}
if {[catch {read_sdc flow/constraints/func.sdc} message]} {
  fail "func.sdc: $message"
}

# unconstrained endpoints, unclocked registers, loops
if {![check_setup -verbose]} {
  fail "func.sdc leaves endpoints unconstrained or registers unclocked"
}

# shift is read for its queries only
# with the test enable held at 1, OpenSTA passes no edge through the clock gates, so their registers
# read as unclocked there, while sign-off times them
if {[catch {read_sdc flow/constraints/shift.sdc} message]} {
  fail "shift.sdc: $message"
}

# macros
set block [ord::get_db_block]
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set bounds [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$bounds xMin] < [$core xMin] || [$bounds yMin] < [$core yMin] || [$bounds xMax] > [$core xMax] || [$bounds yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set box [$other getBBox]
    if {[$bounds xMin] < [$box xMax] && [$bounds xMax] > [$box xMin] && [$bounds yMin] < [$box yMax] && [$bounds yMax] > [$box yMin]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, not 16"
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose
      if {$loose <= 5} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins are not on a supply net"
}
# cells are not on their rows before detailed placement, so only the grid and the macros are traced
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "ci checks: $failures failures"
  exit 1
}
puts "ci checks: all passed"
