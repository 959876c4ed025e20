run,level,commit or state,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,core area um2,notes
cfe_group_pdn_metal5,cfe_group,working tree at 29e0cbb,pdn,,,,,,1349641,PDN-0179 with Metal5 straps in the core grid; Metal1 rails kept on TopMetal1 (cfe_group_pdn_metal5.rst)
cfe_group_cts_tie_nets,cfe_group,working tree at a23202c,cts,-1.051,-179.7,0.047,,,1344176,tie and scan enable nets unbuffered at 38 to 90 ns slew (cfe_group_cts_tie_fanout.rst)
cfe_group_cts_tie_fanout,cfe_group,working tree at a23202c,cts,-1.108,-145.9,0.042,,,1344176,own tie cell per pin; core_clk insertion 2.87 ns and spread 0.54 ns over budget (cfe_group_cts_tie_fanout.rst)
cfe_group_cts_buffer_distance,cfe_group,working tree at a23202c,cts (tree only),,,,,,1344176,trunk buffers every 200 um in place of 100: core_clk insertion 2.762 to 2.245 ns at slow; spread 0.539 to 0.361 ns (cfe_group_cts_buffer_distance.rst)
cfe_group_route_first,cfe_group,working tree at a23202c,route,-0.588,-16.6,-0.163,0,0,1344176,no repair at global route: hold misses on scan paths and 6 antenna nets after detailed route (cfe_group_route.rst)
cfe_group_route,cfe_group,working tree at a23202c,views,-0.990,-11.2,0.010,0,0,1344176,hold and fanout repair at global route and antenna rounds after detailed route; 0 antenna nets; IR estimate 0.35% VDD (cfe_group_route.rst)
noyon_cfe_cts_placed_views,noyon_cfe,working tree at a23202c,cts (stopped),-20.648,-17797.6,-14.887,,,,partition views from its placed database put 1365 delay buffers on core_clk (noyon_cfe_cts_placed_views.rst)
noyon_cfe_cts_legalization,noyon_cfe,working tree at a23202c,cts (failed),,,,,,7770145,cfg_clk tree buffers over u_group3 found no site: east ports moved beside the top region and legalizer limit raised (noyon_cfe_cts_legalization.rst)
noyon_cfe_cts,noyon_cfe,working tree at a23202c,cts,-12.529,-11298.2,-0.043,,,7770145,setup repair on the worst path only; 2432 hold buffers; core_clk insertion 4.74 ns and spread 1.12 ns at slow; cfg_clk spread 2.77 ns
noyon_cfe_route_overflow,noyon_cfe,working tree at a23202c,global route (stopped),,,,31107,,7770145,overflow on Metal3 and Metal5 in the top region; stopped at extra iteration 12 of 100 (noyon_cfe_route_overflow.rst)
cfe_group_eco_route,cfe_group,working tree at 433612b,eco (detailed route failed),0.063,0.0,0.050,,233932,1344176,stage-session figures after repair; detailed route stopped on DRT-1010 then DRT-1231 then collapsed; no eco.odb (cfe_group_eco_route.rst)
noyon_cfe_floorplan_area,noyon_cfe,working tree at 3e1628f,place (global route probe),-3.505,-2995.6,-0.614,312,,8406609,top region sized at 35% of the scan netlist (691.7 um) and placement density 0.42; three-iteration probe 31107 to 312 (noyon_cfe_floorplan_area.rst)
noyon_cfe_place_repair,noyon_cfe,working tree at 3e1628f,place,-3.328,-2844.4,-0.579,,,8406609,sg13g2_buf_1 left out of the top's repair and setup repair after legalization: -13.127 to -3.328 ns at placement (noyon_cfe_place_repair.rst)
noyon_cfe_cts_unfenced,noyon_cfe,working tree at 3e1628f,cts,-3.073,-1036.5,0.038,659,,8406609,cfg_clk 0.85 ns; 48 group clock unit cells outside the strip put smp_clkN at up to 5.33 ns with 1.26 ns spread (noyon_cfe_cts_clocks.rst)
noyon_cfe_cts_macro_diameter,noyon_cfe,working tree at 3e1628f,cts,-3.091,-1134.3,0.005,,,8406609,macro clustering within 200 um: core_clk 3.882 ns and 0.590 ns spread against 3.710 and 0.469 with the default; not kept (noyon_cfe_cts_clocks.rst)
noyon_cfe_cts_resized,noyon_cfe,working tree at 3e1628f,cts,-3.064,-1064.6,0.035,,,8406609,region members moved back into the strip; core_clk pins 1.68 to 1.91 ns; top registers 3.24 to 3.71 ns; smp_clkN 1.85 to 2.01 ns; cfg_clk 0.85 ns (noyon_cfe_cts_clocks.rst)
noyon_cfe_route_hold_legalize,noyon_cfe,working tree at 3e1628f,global route (failed),-3.494,-1086.7,-0.255,0,,8406609,DPL-0036 on a hold buffer legalized by the resizer within 100 rows during repair at global route (noyon_cfe_route.rst)
noyon_cfe_route_wire_legalize,noyon_cfe,working tree at 3e1628f,global route (failed),-3.498,-1022.2,-0.090,0,,8406609,repair without incremental routing still legalized by the resizer: DPL-0036 on two wire buffers; the top now skips repair at global route (noyon_cfe_route.rst)
cfe_group_eco_full_reroute,cfe_group,working tree at 583d6f1,eco (routed; sign-off fail),0.107,0.0,0.072,,0,1344176,every signal wire removed and routed again from the guides; sign-off slack and routing pass; net5924 antenna ratio 201.93 and B_DOUT capacitance 165.3 fF fail; no output in build/cfe_group (cfe_group_eco_route.rst)
cfe_group_signoff_1,cfe_group,3e1628f,signoff (full),-1.037,-27.67,0.012,0,0,1344176,SIGNOFF FAIL on slack and electrical only; DRC and LVS clean (cfe_group_signoff_1.rst)
noyon_cfe_route,noyon_cfe,working tree at 3e1628f,gds,-4.415,-1866.7,-0.196,0,0,8406609,no repair at global route; 0 router violations and 0 antenna nets after two antenna rounds; fast corner setup 1.026 and hold -0.037; route stage 3061 s (noyon_cfe_route.rst)
cfe_group_flow_fixes,cfe_group,working tree at efac49c,route (sign-off slack/electrical/routing/antenna pass),0.162,0.0,0.049,0,0,1344176,read data flops at the B_DOUT pins; port buffers; no sg13g2_buf_1 in repair; 0.3 ns cts margin; tree buffers split to fanout 8; buffers at far macro inputs; route repair margins (cfe_group_flow_fixes.rst)
cfe_group_signoff_2,cfe_group,d228b85,signoff (full),0.162,0.0,0.049,0,0,1344176,SIGNOFF PASS (cfe_group_signoff_2.rst)
noyon_cfe_place_start,noyon_cfe,bda4f7c,place,-2.704,-422.2,-0.569,,,8499426,rebuffer chains of 14 and 20 cells and 1.5 to 2 mm from group_enable through the merge to the prefetch heads (noyon_cfe_place_timing.rst)
noyon_cfe_place_merge_region,noyon_cfe,working tree at bda4f7c,place,-3.002,-105.0,-0.575,,,8499426,merge copy of GROUP_ENABLE and a register region for the merge; clustering evaluation worst (noyon_cfe_place_timing.rst)
noyon_cfe_place_cone_regions,noyon_cfe,working tree at bda4f7c,place (stopped),-26.158,-9773.1,,,,8499426,regions with their exclusive fan-in logic; 18202 cells moved after global placement; stopped in repair (noyon_cfe_place_timing.rst)
noyon_cfe_place_timing_driven,noyon_cfe,working tree at bda4f7c,place,0.002,0.0,-0.495,,,8512686,timing-driven global placement without regions; clustering chooses its target a cycle after evaluation (noyon_cfe_place_timing.rst)
noyon_cfe_route_congested,noyon_cfe,working tree at 36a3d03,global route (stopped),,,,5503,,8512686,timing-driven placement; 5503 overflow after three iterations (probe) and no convergence after 25 iterations in 55 minutes; stopped (noyon_cfe_route_2.rst)
noyon_cfe_place_density,noyon_cfe,working tree at 36a3d03,place (global route probe),-1.227,,-0.610,9166,,8512686,placement density 0.32 with routability-driven placement: more overflow (9166) and worse slack; not kept (noyon_cfe_route_2.rst)
noyon_cfe_cts_routability,noyon_cfe,d64a3da,cts,-1.214,-8.975,0.036,402,,8512686,routability-driven placement at +0.003 ns; clock gate enables of the prefetch rows worst after the tree; 402 overflow after three iterations with the top's lower layer adjustments (noyon_cfe_route_2.rst)
cfe_group_signoff_3,cfe_group,b7d6736,signoff (full),0.162,0.0,0.049,0,0,1344176,SIGNOFF PASS on the layout rebuilt from b7d6736 (DEF LEF and Liberty equal to those of d228b85); not written to runs/signoff.csv
noyon_cfe_route_2,noyon_cfe,d64a3da,gds,-1.893,-89.682,-0.072,0,0,8512686,repair at global route with 132 nets across the partitions held; 0 router violations and 0 antenna nets after two antenna rounds; route stage 8258 s (noyon_cfe_route_2.rst)
noyon_cfe_signoff_1,noyon_cfe,458d02c,signoff (full; drc not finished),-2.646,,-0.023,0,,8512686,setup recovery hold electrical clock slew and size miss; equivalence rtl lvs routing antenna ir gatesim bench coverage mutants pass (noyon_cfe_signoff_1.rst)
noyon_cfe_signoff_2,noyon_cfe,cd78358,signoff (full),-2.646,,-0.023,0,0,8512686,first complete run: drc levels and record pass their own items; setup recovery hold electrical clock slew and size miss (noyon_cfe_signoff_2.rst)
noyon_cfe_eco_2,noyon_cfe,3e47435,eco (detailed route),-4.487,-1685.665,0.015,0,0,8512686,ECO with every wire removed: repair took the scaled extraction from -2.756 to -0.522 at global route but the new route detoured unchanged nets; not kept (noyon_cfe_eco.rst)
noyon_cfe_eco_3,noyon_cfe,working tree at 0299935,eco (detailed route stopped),-0.522,-9.845,0.009,0,,8512686,ECO with only the 1752 changed nets taken off and the extraction in its own session: DRT-1231 at 20% of the first pass; figures at global route (noyon_cfe_eco.rst)
noyon_cfe_route_setup_trial,noyon_cfe,working tree at 0299935,route (global route repair only),-0.721,-10.029,0.029,0,,8512686,setup repair added at global route: internal paths met in its pass; up_ready input path with two hold delay cells worst after the incremental global route (noyon_cfe_route_setup_trial.rst)
noyon_cfe_rc_correlation,noyon_cfe,6202de5 on the databases of noyon_cfe_route_2,global route (estimate on route.odb),-2.073,-390.827,,0,,8512686,wire values fitted to the extraction of the route: the global route estimate of the 50 worst endpoints on the routed cells went from 1.444 to 0.257 ns optimistic and detours make the rest (noyon_cfe_rc_correlation.rst)
cfe_group_shift_resets,cfe_group,working tree at e69fb10,signoff (timing only),0.162,,0.049,,,1344176,shift resets timed as tester inputs: recovery +19.200 and removal +0.645 at slow against +0.835 bounded and no removal before (shift_reset_timing.rst)
noyon_cfe_shift_resets,noyon_cfe,working tree at e69fb10,signoff (timing only),-2.646,,-0.065,,,8512686,shift resets timed as tester inputs: recovery +20.722 at slow; removal -0.054 slow and -0.065 fast on 8 group reset synchronizer pins (shift_reset_timing.rst)
noyon_cfe_ordering_hazards,noyon_cfe,e69fb10 and 2c4ee48,bench (RTL),,,,,,,top runs late_reset and long_stop fail on e69fb10 and pass on 2c4ee48 with the other eight (noyon_cfe_ordering_hazards.rst)
noyon_cfe_orbit_starts_1,noyon_cfe,b725b6b,bench,,,,,,,random pulses across orbit starts on the RTL before the fix: review seed 5 slice 64 holds 93 of 97 records; 7 of 8 runs pass (noyon_cfe_orbit_starts.rst)
noyon_cfe_orbit_starts_2,noyon_cfe,d59562c,bench,,,,,,,9 of 9 runs pass; 958.9 MS/s; mutants 29 of 30 and 19 of 20 (noyon_cfe_orbit_starts.rst)
cfe_group_signoff_4,cfe_group,cd660ba,signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS on the layout rebuilt with shared tie cells and fitted wire values; DRC and LVS clean (cfe_group_signoff_4.rst)
noyon_cfe_rejoin_reset_access,noyon_cfe,16b47f1,bench,,,,,,,11 of 11 runs pass; 958.9 MS/s; mutants 29 of 30 and 20 of 20; next_slice[4] patch fails the rejoin run (noyon_cfe_rejoin_reset_access.rst)
noyon_cfe_route_3,noyon_cfe,cd660ba,route,-0.804,-18.327,-0.059,0,0,8512686,top rebuilt on the current RTL: reset tree at placement; port buffers; fitted wire values; critical nets first; setup repair at global route; flow extraction scaled as sign-off; route stage 9990 s (noyon_cfe_closure.rst)
noyon_cfe_signoff_3,noyon_cfe,cd660ba,signoff (timing only),-0.638,-11.23,-0.005,0,,8512686,timing checks on the layout of noyon_cfe_route_3: recovery and clock checks pass; 43 setup endpoints; removal -0.010 in shift (noyon_cfe_signoff_3.rst)
noyon_cfe_signoff_4,noyon_cfe,cd660ba,signoff (full),-0.638,-11.23,-0.010,0,0,8512686,full sign-off on the layout of noyon_cfe_route_3: DRC LVS equiv IR power bench gatesim pass; antenna 1 net (ratio 246 on Metal5); record row stale (noyon_cfe_signoff_4.rst)
noyon_cfe_eco_4,noyon_cfe,working tree at 00e5a1f on the databases of noyon_cfe_route_3,eco (routed),-0.578,,0.008,0,0,8512686,ECO on the routed database: shift hold 277 to 2 endpoints under 0.05 ns; three early clocks; routed with 0 violations and 0 antenna nets; joined_found[5] overloaded by a fanout buffer (noyon_cfe_eco_4.rst)
noyon_cfe_signoff_5,noyon_cfe,working tree at d1cc549 on the layout of noyon_cfe_eco_4,signoff (full; stopped in drc),-0.489,,,,0,8512686,machine shut down during DRC; antenna LVS equivalence hold removal recovery pass; setup 5 endpoints behind joined_found[5]; 20 slew and capacitance pins (noyon_cfe_eco_4.rst)
noyon_cfe_eco_5,noyon_cfe,working tree at d1cc549 on the databases of noyon_cfe_route_3,eco (stopped in antenna round 1),0.106,,0.050,,,8512686,fanout-only nets held in repair_design: 79 cells added and 678 nets changed; Steiner figures before routing; first router session clean; machine shut down (noyon_cfe_eco_4.rst)
cfe_group_signoff_5,cfe_group,d1cc549 (partition flow and RTL as cd660ba),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS on the partition rebuilt from an empty build folder; every recorded figure equal to cfe_group_signoff_4 (clean_rebuild.rst)
noyon_cfe_route_4,noyon_cfe,d1cc549 with the top at 8 threads (8322556),route,-0.804,-18.327,-0.059,0,0,8512686,top rebuilt from an empty build folder: every stage equal to noyon_cfe_route_3 on 8 threads instead of 9; route stage 11141 s (clean_rebuild.rst)
noyon_cfe_eco_6,noyon_cfe,d8d83e1 on the databases of noyon_cfe_route_4,eco (routed; not kept),-1.469,-1.904,-0.044,0,0,8512686,repair_design in the shift session and the typical corner in every session: -0.216 and -0.111 on Steiner estimates before routing; trials A B C place the cost on the shift repair (clean_rebuild.rst)
noyon_cfe_eco_trial_c,noyon_cfe,37aeb84 on the databases of noyon_cfe_route_4,eco (functional session only),0.108,0.0,0.050,,,8512686,the ECO as committed: shift hold repair only and three corners; 79 cells added and 678 nets changed; not routed (clean_rebuild.rst)
noyon_cfe_eco_trial_d,noyon_cfe,working tree at 94f7b59 on the databases of noyon_cfe_route_4,eco (functional session only),0.108,0.0,0.050,,,8512686,held set matched by net: equal to trial C (clean_rebuild.rst)
noyon_cfe_eco_trial_c_routed,noyon_cfe,37aeb84 on the databases of noyon_cfe_route_4,eco (routed; not kept),-1.469,-1.491,0.005,0,0,8512686,trial C routed: hold met; worst setup through a nand4 whose pins setup repair swapped so that a 239 um net was routed again at 0.153 pF (clean_rebuild.rst)
noyon_cfe_eco_trial_e,noyon_cfe,working tree at 34d6531 on the databases of noyon_cfe_route_4,eco (functional session only),0.099,0.0,0.050,,,8512686,setup repair without pin swaps: 92 cells added and 685 nets changed; not routed (clean_rebuild.rst)
noyon_cfe_eco_7,noyon_cfe,c406b68 on the databases of noyon_cfe_route_4,eco (routed),-0.045,-0.097,0.002,0,0,8512686,the ECO as committed at c406b68 (no pin swaps): 92 cells added and 685 nets changed; one router session with 0 violations; figures of the flow's extraction (noyon_cfe_eco_7.rst)
noyon_cfe_eco7_timing,noyon_cfe,dc57682 (pending list) on the layout of noyon_cfe_eco_7,signoff (slack electrical clocks parasitics corners),0.129,,0.038,,,8512686,setup hold recovery removal met in both modes; 6 electrical items (queue rows slew; two prefetch rows 311 fF; A_DIN[34] 0.385 ns at fast); clock-pin slew 202.61 ps at the three early-clocked registers (noyon_cfe_eco_7.rst)
noyon_cfe_eco_trial_h,noyon_cfe,working tree at c406b68 on the databases of noyon_cfe_route_4,eco (shift and functional sessions),0.099,0.0,-0.111,,,8512686,timer lookup; fanout held by loads without diodes; drivers sized up; hold repair left one scan input behind an early clock (noyon_cfe_eco_7.rst)
noyon_cfe_eco_trial_i,noyon_cfe,working tree at c406b68 on the databases of noyon_cfe_route_4,eco (shift and functional sessions),0.099,0.0,0.050,,,8512686,as H with buffers beside drivers without a larger size and delay cells where hold repair stops (noyon_cfe_eco_7.rst)
noyon_cfe_eco_trial_j,noyon_cfe,working tree at c406b68 on the databases of noyon_cfe_route_4,eco (shift and functional sessions),0.099,0.0,0.050,,,8512686,as I with the buffer beside the missing SRAM pin; 31 cells added and 602 nets changed (noyon_cfe_eco_7.rst)
noyon_cfe_signoff_6,noyon_cfe,dc57682 (pending list) on the layout of noyon_cfe_eco_7,signoff (full; no verdict),0.129,,0.038,,,8512686,main process killed by the out-of-memory killer during DRC; every other check reported: slack LVS routing antenna equiv IR power bench gatesim mutants pass; electrical and clocks open under their rows (noyon_cfe_eco_7.rst)
noyon_cfe_eco_8,noyon_cfe,dc57682 on the databases of noyon_cfe_route_4,eco (routed),-0.067,-0.068,-0.009,0,0,8512686,timer lookup; drivers sized or buffered; 12 far SRAM inputs buffered; early clocks through their own buffers; 85 cells added and 722 nets changed; one router session with 0 violations; figures of the flow's extraction (noyon_cfe_eco_8.rst)
noyon_cfe_signoff_7,noyon_cfe,dc57682 on the layout of noyon_cfe_eco_8,signoff (full; stopped at 1660 s),,,,,,8512686,stopped by hand: electrical failed only on its stale pending row; every other check reported by then passed with slack 42 of 42 (noyon_cfe_eco_8.rst)
noyon_cfe_signoff_8,noyon_cfe,ddd6d8c (pending list) on the layout of noyon_cfe_eco_8,signoff (full),0.070,,0.034,,0,8512686,SIGNOFF PASS noyon_cfe: 30 passed; not applicable: frozen rebuilt faults record; run with --record (noyon_cfe_eco_8.rst)
cfe_group_signoff_6,cfe_group,7a49ddc (make signoff in a clean clone),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 28 passed; partition built in 17 minutes on 6 threads and signed off in 20 minutes beside the top's layout; every figure of runs/signoff.csv equal to cfe_group_signoff_5 (release_build_1.rst)
noyon_cfe_route_5,noyon_cfe,7a49ddc (make signoff in a clean clone),route,-0.255,-0.930,-0.076,0,0,8512686,top RTL with the if/else at cfe_cluster.sv:934 (36856 synthesized cells); placement +0.121 ns; tree -0.320 ns; global route -0.545 ns after repair; route stage 4340 s on 8 threads; one clock net with an open extraction (release_build_1.rst)
noyon_cfe_eco_9,noyon_cfe,7a49ddc on the databases of noyon_cfe_route_5,eco (routed),0.048,,0.039,0,0,8512686,ECO margins 0.25 ns setup and 0.08 ns hold: 187 cells in shift and 520 in the functional session; +0.090 ns on Steiner estimates; one router session (1471 s) with 0 violations; figures of the flow's extraction (release_build_1.rst)
noyon_cfe_signoff_9,noyon_cfe,7a49ddc on the layout of noyon_cfe_eco_9,signoff (full),0.223,,0.066,,0,8512686,SIGNOFF FAIL noyon_cfe: 28 passed; failed: parasitics (clknet_4_3_0_u_cluster.slot_storage[1].slot_clk: five antenna diode pins unreached in the extraction); run with --record (release_build_1.rst)
noyon_cfe_eco_10,noyon_cfe,eb4321b on the databases of noyon_cfe_route_5 (same clone),eco (routed),0.047,,0.037,0,0,8512686,the ECO of noyon_cfe_eco_9 with the open clock net routed again: eco_placed.odb byte-equal to eco_9; one router session (1887 s) with 0 violations; no net with an open extraction after it (release_build_1.rst)
noyon_cfe_signoff_10,noyon_cfe,eb4321b on the layout of noyon_cfe_eco_10,signoff (full),0.222,,0.067,,0,8512686,SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock frozen rebuilt faults record; 3159 s; run with --record (release_build_1.rst)
noyon_cfe_eco_11,noyon_cfe,d907058 on the databases of noyon_cfe_route_5 (scratch clone; 4 threads),eco (routed),0.046,,0.040,0,0,8512686,reset ports keep 0.20 ns removal margin in the shift ECO: 3 delay cells; one router session (2209 s) with 0 violations; flat timing 0 misses on the flow extraction (shift fast removal +0.136 ns) (noyon_cfe_eco_11.rst)
noyon_cfe_cts_skew_1,noyon_cfe,working tree at d907058 on the placement of the release build,cts,-0.320,-6.369,0.039,,,8512686,partition clock pin buffers: sample clock skew 0.230 ns (smp_clk2 0.413) and 1.097 ns across the levels in the flat view (noyon_cfe_clock_skew.rst)
noyon_cfe_cts_skew_2,noyon_cfe,working tree at d907058 on the placement of the release build,cts,-0.191,-0.191,0.038,,,8512686,gated branches balanced with the pin buffers: 0.987 ns across the levels and 0.230 ns on every sample clock in the flat view; contained in the change of noyon_cfe_cts_skew_6 (noyon_cfe_clock_skew.rst)
noyon_cfe_cts_skew_3,noyon_cfe,working tree at d907058 on the placement of the release build,cts,-0.191,-0.191,0.038,,,8512686,pin buffer sized to trim the pin arrival: 1.035 ns across the levels; not kept (noyon_cfe_clock_skew.rst)
cfe_group_signoff_7,cfe_group,d907058 (make signoff in a clean clone),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 28 passed; built in 16 minutes on 6 threads; every figure of runs/signoff.csv equal to cfe_group_signoff_6 (release_build_2.rst)
noyon_cfe_route_6,noyon_cfe,d907058 (make signoff in a clean clone),route,-0.255,-0.930,-0.076,0,0,8512686,route.odb byte for byte that of noyon_cfe_route_5; route stage 4130 s on 8 threads (release_build_2.rst)
noyon_cfe_eco_12,noyon_cfe,d907058 on the databases of noyon_cfe_route_6,eco (routed),0.046,,0.040,0,0,8512686,reset port margin: 3 delay cells in shift; eco_placed.odb byte for byte that of noyon_cfe_eco_11; one router session (1394 s) with 0 violations; one TopMetal1 notch between two TopVia2 pads of u_cluster.other_newest[8] left (release_build_2.rst)
noyon_cfe_signoff_11,noyon_cfe,d907058 on the layout of noyon_cfe_eco_12,signoff (full),0.207,,0.066,,2,8512686,SIGNOFF FAIL noyon_cfe: 27 passed; failed: routing (Metal Spacing TopMetal1 on u_cluster.other_newest[8]) and drc (TM1.b at the same place); run with --record (release_build_2.rst)
noyon_cfe_eco_13,noyon_cfe,b09d093 (ECO again on noyon_cfe_route_6) and c65c372 (notch fill) in a copy of the release build folder,eco (notch fill),0.046,,0.040,0,0,8512686,the rerouting pass of b09d093 gave u_cluster.other_newest[8] the same wires; the notch stage filled its TopMetal1 notch with one patch; 0 notches after it; routed netlist byte for byte that of noyon_cfe_eco_12 (noyon_cfe_eco_13.rst)
noyon_cfe_signoff_12,noyon_cfe,c65c372 on the layout of noyon_cfe_eco_13,signoff (full),0.192,,0.066,,0,8512686,SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock frozen rebuilt faults record; DRC 3495 s; run with --record; flat timing 0 misses; clock skew 7 misses (noyon_cfe_eco_13.rst)
cfe_group_cts_skew_4,cfe_group,scratch build of b09d093 with the leaf groups (code lost with its machine),cts,-0.030,,,,,1344176,273 leaf buffers; core_clk register spread 0.387 to 0.182 ns; skew alone 0.546 to 0.352 ns (noyon_cfe_clock_skew.rst)
cfe_group_route_skew_4,cfe_group,scratch build of b09d093 with the leaf groups (code lost with its machine),route,0.819,,0.037,0,0,1344176,spread 0.218 ns against 0.413 ns; design area 903832 um2 against 897580 um2; in the release top's flat view 0.431 ns in each partition and 1.247 ns across (noyon_cfe_clock_skew.rst)
cfe_group_signoff_skew_4,cfe_group,scratch build on the layout of cfe_group_route_skew_4,signoff (full),0.912,,,,,1344176,every check passed but record (power 66.54 against 64.51 mW; setup 0.912 against 0.629 ns); not a release run (noyon_cfe_clock_skew.rst)
noyon_cfe_cts_skew_5,noyon_cfe,scratch build of b09d093 with attempts 2 and 4 at the top (code lost with its machine),cts,-0.367,,,,,8512686,1295 leaf buffers after the gated branches; 0.846 ns across the levels at the tree stage (noyon_cfe_clock_skew.rst)
noyon_cfe_cts_skew_6,noyon_cfe,scratch build of b09d093 with pin buffers first and the SRAMs in the leaf groups (code lost with its machine),cts,-0.367,,0.037,,,8512686,1397 leaf buffers; every skew target met at the tree stage: 0.732 ns across; 0.438 ns in each partition; 0.259 ns on each sample clock; insertion 4.180 ns (noyon_cfe_clock_skew.rst)
noyon_cfe_route_skew_6,noyon_cfe,scratch build on noyon_cfe_cts_skew_6 (lost with its machine),route,-0.321,,0.007,0,0,8512686,global route after repair -0.450 ns; top core_clk spread 0.219 ns at the tree and 0.352 ns routed; ECO cut off; no sign-off (noyon_cfe_clock_skew.rst)
cfe_group_signoff_8,cfe_group,9842ad6 (release build 3; make signoff in a clean clone),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 28 passed; every recorded figure equal to cfe_group_signoff_7; build folder lost with its machine (release_build_3.rst)
noyon_cfe_route_7,noyon_cfe,9842ad6 (release build 3),route,-0.255,,-0.076,0,0,8512686,route.odb byte for byte that of noyon_cfe_route_6; route stage 4883 s (release_build_3.rst)
noyon_cfe_eco_14,noyon_cfe,9842ad6 (release build 3),eco (notch fill),0.046,,0.040,0,0,8512686,final.odb final.def and final.v byte for byte those of noyon_cfe_eco_13; 1 notch filled (release_build_3.rst)
noyon_cfe_signoff_13,noyon_cfe,9842ad6 on the layout of noyon_cfe_eco_14,signoff (killed),,,,,,8512686,killed by the kernel for want of memory after design to grid had passed; a scratch build ran beside it (release_build_3.rst)
noyon_cfe_signoff_14,noyon_cfe,9842ad6 on the layout of noyon_cfe_eco_14,signoff (cut off),,,,,,8512686,run again alone; lvs gatesim rtl and ir passed; cut off in drc when its machine was shut down (release_build_3.rst)
cfe_group_signoff_9,cfe_group,9842ad6 (release build 4; make signoff in a clean clone),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 28 passed; figures equal to cfe_group_signoff_8; route 1604 s and sign-off 2159 s on a slower machine (release_build_4.rst)
cfe_group_cts_skew_7,cfe_group,9842ad6 with runs/noyon_cfe_clock_skew.patch (scratch clone; 4 threads),cts,-0.191,-0.478,0.046,,,1344176,leaf groups written again: 273 buffers; spread 0.387 to 0.182 ns and skew alone 0.546 to 0.352 ns as in cfe_group_cts_skew_4 (noyon_cfe_clock_skew.rst)
noyon_cfe_cts_skew_7,noyon_cfe,9842ad6 with runs/noyon_cfe_clock_skew.patch on the views of cfe_group_cts_skew_7 routed (scratch clone; 4 threads),cts,-0.333,-2.155,0.038,,,8512686,884 leaf buffers; every skew target met at the tree stage: 0.732 ns across; 0.428 ns in each partition; 0.252 to 0.399 ns on the sample clocks; insertion 4.333 ns; not routed (noyon_cfe_clock_skew.rst)
cfe_group_route_skew_7,cfe_group,9842ad6 with runs/noyon_cfe_clock_skew.patch (scratch clone; 4 threads),route,0.683,0.0,0.041,0,0,1344176,core_clk register spread 0.212 ns against 0.413 ns in the release route; design area 903838 um2; route stage 2404 s; not signed off (noyon_cfe_clock_skew.rst)
noyon_cfe_route_8,noyon_cfe,9842ad6 (release build 4; make signoff in a clean clone),route,-0.255,-0.930,-0.076,0,0,8512686,global route -0.527 ns and -0.545 ns after repair as in build 3; route stage 8514 s on 8 threads on a slower machine (release_build_4.rst)
noyon_cfe_eco_15,noyon_cfe,9842ad6 (release build 4),eco (notch fill),0.046,,0.040,0,0,8512686,520 cells added and 23 resized; one router session (3441 s) with 0 violations; 1 notch filled and 0 left; figures as noyon_cfe_eco_13 and _14 (release_build_4.rst)
noyon_cfe_signoff_15,noyon_cfe,9842ad6 on the layout of noyon_cfe_eco_15 (release build 4),signoff (full),0.192,,0.066,,0,8512686,SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock frozen rebuilt faults record; DRC 5812 s; run with --record and every figure as noyon_cfe_signoff_12 (release_build_4.rst)
cfe_group_signoff_10,cfe_group,3299068 (release build 5; partition inputs as 9842ad6),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 28 passed; every figure as cfe_group_signoff_9; partition to views 17 min and sign-off 22 min on 6 threads (release_build_5.rst)
noyon_cfe_route_pin_1,noyon_cfe,3299068 (ADC and downlink inputs timed at the pin; RTL of 9842ad6; scratch clone; 8 threads),route (global route only),-0.331,,0.015,0,,8512686,cts: 3075 hold buffers (1467 before) and setup -0.320 ns hold +0.039 ns; global route -0.523 ns and -0.331 ns after repair; stopped before detailed routing (release_build_5.rst)
noyon_cfe_route_9,noyon_cfe,1d814b3 (release build 5; clean clone; 8 threads),route,-1.193,-2.702,-0.075,0,0,8512686,placed -0.267 ns on u_cluster.joined_found to u_cluster.target; cts 3002 hold buffers and -0.926 ns; global route -1.632 ns and -1.564 ns after repair; route stage 5870 s (release_build_5.rst)
noyon_cfe_eco_16,noyon_cfe,1d814b3 (release build 5),eco (notch fill),-0.011,-0.011,0.035,0,0,8512686,2 hold delay cells on failing setup paths taken out; 24 resized and 22 buffers; placed +0.023 ns and hold +0.080 ns; one router session (2996 s) with 0 violations; 0 notches; worst u_cluster.store_value[66] in the flow's own extraction (release_build_5.rst)
noyon_cfe_signoff_16,noyon_cfe,1d814b3 on the layout of noyon_cfe_eco_16 (release build 5),signoff (full),0.141,,0.070,,0,8512686,SIGNOFF FAIL noyon_cfe: 28 passed; slack 42 of 42 passed; DRC 3252 s passed; clocks fail on clock-pin slew at typical 242.38 ps (150) on 16 pins of the leaf net clknet_3_1_1_u_cluster.added_clk; LVS passed; run with --record (release_build_5.rst)
cfe_group_signoff_11,cfe_group,c17a25b (release build 6; clean clone; partition inputs as 9842ad6),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 28 passed; views and DEF identical to cfe_group_signoff_10; route 1508 s and sign-off 2358 s on 6 threads on a slower machine (release_build_6.rst)
noyon_cfe_route_10,noyon_cfe,c17a25b (release build 6; clean clone; 8 threads),route,-0.853,-0.970,-0.015,0,0,8512686,placed -0.506 ns on u_cluster.ending to u_cluster.joined_found; cts split 85+6+2 leaf clock nets and 2891 hold buffers and -0.500 ns; global route -0.917 ns and -0.280 ns after repair; route stage 8255 s (release_build_6.rst)
noyon_cfe_eco_17,noyon_cfe,c17a25b (release build 6),eco (notch fill),0.193,0.0,-0.038,0,0,8512686,shift 272 cells and func 595 cells added and 3 resized; placed +0.185 ns and hold +0.080 ns; one router session (3376 s) with 0 violations; 0 notches; hold miss at u_slice_store.slice_buffer[1].memory.macro/A_DIN[39] (fast) in the flow's own extraction (release_build_6.rst)
noyon_cfe_signoff_17,noyon_cfe,c17a25b on the layout of noyon_cfe_eco_17 (release build 6),signoff (stopped before DRC ended),,,,,,8512686,20 checks passed (slack 42 of 42); clocks 40 of 41: no clock pin over its slew limit and the stale pending row of build 5's slew failed; row removed and run stopped (release_build_6.rst)
noyon_cfe_signoff_18,noyon_cfe,391423b on the layout of noyon_cfe_eco_17 (release build 6; flow inputs as c17a25b),signoff (full),0.313,,0.009,,0,8512686,SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock frozen rebuilt faults record; DRC 5449 s; run with --record (release_build_6.rst)
noyon_cfe_place_b7,noyon_cfe,working tree before 0fe93a5 (group lists; close flushed in its decision cycle),place,-1.208,-58.103,-0.449,,,8512686,41753 cells; 101 paths from the group state synchronizers through the close decision to the slice buffer data pins (noyon_cfe_group_lists.rst)
noyon_cfe_route_11,noyon_cfe,0fe93a5,route (stopped in global route),-0.870,-26.246,0.038,,,8512686,placed +0.152 ns with 41825 cells; tree stage core_clk insertion 4.874 ns spread 1.129 ns and cfg_clk spread 2.913 ns with the config unit and 114 core registers placed in the south strip; 4116 hold buffers (noyon_cfe_group_lists.rst)
noyon_cfe_cts_strip,noyon_cfe,working tree at c1d29e1 (config unit above the east partition; control registers in the top region),cts,-1.155,-21.051,0.039,,,8512686,placed -0.652 ns; core_clk spread 0.779 ns; cfg_clk spread 0.670 ns; config FIFO read side to register bus data on long wires (noyon_cfe_group_lists.rst)
noyon_cfe_route_12,noyon_cfe,228884c (config unit and control registers in the top region),route (stopped in repair after global route),-1.161,-35.437,0.041,0,,8512686,placed -0.623 ns; tree stage core_clk insertion 4.522 ns spread 0.749 ns; cfg_clk spread 0.234 ns; 3687 hold buffers; global route without overflow (42.87% used) at -1.261 ns and hold -0.177 ns; hold repair stopped with ODB-0372 on a held net across the partitions (noyon_cfe_group_lists.rst)
noyon_cfe_route_13,noyon_cfe,620860e (held nets released for hold repair),route (stopped in global route),,,,,,8512686,started at 22:51 UTC on the tree stage of noyon_cfe_route_12 and ended by the end of the session during global routing; no figure (noyon_cfe_group_lists.rst)
noyon_cfe_route_14,noyon_cfe,6b40ba3 (as noyon_cfe_route_13),route (stopped in setup repair after global route),-1.261,-79.613,-0.177,0,,8512686,global route as noyon_cfe_route_12 (42.87% used); setup repair stopped with ODB-0372 when it swapped the pins of _32411_ (sg13g2_nand3b_1) on a held net; that gate was placed at y 45 um in the south strip with all its pins in the top region (noyon_cfe_group_lists.rst)
noyon_cfe_route_15,noyon_cfe,aed1431 (top at density 0.50; setup repair at global route without pin swaps; 8 threads),route,-0.533,-1.032,-0.160,0,0,8512686,placed +0.314 ns; tree stage -0.744 ns and +0.026 ns with 3846 hold buffers; global route without overflow at -1.125 ns and -0.290 ns after repair; four router sessions with antenna rounds, 0 violations; route stage 11640 s; clock skew script on the route stage's own extraction: 1.024 ns across the levels, 0.563 ns in each partition, sample clocks 0.455 to 0.507 ns, cfg_clk insertion 2.354 ns (noyon_cfe_group_lists.rst)
noyon_cfe_eco_18,noyon_cfe,0a9a798 on the route of noyon_cfe_route_15,eco (stopped in its router session by the end of the session),,,,,,8512686,shift session: 14 clock leaf buffers (nine driving an antenna diode) and 5 repeaters for far clock pins and buffers, one repeater ahead of each sample clock's register tree, 0 shift hold endpoints under 0.05 ns; functional session: 789 cells added and 38 resized, -0.187 ns setup and +0.080 ns hold on Steiner estimates; 12 SRAM inputs under 0.10 ns of hold at fast; no routed database (noyon_cfe_group_lists.rst)
noyon_cfe_eco_19,noyon_cfe,ec34aba on the route of noyon_cfe_route_15 (clock leaf step without diode inputs; SRAM inputs held to 0.20 ns of hold),eco,-0.209,-0.504,-0.073,0,0,8512686,shift session 411 cells (9 clock leaf buffers; 5 repeaters; 4 register tree buffers); functional session 899 cells added and 38 resized (145 delay cells at SRAM inputs); -0.187 ns and +0.080 ns on estimates; router session 5960 s with 0 violations; own extraction: setup misses at u_cluster.store_value[72] up_data[7] u_cluster.target[13]; hold misses at slice_counts[22] [18] [26] at every corner (-0.073 ns slow; -0.012 ns fast); eco_shift_delay_135374 0.35 pF over its 0.30 pF limit (noyon_cfe_group_lists.rst)
noyon_cfe_eco_fix_1,noyon_cfe,94ce43e on the routed database of noyon_cfe_eco_19 (last ECO stage),eco_fix,0.014,0.0,0.067,0,0,8512686,first two runs stopped: signal 11 in the router callback at the first resize (without global_route -start_incremental); then the delay cell over its load limit left on a held net; this run: 13 resized; 165 delay cells for hold; one sg13g2_buf_4 beside eco_shift_delay_135374; +0.009 ns and +0.080 ns on estimates; router session 3263 s with three antenna rounds and 0 violations; own extraction: setup +0.014 ns (slow); hold +0.224 / +0.129 / +0.067 ns (slow / typ / fast); no pin over its slew or load limit (noyon_cfe_group_lists.rst)
cfe_group_signoff_12,cfe_group,94ce43e (make signoff of the layout with B7; partition inputs as 9842ad6),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 29 passed; DRC 2219 s; run with --record beside the top's ECO stage (noyon_cfe_group_lists.rst)
noyon_cfe_signoff_19,noyon_cfe,94ce43e on the layout of noyon_cfe_eco_fix_1 (RTL with B7),signoff (full),-0.014,,0.100,,0,8512686,SIGNOFF FAIL noyon_cfe: 29 passed; failed: slack (setup -0.013566 ns at u_uplink.count[1] and -0.004 ns at up_data[7] from up_ready; slow; 2 of 46057 endpoints); DRC 6176 s; LVS; clocks 40 of 40; electrical 19 of 19; power 299.242 mW; own checks: netlist checks pass; flat timing func slow setup -0.076 ns at u_uplink.count[1]; func fast hold +0.041 ns; clock skew func 1.273 ns across the levels; 0.563 ns in each partition; sample clocks 0.233 to 0.403 ns; --record figures not kept in signoff.csv (noyon_cfe_group_lists.rst)
cfe_group_rebuild_14,cfe_group,6f844ea (partition inputs as 9842ad6; 14 threads from the command line; new machine),views,0.560,0.0,0.041,0,0,1344176,partition to views in 12 minutes (route 482 s against 1508 s on 6 threads); route figures and route picture as cfe_group_signoff_12 (noyon_cfe_group_lists.rst)
noyon_cfe_route_16,noyon_cfe,6f844ea (flow as aed1431 at 14 threads; new machine),route,-0.533,-1.032,-0.160,0,0,8512686,placed +0.314 ns; tree -0.744 ns and hold +0.026 ns; every figure as noyon_cfe_route_15; route stage 6510 s against 11640 s at 8 threads (noyon_cfe_group_lists.rst)
noyon_cfe_eco_20,noyon_cfe,8466f09 on the route of noyon_cfe_route_16 (ECO as ec34aba),eco,-0.209,-0.504,-0.073,0,0,8512686,shift 411 cells and functional 899 cells added and 38 resized; -0.187 ns and +0.080 ns on estimates; router session 2827 s with 0 violations; every figure as noyon_cfe_eco_19 (noyon_cfe_group_lists.rst)
noyon_cfe_eco_fix_2,noyon_cfe,7346dfe on the routed database of noyon_cfe_eco_20 (last ECO stage with delay cells stepped down and one clock pin moved),eco_fix,0.010,0.0,0.057,0,0,8512686,slice_drops[2] moved from its own repeater and leaf buffer (4.884 ns) to the leaf net of slice_drops[10]; 12 of 13 delay cells on paths under 0.10 ns stepped from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1; 166 cells added and 14 resized; +0.009 ns and +0.080 ns on estimates; router session with 0 violations; clock skew script on its extraction 1.035 ns across the levels (noyon_cfe_group_lists.rst)
cfe_group_signoff_13,cfe_group,7346dfe (make signoff of the rebuilt layout with B7; partition inputs as 9842ad6),signoff (full),0.629,0.0,0.061,0,0,1344176,SIGNOFF PASS cfe_group: 29 passed; DRC 2287 s on 4 cores beside the top's last ECO stage; run with --record; every figure as cfe_group_signoff_12 (noyon_cfe_group_lists.rst)
noyon_cfe_signoff_20,noyon_cfe,7346dfe on the layout of noyon_cfe_eco_fix_2 (RTL with B7; make signoff in the rebuilt build folder),signoff (full),0.086,,0.101,,1,8512686,SIGNOFF FAIL noyon_cfe: 26 passed; failed: slack (only the stale pending row noyon_cfe:slack; every timing item met; up_data[7] +0.090 ns); routing and drc (TM2.b 2.0 um spacing between reg_data[11] and net34060 at 1279.2 1747.8 um; DRC 4536 s); clocks (clock-pin slew 259.84 ps at typ on 5 pins of eco_clock_leaf_net_834972); LVS; power 299.245 mW; --record figures not kept (noyon_cfe_group_lists.rst)
