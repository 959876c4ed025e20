name,figure,value
cfe_group,bench_sample_rate_msps,239.73
cfe_group,bench_workload_end_ns,51287.5
cfe_group,bench_workload_start_ns,6287.5
cfe_group,cell_area_um2,705047
cfe_group,core_area_um2,1.34418e+06
cfe_group,die_area_um2,1.39629e+06
cfe_group,excepted_endpoints,870
cfe_group,exceptions,12
cfe_group,hold_slack_ns,0.060838
cfe_group,max_delays_ns,7.5
cfe_group,period_ns,7.5
cfe_group,power_mw,64.5146
cfe_group,setup_slack_ns,0.629307
cfe_group,synth_cells,23142
cfe_group,timed_endpoints,34948
cfe_group,wire_length_um,1.72186e+06
noyon_cfe,bench_sample_rate_msps,958.9
noyon_cfe,bench_steady_from_ns,21606
noyon_cfe,bench_steady_to_ns,71606
noyon_cfe,cell_area_um2,1.12424e+06
noyon_cfe,core_area_um2,8.51269e+06
noyon_cfe,die_area_um2,8.77148e+06
noyon_cfe,excepted_endpoints,2737
noyon_cfe,exceptions,20
noyon_cfe,hold_slack_ns,0.009248
noyon_cfe,max_delays_ns,7.5
noyon_cfe,period_ns,7.5
noyon_cfe,power_mw,292.339
noyon_cfe,setup_slack_ns,0.312882
noyon_cfe,synth_cells,37407
noyon_cfe,timed_endpoints,40642
noyon_cfe,wire_length_um,7.05728e+06
