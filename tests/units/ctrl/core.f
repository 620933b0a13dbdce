$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
sram_model.sv
sram_model_256x16.sv
sram_model_256x32.sv
../../../rtl/acs.sv
../../../rtl/best_state.sv
../../../rtl/bmu.sv
../../../rtl/clock_gate.sv
../../../rtl/csr.sv
../../../rtl/demapper.sv
../../../rtl/dfe.sv
../../../rtl/dfe_tap.sv
../../../rtl/revision.sv
../../../rtl/jtag_tap.sv
../../../rtl/mbist.sv
../../../rtl/mbist_collar.sv
../../../rtl/oyonnax.sv
../../../rtl/oyonnax_core.sv
../../../rtl/reset_sync.sv
../../../rtl/rx_fifo.sv
../../../rtl/spi_slave.sv
../../../rtl/sram_2p_256x16.sv
../../../rtl/sram_2p_256x32.sv
../../../rtl/sync_2ff.sv
../../../rtl/traceback.sv
../../../rtl/tx_out.sv
tb_core.sv
