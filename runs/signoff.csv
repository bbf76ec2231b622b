name,figure,value
aml,bench_mark_cycles,16720
aml,cell_area_um2,746203
aml,core_area_um2,3.80425e+06
aml,die_area_um2,3.89033e+06
aml,excepted_endpoints,2180
aml,exceptions,16
aml,hold_slack_ns,0.059069
aml,max_delays_ns,20
aml,period_ns,7
aml,power_mw,39.1331
aml,setup_slack_ns,0.14315
aml,synth_cells,36032
aml,timed_endpoints,26282
aml,wire_length_um,2.91974e+06
