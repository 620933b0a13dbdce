# Scan inputs in func and mbist, once the chains are stitched

# The scan enable is test_mode & spi_cs_n, and test_mode is held at 0 by case analysis in func
# and mbist, so every scan flop's enable is 0 and no flop takes its scan input. The chains still
# pass between clk, rx_clk and tck through lockup latches, so we bound every path into a scan
# input within one clk period, as the other crossings, and cut its hold, which shift checks.
# The head flop of each chain is an rx_clk register fed by its scan-in pin,
# so its scan input is timed as the rx bus and needs no bound.
set scan_inputs {}
foreach pin [get_pins */SCD] {
  if {![string match scan_head_* [get_full_name $pin]]} {
    lappend scan_inputs $pin
  }
}
set_max_delay -ignore_clock_latency 7.0 -to $scan_inputs
set_false_path -hold -to $scan_inputs
