source flow/scripts/setup.tcl
set database [expr {[info exists ::env(REPORT_DATABASE)] ? $::env(REPORT_DATABASE) : "$results/3_3_detail.odb"}]
load_design $database
global_route -allow_congestion -verbose -congestion_report_file $reports/[file rootname [file tail $database]].congestion.rpt
