name,figure,value
sukkur_bde,bench_burst_cycles,85
sukkur_bde,bench_delay_cycles,3840
sukkur_bde,bench_record_latency_cycles,2410
sukkur_bde,bench_record_lead_cycles,881
sukkur_bde,cell_area_um2,2.06637e+06
sukkur_bde,core_area_um2,5.39875e+06
sukkur_bde,die_area_um2,5.48229e+06
sukkur_bde,excepted_endpoints,20744
sukkur_bde,exceptions,12
sukkur_bde,hold_slack_ns,0.027804
sukkur_bde,max_delays_ns,8
sukkur_bde,period_ns,8.695
sukkur_bde,power_mw,50.6112
sukkur_bde,setup_slack_ns,0.041367
sukkur_bde,synth_cells,175324
sukkur_bde,timed_endpoints,160018
sukkur_bde,wire_length_um,6.94759e+06
