set folder $::env(VIEW_FOLDER)
read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# abstract
# every used layer is obstructed over the whole block, so the shader core routes around it and
# reaches the supply only through the M9 strap pins
write_abstract_lef -bloat_occupied_layers $folder/warp_issue.lef

# keep-out opening
# write_abstract_lef cannot leave an area open, so its whole-outline obstructions are split here.
# The block has no cells in the keep-out and nothing on the layers that it obstructs, so those
# layers and every layer below them are opened. M6 to M9 stay closed, because the grid crosses
# the keep-out on them
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  set bounds [$blockage getBBox]
  lappend keepout [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
}
if {[llength $keepout] != 1} {
  error "found [llength $keepout] placement blockages, where the keep-out alone is expected"
}
set keepout [lindex $keepout 0]
set blocked {}
foreach obstruction [$block getObstructions] {
  set bounds [$obstruction getBBox]
  if {[list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] eq $keepout} {
    lappend blocked [[$bounds getTechLayer] getName]
  }
}
if {$blocked eq {}} {
  error "the keep-out has no routing obstructions in the database"
}
set tech [$block getTech]
set top_number [tcl::mathfunc::max {*}[lmap name $blocked {[$tech findLayer $name] getNumber}]]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] > $top_number} continue
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    error "the keep-out leaves [$layer getName] open below its top obstruction"
  }
  lappend open_layers [$layer getName]
}

# the outline without the keep-out, in at most four rectangles
set die [$block getDieArea]
lassign $keepout left bottom right top
set pieces {}
if {$bottom > [$die yMin]} {
  lappend pieces [list [$die xMin] [$die yMin] [$die xMax] $bottom]
}
if {$top < [$die yMax]} {
  lappend pieces [list [$die xMin] $top [$die xMax] [$die yMax]]
}
if {$left > [$die xMin]} {
  lappend pieces [list [$die xMin] $bottom $left $top]
}
if {$right < [$die xMax]} {
  lappend pieces [list $right $bottom [$die xMax] $top]
}

set file [open $folder/warp_issue.lef]
set lines [split [read -nonewline $file] \n]
close $file
set edited {}
set section {}
set layer {}
set opened {}
foreach line $lines {
  regexp {^\s*(OBS|END)\s*$} $line -> section
  if {$section eq "OBS"} {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  }
  if {$section eq "OBS" && $layer in $open_layers && [regexp {^\s*RECT} $line]} {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      error "cannot read the obstruction line '$line' on $layer"
    }
    set corners [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {$corners ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      error "obstruction on $layer at $x0 $y0 $x1 $y1 is not the whole outline"
    }
    foreach piece $pieces {
      lappend edited "${indent}RECT  [join [lmap value $piece {expr {$value / $dbu}}]] ;"
    }
    lappend opened $layer
    continue
  }
  lappend edited $line
}
set file [open $folder/warp_issue.lef w]
puts $file [join $edited \n]
close $file
puts "keep-out opened in the abstract on [lsort -unique $opened]"

# netlists
# cells without signal pins (taps, fill, decap) go into the netlist with supplies only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} continue
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/warp_issue.v
write_verilog -include_pwr_gnd $folder/warp_issue_power.v

# pin table
proc expand {item} {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$name\[$bit\]"
    }
    return $names
  }
  return [list $item]
}

set order [open $::env(VIEW_PIN_ORDER)]
set rows {}
set listed [dict create]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set items [lassign $line edge from to]
  set names {}
  foreach item $items {
    if {[llength $item] == 1} {
      lappend names {*}[expand $item]
      continue
    }
    set buses [lmap bus $item {expand $bus}]
    for {set bit 0} {$bit < [llength [lindex $buses 0]]} {incr bit} {
      foreach bus $buses {
        lappend names [lindex $bus $bit]
      }
    }
  }
  foreach name $names {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "pin order names $name, which is no port of the database"
    }
    set pins [$term getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      error "port $name has [llength $pins] pins, where one pin of one shape is expected"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend rows [format "%s,%s,%s,%s,%.3f,%.3f" $name [string tolower [$term getIoType]] $edge \
      [[$box getTechLayer] getName] $x $y]
    dict set listed $name 1
  }
}
close $order

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$term getName]]} {
    error "port [$term getName] is missing from the pin order"
  }
}

set table [open $folder/warp_issue_pins.csv w]
puts $table "pin,direction,edge,layer,x_um,y_um"
puts $table [join $rows \n]
close $table
puts "pin table: [llength $rows] signal pins"
