../../../rtl/tx_out.sv
tb_tx_out.sv
