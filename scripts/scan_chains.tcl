read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set out_dir $::env(OUT)
file mkdir $out_dir
set faults {}
set notes {}
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl

# BLOCK CHAINS
# A line a chain: scan_in bit, scan_out bit (-1 if none), flops, shift
# cycles, inversion, edge of the first and of the last flop.
set block_chains {}
foreach {master table} [expr {[info exists ::env(BLOCK_TABLES)] ? $::env(BLOCK_TABLES) : {}}] {
  set stream [open $table]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line in_bit out_bit flops cycles inverted first last
    dict set block_chains $master $in_bit [list $out_bit $flops $cycles $inverted $first $last]
  }
  close $stream
}

# CHAINS
set count_name $::env(CHAIN_COUNT)
source $script_dir/scan_trace.tcl

# CHAIN TABLE
set stream [open $out_dir/chains.txt w]
dict for {in_bit chain} $chains {
  puts $stream [list $in_bit {*}[lmap key {out flops cycles inverted first last} {dict get $chain $key}]]
}
close $stream

# SIMULATION FILES
# The package lists, for each scan_out bit, the shift cycles and inversion
# of the chain that ends there; -1 cycles where none does.
set cycles [lrepeat $width -1]
set inverted [lrepeat $width 0]
dict for {in_bit chain} $chains {
  set out_bit [dict get $chain out]
  if {$out_bit >= 0} {
    lset cycles $out_bit [dict get $chain cycles]
    lset inverted $out_bit [dict get $chain inverted]
  }
}
set stream [open $out_dir/scan_chains_pkg.sv w]
puts $stream "package scan_chains_pkg;"
puts $stream "  localparam int CHAINS = $width;"
puts $stream "  localparam int CYCLES \[CHAINS\] = '{[join $cycles {, }]};"
puts $stream "  localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
puts $stream "endpackage"
close $stream

# Clocks run together, resets are held off and every other input is low.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)} [$bterm getName] -> base
  dict set ports $base [$bterm getIoType]
}
set connections {}
dict for {base direction} $ports {
  if {$base in {clk lite_clk}} {
    lappend connections ".$base\(clk\)"
  } elseif {$base in {rst_n lite_rst_n}} {
    lappend connections ".$base\(1'b1\)"
  } elseif {$base in {scan_enable test_mode scan_in scan_out}} {
    lappend connections ".$base\($base\)"
  } elseif {$direction eq "INPUT"} {
    lappend connections ".$base\('0\)"
  } else {
    lappend connections ".$base\(\)"
  }
}
set stream [open $out_dir/scan_dut.sv w]
puts $stream "module scan_dut ("
puts $stream "  input  logic             clk,"
puts $stream "  input  logic             scan_enable,"
puts $stream "  input  logic             test_mode,"
puts $stream "  input  logic \[$width-1:0\] scan_in,"
puts $stream "  output logic \[$width-1:0\] scan_out"
puts $stream ");"
puts $stream "  [$block getName] dut ("
puts $stream "    [join $connections ",\n    "]"
puts $stream "  );"
puts $stream "endmodule"
close $stream

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v

# VERDICT
verdict "SCAN TRACE" $notes $faults
