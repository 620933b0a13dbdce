$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
../../../rtl/reset_sync.sv
../../../rtl/sync_2ff.sv
../../../rtl/clock_gate.sv
tb_wrappers.sv
