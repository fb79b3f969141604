name,figure,value
sukkur_bde,bench_burst_cycles,97
sukkur_bde,bench_delay_cycles,3840
sukkur_bde,bench_record_latency_cycles,2444
sukkur_bde,bench_record_lead_cycles,803
sukkur_bde,cell_area_um2,1.80779e+06
sukkur_bde,core_area_um2,5.39875e+06
sukkur_bde,die_area_um2,5.48229e+06
sukkur_bde,excepted_endpoints,9572
sukkur_bde,exceptions,10
sukkur_bde,hold_slack_ns,0.033319
sukkur_bde,max_delays_ns,8
sukkur_bde,period_ns,8.695
sukkur_bde,power_mw,58.5948
sukkur_bde,setup_slack_ns,0.01964
sukkur_bde,synth_cells,134229
sukkur_bde,timed_endpoints,104549
sukkur_bde,wire_length_um,5.47179e+06
