kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.9

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "sl_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "sl_*"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_uniform_throughput"
min = 0.70

[[goal]]
figure = "bench_idle_latency"
max = 11

[[goal]]
figure = "bench_virus_accept_rate"
min = 0.79

[[goal]]
figure = "die_area_um2"
max = 177313
