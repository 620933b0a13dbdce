# TAP pins against tck

set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -max 40.0 $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set_output_delay -clock tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]

# BIST run bit into clk
# The run bit is a level from Update-DR that mbist takes through a sync_2ff and acts on for
# thousands of cycles. We bound it within one clk period and cut hold, which means nothing between
# unrelated clocks.
set run [get_pins u_core.u_jtag_tap.bist_run*/CLK]
set run_sync [get_pins u_core.u_mbist.u_sync_run.meta*/D]
set_max_delay -ignore_clock_latency 7.0 -from $run -to $run_sync
set_false_path -hold -from $run -to $run_sync

# BIST done into tck
# Done is a level that stays set until the run bit is cleared, and the TAP takes it through a sync_2ff.
# We bound it within one clk period and cut hold.
set done [get_pins u_core.u_mbist.bist_done*/CLK]
set done_sync [get_pins u_core.u_jtag_tap.u_sync_done.meta*/D]
set_max_delay -ignore_clock_latency 7.0 -from $done -to $done_sync
set_false_path -hold -from $done -to $done_sync

# BIST fail bits into tck
# The fail bits settle before done rises and hold while it stays set, and Capture-DR lets them into
# the shift register only with the synchronized done, two tck edges later. We bound them within one
# clk period, as the done bit that qualifies them, and cut hold.
set fail [get_pins u_core.u_mbist.bist_fail*/CLK]
set fail_capture [get_pins u_core.u_jtag_tap.dr_shift*/D]
set_max_delay -ignore_clock_latency 7.0 -from $fail -to $fail_capture
set_false_path -hold -from $fail -to $fail_capture
