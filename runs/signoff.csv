name,figure,value
helmsman,bench_correlated_pct,100
helmsman,bench_track_latency_cycles,95
helmsman,cell_area_um2,1.26656e+06
helmsman,core_area_um2,3.18323e+06
helmsman,die_area_um2,6.2997e+06
helmsman,excepted_endpoints,43405
helmsman,exceptions,20
helmsman,hold_slack_ns,0.098772
helmsman,max_delays_ns,61.897
helmsman,period_ns,7.299
helmsman,power_mw,39.0323
helmsman,setup_slack_ns,0.542862
helmsman,synth_cells,45508
helmsman,timed_endpoints,129009
helmsman,wire_length_um,4.16844e+06
helmsman_eco1,bench_correlated_pct,100
helmsman_eco1,bench_track_latency_cycles,95
helmsman_eco1,cell_area_um2,1.26656e+06
helmsman_eco1,core_area_um2,3.18323e+06
helmsman_eco1,die_area_um2,6.2997e+06
helmsman_eco1,excepted_endpoints,43413
helmsman_eco1,exceptions,20
helmsman_eco1,hold_slack_ns,0.098772
helmsman_eco1,max_delays_ns,61.897
helmsman_eco1,period_ns,7.299
helmsman_eco1,power_mw,39.0468
helmsman_eco1,setup_slack_ns,0.542862
helmsman_eco1,synth_cells,45558
helmsman_eco1,timed_endpoints,129033
helmsman_eco1,wire_length_um,4.17333e+06
helmsman_r2,bench_correlated_pct,100
helmsman_r2,bench_track_latency_cycles,95
helmsman_r2,cell_area_um2,1.20926e+06
helmsman_r2,core_area_um2,3.18323e+06
helmsman_r2,die_area_um2,6.2997e+06
helmsman_r2,excepted_endpoints,43775
helmsman_r2,exceptions,20
helmsman_r2,hold_slack_ns,0.086736
helmsman_r2,max_delays_ns,61.897
helmsman_r2,period_ns,7.299
helmsman_r2,power_mw,38.346
helmsman_r2,setup_slack_ns,0.794578
helmsman_r2,synth_cells,45747
helmsman_r2,timed_endpoints,130063
helmsman_r2,wire_length_um,4.40472e+06
