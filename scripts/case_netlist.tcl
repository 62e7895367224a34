# The netlist of a database after a case's edit.
read_db $::env(DB)
source $::env(CASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
