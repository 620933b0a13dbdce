# Worst paths of the retimed scan enable at one corner: through the trees in atspeed, from the pad in shift

foreach lef $::env(ENABLE_LEFS) {
  read_lef $lef
}
foreach liberty $::env(ENABLE_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(ENABLE_DEF)
read_spef $::env(ENABLE_SPEF)

set mode $::env(ENABLE_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set enables [get_pins */SCE]
set launch [get_pins {scan_enable_retime_*/CLK scan_enable_lockup_*/GATE_N}]
if {[llength $enables] == 0 || [llength $launch] != 9} {
  error "expected SCE pins and nine retime flops and latches, found [llength $enables] and [llength $launch]"
}

# Shift holds the pad by case analysis, so no mode times its rise. The tester changes it at 25 ns,
# 5 ns after the falling edge, so we time it from there: 15 ns to the next rising edge, and a whole
# cycle to the next falling edge of the TAP's falling-edge flops.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports spi_cs_n]
  set_input_delay -clock clk -clock_fall 5.0 [get_ports spi_cs_n]
  set from [get_ports spi_cs_n]
} else {
  set from $launch
}

foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from $from -to $enables -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "$mode $kind: no path from the enable's source to an SCE pin"
  }
  set path [lindex $paths 0]
  puts [format "enable %s %s %s: slack %.3f ns, %s to %s" $mode $::env(ENABLE_CORNER) $kind \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  report_checks -from $from -to $enables -path_delay $delay -digits 3 -fields {slew cap fanout}
}
