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
