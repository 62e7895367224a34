# Writes a layout's netlist for the equivalence check, with the ports in
# REMOVED_PORTS (buses by name) taken off and no tap or filler cells.
read_db $::env(DB_IN)
set block [ord::get_db_block]
foreach port $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port || [string match "$port\\\[*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NET_OUT)
