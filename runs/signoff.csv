name,figure,value
zephyr_sgm,bench_lanes,6
zephyr_sgm,bench_latency_cycles,13
zephyr_sgm,bench_rows_per_kcycle,560.25
zephyr_sgm,cell_area_um2,22348.7
zephyr_sgm,core_area_um2,78426.9
zephyr_sgm,die_area_um2,80935.1
zephyr_sgm,excepted_endpoints,0
zephyr_sgm,exceptions,2
zephyr_sgm,hold_slack_ns,0.001572
zephyr_sgm,period_ns,0.909
zephyr_sgm,power_mw,101.671
zephyr_sgm,rows_per_kcycle_at_8_lanes,747
zephyr_sgm,setup_slack_ns,0.044217
zephyr_sgm,synth_cells,110569
zephyr_sgm,timed_endpoints,126056
zephyr_sgm,wire_length_um,1.36451e+06
zephyr_sgm-eco,bench_lanes,6
zephyr_sgm-eco,bench_latency_cycles,13
zephyr_sgm-eco,bench_rows_per_kcycle,560.25
zephyr_sgm-eco,cell_area_um2,22373.3
zephyr_sgm-eco,core_area_um2,78426.9
zephyr_sgm-eco,die_area_um2,80935.1
zephyr_sgm-eco,excepted_endpoints,0
zephyr_sgm-eco,exceptions,2
zephyr_sgm-eco,hold_slack_ns,0.00157
zephyr_sgm-eco,period_ns,0.909
zephyr_sgm-eco,power_mw,101.688
zephyr_sgm-eco,rows_per_kcycle_at_8_lanes,747
zephyr_sgm-eco,setup_slack_ns,0.025299
zephyr_sgm-eco,synth_cells,110257
zephyr_sgm-eco,timed_endpoints,126078
zephyr_sgm-eco,wire_length_um,1.36923e+06
