name,figure,value
bergamot_rdo,bench_both_path_share,0.149
bergamot_rdo,bench_cycles_per_64_samples,16.204
bergamot_rdo,bench_decision_latency_cycles,43
bergamot_rdo,cell_area_um2,19117.4
bergamot_rdo,core_area_um2,37550.4
bergamot_rdo,die_area_um2,38409.4
bergamot_rdo,excepted_endpoints,4
bergamot_rdo,exceptions,4
bergamot_rdo,hold_slack_ns,0.004145
bergamot_rdo,max_delays_ns,0.455
bergamot_rdo,period_ns,0.909
bergamot_rdo,power_mw,73.5821
bergamot_rdo,setup_slack_ns,-0.058567
bergamot_rdo,synth_cells,130754
bergamot_rdo,timed_endpoints,64884
bergamot_rdo,wire_length_um,791550
