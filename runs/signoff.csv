name,figure,value
maracal_dbc,bench_cmd_beats_per_kcycle,1000
maracal_dbc,bench_issue_latency_max,8
maracal_dbc,cell_area_um2,17598.7
maracal_dbc,core_area_um2,40417.4
maracal_dbc,die_area_um2,42161.8
maracal_dbc,excepted_endpoints,352
maracal_dbc,exceptions,10
maracal_dbc,hold_slack_ns,0.003154
maracal_dbc,max_delays_ns,1.176
maracal_dbc,period_ns,1.176
maracal_dbc,power_mw,132.334
maracal_dbc,setup_slack_ns,0.002152
maracal_dbc,synth_cells,122882
maracal_dbc,timed_endpoints,68692
maracal_dbc,wire_length_um,1.04914e+06
