# SETUP REPAIR AT PLACEMENT
# The spine's long paths run between the slices' pin groups, the SRAM column
# and the edge ports, so cells are sized and buffered against the ideal clock
# before the cells are legalized. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
