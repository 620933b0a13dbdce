# Port paths of a hand-off timing model, with the chip alone on its board

source flow/settings.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)
set result $::env(HANDOFF_REPORT)

read_lef $tech_lef
read_lef $handoff/$top.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $model

# board netlist, the chip's signal pins as its ports
set buses {}
set directions {}
foreach term [[[ord::get_db] findMaster $top] getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$term getName]
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set netlist [file rootname $result].v
set out [open $netlist w]
puts $out "module board ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [dict get $directions $bus] $range$bus;"
}
set connections {}
foreach bus [dict keys $buses] {
  lappend connections ".$bus\($bus\)"
}
puts $out "  $top u_chip ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design board

# The forwarded tx_clk takes its latency from the model's arc from clk, so clocks are propagated.
read_sdc scripts/handoff_board.sdc
set_propagated_clock [all_clocks]

# Worst path of each check at each port, in the same form as sign-off's reports
set inputs [get_ports {rx_i[*] rx_q[*] jtag_tdi jtag_tms}]
set outputs [get_ports {tx_data[*] jtag_tdo}]
file delete $result
foreach delay {max min} {
  foreach port $inputs {
    report_checks -from $port -path_delay $delay -format full_clock_expanded -digits 4 >> $result
  }
  foreach port $outputs {
    report_checks -to $port -path_delay $delay -format full_clock_expanded -digits 4 >> $result
  }
}
