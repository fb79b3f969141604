name,figure,value
sukkur_bde,bench_burst_cycles,87
sukkur_bde,bench_delay_cycles,3840
sukkur_bde,bench_record_latency_cycles,2428
sukkur_bde,bench_record_lead_cycles,858
sukkur_bde,cell_area_um2,1.99413e+06
sukkur_bde,core_area_um2,5.39875e+06
sukkur_bde,die_area_um2,5.48229e+06
sukkur_bde,excepted_endpoints,20500
sukkur_bde,exceptions,12
sukkur_bde,hold_slack_ns,0.034953
sukkur_bde,max_delays_ns,8
sukkur_bde,period_ns,8.695
sukkur_bde,power_mw,47.2134
sukkur_bde,setup_slack_ns,0.064701
sukkur_bde,synth_cells,165483
sukkur_bde,timed_endpoints,158334
sukkur_bde,wire_length_um,6.4404e+06
