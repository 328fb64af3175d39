run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,area_um2,utilization_pct
canceller_synth_ii1,2026-12-23,uncommitted,canceller,synthesis,0.08,,,,,19554,662290,
canceller_synth_ii2,2026-12-23,uncommitted,canceller,synthesis,0.13,,,,,16477,628941,
canceller_ci_gate_first,2026-12-23,uncommitted,canceller,global placement (gate failed),0.324,0.000,-0.621,0.0987,,23533,726310,50.1
canceller_place_ii1,2026-12-23,uncommitted,canceller,global placement,0.108,0.000,-0.617,0.0989,,23488,726318,50.1
canceller_place_ii1,2026-12-23,uncommitted,canceller,detailed placement,0.130,0.000,-0.601,,,22000,715507,49.4
canceller_place_ii2,2026-12-23,uncommitted,canceller,detailed placement,0.042,0.000,-0.597,,,18759,678575,46.8
canceller_gate_bad_inputs,2026-12-23,uncommitted,canceller,global placement (bad inputs),,,,,,,,
