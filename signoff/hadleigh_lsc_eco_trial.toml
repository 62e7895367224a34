include = ["signoff/hadleigh_lsc.limits.toml", "signoff/hadleigh_lsc.bumps.toml"]
design = "$design"

# The top holds about 115,000 cells with the slices, so every tool gets
# three times its usual time.
patience = 3

# lite_clk is half the core clock, synchronous and phase-aligned with it at
# the pins, and its tree is balanced to the core tree, so data crosses
# between them as between registers of one clock.
related_clocks = [["clk", "lite_clk"]]

# The trial of the ECO stage: a fence timeout also sets the AXI error bit, on
# a copy of the routed top. Not released. The run before the change points
# result at the copy of the start, and the RTL check points design at the
# patched sources' description.
[vars]
result = "build/eco-trial"
start = "build/eco-trial/base"
design = "design.json"

[files]
synth = "$result/synth/synth.v"
def = "$result/6_final.def"
gds = "$result/6_final.gds"

[frozen]
start = "$start/6_final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO reconnects spare cells and changes only V1 and the metals from M2 up"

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
# their clock's interface. At the core clock the scan ports keep 20% of the
# period outside and the BIST ports 40%. In shift the test ports keep 3 ns of
# the 4 ns that the slices leave outside their pins, and every other port at
# least 0.222 ns.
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
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.000]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

# Macro power beside the bumps' sources, which hadleigh_lsc.bumps.toml lists.
[power.macro_mw]
fakeram_256x64 = 3.5
fakeram7_2048x39 = 6.0

# Ports that the interface specification fixes or ignores.
[[allow]]
what = "constant_output"
names = ["lookup_rsp_data[31]", "lookup_rsp_data[32]", "lookup_rsp_data[33]",
  "lookup_rsp_data[34]", "lookup_rsp_data[35]", "lookup_rsp_data[36]",
  "lookup_rsp_data[37]", "lookup_rsp_data[38]", "lookup_rsp_data[39]",
  "lookup_rsp_data[40]", "lookup_rsp_data[41]", "lookup_rsp_data[42]",
  "lookup_rsp_data[43]", "lookup_rsp_data[44]", "lookup_rsp_data[45]",
  "lookup_rsp_data[46]", "lookup_rsp_data[47]", "lookup_rsp_data[48]",
  "lookup_rsp_data[49]", "lookup_rsp_data[50]", "lookup_rsp_data[51]",
  "lookup_rsp_data[52]", "lookup_rsp_data[53]", "lookup_rsp_data[54]",
  "lookup_rsp_data[55]", "lookup_rsp_data[56]", "lookup_rsp_data[57]",
  "lookup_rsp_data[58]", "lookup_rsp_data[59]", "m_axi_arburst",
  "m_axi_arsize", "m_axi_awburst", "m_axi_awsize", "s_axil_bresp",
  "s_axil_rresp"]
reason = "fixed by the interface specification: a lookup answer's bits 59 to 31 are zero, bursts are INCR of 16-byte beats, and every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["commit_req_data[42]", "commit_req_data[43]", "commit_req_data[44]",
  "commit_req_data[45]", "commit_req_data[46]", "commit_req_data[47]",
  "commit_req_data[48]", "commit_req_data[49]", "commit_req_data[50]",
  "lookup_req_data[42]", "lookup_req_data[43]", "lookup_req_data[44]",
  "lookup_req_data[45]", "lookup_req_data[46]", "lookup_req_data[47]",
  "lookup_req_data[48]", "lookup_req_data[49]", "lookup_req_data[50]",
  "lookup_req_data[51]", "lookup_req_data[52]", "lookup_req_data[53]",
  "lookup_req_data[54]", "lookup_req_data[55]", "lookup_req_data[56]",
  "lookup_req_data[57]", "lookup_req_data[58]", "lookup_req_data[59]",
  "lookup_req_data[60]", "lookup_req_data[61]", "lookup_req_data[62]",
  "lookup_req_data[63]", "m_axi_rdata[60]", "m_axi_rdata[61]",
  "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[124]",
  "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]",
  "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]",
  "s_axil_awaddr[1]"]
reason = "ignored by the interface specification: request bits outside the opcode's operands, the reserved top four bits of each summary entry in read data, and the byte offset of the 32-bit register addresses"
