# A core reset resets the lite domain too. The D input of lite_stage1 and
# lite_block becomes not lite_rst_n or bist_status_rst, the core reset's
# last copy, and the D input of csr_rst becomes lite_stage2 or
# bist_status_rst. Two NAND2 spares take the inverted outputs of the flops
# (and the buffered lite_rst_n), and the two inverters that fed those D pins
# are left without loads.
net eco_lite_reset
gate core_to_lite nand A=pin:_089042_/A B=pin:u_reset.bist_status_rst$_DFF_P_/QN Y=eco_lite_reset
loads pin:u_reset.lite_stage1$_DFF_P_/D eco_lite_reset

net eco_csr_reset
gate core_to_csr nand A=pin:u_reset.lite_stage2$_DFF_P_/QN B=pin:u_reset.bist_status_rst$_DFF_P_/QN Y=eco_csr_reset
loads pin:u_reset.csr_rst$_DFF_P_/D eco_csr_reset
