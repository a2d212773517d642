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

# pin order
# north and south pins are on M5, east and west pins on M4, each centred on a track
proc place_pin_order {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048}}
  set order [open $file]
  set placed [dict create]
  while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set pins [lassign $line edge from to]
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    if {$to eq "end"} {
      set to [expr {$length - 2.0}]
    }

    set names {}
    foreach item $pins {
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

    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    lassign [dict get $tracks $layer] offset pitch
    set spacing [expr {double($to - $from) / [llength $names]}]
    if {$spacing < 2 * $pitch} {
      error "$edge pins from $from to $to um are closer than two $layer tracks"
    }
    set index 0
    foreach name $names {
      if {[$block findBTerm $name] eq "NULL"} {
        error "pin order names $name, which is no port"
      }
      if {[dict exists $placed $name]} {
        error "pin order names $name twice"
      }
      set along [expr {$from + ($index + 0.5) * $spacing}]
      set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
      switch $edge {
        north {place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary}
        south {place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary}
        east {place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.192 0.024} -force_to_die_boundary}
        west {place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary}
        default {error "unknown edge $edge"}
      }
      dict set placed $name $edge
      incr index
    }
  }
  close $order

  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$term getName]]} {
      error "port [$term getName] is missing from the pin order"
    }
  }
  puts "placed [dict size $placed] pins"
}
