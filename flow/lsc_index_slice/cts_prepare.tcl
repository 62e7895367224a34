# CLOCK WIRES
# The tree is routed on M4 to M6, mostly on M5. The platform's estimate for
# clock wires is nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the flops. Their clock pins leave the clock net here, and cts_finish.tcl
# hangs them on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 941 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the clock net for the tree."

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
