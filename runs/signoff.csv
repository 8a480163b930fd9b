name,figure,value
genista_tex,bench_bilinear_cycles_per_quad,2
genista_tex,bench_cycles,7731
genista_tex,bench_hit_latency_cycles,18
genista_tex,bench_hit_rate_pct,98.61
genista_tex,bench_trilinear_cycles_per_quad,4
genista_tex,bench_workload_from_ns,891.3
genista_tex,bench_workload_to_ns,4821.8
genista_tex,cell_area_um2,10270.7
genista_tex,core_area_um2,26056.8
genista_tex,die_area_um2,27491
genista_tex,excepted_endpoints,1046
genista_tex,exceptions,12
genista_tex,hold_slack_ns,0.009561
genista_tex,max_delays_ns,0.938
genista_tex,period_ns,0.938
genista_tex,setup_slack_ns,0.069721
genista_tex,synth_cells,53324
genista_tex,timed_endpoints,56704
genista_tex,wire_length_um,541804
genista_tex,workload_hit_rate_pct,98.61
genista_tex-1200,bench_bilinear_cycles_per_quad,2
genista_tex-1200,bench_cycles,7983
genista_tex-1200,bench_hit_latency_cycles,18
genista_tex-1200,bench_hit_rate_pct,98.65
genista_tex-1200,bench_trilinear_cycles_per_quad,4
genista_tex-1200,bench_workload_from_ns,986.3
genista_tex-1200,bench_workload_to_ns,4486.5
genista_tex-1200,cell_area_um2,10373.2
genista_tex-1200,core_area_um2,26056.8
genista_tex-1200,die_area_um2,27491
genista_tex-1200,excepted_endpoints,1050
genista_tex-1200,exceptions,12
genista_tex-1200,hold_slack_ns,0.009082
genista_tex-1200,max_delays_ns,0.833
genista_tex-1200,period_ns,0.833
genista_tex-1200,setup_slack_ns,0.057307
genista_tex-1200,synth_cells,53390
genista_tex-1200,timed_endpoints,56692
genista_tex-1200,wire_length_um,556895
genista_tex-1200,workload_hit_rate_pct,98.65
genista_tex-eco,bench_bilinear_cycles_per_quad,2
genista_tex-eco,bench_cycles,7731
genista_tex-eco,bench_hit_latency_cycles,18
genista_tex-eco,bench_hit_rate_pct,98.61
genista_tex-eco,bench_trilinear_cycles_per_quad,4
genista_tex-eco,bench_workload_from_ns,891.3
genista_tex-eco,bench_workload_to_ns,4821.8
genista_tex-eco,cell_area_um2,10274.4
genista_tex-eco,core_area_um2,26056.8
genista_tex-eco,die_area_um2,27491
genista_tex-eco,excepted_endpoints,1050
genista_tex-eco,exceptions,12
genista_tex-eco,hold_slack_ns,0.009561
genista_tex-eco,max_delays_ns,0.938
genista_tex-eco,period_ns,0.938
genista_tex-eco,setup_slack_ns,0.074289
genista_tex-eco,synth_cells,53057
genista_tex-eco,timed_endpoints,56708
genista_tex-eco,wire_length_um,543271
genista_tex-eco,workload_hit_rate_pct,98.61
