../../../rtl/sync_2ff.sv
../../../rtl/jtag_tap.sv
tb_jtag_tap.sv
