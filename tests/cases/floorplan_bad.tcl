# plants one fault of each kind that check_floorplan must find in a copy of the placed design

read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# macro turned away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# cell in the keep-out
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMin] + 5 * $dbu}] [expr {[$core yMax] - 5 * $dbu}]
    break
  }
}

# writeback pin on the west edge
set pin [lindex [[$block findBTerm {alu_wb_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {20 * $dbu}] [expr {round(0.192 * $dbu)}] [expr {20 * $dbu + round(0.024 * $dbu)}]

# flop without scan
foreach inst [$block getInsts] {
  if {![string match SDFHx1* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  break
}

# signal routing allowed onto the power mesh
$block setMaxRoutingLayer [[[$block getTech] findLayer M9] getRoutingLevel]

write_db $::env(CHECK_BAD)
