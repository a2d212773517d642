name,figure,value
warp_issue,bench_warp_instructions_per_kilocycle,423
warp_issue,cell_area_um2,15781.4
warp_issue,core_area_um2,75022.8
warp_issue,die_area_um2,76227.5
warp_issue,excepted_endpoints,1084
warp_issue,exceptions,10
warp_issue,hold_slack_ns,0.004832
warp_issue,max_delays_ns,1.25
warp_issue,period_ns,1.25
warp_issue,power_mw,121.203
warp_issue,setup_slack_ns,1.8e-05
warp_issue,synth_cells,89239
warp_issue,timed_endpoints,82110
warp_issue,wire_length_um,1.74453e+06
