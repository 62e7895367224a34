# The trial's change with the chosen spare turned over in its place and an
# inverter placed over a fill cell: both change the base layers, which the
# stage must refuse.
net eco_error_axi_next
gate fence_to_axi nand A=pin:_075962_/A B=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN Y=eco_error_axi_next
loads pin:_075962_/Y eco_error_axi_next
place spare_g4_nand1 114.426 176.040 MY
add eco_extra_inv INVx2_ASAP7_75t_L 112.752 174.960
