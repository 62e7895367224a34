# SCAN TWINS
# ASAP7's mux-D scan flops SDFH (rising) and SDFL (falling) share D, CLK and
# QN with DFFHQN and DFFLQN of the same drive and threshold.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return ""
  }
  return SDF${edge}x${drive}${suffix}
}
