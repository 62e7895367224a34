source $::env(FLOW_ROOT)/flow/common/scan_cells.tcl

# SCAN FLOPS
# Each flop that has a scan twin is rebuilt as that twin under its own name,
# with its nets kept and the shift enable on SE. SI stays open until the
# chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "No port $::env(SCAN_ENABLE_PORT) for the scan enable."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} continue
  # Clock gates take the scan enable on their own test pin.
  if {[string match ICG* [$master getName]]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect

utl::info FLW 911 "Scan flops: $swapped swapped to their scan twins."
if {[llength $plain]} {
  utl::error FLW 912 "Sequential cells without a scan twin: [join [lrange $plain 0 19] {, }]"
}
