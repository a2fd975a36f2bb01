name,figure,value
rca,bench_decision_latency_cycles,3124
rca,cell_area_um2,11673.3
rca,core_area_um2,46707.3
rca,die_area_um2,47703.4
rca,excepted_endpoints,32418
rca,exceptions,11
rca,hold_slack_ns,0.005909
rca,max_delays_ns,10.893
rca,period_ns,0.893
rca,power_mw,62.5124
rca,setup_slack_ns,0.020855
rca,synth_cells,66792
rca,timed_endpoints,71427
rca,wire_length_um,789615
