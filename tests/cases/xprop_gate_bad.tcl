# feeds the arithmetic dispatch valid register past its reset, so that it no longer resets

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

set valid [find_flop $block alu_port.alu_disp_valid]

# synthesis folds the synchronous reset into whichever gate it chose (an AND2 or a NOR2 were seen), so
# the plant does not look for it: D takes the flop's own QN, and the register toggles past its reset
set data [$valid findITerm D]
set own [[$valid findITerm QN] getNet]
set old [[$data getNet] getName]
$data disconnect
$data connect $own
puts "D of [$valid getName] moved from $old to its own QN [$own getName]"

write_db $::env(XPROP_BAD)
