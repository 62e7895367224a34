# The trial's change with the chosen spare mirrored in its place and an
# inverter placed over two fill cells: both change the base layers, which
# the stage must refuse.
net eco_error_axi_next
gate fence_to_axi oai A1=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN A2=pin:_49394_/A B1=pin:_57294_/Y Y=eco_error_axi_next
loads pin:_57295_/Y eco_error_axi_next
place spare_g25_oai0 95.040 186.840 MY
add eco_extra_inv INVx2_ASAP7_75t_L 93.420 186.300
