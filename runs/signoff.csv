name,figure,value
siu_member,bench_member_mbps,111999
siu_member,cell_area_um2,8813.23
siu_member,core_area_um2,16421
siu_member,die_area_um2,17012.6
siu_member,excepted_endpoints,670
siu_member,exceptions,14
siu_member,hold_slack_ns,-0.013627
siu_member,max_delays_ns,0.8888
siu_member,period_ns,0.8888
siu_member,power_mw,16.9428
siu_member,setup_slack_ns,-0.024747
siu_member,synth_cells,42836
siu_member,timed_endpoints,37297
siu_member,wire_length_um,581622
siu_top,bench_member_mbps,111999
siu_top,cell_area_um2,9160.6
siu_top,core_area_um2,328222
siu_top,die_area_um2,330854
siu_top,excepted_endpoints,1522
siu_top,exceptions,17
siu_top,hold_slack_ns,-0.043588
siu_top,max_delays_ns,0.8888
siu_top,period_ns,0.8888
siu_top,power_mw,345.985
siu_top,setup_slack_ns,-0.058741
siu_top,synth_cells,46576
siu_top,timed_endpoints,57546
siu_top,wire_length_um,831345
