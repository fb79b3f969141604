name,figure,value
sukkur_bde,bench_burst_cycles,79
sukkur_bde,bench_delay_cycles,3840
sukkur_bde,bench_record_latency_cycles,2402
sukkur_bde,bench_record_lead_cycles,940
sukkur_bde,cell_area_um2,2.07785e+06
sukkur_bde,core_area_um2,5.39875e+06
sukkur_bde,die_area_um2,5.48229e+06
sukkur_bde,excepted_endpoints,21044
sukkur_bde,exceptions,12
sukkur_bde,hold_slack_ns,0.040692
sukkur_bde,max_delays_ns,8
sukkur_bde,period_ns,8.695
sukkur_bde,power_mw,47.9358
sukkur_bde,setup_slack_ns,0.027909
sukkur_bde,synth_cells,182457
sukkur_bde,timed_endpoints,162924
sukkur_bde,wire_length_um,7.10152e+06
