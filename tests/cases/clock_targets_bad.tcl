# takes the wires off one leaf net of the clk tree, so that the clock would be timed without them

read_db $::env(TARGET_FINAL)
set block [ord::get_db_block]

set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_*_leaf_clk_regs [$net getName]] && [$net getWire] ne "NULL"} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} {
  error "no routed leaf net of clk found"
}
odb::dbWire_destroy [$leaf getWire]
puts "wires taken off [$leaf getName]"

write_db $::env(TARGET_BAD)
