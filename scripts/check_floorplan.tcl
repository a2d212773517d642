# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_START (floorplan database) and CHECK_PLACED set
# CHECK_ROUTED=1 also requires signal wiring on CHECK_PLACED

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

foreach name {CHECK_START CHECK_PLACED} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name does not name a database"
  }
}

# targets of the plan
set target_utilization 0.46
set target_aspect 1.4
set keepout_size 30.0
set band {110.0 280.6}
set band_tolerance 3.0
set plan_edges {
  north {clk rst_n ring_clk ring_rst_n inst_* ring_* scan_*}
  east {alu_wb_* alu_disp_*}
  south {ld_ret_* lsu_disp_*}
}
# the ECO revision (CHECK_REVISION=eco) has the load-return pins on the west edge, south of the band
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) eq "eco"} {
  set plan_edges {
    north {clk rst_n ring_clk ring_rst_n inst_* ring_* scan_*}
    east {alu_wb_* alu_disp_*}
    west {ld_ret_*}
    south {lsu_disp_*}
  }
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# utilization at the start
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHECK_START)
set block [[$start getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / $core_area}]
set message [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > 0.015} {
  fail $message
} else {
  pass $message
}
set aspect [expr {double([$core dy]) / [$core dx]}]
set message [format "aspect %.2f (height over width)" $aspect]
if {abs($aspect - $target_aspect) > 0.05} {
  fail $message
} else {
  pass $message
}

# placed design
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set keepout [list [$core xMin] [expr {[$core yMax] - round($keepout_size * $dbu)}] [expr {[$core xMin] + round($keepout_size * $dbu)}] [$core yMax]]

proc overlaps {box x0 y0 x1 y1} {
  lassign $box left bottom right top
  expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}
}
proc covers {outer box} {
  lassign $box left bottom right top
  expr {[$outer xMin] <= $left && [$outer yMin] <= $bottom && [$outer xMax] >= $right && [$outer yMax] >= $top}
}

# keep-out
set intruders {}
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  if {[overlaps $keepout [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] instances in the keep-out, such as [lindex $intruders 0]"
} else {
  pass "keep-out holds no instance"
}
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
    set blocked 1
  }
}
if {$blocked} {
  pass "keep-out has a hard placement blockage"
} else {
  fail "keep-out has no hard placement blockage"
}
foreach layer {M1 M2 M3 M4 M5} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set bounds [$obstruction getBBox]
    if {[[$bounds getTechLayer] getName] eq $layer && [covers $bounds $keepout]} {
      set found 1
    }
  }
  if {$found} {
    pass "keep-out is blocked on $layer"
  } else {
    fail "keep-out is not blocked on $layer"
  }
}

# pin sides
set wrong {}
set signal_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set expected ""
  dict for {edge patterns} $plan_edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend wrong "$name (not placed)"
    continue
  }
  set bounds [[lindex $pins 0] getBBox]
  set edge ""
  if {[$bounds yMax] == [$die yMax]} {
    set edge north
  } elseif {[$bounds yMin] == [$die yMin]} {
    set edge south
  } elseif {[$bounds xMax] == [$die xMax]} {
    set edge east
  } elseif {[$bounds xMin] == [$die xMin]} {
    set edge west
  }
  if {$edge ne $expected} {
    lappend wrong "$name ($edge, planned $expected)"
  } elseif {$edge eq "west" && [$bounds yMax] > [lindex $band 0] * $dbu} {
    lappend wrong "$name (west, beside the band)"
  }
  if {[overlaps $keepout [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    lappend wrong "$name (in the keep-out)"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend wrong "$name (on [[$box getTechLayer] getName])"
      }
    }
  }
}
if {[llength $wrong]} {
  fail "[llength $wrong] of $signal_pins pins off their planned side, such as [lrange $wrong 0 4]"
} else {
  pass "$signal_pins pins on their planned sides"
}

# register file macros
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set name [$inst getName]
  set bounds [$inst getBBox]
  set bottom [expr {[$bounds yMin] / $dbu}]
  set top [expr {[$bounds yMax] / $dbu}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name is in $orient, not R0 or MY"
  }
  if {$bottom < [lindex $band 0] - $band_tolerance || $top > [lindex $band 1] + $band_tolerance
      || [$bounds xMin] < [$core xMin] || [$bounds xMax] > [$core xMax]} {
    fail [format "%s at %.2f to %.2f um lies outside the band" $name $bottom $top]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set box [$other getBBox]
    if {[overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {$macros != 16} {
  fail "$macros register file macros, not 16"
} else {
  pass "16 macros checked for orientation, band and overlap"
}

# scan flops
# the enable may reach a flop through buffers, never through logic
proc from_scan_enable {net} {
  if {[info exists ::traced($net)]} {
    return $::traced($net)
  }
  set found 0
  if {[$net getName] eq "scan_en"} {
    set found 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set found [from_scan_enable [[$driver findITerm A] getNet]]
      }
    }
  }
  set ::traced($net) $found
  return $found
}
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
    lappend plain "[$inst getName] (scan enable not from scan_en)"
    continue
  }
  incr scan
}
if {[llength $plain] || !$scan} {
  fail "[llength $plain] flops without scan and $scan with it, such as [lrange $plain 0 4]"
} else {
  pass "$scan flops, every one a scan flop enabled from scan_en"
}

# routing layers
set top_signal [$block getMaxRoutingLayer]
set limit [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
if {$top_signal < 1 || $top_signal > $limit} {
  fail "signal routing is allowed up to level $top_signal, beyond [lindex $signal_layers end]"
} else {
  pass "signal routing stops at [[$tech findRoutingLayer $top_signal] getName]"
}
# the decoder reports a via on its upper layer
set routed 0
set layer_nets [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set layers {}
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  foreach name [dict keys $layers] {
    dict incr layer_nets $name
    if {$name ni $signal_layers && ![info exists stray($name)]} {
      set stray($name) [$net getName]
    }
  }
}
foreach name [lsort [array names stray]] {
  fail "signal wires on $name in [dict get $layer_nets $name] nets, such as $stray($name)"
}
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) && !$routed} {
  fail "no signal net is routed, so the signal layers are unchecked"
} elseif {$routed && ![array size stray]} {
  pass "$routed routed signal nets use [lsort -dictionary [dict keys $layer_nets]] only"
}
foreach name $supply_layers {
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $name} {
          incr shapes
        }
      }
    }
  }
  if {$shapes} {
    pass "supply mesh has $shapes shapes on $name"
  } else {
    fail "supply mesh has no shape on $name"
  }
}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
if {[lsort -unique $supply_pin_layers] ne "M9"} {
  fail "supply pins are on [lsort -unique $supply_pin_layers], not M9 alone"
} else {
  pass "supply pins are on M9"
}

# west edge south of the band stays free for the revision's pins
set blocking 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M4 M6}} continue
      if {[$box xMin] < [$core xMin] && [$box yMin] < round([lindex $band 0] * $dbu)} {
        incr blocking
      }
    }
  }
}
if {$blocking} {
  fail "$blocking supply shapes on M4 or M6 reach the west edge south of the band"
} else {
  pass "no supply shape on M4 or M6 reaches the west edge south of the band"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
