source flow/scripts/setup.tcl
load_design $results/5_1_groute.odb
set block [ord::get_db_block]

# nets of pins that the router found without an access point in an earlier attempt lose their
# wires and are routed globally again, in the router's incremental mode, which takes a net when
# one of its pins is connected again
set nets {}
if {[file exists $::env(ECO_UNROUTE)]} {
  set handle [open $::env(ECO_UNROUTE)]
  while {[gets $handle name] >= 0} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      error "no instance and pin in $name"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "no pin $name"
    }
    lappend nets [[$inst findITerm $pin_name] getNet]
  }
  close $handle
}
if {[llength $nets]} {
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    puts "unrouted [$net getName]"
  }
  global_route -end_incremental
}

detailed_route -output_drc $reports/5_2_droute.drc.rpt -verbose 1
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
set markers 0
set drc [open $reports/5_2_droute.drc.rpt]
while {[gets $drc line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $drc
puts "detailed route: $markers violations, [llength $nets] nets unrouted for pin access"

write_db $results/5_2_droute.odb
