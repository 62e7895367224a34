# A fence timeout also sets the AXI error bit: error[4] takes error_set[4]
# or ev_fence_timeout. The AO331 ahead of the flop's inverter gives the
# inverse of the old next value, and the fence flop gives its value
# inverted, so one NAND2 of the two forms the new value. It drives the
# inverter's loads (the hold buffers before D), and the inverter is left
# without loads.
net eco_error_axi_next
gate fence_to_axi nand A=pin:_075962_/A B=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN Y=eco_error_axi_next
loads pin:_075962_/Y eco_error_axi_next
