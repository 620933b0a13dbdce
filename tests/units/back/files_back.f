../../../rtl/traceback.sv
../../../rtl/demapper.sv
../../../rtl/tx_out.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_2p_256x32.sv
../../../rtl/sram_2p_256x16.sv
tb_back.sv
