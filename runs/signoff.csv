name,figure,value
iseo_tcn,bench_mac_busy_pct,95.1
iseo_tcn,cell_area_um2,536870
iseo_tcn,core_area_um2,3.71669e+06
iseo_tcn,die_area_um2,3.84e+06
iseo_tcn,excepted_endpoints,7
iseo_tcn,exceptions,10
iseo_tcn,hold_slack_ns,0.051189
iseo_tcn,max_delays_ns,10.333
iseo_tcn,period_ns,8.333
iseo_tcn,power_mw,23.3877
iseo_tcn,setup_slack_ns,0.91079
iseo_tcn,synth_cells,21480
iseo_tcn,timed_endpoints,22973
iseo_tcn,wire_length_um,2.31047e+06
iseo_tcn_150,bench_compute_from_ns,153995
iseo_tcn_150,bench_compute_to_ns,201190
iseo_tcn_150,bench_mac_busy_pct,94.9
iseo_tcn_150,bench_wait_cycles,2000
iseo_tcn_150,bench_wait_from_ns,201371
iseo_tcn_150,bench_wait_to_ns,214709
iseo_tcn_150,cell_area_um2,565628
iseo_tcn_150,core_area_um2,3.71669e+06
iseo_tcn_150,die_area_um2,3.84e+06
iseo_tcn_150,excepted_endpoints,4275
iseo_tcn_150,exceptions,10
iseo_tcn_150,hold_slack_ns,0.060437
iseo_tcn_150,max_delays_ns,8.666
iseo_tcn_150,period_ns,6.666
iseo_tcn_150,power_mw,60.9779
iseo_tcn_150,setup_slack_ns,0.099771
iseo_tcn_150,synth_cells,22885
iseo_tcn_150,timed_endpoints,24295
iseo_tcn_150,wire_length_um,2.55718e+06
iseo_tcn_final,bench_compute_from_ns,192528
iseo_tcn_final,bench_compute_to_ns,251533
iseo_tcn_final,bench_mac_busy_pct,94.9
iseo_tcn_final,bench_wait_cycles,2000
iseo_tcn_final,bench_wait_from_ns,251759
iseo_tcn_final,bench_wait_to_ns,268434
iseo_tcn_final,cell_area_um2,566944
iseo_tcn_final,core_area_um2,3.71669e+06
iseo_tcn_final,die_area_um2,3.84e+06
iseo_tcn_final,excepted_endpoints,4275
iseo_tcn_final,exceptions,10
iseo_tcn_final,hold_slack_ns,0.11289
iseo_tcn_final,max_delays_ns,10.333
iseo_tcn_final,period_ns,8.333
iseo_tcn_final,power_mw,48.7983
iseo_tcn_final,setup_slack_ns,0.906031
iseo_tcn_final,synth_cells,23033
iseo_tcn_final,timed_endpoints,24295
iseo_tcn_final,wire_length_um,2.48791e+06
iseo_tcn_final_idle,bench_compute_from_ns,192528
iseo_tcn_final_idle,bench_compute_to_ns,251533
iseo_tcn_final_idle,bench_mac_busy_pct,94.9
iseo_tcn_final_idle,bench_wait_cycles,2000
iseo_tcn_final_idle,bench_wait_from_ns,251759
iseo_tcn_final_idle,bench_wait_to_ns,268434
iseo_tcn_final_idle,cell_area_um2,566944
iseo_tcn_final_idle,core_area_um2,3.71669e+06
iseo_tcn_final_idle,die_area_um2,3.84e+06
iseo_tcn_final_idle,excepted_endpoints,4275
iseo_tcn_final_idle,exceptions,10
iseo_tcn_final_idle,hold_slack_ns,0.11289
iseo_tcn_final_idle,max_delays_ns,10.333
iseo_tcn_final_idle,period_ns,8.333
iseo_tcn_final_idle,power_mw,2.5181
iseo_tcn_final_idle,setup_slack_ns,0.906031
iseo_tcn_final_idle,synth_cells,23033
iseo_tcn_final_idle,timed_endpoints,24295
iseo_tcn_final_idle,wire_length_um,2.48791e+06
iseo_tcn_fmetal,bench_compute_from_ns,192528
iseo_tcn_fmetal,bench_compute_to_ns,251533
iseo_tcn_fmetal,bench_mac_busy_pct,94.9
iseo_tcn_fmetal,bench_wait_cycles,2000
iseo_tcn_fmetal,bench_wait_from_ns,251759
iseo_tcn_fmetal,bench_wait_to_ns,268434
iseo_tcn_fmetal,cell_area_um2,566944
iseo_tcn_fmetal,core_area_um2,3.71669e+06
iseo_tcn_fmetal,die_area_um2,3.84e+06
iseo_tcn_fmetal,excepted_endpoints,4277
iseo_tcn_fmetal,exceptions,10
iseo_tcn_fmetal,hold_slack_ns,0.113053
iseo_tcn_fmetal,max_delays_ns,10.333
iseo_tcn_fmetal,period_ns,8.333
iseo_tcn_fmetal,power_mw,48.8625
iseo_tcn_fmetal,setup_slack_ns,0.152384
iseo_tcn_fmetal,synth_cells,23024
iseo_tcn_fmetal,timed_endpoints,24301
iseo_tcn_fmetal,wire_length_um,2.49869e+06
iseo_tcn_fmetal_idle,bench_compute_from_ns,192528
iseo_tcn_fmetal_idle,bench_compute_to_ns,251533
iseo_tcn_fmetal_idle,bench_mac_busy_pct,94.9
iseo_tcn_fmetal_idle,bench_wait_cycles,2000
iseo_tcn_fmetal_idle,bench_wait_from_ns,251759
iseo_tcn_fmetal_idle,bench_wait_to_ns,268434
iseo_tcn_fmetal_idle,cell_area_um2,566944
iseo_tcn_fmetal_idle,core_area_um2,3.71669e+06
iseo_tcn_fmetal_idle,die_area_um2,3.84e+06
iseo_tcn_fmetal_idle,excepted_endpoints,4277
iseo_tcn_fmetal_idle,exceptions,10
iseo_tcn_fmetal_idle,hold_slack_ns,0.113053
iseo_tcn_fmetal_idle,max_delays_ns,10.333
iseo_tcn_fmetal_idle,period_ns,8.333
iseo_tcn_fmetal_idle,power_mw,2.52061
iseo_tcn_fmetal_idle,setup_slack_ns,0.152384
iseo_tcn_fmetal_idle,synth_cells,23024
iseo_tcn_fmetal_idle,timed_endpoints,24301
iseo_tcn_fmetal_idle,wire_length_um,2.49869e+06
iseo_tcn_metal,bench_mac_busy_pct,95.1
iseo_tcn_metal,cell_area_um2,536870
iseo_tcn_metal,core_area_um2,3.71669e+06
iseo_tcn_metal,die_area_um2,3.84e+06
iseo_tcn_metal,excepted_endpoints,7
iseo_tcn_metal,exceptions,10
iseo_tcn_metal,hold_slack_ns,0.051593
iseo_tcn_metal,max_delays_ns,10.333
iseo_tcn_metal,period_ns,8.333
iseo_tcn_metal,power_mw,23.4061
iseo_tcn_metal,setup_slack_ns,0.875619
iseo_tcn_metal,synth_cells,21512
iseo_tcn_metal,timed_endpoints,22989
iseo_tcn_metal,wire_length_um,2.34514e+06
iseo_tcn_sp,bench_compute_from_ns,192528
iseo_tcn_sp,bench_compute_to_ns,251533
iseo_tcn_sp,bench_mac_busy_pct,94.9
iseo_tcn_sp,bench_wait_cycles,2000
iseo_tcn_sp,bench_wait_from_ns,251759
iseo_tcn_sp,bench_wait_to_ns,268434
iseo_tcn_sp,cell_area_um2,553530
iseo_tcn_sp,core_area_um2,2.60023e+06
iseo_tcn_sp,die_area_um2,2.70145e+06
iseo_tcn_sp,excepted_endpoints,4275
iseo_tcn_sp,exceptions,10
iseo_tcn_sp,hold_slack_ns,0.056769
iseo_tcn_sp,max_delays_ns,10.333
iseo_tcn_sp,period_ns,8.333
iseo_tcn_sp,power_mw,47.7813
iseo_tcn_sp,setup_slack_ns,0.914222
iseo_tcn_sp,synth_cells,23144
iseo_tcn_sp,timed_endpoints,24131
iseo_tcn_sp,wire_length_um,2.29212e+06
