# The trial's change with the chosen spare turned over in its place and an
# inverter placed over two fill cells: both change the base layers, which
# the stage must refuse.
net eco_error_axi_next
gate fence_to_axi oai A1=pin:u_segment.u_cleaner.ev_fence_timeout$_DFF_P_/QN A2=pin:_48807_/A B1=pin:_56680_/Y Y=eco_error_axi_next
loads pin:_56681_/Y eco_error_axi_next
place spare_g26_oai0 115.074 181.170 R180
add eco_extra_inv INVx2_ASAP7_75t_L 112.698 180.900
