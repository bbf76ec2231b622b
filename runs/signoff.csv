name,figure,value
aml,bench_mark_cycles,16720
aml,cell_area_um2,762955
aml,core_area_um2,3.80425e+06
aml,die_area_um2,3.89033e+06
aml,excepted_endpoints,2196
aml,exceptions,16
aml,hold_slack_ns,0.053495
aml,max_delays_ns,20
aml,period_ns,7
aml,power_mw,40.6658
aml,setup_slack_ns,0.220617
aml,synth_cells,36025
aml,timed_endpoints,26408
aml,wire_length_um,2.95998e+06
aml_b,bench_mark_cycles,16720
aml_b,cell_area_um2,762961
aml_b,core_area_um2,3.46318e+06
aml_b,die_area_um2,3.54629e+06
aml_b,excepted_endpoints,2196
aml_b,exceptions,16
aml_b,hold_slack_ns,0.053495
aml_b,max_delays_ns,20
aml_b,period_ns,7
aml_b,power_mw,40.6658
aml_b,setup_slack_ns,0.220611
aml_b,synth_cells,47052
aml_b,timed_endpoints,26408
aml_b,wire_length_um,2.95392e+06
