# Synthesis of one level of the design. Settings come from the environment,
# which tools.mk fills from the Makefile's per-level variables:
#   SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE
#   SYNTH_PARAMS SYNTH_THREADS SYNTH_OUT

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set params {}
foreach {name value} $::env(SYNTH_PARAMS) {
  lappend params -parameter $name=$value
}
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and polarity, so that the RTL sign-off check and
# the scan swap (which maps each flop to its scan twin) see the source's bits.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
write_netlist $out/synth.v
