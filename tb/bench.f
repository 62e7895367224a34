tb/models/fakeram_256x64.sv
tb/models/fakeram7_2048x39.sv
tb/lsc_ref_model.sv
tb/lsc_tb_pkg.sv
tb/lsc_live_rules.sv
tb/lsc_axi_slave.sv
tb/lsc_answer_rules.sv
tb/lsc_copy_engine.sv
tb/lsc_lite_master.sv
tb/lsc_host_agent.sv
tb/hadleigh_lsc_tb.sv
