tb/fbc_tb_body.sv
tb/fbc_tb_gates.sv
tb/fbc_tb.sv
