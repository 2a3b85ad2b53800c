name,figure,value
aludra_dcs,bench_channels_per_cycle,4
aludra_dcs,bench_cycles,83504
aludra_dcs,bench_first_result_latency,36
aludra_dcs,bench_points_per_cycle,0.25
aludra_dcs,bench_rf_lead_pixels,448
aludra_dcs,cell_area_um2,9067.17
aludra_dcs,core_area_um2,46688.1
aludra_dcs,die_area_um2,47865.1
aludra_dcs,excepted_endpoints,0
aludra_dcs,exceptions,2
aludra_dcs,hold_slack_ns,0.003273
aludra_dcs,period_ns,1
aludra_dcs,points_per_cycle_at_8_channels,0.5
aludra_dcs,power_mw,76.0421
aludra_dcs,setup_slack_ns,0.00648
aludra_dcs,synth_cells,50919
aludra_dcs,timed_endpoints,67545
aludra_dcs,wire_length_um,567775
aludra_dcs_c8,bench_channels_per_cycle,8
aludra_dcs_c8,bench_cycles,43135
aludra_dcs_c8,bench_first_result_latency,32
aludra_dcs_c8,bench_points_per_cycle,0.4989
aludra_dcs_c8,bench_rf_lead_pixels,448
aludra_dcs_c8,cell_area_um2,11597.2
aludra_dcs_c8,core_area_um2,51100
aludra_dcs_c8,die_area_um2,52330
aludra_dcs_c8,excepted_endpoints,0
aludra_dcs_c8,exceptions,2
aludra_dcs_c8,hold_slack_ns,0.006962
aludra_dcs_c8,period_ns,1
aludra_dcs_c8,power_mw,89.0249
aludra_dcs_c8,setup_slack_ns,0.016688
aludra_dcs_c8,synth_cells,64839
aludra_dcs_c8,timed_endpoints,79055
aludra_dcs_c8,wire_length_um,682185
aludra_dcs_eco1,bench_channels_per_cycle,4
aludra_dcs_eco1,bench_cycles,83504
aludra_dcs_eco1,bench_first_result_latency,36
aludra_dcs_eco1,bench_points_per_cycle,0.25
aludra_dcs_eco1,bench_rf_lead_pixels,448
aludra_dcs_eco1,cell_area_um2,9068.28
aludra_dcs_eco1,core_area_um2,46688.1
aludra_dcs_eco1,die_area_um2,47865.1
aludra_dcs_eco1,excepted_endpoints,0
aludra_dcs_eco1,exceptions,2
aludra_dcs_eco1,hold_slack_ns,0.002871
aludra_dcs_eco1,period_ns,1
aludra_dcs_eco1,points_per_cycle_at_8_channels,0.5
aludra_dcs_eco1,power_mw,76.0475
aludra_dcs_eco1,setup_slack_ns,0.006484
aludra_dcs_eco1,synth_cells,50019
aludra_dcs_eco1,timed_endpoints,67545
aludra_dcs_eco1,wire_length_um,567903
