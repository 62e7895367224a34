# FILES
# One mode at one corner. Any missing input stops the run, so that no
# figure stands on a netlist or parasitics that were not read.
proc need_file {name} {
  if {![info exists ::env($name)]} {
    puts "FLAT-ERROR $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file isfile $path] || [file size $path] == 0} {
      puts "FLAT-ERROR $name: $path is missing or empty"
      exit 1
    }
  }
  return $::env($name)
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set libraries [need_file FLAT_LIBS]
set top_netlist [need_file FLAT_TOP_NETLIST]
set top_spef [need_file FLAT_TOP_SPEF]
set slice_netlist [need_file FLAT_SLICE_NETLIST]
set slice_spef [need_file FLAT_SLICE_SPEF]
set sdc [need_file FLAT_SDC]
set report $::env(FLAT_REPORT)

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
  puts "FLAT-ERROR expected four lsc_index_slice instances, found [llength $slices]"
  exit 1
}

# PARASITICS
# Each file must annotate drivers that had none before it, and at the end
# no driver may be left without parasitics, wholly or in part.
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> whole]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    puts "FLAT-ERROR the parasitic annotation report could not be read"
    exit 1
  }
  return [list $whole $partial]
}

proc read_parasitics {top_spef slice_spef slices} {
  set before [lindex [unannotated] 0]
  foreach instance $slices {
    if {[catch {read_spef -path $instance $slice_spef} message]} {
      puts "FLAT-ERROR $slice_spef for $instance: $message"
      exit 1
    }
    set after [lindex [unannotated] 0]
    if {$after >= $before} {
      puts "FLAT-ERROR $slice_spef annotated nothing in $instance"
      exit 1
    }
    set before $after
  }
  if {[catch {read_spef $top_spef} message]} {
    puts "FLAT-ERROR $top_spef: $message"
    exit 1
  }
  if {[lindex [unannotated] 0] >= $before} {
    puts "FLAT-ERROR $top_spef annotated nothing"
    exit 1
  }
}

read_parasitics $top_spef $slice_spef $slices

# CONSTRAINTS
# Port delays follow the built tree. The SPEF is read again after the SDC,
# because loads set after parasitics are timed wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach instance $slices {
  read_spef -path $instance $slice_spef
}
read_spef $top_spef

# Drivers whose net has no load have no wire, so no SPEF names them; any
# other driver left without parasitics stops the run.
lassign [unannotated] whole partial
with_output_to_variable missing {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach line [split $missing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
set stream [open $report.unannotated w]
puts $stream $missing
close $stream
if {[llength $loaded] + $partial > 0} {
  puts "FLAT-ERROR [llength $loaded] loaded drivers without parasitics and $partial in part, listed in $report.unannotated"
  exit 1
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# CLOCK ARRIVALS
# Every register and macro clock pin of both levels, at its active edge:
# late arrivals give the insertion delay and their spread, early ones the
# shortest insertion. Every mode's clocks rise at 0 and fall at half period.
set groups [concat top $slices]
set spans {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise 0.0
  set fall [expr {[get_property $clock period] / 2.0}]
  foreach edge {rise fall} start [list $rise $fall] {
    foreach pin [all_registers -${edge}_clock $name -clock_pins -edge_triggered] {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {$late eq "" || $early eq ""} continue
      set late [expr {$late - $start}]
      set early [expr {$early - $start}]
      set pin_name [get_full_name $pin]
      set group top
      foreach instance $slices {
        if {[string match $instance/* $pin_name]} {
          set group $instance
        }
      }
      foreach key [list [list $name all] [list $name $group]] {
        if {![dict exists $spans $key]} {
          dict set spans $key [list 0 1e9 -1e9 1e9 "" ""]
        }
        lassign [dict get $spans $key] count low high shortest low_pin high_pin
        incr count
        if {$late < $low} {
          set low $late
          set low_pin $pin_name
        }
        if {$late > $high} {
          set high $late
          set high_pin $pin_name
        }
        set shortest [expr {min($shortest, $early)}]
        dict set spans $key [list $count $low $high $shortest $low_pin $high_pin]
      }
    }
  }
}

# REPORT
set stream [open $report w]
puts $stream "Flat timing of hadleigh_lsc, mode $mode, corner $corner"
puts $stream "slices: $slices"
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $stream "\nclock     group      sinks  late min  late max  spread  early min  latest pin"
dict for {key span} $spans {
  lassign $key name group
  lassign $span count low high shortest low_pin high_pin
  puts $stream [format "%-9s %-9s %6d %9.1f %9.1f %7.1f %10.1f  %s" \
    $name $group $count $low $high [expr {$high - $low}] $shortest $high_pin]
}
close $stream
with_output_to_variable text {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}
set stream [open $report a]
puts $stream $text
close $stream

foreach key [dict keys $spans] {
  lassign $key name group
  if {$group ne "all"} continue
  lassign [dict get $spans $key] count low high shortest
  puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f clock %s sinks %d insertion_max %.1f insertion_min %.1f spread %.1f" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $name $count $high $shortest [expr {$high - $low}]]
}
