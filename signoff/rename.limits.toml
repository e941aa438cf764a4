kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "shift"]
period_ns = 10.0

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wk_*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_ops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 4

[[goal]]
figure = "throughput_gops"
value = "bench_ops_per_cycle / period_ns"

# outline at RTL freeze: four 63.72 um tiles and three 8.10 um channels wide, two tiles and a 51.30 um spine high
[[goal]]
figure = "die_area_um2"
max = 49900.7
