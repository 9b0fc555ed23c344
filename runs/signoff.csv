name,figure,value
cell_scheduler,bench_arrival_to_grant_max_cycles,28
cell_scheduler,bench_cycles,22686
cell_scheduler,bench_grant_rate_pct,100
cell_scheduler,bench_port_to_tree_max_cycles,25
cell_scheduler,bench_window_end_ns,289741
cell_scheduler,bench_window_start_ns,43980.8
cell_scheduler,cell_area_um2,533482
cell_scheduler,core_area_um2,4.20535e+06
cell_scheduler,die_area_um2,4.27858e+06
cell_scheduler,excepted_endpoints,6016
cell_scheduler,exceptions,15
cell_scheduler,hold_slack_ns,0.11663
cell_scheduler,max_delays_ns,19.2
cell_scheduler,period_ns,12.8
cell_scheduler,power_mw,125.723
cell_scheduler,setup_slack_ns,1.49732
cell_scheduler,synth_cells,29270
cell_scheduler,timed_endpoints,94922
cell_scheduler,wire_length_um,3.99359e+06
cell_scheduler_eco,bench_arrival_to_grant_max_cycles,28
cell_scheduler_eco,bench_cycles,22686
cell_scheduler_eco,bench_grant_rate_pct,100
cell_scheduler_eco,bench_port_to_tree_max_cycles,25
cell_scheduler_eco,bench_window_end_ns,289741
cell_scheduler_eco,bench_window_start_ns,43980.8
cell_scheduler_eco,cell_area_um2,546862
cell_scheduler_eco,core_area_um2,4.20535e+06
cell_scheduler_eco,die_area_um2,4.27858e+06
cell_scheduler_eco,eco_changed_pct,3.39484
cell_scheduler_eco,excepted_endpoints,6016
cell_scheduler_eco,exceptions,15
cell_scheduler_eco,hold_slack_ns,0.156151
cell_scheduler_eco,max_delays_ns,19.2
cell_scheduler_eco,period_ns,12.8
cell_scheduler_eco,power_mw,126.736
cell_scheduler_eco,setup_slack_ns,1.21201
cell_scheduler_eco,synth_cells,29270
cell_scheduler_eco,timed_endpoints,94922
cell_scheduler_eco,wire_length_um,4.0026e+06
cell_scheduler_eco_mbist,bench_arrival_to_grant_max_cycles,28
cell_scheduler_eco_mbist,bench_cycles,22686
cell_scheduler_eco_mbist,bench_grant_rate_pct,100
cell_scheduler_eco_mbist,bench_port_to_tree_max_cycles,25
cell_scheduler_eco_mbist,bench_window_end_ns,289741
cell_scheduler_eco_mbist,bench_window_start_ns,43980.8
cell_scheduler_eco_mbist,cell_area_um2,585667
cell_scheduler_eco_mbist,core_area_um2,4.20535e+06
cell_scheduler_eco_mbist,die_area_um2,4.27858e+06
cell_scheduler_eco_mbist,eco_changed_pct,10.0928
cell_scheduler_eco_mbist,excepted_endpoints,9762
cell_scheduler_eco_mbist,exceptions,24
cell_scheduler_eco_mbist,hold_slack_ns,0.156328
cell_scheduler_eco_mbist,max_delays_ns,19.2
cell_scheduler_eco_mbist,period_ns,12.8
cell_scheduler_eco_mbist,power_mw,128.668
cell_scheduler_eco_mbist,setup_slack_ns,0.411913
cell_scheduler_eco_mbist,synth_cells,31935
cell_scheduler_eco_mbist,timed_endpoints,125327
cell_scheduler_eco_mbist,wire_length_um,4.79129e+06
cell_scheduler_eco_tp,bench_arrival_to_grant_max_cycles,28
cell_scheduler_eco_tp,bench_cycles,22686
cell_scheduler_eco_tp,bench_grant_rate_pct,100
cell_scheduler_eco_tp,bench_port_to_tree_max_cycles,25
cell_scheduler_eco_tp,bench_window_end_ns,289741
cell_scheduler_eco_tp,bench_window_start_ns,43980.8
cell_scheduler_eco_tp,cell_area_um2,555244
cell_scheduler_eco_tp,core_area_um2,4.20535e+06
cell_scheduler_eco_tp,die_area_um2,4.27858e+06
cell_scheduler_eco_tp,eco_changed_pct,2.55961
cell_scheduler_eco_tp,excepted_endpoints,6016
cell_scheduler_eco_tp,exceptions,15
cell_scheduler_eco_tp,hold_slack_ns,0.156132
cell_scheduler_eco_tp,max_delays_ns,19.2
cell_scheduler_eco_tp,period_ns,12.8
cell_scheduler_eco_tp,power_mw,127.313
cell_scheduler_eco_tp,setup_slack_ns,1.20125
cell_scheduler_eco_tp,synth_cells,29934
cell_scheduler_eco_tp,timed_endpoints,95258
cell_scheduler_eco_tp,wire_length_um,4.15204e+06
cell_scheduler_revb,bench_arrival_to_grant_max_cycles,28
cell_scheduler_revb,bench_cycles,22686
cell_scheduler_revb,bench_grant_rate_pct,100
cell_scheduler_revb,bench_port_to_tree_max_cycles,25
cell_scheduler_revb,bench_window_end_ns,289741
cell_scheduler_revb,bench_window_start_ns,43980.8
cell_scheduler_revb,cell_area_um2,582472
cell_scheduler_revb,core_area_um2,4.20535e+06
cell_scheduler_revb,die_area_um2,4.27858e+06
cell_scheduler_revb,excepted_endpoints,9766
cell_scheduler_revb,exceptions,24
cell_scheduler_revb,hold_slack_ns,0.065654
cell_scheduler_revb,max_delays_ns,19.2
cell_scheduler_revb,period_ns,12.8
cell_scheduler_revb,power_mw,131.916
cell_scheduler_revb,setup_slack_ns,1.04065
cell_scheduler_revb,synth_cells,31816
cell_scheduler_revb,timed_endpoints,125329
cell_scheduler_revb,wire_length_um,4.34606e+06
cell_scheduler_revb1,bench_arrival_to_grant_max_cycles,28
cell_scheduler_revb1,bench_cycles,22686
cell_scheduler_revb1,bench_grant_rate_pct,100
cell_scheduler_revb1,bench_port_to_tree_max_cycles,25
cell_scheduler_revb1,bench_window_end_ns,289741
cell_scheduler_revb1,bench_window_start_ns,43980.8
cell_scheduler_revb1,cell_area_um2,582472
cell_scheduler_revb1,core_area_um2,4.20535e+06
cell_scheduler_revb1,die_area_um2,4.27858e+06
cell_scheduler_revb1,excepted_endpoints,9766
cell_scheduler_revb1,exceptions,24
cell_scheduler_revb1,hold_slack_ns,0.065828
cell_scheduler_revb1,max_delays_ns,19.2
cell_scheduler_revb1,period_ns,12.8
cell_scheduler_revb1,power_mw,131.943
cell_scheduler_revb1,setup_slack_ns,1.04065
cell_scheduler_revb1,synth_cells,31721
cell_scheduler_revb1,timed_endpoints,125365
cell_scheduler_revb1,wire_length_um,4.34953e+06
