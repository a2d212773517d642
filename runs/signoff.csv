name,figure,value
warp_issue,bench_warp_instructions_per_kilocycle,419
warp_issue,cell_area_um2,14991.8
warp_issue,core_area_um2,74882.9
warp_issue,die_area_um2,76086.6
warp_issue,excepted_endpoints,1080
warp_issue,exceptions,10
warp_issue,hold_slack_ns,-0.023254
warp_issue,max_delays_ns,1.25
warp_issue,period_ns,1.25
warp_issue,power_mw,119.438
warp_issue,setup_slack_ns,-0.031605
warp_issue,synth_cells,84221
warp_issue,timed_endpoints,81896
warp_issue,wire_length_um,1.63798e+06
