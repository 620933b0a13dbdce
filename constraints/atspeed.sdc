# At-speed launch and capture mode

# Each window pulses one clock twice while the other two stay low: clk 7.272 ns apart, rx_clk at its
# own 10 ns, and tck in two tester cycles 40 ns apart. Each clock is declared as it is pulsed.
create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name tck -period 40.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/derate.sdc
source constraints/board.sdc

# The window holds test_mode high, which takes the resets straight from rst_n, and spi_cs_n low, so
# each band's scan enable follows its retime flop. That flop falls at the last shift edge before
# launch on capture and at the launch pulse of launch on shift, and the capture pulse sees the
# enable low in both.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports spi_cs_n]

source constraints/tester_ports.sdc

# Held inputs
# Every input keeps its last shift cycle's level until after the capture pulse (assertion
# inputs_held in the pattern bench), and rst_n stays high through the whole at-speed set. A change
# starts 5 ns into that shift cycle, and the launch pulse comes 125 ns later, so we give these pins
# four periods of their capturing clock and keep the hold check on the edge that launches them. Both
# multipliers count the capturing clock, because rx_clk and tck flops take these pins too. The rx bus
# and the TAP's inputs hold in the same way, and at rx_clk's 10 ns the tester's budget of a whole
# period would leave nothing.
set held_inputs [concat $rx_bus $tap_inputs $core_inputs]
set_multicycle_path -setup -end 4 -from $held_inputs
set_multicycle_path -hold -end 3 -from $held_inputs

# tck's window launches two tester cycles after the dead one, 115 ns after the last input change, so
# four of its periods would overstate the time. Two (80 ns) hold.
set_multicycle_path -setup -end 2 -from $held_inputs -to [get_clocks tck]
set_multicycle_path -hold -end 1 -from $held_inputs -to [get_clocks tck]

# Strobed outputs
# No output is strobed in the window, and the first strobe after it (the unload's first scan-out
# bit) comes 52.7 ns after the capture pulse (assertion outputs_after_capture in the pattern bench).
# A path from either pulse to a pin therefore has five clk periods, and the hold check stays on its
# launching edge.
set_multicycle_path -setup 5 -from [get_clocks clk] -to $core_outputs
set_multicycle_path -hold 4 -from [get_clocks clk] -to $core_outputs

# No rx_clk flop drives a strobed output. After tck's capture the first strobe comes 70 ns later,
# more than its one period, so jtag_tdo needs no exception.

# Crossings and scan inputs
# Only one clock pulses in a window, so a crossing carries a level set in shift, and the generator
# masks the flops that capture one. We keep the functional bounds all the same, and bound
# the scan inputs as in func. A scan input is taken in the window only at the launch pulse of
# launch on shift, from a bit that the last shift edge launched a tester cycle before.
source constraints/crossings.sdc
source constraints/scan_inputs.sdc

# Scan enable into rx_clk and tck
# Each band's enable, and chain 7's through its latch, also reaches the band's rx_clk and tck flops,
# scan_head_<c> among them, whose edges come within 8 ps of clk's here. Neither clock pulses in clk's
# window, and in their own windows clk stays low, so the enable holds the level that the load's last
# clk edge left. The next edge after either is the unload's, before which the pad has raised the
# enable again through the band's gate. Capture times the same paths at the tester's rate. We bound
# them within one clk period, as the other crossings, and cut hold.
set enable_launch [get_pins {scan_enable_retime_*/CLK scan_enable_lockup_*/GATE_N}]
set_max_delay -ignore_clock_latency 7.0 -from $enable_launch -to [get_clocks {rx_clk tck}]
set_false_path -hold -from $enable_launch -to [get_clocks {rx_clk tck}]
