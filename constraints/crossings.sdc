# Crossings between clk, rx_clk and tck

# FIFO pointers
# A Gray pointer moves one bit per write or read and enters the other side through a sync_2ff, so a
# capture on either side of a change is a valid pointer. We bound each pointer to its first stage
# within one clk period, which keeps the skew between its bits below a period of either clock, and
# cut hold, which means nothing between unrelated clocks.
set write_pointer [get_pins u_core.u_rx_fifo.write_gray*/CLK]
set write_pointer_sync [get_pins u_core.u_rx_fifo.u_write_pointer_sync.meta*/D]
set_max_delay -ignore_clock_latency 7.0 -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync
set read_pointer [get_pins u_core.u_rx_fifo.read_gray*/CLK]
set read_pointer_sync [get_pins u_core.u_rx_fifo.u_read_pointer_sync.meta*/D]
set_max_delay -ignore_clock_latency 7.0 -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# FIFO storage
# clk reads a word only after the synchronized write pointer has passed it, two rx_clk edges or more
# after the write, and the word holds until the read pointer has moved on. We bound the read path
# within one clk period, as the pointer that qualifies it, and cut hold.
set storage [get_pins u_core.u_rx_fifo.storage*/CLK]
set symbol [get_pins {u_core.u_rx_fifo.sym_i*/D u_core.u_rx_fifo.sym_q*/D}]
set_max_delay -ignore_clock_latency 7.0 -from $storage -to $symbol
set_false_path -hold -from $storage -to $symbol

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
