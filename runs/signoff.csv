name,figure,value
sar_checker,bench_ksps,250
sar_checker,bench_trip_latency,8
sar_checker,bench_vector_cycles,512
sar_checker,cell_area_um2,585238
sar_checker,core_area_um2,1.71163e+06
sar_checker,die_area_um2,2.08751e+06
sar_checker,excepted_endpoints,3270
sar_checker,exceptions,4
sar_checker,hold_slack_ns,0.090904
sar_checker,max_delays_ns,47.272
sar_checker,period_ns,7.272
sar_checker,power_mw,17.7192
sar_checker,setup_slack_ns,0.502659
sar_checker,synth_cells,29690
sar_checker,timed_endpoints,26676
sar_checker,wire_length_um,2.03408e+06
