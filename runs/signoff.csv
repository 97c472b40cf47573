name,figure,value
girasol_rtu,bench_cycles,9389
girasol_rtu,bench_idle_end_ns,8531.42
girasol_rtu,bench_idle_start_ns,6713.42
girasol_rtu,bench_latency_max,18
girasol_rtu,bench_tests_per_cycle,15.9928
girasol_rtu,bench_window_end_ns,5376.28
girasol_rtu,bench_window_start_ns,1360.32
girasol_rtu,cell_area_um2,9477.03
girasol_rtu,core_area_um2,253715
girasol_rtu,die_area_um2,254113
girasol_rtu,excepted_endpoints,10824
girasol_rtu,exceptions,18
girasol_rtu,hold_slack_ns,0.002783
girasol_rtu,max_delays_ns,9.909
girasol_rtu,period_ns,0.909
girasol_rtu,power_mw,41.9085
girasol_rtu,setup_slack_ns,0.003533
girasol_rtu,synth_cells,40782
girasol_rtu,timed_endpoints,68258
girasol_rtu,wire_length_um,2.07037e+06
rtu_tile,bench_cycles,2416
rtu_tile,cell_area_um2,6775.25
rtu_tile,core_area_um2,11013.9
rtu_tile,die_area_um2,11083.3
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,1
rtu_tile,hold_slack_ns,0.004582
rtu_tile,period_ns,0.909
rtu_tile,power_mw,17.2523
rtu_tile,setup_slack_ns,0.015495
rtu_tile,synth_cells,48974
rtu_tile,timed_endpoints,25055
rtu_tile,wire_length_um,206918
