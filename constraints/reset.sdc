# Resets

# rst_n is asynchronous to every clock. It resets every flop at once, and its release reaches them
# only through the reset_sync of each domain, whose second flop absorbs a metastable first one. We
# bound the pin to its flops within one clk period and cut removal.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 7.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Soft reset into rx_clk
# The datapath clear, a clk flop for the soft reset and the BIST hold, resets the rx_clk reset_sync
# asynchronously for 16 clk cycles or more, longer than its two rx_clk edges, and its release is
# synchronized there as rst_n's is. We bound the clear within one clk period and cut removal.
set clear [get_pins u_core.datapath_clear*/CLK]
set rx_reset_sync [get_pins u_core.u_rst_rx.*/RESET_B]
set_max_delay -ignore_clock_latency 7.0 -from $clear -to $rx_reset_sync
set_false_path -hold -from $clear -to $rx_reset_sync
