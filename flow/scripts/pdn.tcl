source flow/scripts/setup.tcl
load_design $results/2_3_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, thin M5 and M6 straps up to M7, and an M8 and M9 mesh that carries only power
# straps stop at the core edge, so the west edge keeps its M4 and M6 tracks free for pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.0

# pin channels
# the 10.8 um M5 pitch leaves some ends of the channel rows about 10 um from the nearest pair, which
# fed those rails from one end and dropped 3.08% on VSS at the west end of lane group 1's channel.
# Each end of every channel's rows gets its own pair unless a core pair already lies within 1 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset 2.0
set strap_pitch 10.8
set pair_width 0.312
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set edges [lsort -unique -real -index 0 $edges]
set channels 0
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set row_left [expr {[lindex $west 1] + $macro_halo - $core_left}]
  set row_right [expr {[lindex $east 0] - $macro_halo - $core_left}]
  if {$row_right <= $row_left || $row_right - $row_left > $pin_channel} continue
  incr channels
  set inside {}
  for {set pair $strap_offset} {$pair < $row_right} {set pair [expr {$pair + $strap_pitch}]} {
    if {$pair >= $row_left && $pair + $pair_width <= $row_right} {
      lappend inside $pair
    }
  }
  set ends {}
  if {[llength $inside] == 0 || [lindex $inside 0] - $row_left > 1.0} {
    lappend ends [expr {$row_left + 0.1}]
  }
  if {[llength $inside] == 0 || $row_right - [lindex $inside end] - $pair_width > 1.0} {
    lappend ends [expr {$row_right - $pair_width - 0.1}]
  }
  foreach offset $ends {
    set offset [expr {0.012 + 0.048 * round(($offset - 0.012) / 0.048)}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset -number_of_straps 1
    puts [format "pin channel pair at %.3f um" [expr {$core_left + $offset}]]
  }
}
if {$channels != 4} {
  error "found $channels pin channels, expected 4"
}

# the band carries most of the current, so the M8 mesh is three times as dense over it. The last M8
# pair crosses the north strip: without it the north-east corner, fed only through M7, dropped
# 3.26% on VDD and 3.38% on VSS
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 8.0 -number_of_straps 4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 112.0 -number_of_straps 21
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 288.0 -number_of_straps 2

# M9 pairs at 6.4 um, under 16 um bump pads on a 50 um pitch, put at least two straps of each rail
# fully under every pad. At 8 um some VSS pads covered one, and VSS dropped 3.11%
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 3.0 -number_of_straps 35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register file macros
# their supply pins are M4 bars across the full width, reached from M5 straps over each macro
define_pdn_grid -name macros -macro -cells fakeram_256x128 -orient {R0 MY} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $results/2_4_pdn.odb
