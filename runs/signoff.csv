name,figure,value
sar_checker,bench_ksps,250
sar_checker,bench_trip_latency,8
sar_checker,bench_vector_cycles,512
sar_checker,cell_area_um2,593479
sar_checker,core_area_um2,1.71163e+06
sar_checker,die_area_um2,2.08751e+06
sar_checker,excepted_endpoints,3242
sar_checker,exceptions,4
sar_checker,hold_slack_ns,0.087403
sar_checker,max_delays_ns,47.272
sar_checker,period_ns,7.272
sar_checker,power_mw,23.2517
sar_checker,setup_slack_ns,0.54108
sar_checker,synth_cells,29725
sar_checker,timed_endpoints,26430
sar_checker,wire_length_um,2.05081e+06
sar_checker-rev2,bench_ksps,250
sar_checker-rev2,bench_trip_latency,8
sar_checker-rev2,bench_vector_cycles,512
sar_checker-rev2,cell_area_um2,593479
sar_checker-rev2,core_area_um2,1.71163e+06
sar_checker-rev2,die_area_um2,2.08751e+06
sar_checker-rev2,excepted_endpoints,3242
sar_checker-rev2,exceptions,4
sar_checker-rev2,hold_slack_ns,0.08727
sar_checker-rev2,max_delays_ns,47.272
sar_checker-rev2,period_ns,7.272
sar_checker-rev2,power_mw,23.2537
sar_checker-rev2,setup_slack_ns,0.54108
sar_checker-rev2,synth_cells,29794
sar_checker-rev2,timed_endpoints,26430
sar_checker-rev2,wire_length_um,2.05669e+06
