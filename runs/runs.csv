run,level,stage,wns_core_ps,tns_core_ps,wns_rx_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,date_commit
01,siu_member,3_place,-77.0,-8176.4,n/a,n/a,n/a,n/a,9427.5,57361,n/a,2026-12-20 c376aee
02,siu_member,3_place,7.0,0,710.4,6.1,n/a,n/a,6798,42787,46.5,2026-12-20 30f87a0
03,siu_top,3_place,-389.8,-1144516,276.4,9.9,n/a,n/a,9379,71793,7.4,2026-12-20 f2bdcc1
04,siu_member,3_place,-45.9,-8351.8,686.2,9.8,0.0997,n/a,7646,44008,46.6,2026-12-20 6bac8fa
05,siu_top,3_place,-51.1,-1177.0,290.1,10.0,0.0990,n/a,10890.9,75676,7.4,2026-12-20 6c6278d
06,siu_member,3_place,5.0,0,708.1,9.8,0.0989,n/a,7573.5,43853,46.5,2026-12-20 b3c5be1
07,siu_top,3_place,7.4,0,285.3,10.1,0.0993,n/a,10840.7,75363,7.4,2026-12-20 e94844a
08,siu_member,4_cts,-55.9,-903.2,n/a,-83.5,n/a,n/a,n/a,n/a,n/a,2026-12-20 0c5a3d0
09,siu_member,4_cts,9.2,n/a,n/a,-48.2,n/a,n/a,n/a,n/a,n/a,2026-12-20 0e535e8
10,siu_member,5_route,-145.2,-7050,n/a,-2.6,0,0,n/a,n/a,n/a,2026-12-21 d2489cf
11,siu_top,4_cts,-184.5,n/a,n/a,-348.4,n/a,n/a,n/a,n/a,n/a,2026-12-21 36df8ed
12,siu_top,4_cts trunk trial,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,2026-12-21 9525d01
13,siu_member,6_final,-145.2,-7050,n/a,-2.6,0,0,8761.8,n/a,53.4,2026-12-21 07eff2c to GDS
14,siu_top,6_final,-101.5,-648.5,n/a,-266.5,0,0,8986,n/a,n/a,2026-12-21 07eff2c to GDS
16,siu_top,4_cts,-116.6,n/a,n/a,-151,n/a,n/a,n/a,n/a,n/a,2026-12-21 a16f73b flow estimate after the tree (cut off at global route)
17,siu_member,6_final,-116.3,-7623,n/a,-0.1,0,0,8754.7,56183,53.3,2026-12-21 1efd612 to GDS
18,siu_top,4_cts,-106.7,n/a,n/a,-87.3,0,n/a,n/a,n/a,n/a,2026-12-21 2b2ceec flow estimate after the tree
20,siu_member,6_final,-62.6,-1563,n/a,-0.1,0,0,8754.7,56183,53.3,2026-12-21 fef1595 swap ECO on run 17's routed partition
21,siu_top,5_1_grt,-104.1,n/a,n/a,-9.9,0,n/a,n/a,n/a,n/a,2026-12-21 a62ed29 tree trials; unit taps clones restitch at global route (estimate)
19,siu_top,6_final,-99.7,-598,n/a,-59.5,0,0,n/a,n/a,n/a,2026-12-21 b2c255d to GDS on run 18's tree (signoff --only runs)
23,siu_top,4_cts,-133.3,-1758.4,n/a,-15.2,n/a,n/a,n/a,n/a,n/a,2026-12-22 889624e tree trial G1 (clock gates drive their registers; not kept; probe with placement estimate)
23,siu_top,4_cts,-103.6,-1087.5,n/a,-18.1,n/a,n/a,n/a,n/a,n/a,2026-12-22 889624e tree trial G2 (leaf clusters of 12 and 25 um; not kept; probe with placement estimate)
24,siu_member,5_1_grt,-54.0,-598.8,n/a,6.8,0,n/a,8814.3,56649,n/a,2026-12-22 4d527eb trial H2 at global route (routes read x1.15; kept in the flow; not routed)
22,siu_member,6_final,-62.6,-1563,n/a,-0.06,0,0,n/a,n/a,53.3,2026-12-22 90504b4 make signoff-build; run 20's layout again (same 820 swaps); whole sign-off OPEN 24 passed
22,siu_top,6_final,-85.3,n/a,n/a,-61.3,0,0,n/a,46608,n/a,2026-12-22 90504b4+3f6d165 make signoff-build; whole sign-off ran to its end; report lost with the machine (see record)
25,siu_member,6_final,-13.1,n/a,n/a,-8.7,0,0,n/a,56649,n/a,2026-12-22 a83e3c6 rebuilt from nothing with run 24's repairs; flow's figures after the swap ECO (not signed off)
26,siu_member,6_final,-24.7,-201.7,n/a,-13.6,0,0,8813.2,56635,53.7,2026-12-22 777dde2 rebuilt with the mended port-buffer step; sign-off figures (SIGNOFF OPEN 25 passed; hold column is the shift removal)
26,siu_top,6_final,-87.6,-1498,n/a,-51.6,0,0,n/a,66305,n/a,2026-12-23 4e4f198 top on run 26 partition views; sign-off figures (SIGNOFF FAIL 23 passed: ir; electrical on a stale row)
27,siu_top,6_final,-58.7,-442.5,n/a,-43.6,0,0,9194.4,n/a,n/a,2026-12-23 cff5d77 unit taps fixed for the tree builder; sign-off figures (SIGNOFF FAIL 23 passed: electrical one pin; ir and record on stale entries)
28,siu_member,6_final,28.0,n/a,n/a,1.5,0,0,8203.7,50140,50.2,2026-12-23 48ea2b7 designed partition tree; sign-off (slack met, clocks open)
28,siu_top,6_final,21.8,n/a,n/a,-11.7,0,0,n/a,63242,54.8,2026-12-23 24f4e52 M7 trunk, unit taps joined by subtree depth; sign-off OPEN 24 passed
29,siu_member,6_final,11.1,n/a,n/a,-0.6,0,0,8201.1,50084,49.8,2026-12-23 9fb710d register tree delayed to the gated mean; sign-off OPEN 25 passed (slack -0.6 ps at one endpoint; clock pin slew)
29,siu_top,6_final,-10.3,n/a,n/a,-0.3,0,0,9305.4,65398,n/a,2026-12-23 ba8c077 register leaves split by span; make signoff in one go
30,siu_member,6_final,34.3,n/a,n/a,-12.2,0,0,8305.7,50559,50.8,2026-12-24 3a9f169 gate copies split by span routed; sign-off OPEN 25 passed (hold -12.2 ps at one endpoint; clock pin slew 61.1 ps on 1 pin)
30,siu_top,6_final,-16.5,n/a,n/a,-6.9,0,0,9188.5,63943,n/a,2026-12-24 3a9f169 unit taps split by span at 150 um; insertion 739.4 ps, register skew 93.5 ps
31,siu_member,6_final,21.6,n/a,n/a,3.3,0,0,8303.5,50500,50.8,2026-12-24 e87cb1a scan input hold margin and leaf split; SIGNOFF PASS 27 passed
31,siu_top,6_final,-0.9,n/a,n/a,-6.7,0,0,9270.6,64685,n/a,2026-12-24 7886295 gate clones by span and far-leaf buffers and swap ECO; SIGNOFF OPEN slack and constrained; insertion 784.5 ps
32,siu_member,6_final,23.2,n/a,n/a,-1.1,0,0,8376.4,51502,50.6,2026-12-25 b04cd2c behaviour mends and shift SDCs timing gated registers; sign-off FAIL 23 passed (hold -1.1 ps at one endpoint; gatesim cut by time limits on the final netlist; power and IR not run)
32,siu_member,6_final hold ECO,23.2,n/a,n/a,2.3,0,0,8378.0,51524,50.7,2026-12-25 b03386f MEMBER_ECO=vt+hold (22 hold buffers); sign-off --only of the layout checks: 20 passed
33,siu_member,6_final,13.0,n/a,n/a,6.2,0,0,7942.1,46685,48.0,2026-12-25 3f80630 buffered gate clusters (256 gated clocks) and chains restitched by clock leaf; SIGNOFF PASS 27 passed with every final-netlist gate-level run; cells without fillers taps and ties (own figures)
33,siu_top,6_final,-37.2,n/a,n/a,-2.6,0,0,9519.5,n/a,n/a,2026-12-25 d6a7c7d top on the partition's tree-stage views with its hold ECO; SIGNOFF FAIL 26 passed (slack: host inputs -37.2 / -2.6 ps; electrical: slew on 31 pins); insertion 882.7 ps; flat skew 187.7 ps
34,siu_top,6_final,n/a,n/a,n/a,-5.0,0,0,n/a,n/a,n/a,2026-12-26 ff4c226 top on the finished partition's views with host input registers early by the schedule; sign-off killed for want of memory before its verdict: setup met (value not kept) and hold -5.0 ps at FF on 2 endpoints; insertion 786.6 ps; registers alone 62.8 ps; flat hold -5.1 ps
34,siu_top,6_final hold buffers by name,11.5,n/a,n/a,1.3,0,0,9426.8,n/a,n/a,2026-12-26 23ab22d run 34's ECO stage again with one hold buffer by name (eco_hold_pins.txt); SIGNOFF OPEN 28 passed (open: constrained, receive chains' shift ports); insertion 786.6 ps; registers alone 62.8 ps; flat hold -5.1 ps
35,siu_member,6_final chain ends,13.0,n/a,n/a,6.2,0,0,7942.3,n/a,48.3,2026-12-26 8a5e043 run 33's layout with core_clk flops at both ends of chain 3 (scan_chain_ends.tcl; 3 hold buffers; 9 nets routed again); SIGNOFF PASS 27 passed
35,siu_top,6_final ECO again,12.1,n/a,n/a,1.3,0,0,9427.0,n/a,n/a,2026-12-26 187c0ad run 34's routed top; ECO stage and finishing again on run 35's partition with 4 hold buffers by name; SIGNOFF PASS 29 passed; insertion 786.6 ps; flat hold +0.7 ps; flat skew 121.8 ps
36,siu_top,6_final (not kept),-5.0,n/a,n/a,1.4,0,0,9347.2,65393,n/a,2026-12-26 caa593f top from the tree with the SRAMs' measured clock stage (balance target 808.7 to 763.8 ps) and the partition clock pin trim; routed trunk slower by its neighbours' coupling; sign-off stopped after slack failed (setup -5.0 ps at SS on one host input); insertion 804.9 ps; flat skew 108.9 ps; hold is flat timing's at FF
37,siu_top,6_final ECO with pin trim,3.3,n/a,n/a,1.3,0,0,9427.0,66113,n/a,2026-12-26 d69b5c3 run 35's routed top; ECO stage again with the partition clock pin trim (4 swaps) and finishing; SIGNOFF PASS 29 passed; insertion 787.1 ps; flat skew 108.6 ps; flat hold +1.3 ps
