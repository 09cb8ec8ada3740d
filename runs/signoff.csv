name,figure,value
ats_tracer,bench_cycles,4931
ats_tracer,bench_fullload_end_ns,4667.1
ats_tracer,bench_fullload_start_ns,667.1
ats_tracer,bench_header_rate_gps,6
ats_tracer,bench_idle_end_ns,4931.1
ats_tracer,bench_idle_start_ns,4731.1
ats_tracer,bench_loose_verdict_share_pct,1.988
ats_tracer,bench_verdict_latency_cycles,6
ats_tracer,cell_area_um2,21638.7
ats_tracer,core_area_um2,49082.9
ats_tracer,die_area_um2,51043
ats_tracer,excepted_endpoints,104
ats_tracer,exceptions,31
ats_tracer,hold_slack_ns,0.009398
ats_tracer,max_delays_ns,1
ats_tracer,period_ns,1
ats_tracer,power_mw,155.226
ats_tracer,setup_slack_ns,0.038485
ats_tracer,synth_cells,137512
ats_tracer,timed_endpoints,130180
ats_tracer,wire_length_um,1.44165e+06
