name,figure,value
sar_checker,bench_ksps,250
sar_checker,bench_trip_latency,8
sar_checker,bench_vector_cycles,512
sar_checker,cell_area_um2,587319
sar_checker,core_area_um2,1.71163e+06
sar_checker,die_area_um2,2.08751e+06
sar_checker,excepted_endpoints,3298
sar_checker,exceptions,4
sar_checker,hold_slack_ns,0.072007
sar_checker,max_delays_ns,47.272
sar_checker,period_ns,7.272
sar_checker,power_mw,17.6469
sar_checker,setup_slack_ns,0.765515
sar_checker,synth_cells,30041
sar_checker,timed_endpoints,26985
sar_checker,wire_length_um,2.09729e+06
sar_checker_150,bench_ksps,250
sar_checker_150,bench_trip_latency,8
sar_checker_150,bench_vector_cycles,512
sar_checker_150,cell_area_um2,587319
sar_checker_150,core_area_um2,1.71163e+06
sar_checker_150,die_area_um2,2.08751e+06
sar_checker_150,excepted_endpoints,3298
sar_checker_150,exceptions,4
sar_checker_150,hold_slack_ns,0.072007
sar_checker_150,max_delays_ns,46.666
sar_checker_150,period_ns,6.666
sar_checker_150,power_mw,19.2504
sar_checker_150,setup_slack_ns,0.159515
sar_checker_150,synth_cells,30041
sar_checker_150,timed_endpoints,26985
sar_checker_150,wire_length_um,2.09729e+06
sar_checker_m6,bench_ksps,250
sar_checker_m6,bench_trip_latency,8
sar_checker_m6,bench_vector_cycles,512
sar_checker_m6,cell_area_um2,563313
sar_checker_m6,core_area_um2,1.56013e+06
sar_checker_m6,die_area_um2,1.9225e+06
sar_checker_m6,excepted_endpoints,3246
sar_checker_m6,exceptions,4
sar_checker_m6,hold_slack_ns,0.097844
sar_checker_m6,max_delays_ns,47.272
sar_checker_m6,period_ns,7.272
sar_checker_m6,power_mw,20.0899
sar_checker_m6,setup_slack_ns,0.120937
sar_checker_m6,synth_cells,29124
sar_checker_m6,timed_endpoints,25104
sar_checker_m6,wire_length_um,1.81367e+06
