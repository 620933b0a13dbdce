# Input bus against rx_clk

set rx_bus [get_ports {rx_i[*] rx_q[*]}]
set_input_delay -clock rx_clk -max 4.5 $rx_bus
set_input_delay -clock rx_clk -min 0.0 $rx_bus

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
