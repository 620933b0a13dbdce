# Scan inputs in func and mbist, once the chains are stitched

# The scan enable is held low in func and mbist, so no flop takes its scan input, but the chains
# still pass between clk, rx_clk and tck through lockup latches. We bound every path into a scan
# input within one clk period, as the other crossings, and cut its hold, which shift mode checks.
set scan_inputs [get_pins */SCD]
set_max_delay -ignore_clock_latency 7.0 -to $scan_inputs
set_false_path -hold -to $scan_inputs
