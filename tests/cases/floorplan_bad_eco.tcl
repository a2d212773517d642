# one load-return pin beside the band on the west edge and one left on the south edge, which the
# revision's floorplan check must find
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_pin {name x0 y0 x1 y1} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
}
move_pin {ld_ret_data[0]} 0 [expr {120 * $dbu}] [expr {round(0.192 * $dbu)}] [expr {120 * $dbu + round(0.024 * $dbu)}]
move_pin {ld_ret_data[1]} [expr {80 * $dbu}] 0 [expr {80 * $dbu + round(0.024 * $dbu)}] [expr {round(0.192 * $dbu)}]

write_db $::env(CHECK_BAD)
