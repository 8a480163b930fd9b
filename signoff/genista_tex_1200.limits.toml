kind = "block"
kit = "asap7"
cells = 104000

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM is taken at its own Liberty power on the workload, 3.0 mW at 1066 MHz and more at
# 1200 MHz, which covers the specification's 3 mW; nothing is added to it

[[goal]]
figure = "bench_bilinear_cycles_per_quad"
max = 2.0

[[goal]]
figure = "bench_trilinear_cycles_per_quad"
max = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 18

[[goal]]
figure = "workload_hit_rate_pct"
value = "bench_hit_rate_pct"

[[goal]]
figure = "die_area_um2"
min = 27490
max = 27492
