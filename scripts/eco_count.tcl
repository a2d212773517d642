# openroad -exit -no_init scripts/eco_count.tcl, with ECO_BASE and ECO_REVISION naming the base's and
# the revision's final databases; exits 1 when more than 5% of the base's cells were disturbed

foreach name {ECO_BASE ECO_REVISION} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL $name does not name a database"
    exit 1
  }
}

# standard cells by name, without fillers, taps, end caps and macros, and apart from them the
# cells that must stay as placed: flops, latches, clock gates, macros and every cell that drives a
# clock net
proc read_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells [dict create]
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set place [list $master [$inst getLocation] [$inst getOrient]]
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC_DFF)} $master] || $clock} {
      dict set kept [$inst getName] $place
    }
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    dict set cells [$inst getName] $place
  }
  return [list $cells $kept]
}
lassign [read_cells $::env(ECO_BASE)] base base_kept
lassign [read_cells $::env(ECO_REVISION)] revision revision_kept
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
# flops, macros and the clock tree
set changed {}
dict for {name place} $base_kept {
  if {![dict exists $revision_kept $name] || [dict get $revision_kept $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $revision_kept {
  if {![dict exists $base_kept $name]} {
    lappend changed $name
  }
}
set frozen_failed [llength $changed]
if {$frozen_failed} {
  puts "FAIL $frozen_failed flops, macros or clock tree cells changed, such as [lrange $changed 0 4]"
} else {
  puts "pass [dict size $base_kept] flops, macros and clock tree cells as in the base"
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
if {$frozen_failed} {
  exit 1
}
