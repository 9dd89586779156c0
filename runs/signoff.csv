name,figure,value
zephyr_sgm,bench_lanes,6
zephyr_sgm,bench_latency_cycles,13
zephyr_sgm,bench_rows_per_kcycle,560.25
zephyr_sgm,cell_area_um2,22335.8
zephyr_sgm,core_area_um2,78426.9
zephyr_sgm,die_area_um2,80935.1
zephyr_sgm,excepted_endpoints,0
zephyr_sgm,exceptions,2
zephyr_sgm,hold_slack_ns,0.004334
zephyr_sgm,period_ns,0.909
zephyr_sgm,power_mw,101.968
zephyr_sgm,rows_per_kcycle_at_8_lanes,747
zephyr_sgm,setup_slack_ns,0.042848
zephyr_sgm,synth_cells,110036
zephyr_sgm,timed_endpoints,124612
zephyr_sgm,wire_length_um,1.37777e+06
