$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_2p_256x16.sv
../../../rtl/sram_2p_256x32.sv
../../../rtl/mbist.sv
../../../rtl/mbist_collar.sv
sram_model.sv
sram_model_256x16.sv
sram_model_256x32.sv
tb_mbist.sv
