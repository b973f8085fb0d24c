name,figure,value
siu_member,bench_member_mbps,111999
siu_member,cell_area_um2,7942.29
siu_member,core_area_um2,16538.6
siu_member,die_area_um2,17133
siu_member,excepted_endpoints,676
siu_member,exceptions,15
siu_member,hold_slack_ns,0.00622
siu_member,max_delays_ns,0.8888
siu_member,period_ns,0.8888
siu_member,power_mw,15.5032
siu_member,setup_slack_ns,0.013031
siu_member,synth_cells,43741
siu_member,timed_endpoints,37772
siu_member,wire_length_um,503873
siu_top,bench_member_mbps,111999
siu_top,cell_area_um2,9427.05
siu_top,core_area_um2,330316
siu_top,die_area_um2,332960
siu_top,excepted_endpoints,1495
siu_top,exceptions,17
siu_top,hold_slack_ns,0.001303
siu_top,max_delays_ns,0.8888
siu_top,period_ns,0.8888
siu_top,power_mw,338.588
siu_top,setup_slack_ns,0.003289
siu_top,synth_cells,48982
siu_top,timed_endpoints,62502
siu_top,wire_length_um,871316
