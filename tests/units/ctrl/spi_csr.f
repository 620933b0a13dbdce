../../../rtl/sync_2ff.sv
../../../rtl/spi_slave.sv
../../../rtl/csr.sv
tb_spi_csr.sv
