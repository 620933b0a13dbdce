# Scan inputs in func, mbist and atspeed, once the chains are stitched

# Each band's scan enable is test_mode & (spi_cs_n | q), q being its retime flop. Case analysis
# holds test_mode at 0 in func and mbist, so no flop takes its scan input there. In atspeed the
# enable follows q, and a scan input is taken only at the launch pulse of launch on shift. The
# chains pass between clk, rx_clk and tck through lockup latches, so we bound every path into a
# scan input within one clk period, as the other crossings, and cut its hold, which shift checks.
# The head flop of each chain is an rx_clk register fed by its scan-in pin, so its scan input is
# timed as the rx bus and needs no bound. Chain 7 starts on the TAP's falling-edge run (tdo_oe, tdo,
# bist_run), whose first flop takes the scan-in pad, so we leave the run's scan inputs to the clocks
# as well and cut only their hold. A 7 ns bound could never hold behind the tester's 10 ns input
# budget in atspeed.
set falling_run [get_pins {u_core.u_jtag_tap.tdo_oe*/SCD u_core.u_jtag_tap.tdo$*/SCD u_core.u_jtag_tap.bist_run*/SCD}]
set falling_names [lmap pin $falling_run { get_full_name $pin }]
set scan_inputs {}
foreach pin [get_pins */SCD] {
  set name [get_full_name $pin]
  if {![string match scan_head_* $name] && $name ni $falling_names} {
    lappend scan_inputs $pin
  }
}
set_max_delay -ignore_clock_latency 7.0 -to $scan_inputs
set_false_path -hold -to $scan_inputs
set_false_path -hold -to $falling_run
