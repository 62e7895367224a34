include = ["signoff/hadleigh_lsc.limits.toml", "signoff/hadleigh_lsc.bumps.toml"]
design = "design.json"

# The top holds about 115,000 cells with the slices, so every tool gets
# three times its usual time.
patience = 3

# lite_clk is half the core clock, synchronous and phase-aligned with it at
# the pins, and its tree is balanced to the core tree, so data crosses
# between them as between registers of one clock.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/hadleigh_lsc/synth/synth.v"
def = "build/hadleigh_lsc/6_final.def"
gds = "build/hadleigh_lsc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hadleigh_lsc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hadleigh_lsc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hadleigh_lsc/bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "lsc_index_slice"
lef = "build/hadleigh_lsc/abstract/lsc_index_slice.lef"
lib = { slow = "build/lsc_index_slice/views/lsc_index_slice_slow.lib", typical = "build/lsc_index_slice/views/lsc_index_slice_typical.lib", fast = "build/lsc_index_slice/views/lsc_index_slice_fast.lib" }
gds = "build/lsc_index_slice/views/lsc_index_slice.gds"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and its own chains are stitched to their ports after placement"

# Port budgets that the specification leaves open. Resets take the budget of
# their clock's interface. Test ports take 20% of the core period, half of
# what the slices allow outside their own pins, and in shift every port keeps
# at least that much outside.
[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "lite_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 1.000]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
input_ns = [0.0, 0.222]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

# Macro power beside the bumps' sources, which hadleigh_lsc.bumps.toml lists.
[power.macro_mw]
fakeram_256x64 = 3.5
fakeram7_2048x39 = 6.0
