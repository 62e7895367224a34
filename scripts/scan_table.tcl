read_db $::env(DB)
set block [ord::get_db_block]
set faults {}
set notes {}
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl

# CHAINS
# The top's chains traced through each slice by the slice's own table, as
# in the scan check.
set block_chains {}
set stream [open $::env(SLICE_TABLE)]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line in_bit out_bit flops cycles inverted first last
  dict set block_chains lsc_index_slice $in_bit [list $out_bit $flops $cycles $inverted $first $last]
}
close $stream
set count_name TOP_CHAINS
source $script_dir/scan_trace.tcl
if {[llength $faults]} {
  verdict "SCAN TABLE" $notes $faults
}

# TABLE
set rows {}
dict for {in_bit chain} $chains {
  set through [expr {[llength [dict get $chain blocks]] ? [join [dict get $chain blocks] ", "] : "top"}]
  set polarity [expr {[dict get $chain inverted] ? "inverting" : "non-inverting"}]
  lappend rows [list $in_bit $through [dict get $chain flops] [dict get $chain cycles] $polarity]
}
set header [list Chain Through Flops {Shift cycles} {From scan_in to scan_out}]
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {widths cells} {
  string trimright [join [lmap width $widths cell $cells {format "%-*s" $width $cell}] "  "]
}

# SUMMARY
# Flop counts of the top's own chains and of those through a slice, and
# the number of inverting chains.
set spans [dict create top {} slice {}]
set inverting 0
set shorter 0
foreach row $rows {
  lassign $row in_bit through flops cycles polarity
  dict lappend spans [expr {$through eq "top" ? "top" : "slice"}] $flops
  incr inverting [expr {$polarity eq "inverting"}]
  incr shorter [expr {$cycles < $flops}]
}
proc span {counts} {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  if {$low == $high} {
    return $low
  }
  expr {$high == $low + 1 ? "$low or $high" : "$low to $high"}
}

# Words filled into lines of at most 74 characters.
proc fill {paragraph} {
  set lines {}
  set line ""
  foreach word $paragraph {
    if {$line ne "" && [string length "$line $word"] > 74} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return $lines
}

set paragraph "The top's [llength [dict get $spans top]] own chains hold [span [dict get $spans top]] flops,\
  and the [llength [dict get $spans slice]] chains through the slices [span [dict get $spans slice]].\
  $inverting of the [llength $rows] chains invert.\
  [expr {$shorter ? "$shorter chains shift in fewer cycles than they have flops, where a falling-edge\
  flop hands on to a rising-edge one." : "Every chain shifts in as many cycles as it has flops."}]\
  The table is written by {``make scan-table``}\
  from a trace of the final databases of both levels, through buffers, inverters\
  and the slices' own chains, from each ``scan_in`` port to its ``scan_out`` port."
set text {}
lappend text ".. Chain table begin: written by make scan-table, not by hand."
lappend text ""
lappend text {*}[fill $paragraph]
lappend text ""
lappend text $rule
lappend text [table_line $widths $header]
lappend text $rule
foreach row $rows {
  lappend text [table_line $widths $row]
}
lappend text $rule
lappend text ""
lappend text ".. Chain table end."
set stream [open $::env(TABLE_OUT) w]
puts $stream [join $text \n]
close $stream
lappend notes "[llength $rows] chains written to $::env(TABLE_OUT)"

# DOCUMENT
# With DOC_MODE=write the block between the markers is replaced; with
# compare a difference is only noted.
if {[info exists ::env(DOC)] && $::env(DOC) ne ""} {
  set stream [open $::env(DOC)]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set begin [lsearch -glob $lines ".. Chain table begin*"]
  set end [lsearch -glob $lines ".. Chain table end*"]
  if {$begin < 0 || $end < $begin} {
    if {$::env(DOC_MODE) eq "write"} {
      lappend faults "no chain table markers in $::env(DOC)"
    } else {
      lappend notes "no chain table in $::env(DOC)"
    }
  } elseif {[lrange $lines $begin $end] eq $text} {
    lappend notes "the chain table in $::env(DOC) is up to date"
  } elseif {$::env(DOC_MODE) eq "write"} {
    set stream [open $::env(DOC) w]
    puts $stream [join [concat [lrange $lines 0 $begin-1] $text [lrange $lines $end+1 end]] \n]
    close $stream
    lappend notes "the chain table in $::env(DOC) is rewritten"
  } else {
    lappend notes "the chain table in $::env(DOC) differs from the final databases; make scan-table rewrites it"
  }
}

verdict "SCAN TABLE" $notes $faults
