# A core reset resets the lite domain too: the D input of lite_stage1 and
# lite_block becomes not lite_rst_n or bist_status_rst, the core reset's
# last copy. The inverter that gave not lite_rst_n is left without loads.
# One NAND2 spare takes the buffered lite_rst_n and the inverted output of
# the bist_status_rst flop.
net eco_lite_reset
gate core_to_lite nand A=pin:_089042_/A B=pin:u_reset.bist_status_rst$_DFF_P_/QN Y=eco_lite_reset
loads pin:u_reset.lite_stage1$_DFF_P_/D eco_lite_reset
