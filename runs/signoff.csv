name,figure,value
warp_issue,bench_warp_instructions_per_kilocycle,419
warp_issue,cell_area_um2,15096.5
warp_issue,core_area_um2,74742.9
warp_issue,die_area_um2,75945.7
warp_issue,excepted_endpoints,1080
warp_issue,exceptions,10
warp_issue,hold_slack_ns,0.004238
warp_issue,max_delays_ns,1.25
warp_issue,period_ns,1.25
warp_issue,power_mw,120.337
warp_issue,setup_slack_ns,0.000926
warp_issue,synth_cells,83481
warp_issue,timed_endpoints,81896
warp_issue,wire_length_um,1.63911e+06
