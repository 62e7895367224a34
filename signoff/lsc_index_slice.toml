include = "signoff/lsc_index_slice.limits.toml"
design = "designs/lsc_index_slice.json"

[files]
synth = "build/lsc_index_slice/synth/synth.v"
def = "build/lsc_index_slice/6_final.def"
gds = "build/lsc_index_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsc_index_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_index_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsc_index_slice/bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The supplies are fed over the block's own M6 pins, where the top joins
# them, so the grid needs no other sources.
[power]
macro_mw.fakeram_256x64 = 3.5

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into chains after placement"

# Port budgets: 40% of the period outside the slice, from the mean clock
# arrival at its registers.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0
