../../../rtl/sync_2ff.sv
../../../rtl/rx_fifo.sv
tb_rx_fifo.sv
