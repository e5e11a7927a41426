name,figure,value
rdc,bench_idle_end_ns,1922.36
rdc,bench_idle_start_ns,416.472
rdc,bench_load_end_ns,8704.5
rdc,bench_load_start_ns,1933.65
rdc,bench_samples_per_cycle,4
rdc,cell_area_um2,4869.38
rdc,core_area_um2,18893.3
rdc,die_area_um2,20176.4
rdc,excepted_endpoints,310
rdc,exceptions,16
rdc,hold_slack_ns,0.005576
rdc,max_delays_ns,24.9412
rdc,period_ns,0.94118
rdc,power_mw,64.3043
rdc,setup_slack_ns,0.008632
rdc,synth_cells,34059
rdc,timed_endpoints,19269
rdc,wire_length_um,265217
rdc_eco1,bench_idle_end_ns,1922.36
rdc_eco1,bench_idle_start_ns,416.472
rdc_eco1,bench_load_end_ns,8704.5
rdc_eco1,bench_load_start_ns,1933.65
rdc_eco1,bench_samples_per_cycle,4
rdc_eco1,cell_area_um2,4875.9
rdc_eco1,core_area_um2,18893.3
rdc_eco1,die_area_um2,20176.4
rdc_eco1,excepted_endpoints,310
rdc_eco1,exceptions,16
rdc_eco1,hold_slack_ns,0.005267
rdc_eco1,max_delays_ns,24.9412
rdc_eco1,period_ns,0.94118
rdc_eco1,power_mw,64.3229
rdc_eco1,setup_slack_ns,0.002816
rdc_eco1,synth_cells,34131
rdc_eco1,timed_endpoints,19289
rdc_eco1,wire_length_um,266516
rdc_spare,bench_idle_end_ns,1922.36
rdc_spare,bench_idle_start_ns,416.472
rdc_spare,bench_load_end_ns,8704.5
rdc_spare,bench_load_start_ns,1933.65
rdc_spare,bench_samples_per_cycle,4
rdc_spare,cell_area_um2,4932.27
rdc_spare,core_area_um2,18893.3
rdc_spare,die_area_um2,20176.4
rdc_spare,excepted_endpoints,310
rdc_spare,exceptions,16
rdc_spare,hold_slack_ns,0.005233
rdc_spare,max_delays_ns,24.9412
rdc_spare,period_ns,0.94118
rdc_spare,power_mw,64.3254
rdc_spare,setup_slack_ns,0.002787
rdc_spare,synth_cells,34131
rdc_spare,timed_endpoints,19289
rdc_spare,wire_length_um,267284
