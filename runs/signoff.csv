name,figure,value
iseo_tcn,bench_mac_busy_pct,95.1
iseo_tcn,cell_area_um2,520386
iseo_tcn,core_area_um2,3.71669e+06
iseo_tcn,die_area_um2,3.84e+06
iseo_tcn,excepted_endpoints,8
iseo_tcn,exceptions,9
iseo_tcn,hold_slack_ns,0.065665
iseo_tcn,max_delays_ns,2
iseo_tcn,period_ns,8.333
iseo_tcn,power_mw,22.3012
iseo_tcn,setup_slack_ns,0.914624
iseo_tcn,synth_cells,21529
iseo_tcn,timed_endpoints,22808
iseo_tcn,wire_length_um,2.2246e+06
iseo_tcn_final,bench_mac_busy_pct,94.9
iseo_tcn_final,cell_area_um2,549489
iseo_tcn_final,core_area_um2,3.71669e+06
iseo_tcn_final,die_area_um2,3.84e+06
iseo_tcn_final,excepted_endpoints,8
iseo_tcn_final,exceptions,9
iseo_tcn_final,hold_slack_ns,0.033008
iseo_tcn_final,max_delays_ns,2
iseo_tcn_final,period_ns,8.333
iseo_tcn_final,power_mw,22.9506
iseo_tcn_final,setup_slack_ns,0.786408
iseo_tcn_final,synth_cells,22877
iseo_tcn_final,timed_endpoints,24050
iseo_tcn_final,wire_length_um,2.39113e+06
