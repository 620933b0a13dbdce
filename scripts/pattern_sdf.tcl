# SDF of the final layout at one corner, from its DEF and the sign-off parasitics of that corner

foreach lef $::env(SDF_LEFS) {
  read_lef $lef
}
foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)

# The clocks only set the slews at the pads, and delays on clock nets come from the parasitics too.
create_clock -name tester -period 40 [get_ports {clk rx_clk jtag_tck}]
set_propagated_clock [all_clocks]

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUT)
