tb/fbc_tb_body.sv
tb/fbc_tb.sv
