name,figure,value
adwa_acq,bench_bin_cycles,23330
adwa_acq,bench_handoff_cycles,3
adwa_acq,bench_power_end_ns,1.85167e+06
adwa_acq,bench_power_start_ns,30592
adwa_acq,bench_slot_setup_cycles,11913
adwa_acq,bench_transform_cycles,11404
adwa_acq,cell_area_um2,1.32956e+06
adwa_acq,core_area_um2,3.85345e+06
adwa_acq,die_area_um2,4.02896e+06
adwa_acq,excepted_endpoints,10052
adwa_acq,exceptions,7
adwa_acq,hold_slack_ns,0.052685
adwa_acq,max_delays_ns,48.138
adwa_acq,period_ns,8.138
adwa_acq,power_mw,52.7154
adwa_acq,setup_slack_ns,0.134641
adwa_acq,synth_cells,59475
adwa_acq,timed_endpoints,53964
adwa_acq,wire_length_um,5.75057e+06
adwa_acq_eco,bench_abort_handoff_cycles,5
adwa_acq_eco,bench_bin_cycles,23330
adwa_acq_eco,bench_handoff_cycles,5
adwa_acq_eco,bench_power_end_ns,1.85167e+06
adwa_acq_eco,bench_power_start_ns,30592
adwa_acq_eco,bench_slot_setup_cycles,11913
adwa_acq_eco,bench_transform_cycles,11404
adwa_acq_eco,cell_area_um2,1.33161e+06
adwa_acq_eco,core_area_um2,3.85345e+06
adwa_acq_eco,die_area_um2,4.02896e+06
adwa_acq_eco,excepted_endpoints,10052
adwa_acq_eco,exceptions,7
adwa_acq_eco,hold_slack_ns,0.052671
adwa_acq_eco,max_delays_ns,48.138
adwa_acq_eco,period_ns,8.138
adwa_acq_eco,power_mw,52.72
adwa_acq_eco,setup_slack_ns,0.166703
adwa_acq_eco,synth_cells,59499
adwa_acq_eco,timed_endpoints,53964
adwa_acq_eco,wire_length_um,5.76666e+06
adwa_acq_eco3,bench_abort_handoff_cycles,5
adwa_acq_eco3,bench_bin_cycles,23330
adwa_acq_eco3,bench_handoff_cycles,5
adwa_acq_eco3,bench_power_end_ns,1.85167e+06
adwa_acq_eco3,bench_power_start_ns,30592
adwa_acq_eco3,bench_slot_setup_cycles,11913
adwa_acq_eco3,bench_transform_cycles,11404
adwa_acq_eco3,cell_area_um2,1.33219e+06
adwa_acq_eco3,core_area_um2,3.85345e+06
adwa_acq_eco3,die_area_um2,4.02896e+06
adwa_acq_eco3,excepted_endpoints,10052
adwa_acq_eco3,exceptions,7
adwa_acq_eco3,hold_slack_ns,0.053373
adwa_acq_eco3,max_delays_ns,48.138
adwa_acq_eco3,period_ns,8.138
adwa_acq_eco3,power_mw,52.7281
adwa_acq_eco3,setup_slack_ns,0.150556
adwa_acq_eco3,synth_cells,59511
adwa_acq_eco3,timed_endpoints,53964
adwa_acq_eco3,wire_length_um,5.76905e+06
