# CLOCK WIRES
# The tree is routed on M4 to M6, mostly on M5. The platform's estimate for
# clock wires is nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The tree builder balances each SRAM's clock gate as if it were a register
# and puts the macro, which has no register delay of its own, 70 to 100 ps
# ahead of the flops. The gates' clock pins leave the clock net here, and
# cts_finish.tcl hangs each gate on a branch of the register tree. The
# placer leaves a gate up to 50 um from its macro, where the smallest gate
# takes 210 ps to drive the 25 fF clock pin and its wire, so each gate is
# moved to its macro's clock pin and takes the strongest size (72 ps, where
# ICGx4 took 93). The detailed placement after the tree finds it a legal
# site.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 940 "SRAM [$inst getName] has no clock gate of its own."
  }
  lappend ::sram_gates $gate
  [$gate findITerm CLK] disconnect
  $gate swapMaster $sram_gate_master
  lassign [[$inst findITerm clk] getAvgXY] found x y
  $gate setLocation $x $y
}
utl::info FLW 941 "[llength $::sram_gates] SRAM clock gates taken off the clock net for the tree."

# SPARE FLOPS
# The tree builder moves the spare flops' clock pins to its leaf nets, which
# dont_touch forbids. It is cleared for them here and set again once the
# tree is built.
set ::spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend ::spare_flops $inst
  }
}
utl::info FLW 944 "[llength $::spare_flops] spare flops opened to the tree builder."
