# The westmost and eastmost scan flops, on the first and last chains, trade
# scan inputs, so that each chain's head runs on into the other's tail.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops [list $inst [lindex [$inst getLocation] 0]]
  }
}
set flops [lsort -integer -index 1 $flops]
set west [lindex $flops 0 0]
set east [lindex $flops end 0]
set west_net [[$west findITerm SI] getNet]
set east_net [[$east findITerm SI] getNet]
[$west findITerm SI] connect $east_net
[$east findITerm SI] connect $west_net
