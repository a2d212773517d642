set database [expr {[info exists ::env(REPORT_DATABASE)] ? $::env(REPORT_DATABASE) : "$::env(FLOW_RESULTS)/3_3_detail.odb"}]
read_db $database
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_BUILD)/reports/[file rootname [file tail $database]].png
