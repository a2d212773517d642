# openroad -exit -no_init scripts/cell_targets.tcl, with TARGET_DATABASE (final database) and TARGET_SETTINGS set

foreach name {TARGET_DATABASE TARGET_SETTINGS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name does not name a file"
  }
}

proc result {name target measured verdict} {
  puts [join [list result $name $target $measured $verdict] \t]
}

# settings of the flow
source $::env(TARGET_SETTINGS)
result "utilization setting" "0.46" $utilization [expr {$utilization == 0.46 ? "pass" : "FAIL"}]
set aspect [format %.3f [expr {$core_height / $core_width}]]
result "outline setting, height over width" "about 1.4" $aspect [expr {abs($aspect - 1.4) <= 0.05 ? "pass" : "FAIL"}]
result "SLVT cap of timing repair" "<= 0.28" $max_slvt_fraction [expr {$max_slvt_fraction <= 0.28 ? "pass" : "FAIL"}]

# cells of the final database, without tap, fill and decap cells, which have no signal pin
read_db $::env(TARGET_DATABASE)
set cells 0
set slvt 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {!$cells} {
  error "no standard cell in $::env(TARGET_DATABASE)"
}

set share [expr {100.0 * $slvt / $cells}]
result "SLVT share" "<= 28% of cells" [format "%.1f%% (%d of %d)" $share $slvt $cells] [expr {$share <= 28.0 ? "pass" : "FAIL"}]
result "placed cells" "about 50,000" \
  [format "%d, %.2f times 50,000, %d unplaced" $cells [expr {$cells / 50000.0}] $unplaced] \
  [expr {$unplaced ? "FAIL" : "report"}]

# placed cells by the step that made them, known by the names that each step gives its cells
set steps {
  {synthesis, registers and clock gates} {[.$]}
  {synthesis, gates} {^_}
  {clock tree and its balancing} {^(clkbuf|delaybuf|clock_balance|branch_leaf)}
  {scan enable tree} {^scan_(enable|in)_}
  {port buffers} {^(input|output)[0-9]}
  {hold buffers} {^hold[0-9]}
  {setup, slew and wire repair} {^(place|wire|rebuffer|clone|split|load_slew)([0-9_]|$)}
}
set made [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set name [$inst getName]
  set step other
  foreach {label pattern} $steps {
    if {[regexp $pattern $name]} {
      set step $label
      break
    }
  }
  dict incr made $step
}
foreach {label pattern} [concat $steps {other {}}] {
  if {![dict exists $made $label]} continue
  result "placed cells from $label" "" [dict get $made $label] [expr {$label eq "other" ? "FAIL" : "report"}]
}
puts "cell_targets: done"
