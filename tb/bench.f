model/mac_model_pkg.sv
model/mac_config_model.sv
model/mac_traffic_model.sv
tb/mac_tb_pkg.sv
tb/nisyros_mac_tb.sv
