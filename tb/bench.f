tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x256.sv
tb/ransac_tb_apb.sv
tb/prestatyn_ransac_tb.sv
