name,figure,value
ats_tracer,bench_cycles,4931
ats_tracer,bench_fullload_end_ns,4667.1
ats_tracer,bench_fullload_start_ns,667.1
ats_tracer,bench_header_rate_gps,6
ats_tracer,bench_idle_end_ns,4931.1
ats_tracer,bench_idle_start_ns,4731.1
ats_tracer,bench_loose_verdict_share_pct,1.913
ats_tracer,bench_verdict_latency_cycles,6
ats_tracer,cell_area_um2,25427.1
ats_tracer,core_area_um2,49082.9
ats_tracer,die_area_um2,51043
ats_tracer,excepted_endpoints,124
ats_tracer,exceptions,31
ats_tracer,hold_slack_ns,0.009605
ats_tracer,max_delays_ns,1
ats_tracer,period_ns,1
ats_tracer,power_mw,152.321
ats_tracer,setup_slack_ns,0.038091
ats_tracer,synth_cells,149871
ats_tracer,timed_endpoints,160444
ats_tracer,wire_length_um,1.50561e+06
ats_tracer-eco1,bench_cycles,4931
ats_tracer-eco1,bench_fullload_end_ns,4667.1
ats_tracer-eco1,bench_fullload_start_ns,667.1
ats_tracer-eco1,bench_header_rate_gps,6
ats_tracer-eco1,bench_idle_end_ns,4931.1
ats_tracer-eco1,bench_idle_start_ns,4731.1
ats_tracer-eco1,bench_loose_verdict_share_pct,1.988
ats_tracer-eco1,bench_verdict_latency_cycles,6
ats_tracer-eco1,cell_area_um2,21809
ats_tracer-eco1,core_area_um2,49082.9
ats_tracer-eco1,die_area_um2,51043
ats_tracer-eco1,excepted_endpoints,104
ats_tracer-eco1,exceptions,31
ats_tracer-eco1,hold_slack_ns,0.009105
ats_tracer-eco1,max_delays_ns,1
ats_tracer-eco1,period_ns,1
ats_tracer-eco1,power_mw,155.587
ats_tracer-eco1,setup_slack_ns,0.039216
ats_tracer-eco1,synth_cells,136638
ats_tracer-eco1,timed_endpoints,130453
ats_tracer-eco1,wire_length_um,1.49298e+06
