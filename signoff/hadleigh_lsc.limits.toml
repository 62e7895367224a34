kind = "block"
kit = "asap7"
# Planned size, twice the level's own estimate. The first estimate was 16,000
# cells; the frozen RTL synthesizes to 52,670 (52,522 buffers and ties aside),
# nearly all of it the storage that the plan fixes, so the estimate is 52,700.
cells = 105400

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

# Outline at RTL freeze: partitions at 54% utilization, channels within
# 12 um, and the spine set by the live-table SRAMs (114,546 um2 as routed).
[[goal]]
figure = "die_area_um2"
max = 116000
