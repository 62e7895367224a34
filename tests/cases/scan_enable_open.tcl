# The first scan flop by name loses its shift enable. Its chain still
# traces whole, so only the shift simulation can see the fault.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
set inst [[ord::get_db_block] findInst [lindex [lsort $flops] 0]]
[$inst findITerm SE] disconnect
