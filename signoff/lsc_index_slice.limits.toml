kind = "block"
kit = "asap7"
# Planned size, twice the level's own estimate. At QUEUE_DEPTH 16, the end
# of its range nearest the first estimate of 24,000, the slice synthesizes
# to 20,398 cells, so the estimate is 20,400.
cells = 40800

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: cells and macros at 54% utilization within the
# block's margins (17,498 um2 as routed).
[[goal]]
figure = "die_area_um2"
max = 17700
