# openroad -exit -no_init scripts/write_netlist.tcl, with NETLIST_DATABASE and NETLIST set

foreach name {NETLIST_DATABASE NETLIST} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file isfile $::env(NETLIST_DATABASE)]} {
  error "no database $::env(NETLIST_DATABASE)"
}
read_db $::env(NETLIST_DATABASE)

# taps, fill and decaps have no signal pin and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
