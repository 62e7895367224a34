kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lite_clk"
modes = ["func", "bist"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lookup_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "commit_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "m_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "copy_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[goal]]
figure = "bench_lookup_rate"
min = 0.99

[[goal]]
figure = "bench_commit_rate"
min = 0.495

[[goal]]
figure = "bench_lookup_latency"
max = 9

[[goal]]
figure = "bench_bist_cycles"
max = 25000
