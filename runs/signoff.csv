name,figure,value
moquegua_mct,bench_delivery_gbps,57.6
moquegua_mct,bench_issue_gbps,57.6
moquegua_mct,bench_issue_latency_cycles,5
moquegua_mct,bench_line_latency_cycles,6
moquegua_mct,bench_release_latency_cycles,5
moquegua_mct,cell_area_um2,18601.7
moquegua_mct,core_area_um2,48362.7
moquegua_mct,die_area_um2,50307.9
moquegua_mct,excepted_endpoints,0
moquegua_mct,exceptions,2
moquegua_mct,hold_slack_ns,0.010305
moquegua_mct,period_ns,1.111
moquegua_mct,power_mw,125.824
moquegua_mct,setup_slack_ns,0.005035
moquegua_mct,synth_cells,103263
moquegua_mct,timed_endpoints,85658
moquegua_mct,wire_length_um,1.28346e+06
