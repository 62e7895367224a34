# SPARE GROUPS
# A fix may reach 14 um from a cell to the farthest cell of its group, whose
# cells lie within 2 um of the group's centre. A centre may sit up to 2 um
# off its lattice point (site grid, taps, other groups).
set spare_reach 12.0
set spare_shift 2.0
set spare_clock clk

# The AXI4-Lite and test pins' buffers fill the spine's first rows over the
# south slices.
set spare_landing_depth 4.0
