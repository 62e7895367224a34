# A fence timeout also sets the AXI error bit: error[4] takes error_set[4]
# or ev_fence_timeout, and the control reset still clears it. The OA331
# ahead of the flop's inverter gives the inverse of the old next value, and
# the fence flop gives its value inverted. The reset comes from the
# inverter that takes the control reset on its A input. One OAI22 forms
# the new value, not (Y and (fence_n or reset)), with B2 left on the tie
# net. It drives the inverter's load (the first hold buffer ahead of D),
# and the inverter is left without loads.
net eco_error_axi_next
gate fence_to_axi oai A1=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN A2=pin:_49394_/A B1=pin:_57294_/Y Y=eco_error_axi_next
loads pin:_57295_/Y eco_error_axi_next
