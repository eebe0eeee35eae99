run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
link_port_synth_1,link_port,synthesis,,,,,,13727.0,link_port_synth_1.rst
link_port_floorplan_1,link_port,floorplan,,,,,,,link_port_floorplan_1.rst
link_port_place_1,link_port,detailed placement,-241.0,-55162.6,-5.8,,,14777.8,link_port_place_1.rst
link_port_place_2,link_port,detailed placement,-0.4,-1.4,-5.8,,,14783.0,link_port_place_1.rst
link_cluster_floorplan_1,link_cluster,floorplan,,,,,,,link_cluster_floorplan_1.rst
link_cluster_place_1,link_cluster,global placement,,,,,,,link_cluster_place_1.rst
link_cluster_place_2,link_cluster,detailed placement,-171.6,-1732.4,,,,241395,link_cluster_place_2.rst
link_cluster_place_3,link_cluster,detailed placement,-62.4,-539.5,-6.5,,,241554,link_cluster_place_2.rst
link_cluster_timing_3,link_cluster,detailed placement (repaired partition views),1.1,0.0,-6.5,,,241554,link_cluster_place_2.rst
link_port_place_3,link_port,detailed placement,0.1,0.0,-6.3,,,14708.1,link_port_place_3.rst
link_port_cts_1,link_port,clock tree,-1.7,-2.2,5.1,,,15246.0,link_port_cts_1.rst
link_port_route_1,link_port,global route (detailed route stopped),-337.6,-42303.3,8.4,0,2352,15577.4,link_port_route_1.rst
link_port_signoff_1,link_port,sign-off (no final layout),,,,,,,link_port_signoff_1.rst
link_port_synth_2,link_port,synthesis,,,,,,13794.2,link_port_cts_2.rst
link_port_place_4,link_port,detailed placement,0.2,0.0,-2.2,,,14757.8,link_port_cts_2.rst
link_port_cts_2,link_port,clock tree,-0.6,-0.6,7.7,,,15212.2,link_port_cts_2.rst
link_cluster_cts_1,link_cluster,clock tree,-132.8,-38705.7,-2.1,,,242550.8,link_cluster_route_1.rst
link_cluster_grt_1,link_cluster,global route (stopped),,,,295716,,,link_cluster_route_1.rst
link_cluster_cts_2,link_cluster,clock tree,-144.8,-9084.2,-36.4,,,242156.9,link_cluster_route_1.rst
link_port_grt_2,link_port,global route,0.1,0.0,,0,,,link_port_route_2.rst
link_port_route_2,link_port,detailed route,-12.8,-57.3,-0.8,0,0,15281.2,link_port_route_2.rst
link_port_eco_1,link_port,ECO on the routed database,5.5,0.0,6.6,0,0,15292.5,link_port_route_2.rst
link_port_signoff_2,link_port,sign-off (FAIL: ir),5.5,0.0,6.6,0,0,15292.5,link_port_route_2.rst
link_cluster_grt_2,link_cluster,global route (overflow kept),-234.1,-25024.0,-46.9,7360,,242156.9,link_cluster_route_2.rst
link_cluster_final_1,link_cluster,GDS without detailed route,,,,7360,,242156.9,link_cluster_route_2.rst
link_cluster_place_4,link_cluster,detailed placement (final partition views),-26.3,-52.4,-6.5,,,242091,link_cluster_route_3.rst
link_cluster_cts_3,link_cluster,clock tree,-295.8,-69300.7,0.8,,,242430,link_cluster_route_3.rst
link_cluster_grt_3,link_cluster,global route (overflow kept),-358.6,-98208.1,-43.4,1614,,242430,link_cluster_route_3.rst
link_port_ir_1,link_port,ECO trial with supply straps (not carried),5.4,,10.0,,0,,link_port_ir_1.rst
link_cluster_route_3,link_cluster,detailed route (9 iterations),,,,1614,2111,242430,link_cluster_route_3.rst
link_cluster_final_2,link_cluster,final layout and merged GDS,-369.7,-97885.8,-36.7,1614,2111,242430,link_cluster_route_3.rst
link_cluster_signoff_1,link_cluster,sign-off without drc power ir and function (PARTIAL),-370.7,,-703.9,,2111,242430,link_cluster_route_3.rst
link_cluster_signoff_2,link_cluster,sign-off drc lvs power ir (FAIL),,,,,,242430,link_cluster_signoff_2.rst
link_cluster_grt_4,link_cluster,global route trial (hold repair stopped),,,,0,,,link_cluster_cts_4.rst
link_cluster_cts_4,link_cluster,clock tree trial (bank balance and ring chain),,,,,,,link_cluster_cts_4.rst
link_cluster_cts_5,link_cluster,clock tree trial (new grid),,-96207,,,,,link_cluster_cts_4.rst
link_cluster_cts_6,link_cluster,clock tree trial (hold cells in fences),-296.6,-3405,0.48,,,,link_cluster_cts_4.rst
link_cluster_grt_6,link_cluster,global route before repair (stopped with the machine),,,,1743,,,link_cluster_cts_4.rst
link_cluster_place_5,link_cluster,detailed placement (rebuilt),-39.0,-58.2,,,,242134,link_cluster_cts_4.rst
link_cluster_cts_7,link_cluster,clock tree (placed partition views),-117.1,-363.7,-27.8,,,242471,link_cluster_cts_4.rst
link_cluster_grt_7,link_cluster,global route (placed partition views),-168.7,-607.7,-28.8,0,,,link_cluster_cts_4.rst
link_port_route_3,link_port,detailed route (rebuilt),,,,0,0,,link_port_ir_2.rst
link_port_eco_2,link_port,ECO with supply straps and Vt swap,5.2,0.0,4.3,0,0,,link_port_ir_2.rst
link_port_signoff_3,link_port,sign-off (SIGNOFF PASS),5.4,0.0,4.3,0,0,,link_port_ir_2.rst
link_cluster_cts_8,link_cluster,clock tree (final partition views),-104.4,-863.0,-12.5,,,,link_cluster_cts_4.rst
link_cluster_grt_8,link_cluster,global route (final partition views),-161.2,-727.5,-40.4,0,,,link_cluster_cts_4.rst
link_cluster_route_4,link_cluster,detailed route and final (no ECO),-70.5,-172.2,-9.3,0,170,7655.0,link_cluster_route_4.rst
link_cluster_signoff_3,link_cluster,sign-off by groups on route_4 (no DRC),-70.5,,-227.9,,,,link_cluster_route_4.rst
link_cluster_eco_1,link_cluster,ECO on route_4 (shift and func repair, strap cut, full route) and final,1.1,0.0,-10.3,0,2,7835.4,link_cluster_eco_1.rst
link_cluster_signoff_4,link_cluster,sign-off by groups on eco_1 (DRC unfinished at landing),1.0,,-67.4,,,,link_cluster_eco_1.rst
link_port_route_3,link_port,rebuild to GDS with line-input hold margin (flow only),-0.4,-0.4,6.0,0,0,7500.0,link_port_route_3.rst
link_port_signoff_4,link_port,sign-off (SIGNOFF FAIL: 1 open net; setup -0.7 ps),-0.7,,,,0,,link_port_route_3.rst
link_cluster_grt_9,link_cluster,global route (placed partition views; current flow); ECO shift session stopped (RSZ-0060),-38.4,-225.0,-56.5,903,,7558.7,link_cluster_grt_9.rst
link_port_route_4,link_port,rebuild to GDS (ECO route: 320 router violations),2.9,0.0,7.3,0,320,7472.0,link_port_route_4.rst
link_port_signoff_5,link_port,sign-off (SIGNOFF PASS; DRC on 65 of 322 windows),2.9,,7.3,,0,,link_port_route_4.rst
link_cluster_cts_9,link_cluster,clock tree (final partition views; chain ends down the spine; ring chain against the bridge),-71.3,-3401.8,-2.2,,,7638.0,link_cluster_route_5.rst
link_cluster_grt_10,link_cluster,global route (final partition views),-65.9,-15098.7,-44.3,0,,7635.0,link_cluster_route_5.rst
link_cluster_eco_2,link_cluster,ECO on the global route (shift with delay-cell rounds; func after a fresh global route),-64.2,-14516.1,-1.0,0,,8134.1,link_cluster_route_5.rst
link_cluster_route_5,link_cluster,final layout (detailed route clean after 14 iterations; own clock report on the extracted layout),-15.3,-135.8,1.9,0,0,8134.1,link_cluster_route_5.rst
link_cluster_signoff_5,link_cluster,sign-off by groups (SIGNOFF FAIL on slack; DRC unfinished),-16.7,-196.0,-80.9,,,,link_cluster_route_5.rst
link_cluster_flat_2,link_cluster,flat timing of both levels (extracted; every mode and corner),-16.7,-171.8,-80.9,,,,link_cluster_route_5.rst
link_cluster_eco_3,link_cluster,routed ECO edits on link_cluster_route_5 (ECO's own timing; detailed route stopped),-14.8,-112.3,5.1,,,,link_cluster_eco_3.rst
link_cluster_ir_try,link_cluster,sign-off power and ir on link_cluster_route_5 read with split partition supply pins (trial),,,,,,,link_cluster_ir_try.rst
link_cluster_drc_5,link_cluster,sign-off drc on link_cluster_route_5 (756 of 3776 windows; M5.AUX.3 in the partition's grid),,,,,42,,link_cluster_drc_5.rst
link_port_eco_retry,link_port,ECO on link_port_route_4's routed database with the DRT-1231 retry in a fresh session (scratch copy; not the layout of record),2.9,,7.3,,0,,link_port_eco_retry.rst
link_cluster_cts_study,link_cluster,clock tree trial c1 at the global route (scratch; estimates),-9.6,-14.0,-3.6,0,,,link_cluster_cts_study.rst
link_port_route_5,link_port,rebuild to GDS with rebalanced budgets (grid fix; SLVT clock; ECO route clean),2.8,0.0,7.4,0,0,7422.8,link_port_route_5.rst
link_port_signoff_6,link_port,sign-off (SIGNOFF PASS; DRC on 65 of 322 windows),2.8,,7.4,,0,,link_port_route_5.rst
link_cluster_grt_11,link_cluster,global route trial of the new tree (partition's placed views; no line strips),-30.1,-49.8,-36.8,,,,link_cluster_grt_12.rst
link_cluster_place_6,link_cluster,detailed placement (line strips and port buffers; final partition views),2.7,0.0,-6.5,,,,link_cluster_grt_12.rst
link_cluster_cts_11,link_cluster,clock tree (new tree; SLVT ring chain),-20.1,-20.1,-17.5,,,,link_cluster_grt_12.rst
link_cluster_grt_12,link_cluster,global route (new tree; port buffers),-12.0,-12.0,1.2,0,,7869.3,link_cluster_grt_12.rst
link_cluster_eco_4,link_cluster,ECO on the global route of grt_12 (shift and func repair; ECO's own timing),15.8,0.0,13.1,,,8392.2,link_cluster_grt_12.rst
link_cluster_grt_13,link_cluster,global route (port buffers at inputs with several loads),-17.2,-22.6,-1.8,0,,7782.5,link_cluster_grt_12.rst
link_cluster_eco_5,link_cluster,ECO on the global route of grt_13 (ECO's own timing; not routed),10.3,0.0,12.9,,,8302.9,link_cluster_grt_12.rst
link_cluster_route_6,link_cluster,detailed route and final stage of eco_5 (no routed ECO; project's clock report on the extraction),2.0,0.0,-7.5,,0,8302.9,link_cluster_route_6.rst
link_cluster_signoff_6,link_cluster,sign-off in two parts on route_6 (slack and electrical fail; routing and clocks not judged),2.6,,-29.0,,,,link_cluster_route_6.rst
link_cluster_eco_6,link_cluster,routed ECO of route_6 (own timing on the extraction; first route kept old wires and stalled at 11873 markers; second from fresh guides routed clean; not yet final),23.8,0.0,5.0,,0,,link_cluster_route_6.rst
link_port_route_6,link_port,rebuild to GDS on the loopback mend (871666f); second pass with strap columns past the memories and setup Vt swap,3.2,0.0,9.5,0,0,7472.0,link_port_route_6.rst
link_port_signoff_7,link_port,sign-off of the first pass (SIGNOFF FAIL: setup -86.4 ps; drop 2.52% VDD),-86.4,,9.6,,0,,link_port_route_6.rst
link_port_signoff_8,link_port,sign-off of the second pass (SIGNOFF PASS; DRC on 65 of 322 windows),3.2,,9.5,,0,,link_port_route_6.rst
link_cluster_grt_14,link_cluster,global route on link_port_route_6's views and the RTL of 871666f (not routed),-43.3,-185.1,-12.4,0,,,link_port_route_6.rst
link_cluster_grt_15,link_cluster,global route with M8 held back as the global router's top layer (M7 open over the partitions),-38.2,-58.0,-12.2,0,,,link_cluster_route_7.rst
link_cluster_eco_7,link_cluster,ECO on grt_15 (shift and functional sessions; own timing on estimates),-2.6,-18.9,11.5,0,,,link_cluster_route_7.rst
link_cluster_route_7,link_cluster,detailed route and routed ECO on the RTL of 871666f and link_port_route_6's views (final; project's clock report),10.8,0.0,0.1,0,0,8205.6,link_cluster_route_7.rst
link_port_signoff_9,link_port,sign-off of link_port_route_6 with the registers run carrying the loopback case (SIGNOFF PASS),3.2,,9.5,,0,,link_port_route_6.rst
link_cluster_signoff_7,link_cluster,sign-off of route_7 in two parts (all but DRC: slack fails only on the stale hold row; open slew 23 pins and ir; DRC not ended),10.4,,0.1,,,,link_cluster_route_7.rst
link_cluster_route_8,link_cluster,slew repair on route_7's final wires by threshold-voltage swaps (23 drivers to SLVT; final; project's clock report),10.8,0.0,0.1,0,0,8205.6,link_cluster_route_8.rst
link_cluster_signoff_8,link_cluster,sign-off of route_8 in one run (slew 1 pin and ir open; DRC clean in 756 windows but failed on its stale pending row, then passed alone),10.4,,0.1,,0,,link_cluster_route_8.rst
link_cluster_grt_16,link_cluster,global route on the mended grid (partition supply pins in overlapping pieces; M6 pieces kept in the line strips),-42.9,-66.2,-15.4,0,,,link_cluster_grt_16.rst
link_cluster_eco_8,link_cluster,ECO on grt_16 (shift and functional sessions; own timing on estimates),-2.3,,11.4,0,,8264.5,link_cluster_grt_16.rst
link_cluster_route_9,link_cluster,detailed route of eco_8 with the signal layers held to M2 to M7 (not final; routed ECO not run),,,,0,0,,link_cluster_grt_16.rst
