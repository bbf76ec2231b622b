name,figure,value
aml,bench_mark_cycles,16720
aml,cell_area_um2,739439
aml,core_area_um2,3.80425e+06
aml,die_area_um2,3.89033e+06
aml,excepted_endpoints,2210
aml,exceptions,16
aml,hold_slack_ns,0.061871
aml,max_delays_ns,20
aml,period_ns,7
aml,power_mw,31.5804
aml,setup_slack_ns,0.112129
aml,synth_cells,36025
aml,timed_endpoints,26415
aml,wire_length_um,2.94767e+06
aml_b,bench_mark_cycles,16720
aml_b,cell_area_um2,739439
aml_b,core_area_um2,3.46318e+06
aml_b,die_area_um2,3.54629e+06
aml_b,excepted_endpoints,2210
aml_b,exceptions,16
aml_b,hold_slack_ns,0.06187
aml_b,max_delays_ns,20
aml_b,period_ns,7
aml_b,power_mw,31.5804
aml_b,setup_slack_ns,0.112129
aml_b,synth_cells,46625
aml_b,timed_endpoints,26415
aml_b,wire_length_um,2.94158e+06
