# The model session loses the extracted parasitics and times on estimates
# from the routes, which puts every port arc of the slice 12 to 14 ps off.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
