run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
seg_port-place-01,seg_port,detailed placement,-0.085,-4.616,0.000,-,-,5397,runs/seg_port/place_01.rst
seg_port-place-02,seg_port,detailed placement,-0.105,-4.088,0.000,-,-,5412,runs/seg_port/place_01.rst
seg_port-place-03,seg_port,detailed placement,-0.110,-3.791,0.000,-,-,5369,runs/seg_port/place_02.rst
seg_port-place-04,seg_port,detailed placement,-0.033,-3.604,0.000,-,-,5610,runs/seg_port/place_02.rst
seg_port-place-05,seg_port,detailed placement,-0.033,-3.616,0.000,-,-,5386,runs/seg_port/place_02.rst
seg_port-place-06,seg_port,detailed placement,-0.031,-3.615,0.000,-,-,5133,runs/seg_port/place_02.rst
seg_port-synth-d4,seg_port,synthesis,-,-,-,-,-,4246,runs/seg_port/cross_depth.rst
seg_port-synth-d6,seg_port,synthesis,-,-,-,-,-,4438,runs/seg_port/cross_depth.rst
seg_port-synth-d8,seg_port,synthesis,-,-,-,-,-,4627,runs/seg_port/cross_depth.rst
seg_top-place-01,seg_top,detailed placement and global route,-0.130,-88.769,-0.021,1119,-,4660,runs/seg_top/place_01.rst
seg_top-place-02,seg_top,detailed placement and global route,-0.282,-89.014,-0.020,1048,-,4686,runs/seg_top/place_01.rst
seg_top-place-03,seg_top,detailed placement and global route,-0.328,-94.374,0.004,6,-,4492,runs/seg_top/place_01.rst
seg_top-place-04,seg_top,detailed placement and global route,-0.162,-90.020,-0.004,6,-,4937,runs/seg_top/place_01.rst
seg_top-place-05,seg_top,detailed placement and global route,-0.099,-89.416,-0.008,11,-,4963,runs/seg_top/place_01.rst
seg_port-cts-01,seg_port,clock tree,-0.081,-,0.005,-,-,5265,runs/seg_port/cts_01.rst
seg_port-cts-02,seg_port,clock tree,0.023,0.000,0.010,-,-,5513,runs/seg_port/cts_01.rst
seg_port-route-01,seg_port,detailed route,0.034,0.000,-0.171,0,0,5766,runs/seg_port/route_01.rst
seg_port-route-02,seg_port,detailed route,0.042,0.000,-0.017,0,0,5771,runs/seg_port/route_01.rst
seg_port-route-03,seg_port,detailed route,0.047,0.000,0.006,0,0,5840,runs/seg_port/route_01.rst
seg_port-eco-01,seg_port,ECO on the routed database,0.047,0.000,0.010,0,0,5881,runs/seg_port/eco_01.rst
seg_port-signoff-01,seg_port,sign-off,0.047,0.000,0.010,0,0,5843,runs/seg_port/signoff_01.rst
seg_port-eco-02,seg_port,ECO on the routed database,0.048,0.000,0.010,0,0,5806,runs/seg_port/signoff_02.rst
seg_port-signoff-02,seg_port,sign-off,0.047,0.000,0.006,0,0,5806,runs/seg_port/signoff_02.rst
seg_top-route-01,seg_top,detailed route,-0.048,-0.210,-0.022,63,346,-,runs/seg_top/route_01.rst
seg_top-eco-01,seg_top,ECO on the routed database,0.014,0.000,0.010,-,346,-,runs/seg_top/route_01.rst
seg_top-route-02,seg_top,detailed route,0.023,0.000,-,-,173,-,runs/seg_top/route_01.rst
seg_top-route-03,seg_top,global route (stopped by congestion),-,-,-,48344,-,-,runs/seg_top/route_01.rst
seg_top-route-04,seg_top,detailed route,0.016,0.000,-0.004,0,0,-,runs/seg_top/route_01.rst
seg_top-route-05,seg_top,detailed route,0.016,0.000,0.005,0,0,-,runs/seg_top/route_01.rst
seg_top-eco-05,seg_top,ECO on the routed database,0.016,0.000,0.011,0,0,7768,runs/seg_top/route_01.rst
seg_top-signoff-01,seg_top,sign-off,0.016,0.000,0.011,0,0,7768,runs/seg_top/signoff_01.rst
seg_top-ir-01,seg_top,detailed route (trial grid; ir check alone),-,-,-,-,0,-,runs/seg_top/route_02.rst
seg_top-route-06,seg_top,detailed route,0.019,0.000,0.007,2853,0,-,runs/seg_top/route_02.rst
seg_top-eco-06,seg_top,ECO on the routed database,0.019,0.000,0.010,0,0,-,runs/seg_top/route_02.rst
seg_top-cross-01,seg_top,sign-off structure and crossings alone,-,-,-,-,-,-,runs/seg_top/signoff_02.rst
seg_top-signoff-02,seg_top,sign-off,0.019,0.000,0.010,0,0,7929,runs/seg_top/signoff_02.rst
seg_top-route-07t,seg_top,detailed route (clock tree trial; hierarchy report and ir check alone),-,-,-,2167,-,-,runs/seg_top/clock_01.rst
seg_top-route-07,seg_top,detailed route,0.016,0.000,0.004,2167,0,-,runs/seg_top/clock_01.rst
seg_top-eco-07,seg_top,ECO on the routed database,0.016,0.000,0.009,0,0,-,runs/seg_top/clock_01.rst
seg_port-eco-03,seg_port,ECO on the routed database (clean checkout),0.048,0.000,0.010,0,0,5806,runs/seg_top/signoff_03.rst
seg_port-signoff-03,seg_port,sign-off (clean checkout),0.047,0.000,0.006,0,0,5806,runs/seg_top/signoff_03.rst
seg_top-route-08,seg_top,detailed route (clean checkout),0.016,0.000,0.004,2167,0,-,runs/seg_top/signoff_03.rst
seg_top-eco-08,seg_top,ECO on the routed database (clean checkout),0.016,0.000,0.009,0,0,8191,runs/seg_top/signoff_03.rst
seg_top-signoff-03,seg_top,sign-off (clean checkout; ir fails),0.016,0.000,0.009,0,0,8191,runs/seg_top/signoff_03.rst
seg_top-eco-08t,seg_top,ECO trial (clock buffers at macro rows eased; slack and ir alone; VSS drop 2.27%),0.012,-,-0.005,0,-,-,runs/seg_top/signoff_03.rst
seg_top-ir-02,seg_top,trial of M5 straps every 2.7 um (ECO round; slack and ir alone; VSS drop 1.794%),0.013,0.000,0.010,0,0,-,runs/seg_top/ir_02.rst
seg_top-ir-03,seg_top,trial of M5 straps of 0.12 um every 2.7 um (flow's own report; ir alone without the partitions' power; VSS drop 1.790%),0.004,-,-0.008,0,0,-,runs/seg_top/ir_02.rst
seg_port-eco-04,seg_port,ECO on the routed database (clean checkout),0.048,0.000,0.010,0,0,5806,runs/seg_top/signoff_04.rst
seg_port-signoff-04,seg_port,sign-off (clean checkout),0.047,0.000,0.006,0,0,5806,runs/seg_top/signoff_04.rst
seg_top-route-09,seg_top,detailed route (clean checkout),0.013,0.000,0.002,4206,0,-,runs/seg_top/signoff_04.rst
seg_top-eco-09,seg_top,ECO on the routed database (clean checkout),0.013,0.000,0.010,0,0,8419,runs/seg_top/signoff_04.rst
seg_top-signoff-04,seg_top,sign-off (clean checkout; electrical fails on 9 slews),0.013,0.000,0.010,0,0,8419,runs/seg_top/signoff_04.rst
seg_top-eco-10t,seg_top,ECO trial (repair_design with 30% slew margin; electrical and slack alone; 51 pins over the slew limit),0.007,-,0.010,0,0,-,runs/seg_top/eco_10.rst
seg_top-eco-11t,seg_top,ECO trial (second round of routed repair on the extracted wires; electrical and slack alone; 0 pins over the slew limit),0.013,-,0.010,0,0,-,runs/seg_top/eco_11.rst
seg_port-eco-05,seg_port,ECO on the routed database (clean checkout),0.048,0.000,0.010,0,0,5806,runs/seg_top/signoff_05.rst
seg_port-signoff-05,seg_port,sign-off (clean checkout),0.047,0.000,0.006,0,0,5806,runs/seg_top/signoff_05.rst
seg_top-route-10,seg_top,detailed route (clean checkout),0.013,0.000,0.002,4206,0,-,runs/seg_top/signoff_05.rst
seg_top-eco-11,seg_top,ECO on the routed database with the second round on extracted wires (clean checkout),0.013,0.000,0.010,0,0,8424,runs/seg_top/signoff_05.rst
seg_top-signoff-05,seg_top,sign-off (clean checkout; SIGNOFF PASS),0.013,0.000,0.010,0,0,8424,runs/seg_top/signoff_05.rst
seg_top-hold-01t,seg_top,trial to the tree of release 1.0's flow (hold demand read before the tree stage's repair; 13364 hold buffers there),0.025,0.000,0.010,-,-,-,runs/seg_top/hold_01.rst
seg_top-hold-02t,seg_top,trial of the RX shift window + histogram SRAM clocks + hold cells + rule-based global-route estimates to detailed route (8837 hold buffers; sign-off slack alone on the base),0.021,0.000,0.008,0,0,-,runs/seg_top/hold_01.rst
seg_top-hold-03t,seg_top,trial seg_top-hold-02t with no hold margin at global route (5377 hold buffers at that stage; stopped after global route),-,-,-,-,-,-,runs/seg_top/hold_01.rst
seg_top-hold-04t,seg_top,ECO trial on seg_top-hold-02t with a 5 ps hold margin (929 hold buffers; flow's extraction),0.009,0.000,0.009,0,-,-,runs/seg_top/hold_01.rst
seg_top-hold-05t,seg_top,ECO trial on seg_top-hold-02t padding only ends that miss 5 ps; electrical failed on 4 unbuffered input ports (sign-off slack and electrical alone),0.021,0.000,0.008,0,0,-,runs/seg_top/hold_01.rst
seg_top-hold-06t,seg_top,ECO trial seg_top-hold-05t with the input ports buffered again (8837 hold buffers; 52480 instances; sign-off slack and electrical alone),0.021,0.000,0.009,0,0,-,runs/seg_top/hold_01.rst
seg_port-eco-06,seg_port,ECO on the routed database (clean checkout),0.048,0.000,0.010,0,0,5806,runs/seg_top/signoff_06.rst
seg_port-signoff-06,seg_port,sign-off (clean checkout; SIGNOFF PASS),0.047,0.000,0.006,0,0,5806,runs/seg_top/signoff_06.rst
seg_top-route-11,seg_top,detailed route (clean checkout),0.009,0.000,0.009,0,0,-,runs/seg_top/signoff_06.rst
seg_top-eco-12,seg_top,ECO on the routed database (clean checkout; four input ports buffered; no hold buffer added),0.010,0.000,0.009,0,0,6626,runs/seg_top/signoff_06.rst
seg_top-signoff-06,seg_top,sign-off (clean checkout; SIGNOFF FAIL on the shift-mode RX input budget alone; listed pending),0.021,0.000,0.009,0,0,6626,runs/seg_top/signoff_06.rst
seg_top-hold-07t,seg_top,trial with the shift-mode RX budget at the default and global-route hold repair at missed ends only; ECO (6467 hold buffers; sign-off slack and electrical alone),0.005,0.000,0.004,0,-,-,runs/seg_top/hold_02.rst
seg_top-hold-08t,seg_top,trial seg_top-hold-07t with six BUFx2 on each RX input pin; ECO (11449 hold buffers; sign-off slack and electrical alone),0.011,0.000,0.006,0,-,-,runs/seg_top/hold_02.rst
seg_top-hold-09t,seg_top,trial with one HB4xp67 and three BUFx2 on each RX input pin (7755 hold buffers; sign-off slack alone on the base),0.003,0.000,-0.003,0,-,-,runs/seg_top/hold_02.rst
seg_top-hold-10t,seg_top,trial seg_top-hold-07t with the flow's RX shift edge 5 ps late (6112 hold buffers; sign-off slack alone on the base),0.002,0.000,0.000,0,-,-,runs/seg_top/hold_02.rst
seg_top-hold-11t,seg_top,trial with seven BUFx2 on each RX input pin and the RX edge 5 ps late; ECO (10945 hold buffers; sign-off slack and electrical alone),0.006,0.000,0.005,0,-,-,runs/seg_top/hold_02.rst
seg_top-hold-12t,seg_top,trial seg_top-hold-11t with the repairs aiming at +20 ps setup; ECO (11100 hold buffers; sign-off slack and electrical alone),0.024,0.000,0.005,0,-,-,runs/seg_top/hold_02.rst
seg_port-signoff-07,seg_port,sign-off (clean checkout of 1566e71; SIGNOFF PASS),0.047,0.000,0.006,0,0,5806,runs/seg_top/signoff_07.rst
seg_top-signoff-07,seg_top,sign-off (clean checkout of 1566e71; SIGNOFF PASS at both levels; own flat hold at FF failed at -1.5 ps on four fabric outputs),0.024,0.000,0.005,0,0,6854,runs/seg_top/signoff_07.rst
seg_top-eco-13t,seg_top,ECO trial on the routed database of seg_top-signoff-07 with the core outputs' hold 10 ps further (49 hold buffers; sign-off slack and electrical alone; flat hold +4.5 ps at FF on the flow's extraction),0.024,0.000,0.005,0,-,-,runs/seg_top/signoff_07.rst
seg_port-signoff-08,seg_port,sign-off (clean checkout of f3e6a42; SIGNOFF PASS),0.047,0.000,0.006,0,0,5806,runs/seg_top/signoff_08.rst
seg_top-signoff-08,seg_top,sign-off of release 1.1 (clean checkout of f3e6a42; SIGNOFF PASS; 11127 hold buffers),0.024,0.000,0.005,0,0,6855,runs/seg_top/signoff_08.rst
seg_top-eco12-01t,seg_top,release 1.2 functional ECO trial on the routed top of seg_top-signoff-08 (36 cells added; 22 removed; sign-off failed frozen on an unmatched exception and clocks on 60.3 ps of clock slew at TT; own flat setup +11.8 ps at SS),0.023,0.000,0.005,0,-,-,runs/seg_top/eco12_01.rst
seg_top-eco12-02t,seg_top,release 1.2 ECO trial with the output buffer at its pin and a 20-ps setup aim in the routed repair (router's extraction; flat setup +23.1 ps on the flow's extraction),0.023,0.000,0.005,0,-,-,runs/seg_top/eco12_01.rst
seg_top-eco12-03t,seg_top,release 1.2 ECO trial with the new registers on the nearest clock leaf (router's extraction; sign-off frozen passed; coverage build failed on the bench's fork),0.023,0.000,0.005,0,-,-,runs/seg_top/eco12_01.rst
seg_port-signoff-09,seg_port,sign-off (clean checkout of 67d5efc beside the locked files; SIGNOFF PASS),0.047,0.000,0.006,0,0,5806,runs/seg_top/signoff_09.rst
seg_top-signoff-09,seg_top,sign-off of release 1.1 rebuilt (clean checkout of 67d5efc; SIGNOFF PASS),0.024,0.000,0.005,0,0,6855,runs/seg_top/signoff_09.rst
seg_top_eco-signoff-09,seg_top,sign-off of the release 1.2 ECO (clean checkout of 67d5efc; SIGNOFF PASS; 36 cells added; 22 removed; 191 nets rerouted),0.024,0.000,0.005,0,0,6857,runs/seg_top/signoff_09.rst
seg_top-fold-01,seg_top,lock structure bench and faults of the folded RTL before layout (PARTIAL; 4 passed; faults 9 of 9),-,-,-,-,-,-,runs/seg_top/spares13_01.rst
seg_port-spares-01t,seg_port,first partition with spares (495 in 33 clusters; sign-off passed but record; spare report 20.9 um against 20),0.037,0.000,0.008,0,0,5788,runs/seg_top/spares13_01.rst
seg_top-spares-01t,seg_top,first top with spares (675 in 45 clusters; spare report 51.8 um against 50; sign-off stopped on a full disk),-,-,-,-,-,-,runs/seg_top/spares13_01.rst
seg_top-spares-03t,seg_top,sites 4 um inside the bound and off-row registers on rows (spare report passed; hold -0.2 ps at ahb_haddr[11]),0.012,0.000,-0.000,0,0,-,runs/seg_top/spares13_01.rst
seg_top-spares-04t,seg_top,ECO round with constraints after parasitics and core input margin (hold +6.1 ps; skew across the hierarchy 189.7 ps),0.012,0.000,0.006,0,0,-,runs/seg_top/spares13_01.rst
seg_top-spares-07t,seg_top,two clock gates split (skew across the hierarchy 108.5 ps at SS),0.012,0.000,0.005,0,0,-,runs/seg_top/spares13_01.rst
seg_top-spares-08t,seg_top,SRAM clock hook within 200 um (skew 86.0 ps; flat hold SS -2.6 ps),0.015,0.000,0.005,0,0,-,runs/seg_top/spares13_01.rst
seg_port-signoff-10,seg_port,release 1.3 sign-off (clean checkout of 053d2d9 beside the locked files; SIGNOFF PASS; 525 spares),0.025,0.000,0.007,0,0,5822,runs/seg_top/signoff_10.rst
seg_top-signoff-10,seg_top,release 1.3 sign-off (clean checkout of 053d2d9; SIGNOFF PASS; 690 spares; own checks 30 passed 1 failed),0.015,0.000,0.005,0,0,6697,runs/seg_top/signoff_10.rst
seg_top-slots-01t,seg_top,ring-order slots on release 1.3's flow (skew 117.2 ps; bank 1 SRAMs at 547.8 ps),0.012,0.000,0.009,0,0,-,runs/seg_top/slots14_01.rst
seg_top-slots-02t,seg_top,late SRAM correction within 200 um (write gate detour; insertion 631.0 ps),0.012,0.000,0.010,0,0,-,runs/seg_top/slots14_01.rst
seg_top-slots-03t,seg_top,gate moved to its large group (no change from 02t; not kept),0.012,0.000,0.010,0,0,-,runs/seg_top/slots14_01.rst
seg_top-slots-04t,seg_top,upper clock nets on M4 to M7 (skew 89.3 ps; flat hold SS -3.2 ps),0.011,0.000,0.010,0,0,-,runs/seg_top/slots14_01.rst
seg_top-slots-05t,seg_top,late SRAM correction within 120 um (skew 108.2 ps; not kept),0.014,0.000,0.006,0,0,-,runs/seg_top/slots14_01.rst
seg_top-slots-06t,seg_top,core output hold margin 15 ps (flat hold SS -2.0 / FF -8.5 ps; not kept),0.011,0.000,0.010,0,0,-,runs/seg_top/slots14_01.rst
seg_port-signoff-11,seg_port,release 1.4 sign-off (clean checkout of a64ee72 beside the locked files; SIGNOFF PASS; 540 spares),0.044,0.000,0.006,0,0,5866,runs/seg_top/signoff_11.rst
seg_top-signoff-11,seg_top,release 1.4 sign-off (clean checkout of a64ee72; SIGNOFF PASS; 705 spares; own checks 29 passed 2 failed),0.011,0.000,0.010,0,0,7010,runs/seg_top/signoff_11.rst
seg_top-flat-01t,seg_top,release 1.4 routed top; routed repair pads missed ends only; flat padding 24/10 ps a stage to 5 ps (flat hold FF -0.6 ps; not kept),-,-,-,0,0,-,runs/seg_top/flat15_01.rst
seg_top-flat-02t,seg_top,top from its tree with LVT RX delay stages; no flat padding (flat setup +26.6 ps; flat hold FF -4.8 ps),0.027,0.000,0.005,0,0,-,runs/seg_top/flat15_01.rst
seg_top-flat-03t,seg_top,release 1.4 routed top; flat padding 15/6 ps a stage to 10 ps (flat hold +22.3 / +4.8 ps; flat setup +11.4 ps),0.012,0.000,0.005,0,0,-,runs/seg_top/flat15_01.rst
seg_top-flat-04t,seg_top,02t's routed top with 03t's ECO round (hierarchy report PASS; 11048 hold buffers),-,-,-,0,0,-,runs/seg_top/flat15_01.rst
seg_top-flat-05t,seg_top,04t again with the committed ECO round (a5768d3; same figures),0.027,0.000,0.005,0,0,-,runs/seg_top/flat15_01.rst
seg_port-signoff-12,seg_port,release 1.5 sign-off (clean checkout of 57fe952 beside the locked files; SIGNOFF PASS; partition of run 11),0.044,0.000,0.006,0,0,5866,runs/seg_top/signoff_12.rst
seg_top-signoff-12,seg_top,release 1.5 sign-off (clean checkout of 57fe952; SIGNOFF PASS; own checks 32 passed 0 failed; 11048 hold buffers),0.027,0.000,0.005,0,0,6764,runs/seg_top/signoff_12.rst
