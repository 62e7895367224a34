# The flop of m_axi_awvalid takes its own output as its next state, as a
# flop that no reset reaches: from an unknown start it stays unknown.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match *u_axi_master.m_axi_awvalid* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  error "[llength $flops] flops of m_axi_awvalid, not one"
}
set flop [lindex $flops 0]
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
