# Scan inputs in func, mbist and atspeed, once the chains are stitched

# The scan enable is test_mode & spi_cs_n. Case analysis holds test_mode at 0 in func and mbist
# and spi_cs_n at 0 in atspeed, so every scan flop's enable is 0 and no flop takes its scan input.
# The chains still pass between clk, rx_clk and tck through lockup latches, so we bound every path
# into a scan input within one clk period, as the other crossings, and cut its hold, which shift
# checks.
# The head flop of each chain is an rx_clk register fed by its scan-in pin, and chain 7 starts on
# the falling-edge TAP flops, whose first takes its scan input straight from the pad. Both are
# timed as the rx bus and need no bound, which the tester's 10 ns input budget in atspeed could not
# meet.
set from_pads {}
foreach net [get_nets -quiet -of_objects [get_pins -quiet {u_pad_rx_i_*/p2c u_pad_rx_q_*/p2c}]] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match */SCD [get_full_name $pin]]} {
      lappend from_pads [get_full_name $pin]
    }
  }
}
set scan_inputs {}
foreach pin [get_pins */SCD] {
  set name [get_full_name $pin]
  if {![string match scan_head_* $name] && [lsearch -exact $from_pads $name] < 0} {
    lappend scan_inputs $pin
  }
}
set_max_delay -ignore_clock_latency 7.0 -to $scan_inputs
set_false_path -hold -to $scan_inputs
