set folder $::env(VIEW_FOLDER)
set platform $::env(FLOW_HOME)/platforms/asap7

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# outline of the database
set layout [odb::dbDatabase_create]
odb::read_db $layout $::env(VIEW_DATABASE)
set die [[[$layout getChip] getBlock] getDieArea]
set dbu [expr {double([[[$layout getChip] getBlock] getDbUnitsPerMicron])}]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

# abstract as the shader core reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $folder/warp_issue.lef
set master [[ord::get_db] findMaster warp_issue]
if {$master eq "NULL"} {
  error "$folder/warp_issue.lef holds no macro warp_issue"
}
set lef_dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set lef_width [expr {[$master getWidth] / $lef_dbu}]
set lef_height [expr {[$master getHeight] / $lef_dbu}]
if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
  fail "abstract is $lef_width by $lef_height um, the die $width by $height um"
}

# pin table
set table [open $folder/warp_issue_pins.csv]
gets $table header
if {$header ne "pin,direction,edge,layer,x_um,y_um"} {
  error "warp_issue_pins.csv starts with '$header', not the expected header"
}
set planned [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    error "warp_issue_pins.csv: cannot read '$line'"
  }
  dict set planned [lindex $fields 0] [lrange $fields 1 end]
}
close $table

# signal pins against the table
set edges [dict create]
set supplies [dict create]
foreach term [$master getMTerms] {
  set name [$term getName]
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $lef_dbu}] [expr {[$box yMin] / $lef_dbu}] \
        [expr {[$box xMax] / $lef_dbu}] [expr {[$box yMax] / $lef_dbu}]]
    }
  }

  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies $name [$term getSigType]
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} {
        fail "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
    continue
  }

  if {![dict exists $planned $name]} {
    fail "pin $name is not in the pin table"
    continue
  }
  lassign [dict get $planned $name] direction edge layer x y
  dict unset planned $name
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] shape_layer left bottom right top
  set found inside
  if {$top >= $height - 0.001} {
    set found north
  } elseif {$bottom <= 0.001} {
    set found south
  } elseif {$right >= $width - 0.001} {
    set found east
  } elseif {$left <= 0.001} {
    set found west
  }
  if {$found ne $edge} {
    fail "pin $name is on the $found edge, the pin order puts it on the $edge edge"
  }
  if {$shape_layer ne $layer} {
    fail "pin $name is on $shape_layer, the pin table says $layer"
  }
  if {abs(($left + $right) / 2 - $x) > 0.001 || abs(($bottom + $top) / 2 - $y) > 0.001} {
    fail "pin $name is at [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}], the pin table says $x $y"
  }
  if {[string tolower [$term getIoType]] ne $direction} {
    fail "pin $name is [string tolower [$term getIoType]], the pin table says $direction"
  }
  dict incr edges $found
}
dict for {name fields} $planned {
  fail "pin $name of the pin table is missing from the abstract"
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
    fail "the abstract has no $type pin $name"
  }
}
if {[dict size $supplies] != 2} {
  fail "the abstract has the supply pins [dict keys $supplies]"
}

# keep-out
# its box is the database's placement blockage and its layers are the routing obstructions on that
# box, so the check follows the floorplan
proc layout_box {bounds} {
  set die $::die
  list [expr {([$bounds xMin] - [$die xMin]) / $::dbu}] [expr {([$bounds yMin] - [$die yMin]) / $::dbu}] \
    [expr {([$bounds xMax] - [$die xMin]) / $::dbu}] [expr {([$bounds yMax] - [$die yMin]) / $::dbu}]
}
set layout_block [[$layout getChip] getBlock]
set keepout {}
foreach blockage [$layout_block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    lappend keepout [layout_box [$blockage getBBox]]
  }
}
if {[llength $keepout] != 1} {
  error "the database has [llength $keepout] placement blockages, where the keep-out alone is expected"
}
set keepout [lindex $keepout 0]
set blocked {}
foreach obstruction [$layout_block getObstructions] {
  if {[layout_box [$obstruction getBBox]] eq $keepout} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
if {$blocked eq {}} {
  error "the database has no routing obstructions over the keep-out"
}

set shapes {}
foreach box [$master getObstructions] {
  lappend shapes [list obstruction [[$box getTechLayer] getName] $box]
}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list "pin [$term getName]" [[$box getTechLayer] getName] $box]
    }
  }
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set keepout_text [format "%.3f %.3f %.3f %.3f" {*}$keepout]
set covered 0
foreach shape $shapes {
  lassign $shape kind layer box
  if {$layer ni $blocked} continue
  set left [expr {[$box xMin] / $lef_dbu}]
  set bottom [expr {[$box yMin] / $lef_dbu}]
  set right [expr {[$box xMax] / $lef_dbu}]
  set top [expr {[$box yMax] / $lef_dbu}]
  if {$left < $keepout_right && $right > $keepout_left && $bottom < $keepout_top && $top > $keepout_bottom} {
    fail [format "%s on %s at %.3f %.3f %.3f %.3f covers the keep-out at %s" \
      $kind $layer $left $bottom $right $top $keepout_text]
    incr covered
  }
}
if {!$covered} {
  puts "keep-out at $keepout_text um is free on $blocked"
}

puts [format "abstract %.3f by %.3f um, signal pins by edge: %s, supply pins %s" \
  $lef_width $lef_height $edges [dict keys $supplies]]
if {$failures} {
  error "abstract check: $failures failures"
}
puts "abstract check passed"
