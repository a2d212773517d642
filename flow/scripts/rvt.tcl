# regular-Vt cells, which the ECO stage swaps in to slow hold paths; each has the outline and pin
# shapes of its LVT twin. The files are the ones that sign-off reads, since the kit's second fast
# SIMPLE file gives the XOR and half-adder cells other arcs.
proc read_rvt_lef {} {
  if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}

proc read_rvt_liberty {corner tag} {
  if {[info exists ::rvt_read($corner)]} {
    return
  }
  set ::rvt_read($corner) 1
  foreach {group end} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_$end
    if {$corner eq ""} {
      read_liberty $library
    } else {
      read_liberty -corner $corner $library
    }
  }
}
