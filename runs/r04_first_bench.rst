r04: first testbench run on the RTL
===================================

``signoff run signoff/genista_tex.toml --only lock,design,bench`` on commit
c055acc.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 58 s
   FAIL  bench        11 of 13 items passed, 143 s
     fail run/test=random,seed=2: %Error: tex_lane_scheduler.sv:437: Assertion failed
     fail run/test=resets: BENCH FAIL: apb at 2188.8 ns: transfer at address 02c got no
          PREADY in 200 cycles, after: resets: APB reset released at 1179.8 ns in mid transfer
   figures: bench_bilinear_cycles_per_quad=2 bench_trilinear_cycles_per_quad=4
            bench_hit_latency_cycles=18 bench_hit_rate_pct=98.7

The three throughput and latency goals are met on the workload run: 2.0
cycles a bilinear quad, 4.0 a trilinear quad, and 18 cycles for the worst
hitting four-window bilinear quad, the limit itself. The hit rate over the
whole workload run, warm-up included, is 98.7%.

Two faults were found. A transfer whose setup phase starts one ``apb_pclk``
cycle after an APB reset is released never completes, because the slave
misses it while its hold-off after reset runs. Under random traffic at full
rate, an invariant asserted in the lane scheduler fails. Both are being
fixed in the RTL, and the runs that found them stay in the bench.
