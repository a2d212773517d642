# a revision with every tenth movable cell of the base moved by one site, which disturbs more than
# 5% of the cells
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[incr index] % 10} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
}
write_db $::env(ECO_BAD)
