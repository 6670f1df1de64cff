name,figure,value
sar_checker,bench_ksps,250
sar_checker,bench_trip_latency,8
sar_checker,bench_vector_cycles,512
sar_checker,cell_area_um2,593545
sar_checker,core_area_um2,1.71163e+06
sar_checker,die_area_um2,2.08751e+06
sar_checker,excepted_endpoints,3334
sar_checker,exceptions,4
sar_checker,hold_slack_ns,0.098612
sar_checker,max_delays_ns,47.272
sar_checker,period_ns,7.272
sar_checker,power_mw,17.81
sar_checker,setup_slack_ns,0.751822
sar_checker,synth_cells,29943
sar_checker,timed_endpoints,27462
sar_checker,wire_length_um,2.13992e+06
sar_checker_150,bench_ksps,250
sar_checker_150,bench_trip_latency,8
sar_checker_150,bench_vector_cycles,512
sar_checker_150,cell_area_um2,593545
sar_checker_150,core_area_um2,1.71163e+06
sar_checker_150,die_area_um2,2.08751e+06
sar_checker_150,excepted_endpoints,3334
sar_checker_150,exceptions,4
sar_checker_150,hold_slack_ns,0.098612
sar_checker_150,max_delays_ns,46.666
sar_checker_150,period_ns,6.666
sar_checker_150,power_mw,19.4283
sar_checker_150,setup_slack_ns,0.145821
sar_checker_150,synth_cells,29943
sar_checker_150,timed_endpoints,27462
sar_checker_150,wire_length_um,2.13992e+06
sar_checker_m6,bench_ksps,250
sar_checker_m6,bench_trip_latency,8
sar_checker_m6,bench_vector_cycles,512
sar_checker_m6,cell_area_um2,558467
sar_checker_m6,core_area_um2,1.56013e+06
sar_checker_m6,die_area_um2,1.9225e+06
sar_checker_m6,excepted_endpoints,3274
sar_checker_m6,exceptions,4
sar_checker_m6,hold_slack_ns,0.099444
sar_checker_m6,max_delays_ns,47.272
sar_checker_m6,period_ns,7.272
sar_checker_m6,power_mw,19.8301
sar_checker_m6,setup_slack_ns,0.14324
sar_checker_m6,synth_cells,28968
sar_checker_m6,timed_endpoints,25047
sar_checker_m6,wire_length_um,1.7766e+06
