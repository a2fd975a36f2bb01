name,figure,value
rca,bench_decision_latency_cycles,3124
rca,cell_area_um2,11747.8
rca,core_area_um2,46707.3
rca,die_area_um2,47703.4
rca,excepted_endpoints,32730
rca,exceptions,11
rca,hold_slack_ns,0.019637
rca,max_delays_ns,10.893
rca,period_ns,0.893
rca,power_mw,51.6367
rca,setup_slack_ns,0.026239
rca,synth_cells,65142
rca,timed_endpoints,72153
rca,wire_length_um,736338
rca-wake-cause,bench_decision_latency_cycles,3124
rca-wake-cause,cell_area_um2,11875.7
rca-wake-cause,core_area_um2,46707.3
rca-wake-cause,die_area_um2,47703.4
rca-wake-cause,excepted_endpoints,32480
rca-wake-cause,exceptions,11
rca-wake-cause,hold_slack_ns,0.017219
rca-wake-cause,max_delays_ns,10.893
rca-wake-cause,period_ns,0.893
rca-wake-cause,power_mw,51.9383
rca-wake-cause,setup_slack_ns,0.026332
rca-wake-cause,synth_cells,66039
rca-wake-cause,timed_endpoints,71520
rca-wake-cause,wire_length_um,763530
rca6,bench_decision_latency_cycles,2102
rca6,cell_area_um2,13607.8
rca6,core_area_um2,50408.9
rca6,die_area_um2,51443.5
rca6,excepted_endpoints,36044
rca6,exceptions,11
rca6,hold_slack_ns,0.020172
rca6,max_delays_ns,10.893
rca6,period_ns,0.893
rca6,power_mw,52.7614
rca6,setup_slack_ns,0.025148
rca6,synth_cells,76531
rca6,timed_endpoints,80408
rca6,wire_length_um,823679
