name,figure,value
warp_issue,bench_warp_instructions_per_kilocycle,419
warp_issue,cell_area_um2,14959.3
warp_issue,core_area_um2,75022.8
warp_issue,die_area_um2,76227.5
warp_issue,excepted_endpoints,1080
warp_issue,exceptions,10
warp_issue,hold_slack_ns,0.004699
warp_issue,max_delays_ns,1.25
warp_issue,period_ns,1.25
warp_issue,power_mw,119.581
warp_issue,setup_slack_ns,0.002261
warp_issue,synth_cells,84842
warp_issue,timed_endpoints,82072
warp_issue,wire_length_um,1.62914e+06
