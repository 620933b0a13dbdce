../../../rtl/dfe.sv
../../../rtl/dfe_tap.sv
../../../rtl/bmu.sv
../../../rtl/acs.sv
../../../rtl/best_state.sv
