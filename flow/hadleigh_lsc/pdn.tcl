# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 PAIRS OVER THE SLICES
# Sign-off draws each slice's current at the middle of each of its M6 supply
# straps, and the drop along 0.288 um of M6 to the nearest M7 strap set the
# top's worst drop. So a VSS and VDD pair stands over the middle of every
# slice (m7_pairs.tcl).
source $::env(FLOW_ROOT)/flow/hadleigh_lsc/m7_pairs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsc_index_slice"} {
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set middles [lsort -real -unique $middles]
set west [lindex $middles 0]
set east [lindex $middles end]
lassign [m7_pairs $west $east] m7_pitch m7_offset
utl::info FLW 981 [format "M7 pairs at %.4f um from %.4f um, over slice middles %s." $m7_pitch $m7_offset $middles]

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the spine's cells as in the
# slice. M7 straps cross the whole die and take the slices' M6 supply pins.
# M8 and M9 carry no signals, so their straps of 1.6 um stand 1 um apart,
# the least that the technology allows beside wide metal. At half the
# earlier pitch they halved the drop from the M7 pairs to the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::m7_width -spacing $::m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 stand 80 nm apart both ways, which keeps the deck's
# 45 nm spacing; pdngen's default arrays break it. Between M8 and M9 they
# are spread as well.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE CONNECTIONS
# The slices present their supply on M6 straps; the top's M7 straps pass over
# them and take vias down.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {lsc_index_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM CONNECTIONS
# The SRAMs' supply pins are M4 bars; the spine's M5 straps pass over them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_2048x39} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
