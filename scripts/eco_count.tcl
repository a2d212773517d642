# openroad -exit -no_init scripts/eco_count.tcl, with ECO_BASE and ECO_REVISION naming the base's and
# the revision's final databases; exits 1 when more than 5% of the base's cells were disturbed

foreach name {ECO_BASE ECO_REVISION} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL $name does not name a database"
    exit 1
  }
}

# standard cells by name, without fillers, taps, end caps and macros
proc read_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set base [read_cells $::env(ECO_BASE)]
set revision [read_cells $::env(ECO_REVISION)]
if {[dict size $base] == 0} {
  puts "FAIL the base database holds no cells"
  exit 1
}

# each cell counts once: added, removed, resized, or else moved
set added 0
set removed 0
set resized 0
set moved 0
dict for {name cell} $revision {
  if {![dict exists $base $name]} {
    incr added
  } elseif {[lindex [dict get $base $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[lrange [dict get $base $name] 1 2] ne [lrange $cell 1 2]} {
    incr moved
  }
}
dict for {name cell} $base {
  if {![dict exists $revision $name]} {
    incr removed
  }
}
set total [expr {$added + $removed + $resized + $moved}]
set limit [expr {0.05 * [dict size $base]}]
puts "base cells without fillers, taps, end caps and macros: [dict size $base]"
puts "added $added, removed $removed, resized $resized, moved $moved"
set share [format %.2f [expr {100.0 * $total / [dict size $base]}]]
if {$total > $limit} {
  puts "FAIL $total disturbed cells, $share% of the base, over 5% ([expr {int($limit)}] cells)"
  exit 1
}
puts "pass $total disturbed cells, $share% of the base, within 5% ([expr {int($limit)}] cells)"
