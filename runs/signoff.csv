name,figure,value
genista_tex,bench_bilinear_cycles_per_quad,2
genista_tex,bench_cycles,7843
genista_tex,bench_hit_latency_cycles,18
genista_tex,bench_hit_rate_pct,98.82
genista_tex,bench_trilinear_cycles_per_quad,4
genista_tex,bench_workload_from_ns,996.3
genista_tex,bench_workload_to_ns,4926.8
genista_tex,cell_area_um2,10253.1
genista_tex,core_area_um2,26056.8
genista_tex,die_area_um2,27491
genista_tex,excepted_endpoints,1046
genista_tex,exceptions,12
genista_tex,hold_slack_ns,0.008934
genista_tex,max_delays_ns,0.938
genista_tex,period_ns,0.938
genista_tex,power_mw,44.0265
genista_tex,setup_slack_ns,0.07938
genista_tex,synth_cells,52381
genista_tex,timed_endpoints,56268
genista_tex,wire_length_um,522717
genista_tex,workload_hit_rate_pct,98.82
genista_tex-1200,bench_bilinear_cycles_per_quad,2
genista_tex-1200,bench_cycles,7863
genista_tex-1200,bench_hit_latency_cycles,18
genista_tex-1200,bench_hit_rate_pct,98.82
genista_tex-1200,bench_trilinear_cycles_per_quad,4
genista_tex-1200,bench_workload_from_ns,886.3
genista_tex-1200,bench_workload_to_ns,4387.3
genista_tex-1200,cell_area_um2,10482.2
genista_tex-1200,core_area_um2,26056.8
genista_tex-1200,die_area_um2,27491
genista_tex-1200,excepted_endpoints,1050
genista_tex-1200,exceptions,12
genista_tex-1200,hold_slack_ns,0.007964
genista_tex-1200,max_delays_ns,0.833
genista_tex-1200,period_ns,0.833
genista_tex-1200,power_mw,50.3216
genista_tex-1200,setup_slack_ns,0.066376
genista_tex-1200,synth_cells,54384
genista_tex-1200,timed_endpoints,56252
genista_tex-1200,wire_length_um,537217
genista_tex-1200,workload_hit_rate_pct,98.82
genista_tex-eco,bench_bilinear_cycles_per_quad,2
genista_tex-eco,bench_cycles,7843
genista_tex-eco,bench_hit_latency_cycles,18
genista_tex-eco,bench_hit_rate_pct,98.82
genista_tex-eco,bench_trilinear_cycles_per_quad,4
genista_tex-eco,bench_workload_from_ns,996.3
genista_tex-eco,bench_workload_to_ns,4926.8
genista_tex-eco,cell_area_um2,10256.3
genista_tex-eco,core_area_um2,26056.8
genista_tex-eco,die_area_um2,27491
genista_tex-eco,excepted_endpoints,1050
genista_tex-eco,exceptions,12
genista_tex-eco,hold_slack_ns,0.008927
genista_tex-eco,max_delays_ns,0.938
genista_tex-eco,period_ns,0.938
genista_tex-eco,power_mw,44.0297
genista_tex-eco,setup_slack_ns,0.069646
genista_tex-eco,synth_cells,52972
genista_tex-eco,timed_endpoints,56272
genista_tex-eco,wire_length_um,524436
genista_tex-eco,workload_hit_rate_pct,98.82
