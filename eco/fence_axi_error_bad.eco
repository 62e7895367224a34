# The trial's change with the chosen spare turned over in its place and an
# inverter placed over a fill cell: both change the base layers, which the
# stage must refuse.
net eco_error_axi_next
gate fence_to_axi oai A1=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN A2=pin:_075949_/C B1=pin:_075949_/Y Y=eco_error_axi_next
loads pin:_075962_/Y eco_error_axi_next
place spare_g4_oai0 115.074 176.040 MY
add eco_extra_inv INVx2_ASAP7_75t_L 112.752 174.960
