# One scan flop in the middle of the name order loses its scan input, which
# cuts its chain there.
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set inst [[ord::get_db_block] findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$inst findITerm SI] disconnect
