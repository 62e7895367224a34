# Delays of the routed top with its routed slices, flat, at one corner.
proc need_files {name} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "SDF-ERROR $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file isfile $path] || [file size $path] == 0} {
      puts "SDF-ERROR $name: $path is missing or empty"
      exit 1
    }
  }
  return $::env($name)
}

set libraries [need_files SDF_LIBS]
set top_netlist [need_files SDF_TOP_NETLIST]
set top_spef [need_files SDF_TOP_SPEF]
set slice_netlist [need_files SDF_SLICE_NETLIST]
set slice_spef [need_files SDF_SLICE_SPEF]
set sdc [need_files SDF_SDC]
set out $::env(SDF_OUT)

# NETLISTS
foreach library $libraries {
  read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design hadleigh_lsc

set slices {}
foreach cell [get_cells -filter {ref_name == lsc_index_slice}] {
  lappend slices [get_full_name $cell]
}
if {[llength $slices] != 4} {
  puts "SDF-ERROR expected four lsc_index_slice instances, found [llength $slices]"
  exit 1
}

# CONSTRAINTS AND PARASITICS
# The mode's constants are taken back, so that every arc gets a delay: the
# simulation leaves the mode when it raises bist_enable. The SPEF is read
# after the SDC, whose loads would otherwise be timed against stale
# parasitics.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports {test_mode scan_enable bist_enable}]
set_propagated_clock [all_clocks]
foreach instance $slices {
  read_spef -path $instance $slice_spef
}
read_spef $top_spef

with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> whole]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
  puts "SDF-ERROR the parasitic annotation report could not be read"
  exit 1
}
puts "SDF unannotated drivers $whole, partially $partial"

# DELAYS
write_sdf -divider . -digits 4 $out

# The mean clock arrival at the registers, in ns, to which the testbench
# ties its drive and sample points.
set stream [open $out.clocks w]
foreach clock {clk lite_clk} {
  puts $stream [format "%s %.4f" $clock [expr {[mean_clock_arrival $clock] / 1000.0}]]
}
close $stream
puts [format "SDF written %s, setup WNS %.1f ps, hold WNS %.1f ps" $out [worst_slack -max] [worst_slack -min]]
