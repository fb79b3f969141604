name,figure,value
sukkur_bde,bench_burst_cycles,97
sukkur_bde,bench_delay_cycles,3840
sukkur_bde,bench_record_latency_cycles,2444
sukkur_bde,bench_record_lead_cycles,803
sukkur_bde,cell_area_um2,1.9963e+06
sukkur_bde,core_area_um2,5.39875e+06
sukkur_bde,die_area_um2,5.48229e+06
sukkur_bde,excepted_endpoints,10026
sukkur_bde,exceptions,10
sukkur_bde,hold_slack_ns,0.037209
sukkur_bde,max_delays_ns,8
sukkur_bde,period_ns,8.695
sukkur_bde,power_mw,63.0663
sukkur_bde,setup_slack_ns,0.061648
sukkur_bde,synth_cells,153617
sukkur_bde,timed_endpoints,111824
sukkur_bde,wire_length_um,5.99311e+06
