name,figure,value
sukkur_bde,bench_burst_cycles,79
sukkur_bde,bench_delay_cycles,3840
sukkur_bde,bench_record_latency_cycles,2402
sukkur_bde,bench_record_lead_cycles,940
sukkur_bde,cell_area_um2,2.06359e+06
sukkur_bde,core_area_um2,5.39875e+06
sukkur_bde,die_area_um2,5.48229e+06
sukkur_bde,excepted_endpoints,20976
sukkur_bde,exceptions,12
sukkur_bde,hold_slack_ns,0.040875
sukkur_bde,max_delays_ns,8
sukkur_bde,period_ns,8.695
sukkur_bde,power_mw,48.3166
sukkur_bde,setup_slack_ns,-0.023965
sukkur_bde,synth_cells,177833
sukkur_bde,timed_endpoints,161064
sukkur_bde,wire_length_um,7.03218e+06
