# feeds the arithmetic dispatch valid register past its reset gate, so that it no longer resets

read_db $::env(XPROP_DATABASE)
set block [ord::get_db_block]

# the one scan flop whose name starts with prefix, brackets written without backslashes
proc find_flop {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string first $prefix $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan flops named $prefix*"
  }
  return [lindex $found 0]
}

# the net behind any buffers that repair has put on it
proc source_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set valid [find_flop $block alu_port.alu_disp_valid]
set not_reset [[[find_flop $block {reset_stage[1]}] findITerm QN] getNet]

# synthesis folds this flop's synchronous reset into an AND2 with the inverted reset stage
set data [$valid findITerm D]
set gate [[[source_net [$data getNet]] getFirstOutput] getInst]
if {![string match AND2* [[$gate getMaster] getName]]} {
  error "[$valid getName] is fed by [[$gate getMaster] getName] [$gate getName], not by a reset AND2"
}
set function {}
foreach pin {A B} {
  set net [[$gate findITerm $pin] getNet]
  if {[source_net $net] ne $not_reset} {
    lappend function $net
  }
}
if {[llength $function] != 1} {
  error "[$gate getName] has [expr {2 - [llength $function]}] inputs from the reset stage, not 1"
}

$data disconnect
$data connect [lindex $function 0]
puts "D of [$valid getName] moved from [$gate getName] to its other input [[lindex $function 0] getName]"

write_db $::env(XPROP_BAD)
