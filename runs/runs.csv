run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2,utilization_pct
canceller_synth_ii1,2026-12-23,uncommitted,canceller,synthesis,0.08,,,,,19554,662290,
canceller_synth_ii2,2026-12-23,uncommitted,canceller,synthesis,0.13,,,,,16477,628941,
canceller_ci_gate_first,2026-12-23,uncommitted,canceller,global placement (gate failed),0.324,0.000,-0.621,0.0987,,23533,726310,50.1
canceller_place_ii1,2026-12-23,uncommitted,canceller,global placement,0.108,0.000,-0.617,0.0989,,23488,726318,50.1
canceller_place_ii1,2026-12-23,uncommitted,canceller,detailed placement,0.130,0.000,-0.601,,,22000,715507,49.4
canceller_place_ii2,2026-12-23,uncommitted,canceller,detailed placement,0.042,0.000,-0.597,,,18759,678575,46.8
canceller_gate_bad_inputs,2026-12-23,uncommitted,canceller,global placement (bad inputs),,,,,,,,
grouper_synth_first,2026-12-23,uncommitted,grouper,synthesis,-5.892,-291.904,,,,13925,615745,
grouper_floorplan_first,2026-12-23,uncommitted,grouper,floorplan (check failed),,,,,,,,
grouper_place_bin_fences,2026-12-23,uncommitted,grouper,detailed placement,-6.033,-780.678,-0.729,,,17283,676719,77.1
grouper_place_module_fences,2026-12-23,uncommitted,grouper,detailed placement,-7.521,-2615.194,-0.735,,,18431,692047,77.3
grouper_place_channels,2026-12-23,uncommitted,grouper,global placement,-6.196,-939.352,-0.680,0.0934,,18338,683472,77.2
grouper_place_channels,2026-12-23,uncommitted,grouper,detailed placement,-7.102,-771.957,-0.680,,,16921,673773,77.1
grouper_place_control_fence,2026-12-23,uncommitted,grouper,global placement,-5.392,-740.062,-0.703,0.0955,,18364,683583,77.2
grouper_place_control_fence,2026-12-23,uncommitted,grouper,detailed placement,-5.562,-760.665,-0.701,,,16991,674170,77.1
grouper_place_edge_resets,2026-12-24,bc26614,grouper,detailed placement,0.579,0.000,-0.602,,,16854,287400,77.0
canceller_route_a,2026-12-23,uncommitted,canceller,detailed routing,-0.029,-0.029,0.046,2,0,23365,732884,50.6
canceller_route_a,2026-12-23,uncommitted,canceller,sign-off timing and layout,-0.067,-0.067,0.038,,0,23365,732884,
canceller_route_b,2026-12-23,uncommitted,canceller,detailed routing,0.075,0.000,0.065,,0,23086,729304,50.3
canceller_route_b,2026-12-23,uncommitted,canceller,sign-off timing and layout,0.044,0.000,0.059,,0,23086,729304,
canceller_route_c,2026-12-24,uncommitted,canceller,detailed routing,0.010,0.000,0.080,3,0,23061,728065,50.2
canceller_route_c,2026-12-24,uncommitted,canceller,sign-off (whole),0.013,0.000,0.068,,0,23061,728065,
canceller_route_d,2026-12-24,uncommitted,canceller,detailed routing,0.073,0.000,0.055,2,0,,,
canceller_route_d,2026-12-24,uncommitted,canceller,sign-off timing and layout,-0.016,-0.066,0.061,,0,,,
canceller_route_e,2026-12-24,uncommitted,canceller,detailed routing,0.158,0.000,0.047,1,0,23193,729270,50.3
canceller_signoff_first,2026-12-24,uncommitted,canceller,sign-off (whole),0.108,0.000,0.051,,0,23193,729270,
grouper_route_a,2026-12-24,uncommitted,grouper,global routing,-3.648,-10.406,-0.005,1234,,19659,322368,77.4
grouper_route_a,2026-12-24,uncommitted,grouper,detailed routing,,,,,4754,,,
grouper_route_b,2026-12-24,uncommitted,grouper,detailed routing,,,,1290,2,,,
grouper_route_c,2026-12-24,uncommitted,grouper,detailed routing,-3.104,-9.093,-0.013,1264,0,19643,323244,77.5
grouper_route_c,2026-12-24,uncommitted,grouper,sign-off (whole),-3.214,-9.878,-0.035,,16,19643,323244,
grouper_route_d,2026-12-24,uncommitted,grouper,detailed routing,-3.017,-8.951,0.096,1130,0,19832,326138,77.5
grouper_route_d,2026-12-24,uncommitted,grouper,sign-off (whole),-3.125,-9.984,0.063,,0,19832,326138,
grouper_route_e,2026-12-24,uncommitted,grouper,detailed routing,-3.432,-9.676,0.074,1076,0,19840,,77.5
grouper_route_e,2026-12-24,uncommitted,grouper,sign-off timing,-3.611,-10.170,0.047,,,19840,,
grouper_route_f,2026-12-24,uncommitted,grouper,detailed routing,-3.236,-9.089,0.112,1101,0,19980,327240,77.5
grouper_route_f,2026-12-24,uncommitted,grouper,sign-off (whole),-3.439,-9.564,0.059,,0,19980,327240,
grouper_route_g,2026-12-24,2d83dca,grouper,detailed routing,0.682,0.000,0.126,1610,0,19833,324418,77.5
grouper_route_g,2026-12-24,2d83dca,grouper,sign-off (whole),0.347,0.000,0.094,,0,19833,324420,
canceller_signoff_third,2026-12-24,7a588d8,canceller,sign-off (whole),0.090,0.000,0.057,,0,23282,345498,
grouper_route_g,2026-12-24,7a588d8,grouper,sign-off (whole) H,0.347,0.000,0.094,,0,19833,324418,
make_signoff_clean,2026-12-24,ae897af,both,make signoff (clean clone),0.347,0.000,0.094,,0,19833,324418,
canceller_route_ii2_a,2026-12-24,aeecc22,canceller,detailed routing,0.106,0.000,0.079,1,0,19850,691503,47.7
canceller_route_ii2_b,2026-12-24,uncommitted,canceller,detailed routing,0.092,0.000,0.094,0,0,19708,689839,51.9
canceller_route_ii2_c,2026-12-24,uncommitted,canceller,detailed routing (chain check failed),0.052,0.000,0.060,0,0,19714,690757,51.9
canceller_route_ii2_d,2026-12-24,ed0f6a0,canceller,detailed routing,0.051,0.000,0.076,0,0,19723,690525,51.9
canceller_route_ii2_d,2026-12-24,ed0f6a0,canceller,sign-off (whole; record failed),0.093,0.000,0.052,,0,19723,690525,
grouper_route_h,2026-12-24,uncommitted,grouper,global routing,0.660,0.000,0.052,1610,,,,77.5
grouper_route_h,2026-12-24,uncommitted,grouper,detailed routing,0.682,0.000,0.126,1610,0,19833,324418,77.5
grouper_route_i,2026-12-24,uncommitted,grouper,global routing,0.575,0.000,0.014,0,,,,77.5
grouper_route_i,2026-12-24,uncommitted,grouper,detailed routing,0.439,0.000,0.076,0,0,20127,327833,77.5
grouper_route_j,2026-12-24,uncommitted,grouper,global routing,0.407,0.000,0.130,4,,20704,332449,72.0
grouper_route_j,2026-12-24,uncommitted,grouper,detailed routing,0.554,0.000,0.092,4,0,20705,332454,72.0
grouper_route_k,2026-12-24,uncommitted,grouper,global routing,0.555,0.000,0.133,2,,20371,329301,71.9
grouper_route_l,2026-12-24,uncommitted,grouper,global routing,0.568,0.000,0.132,0,,20258,327610,71.9
grouper_route_l,2026-12-24,uncommitted,grouper,detailed routing,0.543,0.000,0.102,0,0,20259,327615,71.9
grouper_route_m,2026-12-24,5912b1f,grouper,global routing,0.645,0.000,0.135,0,,20090,331618,72.0
grouper_route_m,2026-12-24,5912b1f,grouper,detailed routing,0.643,0.000,0.101,0,0,20093,331634,72.0
grouper_route_n,2026-12-24,6ec4d87,grouper,detailed routing and ECO,0.643,0.000,0.101,0,0,20079,331545,72.0
grouper_route_n,2026-12-24,08e6417,grouper,sign-off (make signoff on a clean clone; DRC Slt.c.TM2 10),0.565,0.000,0.076,,10,20079,331550,
grouper_route_o,2026-12-24,uncommitted,grouper,global routing,0.702,0.000,0.030,2,,20247,,71.9
grouper_route_o,2026-12-24,uncommitted,grouper,detailed routing and ECO,0.386,0.000,0.086,2,0,20238,,71.9
grouper_route_p,2026-12-24,8162632,grouper,global routing,0.286,0.000,0.149,0,,20250,328014,71.9
grouper_route_p,2026-12-24,8162632,grouper,detailed routing and ECO,0.434,0.000,0.115,0,0,20239,327944,71.9
release_1_0,2026-12-24,8162632,canceller,sign-off (make signoff on a clean clone),0.093,0.000,0.052,,0,19723,690525,51.9
release_1_0,2026-12-24,8162632,grouper,sign-off (make signoff on a clean clone),0.212,0.000,0.096,,0,20239,327944,
grouper_eco_first,2026-12-24,3ce63bb,grouper,detailed routing (the ECO stage's timing before it),-0.268,-0.380,0.099,,0,,,
grouper_eco_first,2026-12-24,3ce63bb,grouper,ECO (10 cells resized and 26 nets routed again),0.572,0.000,0.099,,0,,,
release_1_0_bars,2026-12-24,5d1c82b,canceller,sign-off at the release bars (make signoff on a clean clone),0.093,0.000,0.052,,0,19723,690525,51.9
release_1_0_bars,2026-12-24,5d1c82b,grouper,sign-off at the release bars (make signoff on a clean clone),0.212,0.000,0.096,,0,20239,327944,
canceller_memory_reads,2026-12-24,7ddb94c,canceller,final database (flow figures; sign-off power 43.51 mW),0.122,0.000,0.066,,0,19756,305681,51.9
ties_before,2026-12-24,7ddb94c,canceller,global routing,0.146,0.000,0.095,1,,19707,305414,51.9
ties_before,2026-12-24,7ddb94c,canceller,detailed routing and ECO,0.122,0.000,0.066,1,0,19756,305681,51.9
ties_before,2026-12-24,7ddb94c,grouper,global routing,0.595,0.000,0.145,1,,20251,327588,71.9
ties_before,2026-12-24,7ddb94c,grouper,detailed routing and ECO,0.650,0.000,0.120,1,0,20247,327561,71.9
ties_shared,2026-12-24,83185f3,canceller,global routing,0.141,0.000,0.078,0,,19109,301111,51.6
ties_shared,2026-12-24,83185f3,canceller,detailed routing and ECO,0.114,0.000,0.055,0,0,19151,301339,51.6
ties_shared,2026-12-24,83185f3,canceller,sign-off --only design slack electrical,0.132,,0.028,,,,,
ties_shared,2026-12-24,83185f3,grouper,global routing,0.555,0.000,0.135,0,,19772,324560,71.9
ties_shared,2026-12-24,83185f3,grouper,detailed routing and ECO,0.584,0.000,0.081,0,0,19762,324491,71.9
top_margins_base,2026-12-24,7ddb94c,grouper,detailed routing and ECO (flow's timer at sign-off's RC corners),0.297,0.000,0.099,0,0,20247,327561,71.9
top_margins_a,2026-12-24,uncommitted,grouper,sign-off slack group (repair at RC corners; margins 0.10 and 0.05 ns),0.469,0.000,0.030,0,0,20181,329900,71.9
top_margins_b,2026-12-24,82d3b8a,grouper,sign-off slack group (repair at RC corners; margins 0.11 ns),0.460,0.000,0.039,0,0,20088,329025,71.9
top_margins_c,2026-12-24,uncommitted,grouper,sign-off slack group (dead cells removed before clock-tree repair; margins 0.11 ns),0.547,0.000,0.068,0,0,20326,330651,71.9
top_margins_d,2026-12-24,uncommitted,grouper,sign-off slack group failed (margins 0.07 and 0.09 ns; input-port hold),0.640,0.000,-0.008,1,0,20104,327666,71.9
top_margins_e,2026-12-24,dd09495,grouper,sign-off slack group (margins 0.07 and 0.11 ns; ECO hold guard 0.05 ns),0.621,0.000,0.029,3,0,20283,329867,71.9
partition_antenna_figures,2026-12-24,06c7d8f,grouper,detailed routing and ECO (no diodes placed before routing),0.676,0.000,0.120,0,0,19697,325959,71.9
partition_antenna_figures,2026-12-24,06c7d8f,grouper,sign-off (only slack; electrical; routing; antenna),0.426,0.000,0.088,,,19697,325959,
clock_gating_before,2026-12-24,5d1c82b,canceller,clock gating report on the routed netlist of release 1.0,0.051,0.000,0.076,,,19723,690525,51.9
clock_gating_before,2026-12-24,5d1c82b,grouper,clock gating report on the routed netlist of release 1.0,0.434,0.000,0.115,,,20239,327944,71.9
clock_gating_one_gate,2026-12-24,c2662e8,canceller,detailed routing (one gate for each collar's read data),0.161,0.000,0.050,,,19475,690329,51.9
clock_gating_one_gate,2026-12-24,c2662e8,grouper,detailed routing (one gate for each collar's read data),0.734,0.000,0.079,,,20243,330047,71.9
clock_gating,2026-12-24,d700fa3,canceller,detailed routing,0.157,0.000,0.055,,0,19595,688776,51.8
clock_gating,2026-12-24,d700fa3,grouper,detailed routing,0.807,0.000,0.066,,0,19850,323725,71.9
clock_gating_tck_bad,2026-12-24,d700fa3,grouper,scan check on a netlist with a gate in front of a tck register (failed),,,,,,,,
release_1_1,2026-12-25,ead9086,canceller,sign-off (make signoff on a clean clone),0.080,0.000,0.029,0,0,19060,300425,51.5
release_1_1,2026-12-25,ead9086,grouper,sign-off (make signoff on a clean clone),0.586,0.000,0.101,1,0,19006,324039,
release_1_1_bars,2026-12-25,0b8158d,canceller,sign-off at the release bars (make signoff on a clean clone),0.080,0.000,0.029,0,0,19060,300425,51.5
release_1_1_bars,2026-12-25,0b8158d,grouper,sign-off at the release bars (make signoff on a clean clone),0.586,0.000,0.101,1,0,19006,324039,
top_clock_insertion,2026-12-25,d87057e,grouper,sign-off slack; clocks; electrical groups (tree of buffers and inverters),0.531,0.000,0.077,2,0,18946,320884,71.8
canceller_rc_b,2026-12-25,317bebb,canceller,sign-off slack group (repair at RC corners with the partition's own layer fit; margins 0.02 and 0.11 ns),0.096,0.000,0.047,,0,19425,305608,51.9
spares_a,2026-12-25,ec8afca,canceller,routed (first build with spares; early sign-off groups structure; equiv; rtl; constrained; clocks; gatesim),0.177,0.000,0.077,0,0,19672,309377,52.2
spares_a,2026-12-25,ec8afca,grouper,routed (first build with spares; early sign-off groups; two cells out of reach),0.581,0.000,0.072,1,0,20394,343174,72.1
release_1_2,2026-12-25,ef47d26,canceller,sign-off (make signoff on a clean clone),0.135,0.000,0.048,1,0,19775,311362,52.4
release_1_2,2026-12-25,ef47d26,grouper,sign-off (make signoff on a clean clone),0.554,0.000,0.105,2,0,20991,344900,
release_1_2_bars,2026-12-25,0a1b38c,canceller,sign-off at the release bars (make signoff on a clean clone),0.135,0.000,0.048,1,0,19775,311362,52.4
release_1_2_bars,2026-12-25,0a1b38c,grouper,sign-off at the release bars (make signoff on a clean clone),0.554,0.000,0.105,2,0,20991,344900,
metal_eco_a,2026-12-25,de0a086,grouper,metal ECO stage and final stage (flow variant eco),0.544,0.000,0.099,,0,20983,344896,
eco_early,2026-12-25,de0a086,grouper,sign-off of the revision (logic and function only),,,,,,,,
eco_signoff_a,2026-12-25,de0a086,grouper,sign-off of the revision (whole),0.554,0.000,0.105,,0,20991,344896,
release_1_3,2026-12-25,7acedc8,canceller,sign-off (make signoff on a clean clone),0.135,0.000,0.048,1,0,19775,311362,52.4
release_1_3,2026-12-25,7acedc8,grouper,sign-off of the metal revision (make signoff on a clean clone),0.554,0.000,0.105,,0,20991,344896,
release_1_3_bars,2026-12-25,92c589d,canceller,sign-off at the release bars (make signoff on a clean clone),0.135,0.000,0.048,1,0,19775,311362,52.4
release_1_3_bars,2026-12-25,92c589d,grouper,sign-off of the metal revision at the release bars (make signoff on a clean clone),0.554,0.000,0.105,,0,20991,344896,
r13t_canceller,2026-12-25,3a54d7a,canceller,sign-off timing of release 1.2's partition at 137.5 MHz (--only timing),0.135,0.000,0.048,,,,,
r13t_canceller_150,2026-12-25,3a54d7a,canceller,"sign-off timing of release 1.2's partition at 150 MHz, scan_in budget 2.5 ns (--only timing)",0.080,0.000,0.048,,,,,
r13t_canceller_150_budget28,2026-12-25,e67a5be,canceller,"sign-off timing of release 1.2's partition at 150 MHz, scan_in budget 2.8 ns (--only timing)",-0.168,-1.210,0.048,,,,,
r13t_grouper_eco2,2026-12-25,3a54d7a,grouper,sign-off timing of release 1.3's top at 137.5 MHz (--only timing),0.554,0.000,0.105,,,,,
r13t_grouper_eco2_150,2026-12-25,3a54d7a,grouper,sign-off timing of release 1.3's top at 150 MHz (--only timing),-0.034,-0.051,0.105,,,,,
grade150_flat_r13,2026-12-25,b5ebe08,grouper,flat timing of release 1.3's layouts at 150 MHz,-0.062,-0.092,0.051,,,,,
grade137_flat_r13,2026-12-25,b5ebe08,grouper,flat timing of release 1.3's layouts at 137.5 MHz,0.543,0.000,0.051,,,,,
metal_eco2_a,2026-12-25,687e408,grouper,"metal ECO stage eco2, paths at the changed clock pins at 150 MHz (flow timing)",0.093,0.000,0.131,,0,,,
early_grouper_eco2,2026-12-25,028e0ac,grouper,"early sign-off of the second revision at 137.5 MHz (--only logic,function), all PASS",,,,,,,,
early_grouper_eco2_150,2026-12-25,028e0ac,grouper,"early sign-off of the second revision at 150 MHz (--only logic,function), all PASS",,,,,,,,
t_grouper_eco2_150,2026-12-25,0f25496,grouper,sign-off timing of the second revision at 150 MHz (--only timing),0.024,0.000,0.105,,,,,
canceller_release_1_4,2026-12-25,028e0ac,canceller,sign-off at 137.5 MHz in the checkout (29 checks with lock),0.135,0.000,0.048,1,0,19775,311362,52.4
canceller_150_release_1_4,2026-12-25,535b36d,canceller,sign-off at 150 MHz in the checkout (29 checks with lock),0.080,0.000,0.048,1,0,19775,311362,52.4
release_1_4,2026-12-25,857a448,canceller,sign-off at 137.5 MHz (make signoff on a clean clone),0.135,0.000,0.048,1,0,19775,311362,52.4
release_1_4,2026-12-25,857a448,canceller,sign-off at 150 MHz (make signoff on a clean clone),0.080,0.000,0.048,1,0,19775,311362,52.4
release_1_4,2026-12-25,857a448,grouper,sign-off of the second metal revision at 137.5 MHz (make signoff on a clean clone),0.554,0.000,0.105,,0,20991,344896,
release_1_4,2026-12-25,857a448,grouper,sign-off of the second metal revision at 150 MHz (make signoff on a clean clone),0.024,0.000,0.105,,0,20991,344896,
eco3_a,2026-12-26,9385086,grouper,functional ECO stage (flow variant eco3) and final stage; flow extraction at 137.5 MHz,0.544,0.000,0.068,,0,21960,,
grouper_eco3,2026-12-26,uncommitted,grouper,sign-off of the functional revision at 137.5 MHz in the checkout on the layout before the gated-clock buffers (DEF e3fd84c0; clocks and record failed),0.554,0.000,0.063,,0,21946,361060,
eco3_150_slack,2026-12-26,86112cd,grouper,sign-off slack of the functional revision at 150 MHz in the checkout,0.017,0.000,0.057,,,,,
top_a,2026-12-26,b704823,grouper,route and ECO of the repaired sources with the flow at 137.5 MHz (ECO stopped: max_cap 1),0.361,0.000,0.086,,0,,,
top_b,2026-12-26,uncommitted,grouper,final stage with the flow at 150 MHz and A_CLK moved to an earlier tree net,0.035,0.000,0.072,,0,,,
top_c,2026-12-26,uncommitted,grouper,final stage with both clock pins tried on 8 nets (u_mem_resid0.A_CLK on a gated net),0.008,0.000,0.062,,0,,,
top_d,2026-12-26,uncommitted,grouper,route and ECO with gated and inverted nets barred (ECO stopped: setup worse),-0.010,-0.020,0.081,,0,,,
top_e,2026-12-26,uncommitted,grouper,final stage with a read clock buffer per memory (input slew at most 0.15 ns),0.116,0.000,0.070,,0,,,
top_f,2026-12-26,ae28486,grouper,final stage with the buffer input slew at most 0.4 ns,0.219,0.000,0.070,,0,20617,342245,
top_f_slack_150,2026-12-26,ae28486,grouper,sign-off slack at 150 MHz in the checkout,0.231,,0.072,,,,,
top_f_slack_137,2026-12-26,ae28486,grouper,sign-off slack at 137.5 MHz in the checkout,0.837,,0.072,,,,,
top_g,2026-12-26,2ddf61e,grouper,final stage with the per-IF output hold (release layout; DEF 29edd563),0.300,0.000,0.050,1,0,20327,,
top_g_slack_150,2026-12-26,2ddf61e,grouper,sign-off slack at 150 MHz in the checkout,0.312,,0.030,,,,,
top_g_slack_137,2026-12-26,2ddf61e,grouper,sign-off slack at 137.5 MHz in the checkout,0.918,,0.030,,,,,
grouper_first_1_6,2026-12-26,2ddf61e,grouper,whole sign-off at 137.5 MHz in the checkout (FAIL: levels; the partition's run predated the last RTL change),0.918,0.000,0.030,,0,,346310,
canceller_release_1_6,2026-12-26,2ddf61e,canceller,whole sign-off at 137.5 MHz (make signoff in the checkout; SIGNOFF PASS),0.135,0.000,0.048,,0,,311362,52.36
canceller_150_release_1_6,2026-12-26,2ddf61e,canceller,whole sign-off at 150 MHz (make signoff in the checkout; SIGNOFF PASS),0.080,0.000,0.048,,0,,311362,52.36
grouper_release_1_6,2026-12-26,2ddf61e,grouper,whole sign-off of the new top at 137.5 MHz (make signoff in the checkout; SIGNOFF PASS),0.918,0.000,0.030,1,0,20327,346310,
grouper_150_release_1_6,2026-12-26,2ddf61e,grouper,whole sign-off of the new top at 150 MHz (make signoff in the checkout; SIGNOFF PASS),0.312,0.000,0.030,1,0,20327,346310,
release_1_6_clone,2026-12-26,32aaac5,grouper,make signoff on a clean clone: both levels at both grades SIGNOFF PASS and every project check (top at 150 MHz shown),0.312,0.000,0.030,1,0,20327,346310,
top_r17,2026-12-26,uncommitted,grouper,final stage of the mended sources with release 1.6's flow before ID turned to 0x06 (superseded by the release layout),0.361,0.000,0.077,1,0,,,
canceller_release_1_7,2026-12-26,fb0b0dd,canceller,whole sign-off at 137.5 MHz (make signoff in the checkout; SIGNOFF PASS),0.135,0.000,0.048,,0,19775,311362,52.36
canceller_150_release_1_7,2026-12-26,fb0b0dd,canceller,whole sign-off at 150 MHz (make signoff in the checkout; SIGNOFF PASS),0.080,0.000,0.048,,0,19775,311362,52.36
grouper_layout_1_7,2026-12-26,fb0b0dd,grouper,final stage of the release layout at 150 MHz (DEF 8931108c),0.358,0.000,0.093,1,0,20795,,
grouper_release_1_7,2026-12-26,fb0b0dd,grouper,whole sign-off of the new top at 137.5 MHz (make signoff in the checkout; SIGNOFF PASS),0.861,0.000,0.095,1,0,20795,345794,
grouper_150_release_1_7,2026-12-26,fb0b0dd,grouper,whole sign-off of the new top at 150 MHz (make signoff in the checkout; SIGNOFF PASS),0.373,0.000,0.095,1,0,20795,345794,
release_1_7_clone,2026-12-26,3769c75,grouper,make signoff on a clean clone: both levels at both grades SIGNOFF PASS and every project check (top at 150 MHz shown),0.373,0.000,0.095,1,0,20795,345794,
