name,figure,value
bergamot_rdo,bench_both_path_share,0.149
bergamot_rdo,bench_cycles_per_64_samples,16.204
bergamot_rdo,bench_decision_latency_cycles,43
bergamot_rdo,cell_area_um2,18893.2
bergamot_rdo,core_area_um2,37550.4
bergamot_rdo,die_area_um2,38409.4
bergamot_rdo,excepted_endpoints,4
bergamot_rdo,exceptions,4
bergamot_rdo,hold_slack_ns,0.008879
bergamot_rdo,max_delays_ns,0.455
bergamot_rdo,period_ns,0.909
bergamot_rdo,power_mw,71.0633
bergamot_rdo,setup_slack_ns,0.007617
bergamot_rdo,synth_cells,130754
bergamot_rdo,timed_endpoints,65130
bergamot_rdo,wire_length_um,767485
rdo_column,cell_area_um2,205.709
rdo_column,core_area_um2,127841
rdo_column,die_area_um2,127979
rdo_column,excepted_endpoints,12
rdo_column,exceptions,4
rdo_column,hold_slack_ns,0.053289
rdo_column,max_delays_ns,0.455
rdo_column,period_ns,0.909
rdo_column,power_mw,214.665
rdo_column,setup_slack_ns,0.01088
rdo_column,synth_cells,1181
rdo_column,timed_endpoints,3420
rdo_column,wire_length_um,11192.2
