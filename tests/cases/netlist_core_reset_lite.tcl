# The core-reset fix of the lite domain made by hand in the routed 1.1 top,
# as the patch on lsc_reset_ctrl describes it. lite_stage1 and lite_block
# take NAND2(buffered lite_rst_n, QN of bist_status_rst), and csr_rst takes
# NAND2(QN of lite_stage2, QN of bist_status_rst). The inverters that fed
# those D pins are left without loads.
set block [ord::get_db_block]
set nand [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]

proc flop {name} {
  set inst [[ord::get_db_block] findInst "u_reset.$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "no flop of u_reset.$name"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# LITE RESET INPUT
set status [[[flop bist_status_rst] findITerm QN] getNet]
set inverter [driver [[[flop lite_stage1] findITerm D] getNet]]
if {![string match INV* [[$inverter getMaster] getName]]} {
  error "the D input of u_reset.lite_stage1 is not driven by an inverter"
}
set lite_reset [[$inverter findITerm A] getNet]

# NEW GATES
foreach {name first loads} [list \
    core_to_lite $lite_reset {lite_stage1 lite_block} \
    core_to_csr [[[flop lite_stage2] findITerm QN] getNet] {csr_rst}] {
  set gate [odb::dbInst_create $block $nand $name]
  set out [odb::dbNet_create $block eco_$name]
  [$gate findITerm A] connect $first
  [$gate findITerm B] connect $status
  [$gate findITerm Y] connect $out
  foreach load $loads {
    set data [[flop $load] findITerm D]
    $data disconnect
    $data connect $out
  }
}
