name,figure,value
aml,bench_mark_cycles,16720
aml,cell_area_um2,760687
aml,core_area_um2,3.80425e+06
aml,die_area_um2,3.89033e+06
aml,excepted_endpoints,2180
aml,exceptions,16
aml,hold_slack_ns,0.060195
aml,max_delays_ns,20
aml,period_ns,7
aml,power_mw,39.9777
aml,setup_slack_ns,0.086935
aml,synth_cells,36032
aml,timed_endpoints,26286
aml,wire_length_um,2.95307e+06
aml_b,bench_mark_cycles,16720
aml_b,cell_area_um2,761079
aml_b,core_area_um2,3.46318e+06
aml_b,die_area_um2,3.54629e+06
aml_b,excepted_endpoints,2180
aml_b,exceptions,16
aml_b,hold_slack_ns,0.060156
aml_b,max_delays_ns,20
aml_b,period_ns,7
aml_b,power_mw,39.9856
aml_b,setup_slack_ns,0.083524
aml_b,synth_cells,47118
aml_b,timed_endpoints,26286
aml_b,wire_length_um,2.94783e+06
