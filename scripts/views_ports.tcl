# SESSION
# The level itself from its database and parasitics, or its timing model
# alone inside a wrapper that the first session writes. Both read the same
# constraints, so their port slacks compare directly.
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
set wrapper $::env(PORTS_WRAPPER)
if {$::env(PORTS_SIDE) eq "own"} {
  read_db $::env(PORTS_DB)
  set block [ord::get_db_block]
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set bit {}
    regexp {^(.*)\[([0-9]+)\]$} $port -> port bit
    dict lappend buses $port {*}$bit
    dict set directions $port [string tolower [$bterm getIoType]]
  }
  set stream [open $wrapper w]
  puts $stream "module $::env(PORTS_LEVEL)_model_top ([join [dict keys $buses] {, }]);"
  dict for {port bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $stream "  [dict get $directions $port] $range$port;"
  }
  set connections [lmap port [dict keys $buses] {string cat . $port ( $port )}]
  puts $stream "  $::env(PORTS_LEVEL) u_model ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
} else {
  read_verilog $wrapper
  link_design $::env(PORTS_LEVEL)_model_top
}
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
if {$::env(PORTS_SIDE) eq "own"} {
  read_spef $::env(PORTS_SPEF)
}

# PORT SLACKS
# Every port gets a zero delay against each clock. Inputs are timed first
# with no output delays, so that their slack is that of their paths to
# registers; then outputs alone, from registers.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set stream [open $::env(PORTS_OUT) w]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $inputs
}
foreach port $inputs {
  puts $stream "input [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
}
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
foreach port [all_outputs] {
  puts $stream "output [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream
