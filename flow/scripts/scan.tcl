source flow/scripts/setup.tcl
load_design $results/2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# scan flops
# each flop keeps its name and its functional pins, and its scan input is parked on its own
# data net until the chains are stitched by placement
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* $master_name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $data
  incr replaced
}
puts "replaced $replaced flops with scan flops"

# scan enable tree
# a buffer for each group of flops behind one clock, so that placement and timing never see the
# whole enable as one net of 17,000 pins
set groups [dict create]
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [$inst getName] $iterm]
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaves 0
dict for {clock members} $groups {
  set members [lsort -dictionary -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $scan_group_size} {
    set net [odb::dbNet_create $block scan_enable_$leaves]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$leaves]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    foreach member [lrange $members $first [expr {$first + $scan_group_size - 1}]] {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr leaves
  }
}
puts "scan enable reaches [dict size $groups] clocks through $leaves buffers"

global_connect

write_db $results/2_5_scan.odb
