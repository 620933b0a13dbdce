-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
../../../rtl/sync_2ff.sv
../../../rtl/revision.sv
../../../rtl/jtag_tap.sv
tb_jtag_tap.sv
