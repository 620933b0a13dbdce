# Synthesis of the chip top at the slow corner

lassign $argv out_dir sdc_file top macros
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

set_thread_count 4

# libraries, the macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Pads would serve as buffers, scan flops as enable flops that the scan swap then breaks, and
# latches only come by instance.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_dl* sg13g2_lgcp_1}

# Registers pair by name with the RTL, with no complement, for equivalence and the rtl check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc $sdc_file

# Area first, at high effort, keeping the best of four seeds by the estimate. The routed layout of
# this netlist still meets the clock in every mode (run R21).
synthesize -stages $out_dir/stages -goal area -effort high -tries 4
write_netlist $out_dir/$top.v

report_results
report_cell_usage

# Logic cells by unit, without buffers and ties. Registers, macros and pads carry their unit in their
# names. A gate with a made-up name counts for the unit of the nearest named cell that it feeds.
set outputs {X Y Q Q_N Z GCLK L_HI L_LO p2c A_DOUT B_DOUT}
set file [open $out_dir/$top.v]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    set master($name) $cell
    set inputs($name) {}
    continue
  }
  if {$cell eq "" || ![regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
    if {[string match {*);} $line]} {
      set cell ""
    }
    continue
  }
  set net [string trim $net]
  if {$pin in $outputs} {
    set driver($net) $name
  } else {
    lappend inputs($name) $net
  }
  if {[string match {*);} $line]} {
    set cell ""
  }
}
close $file

proc unit_of {name} {
  set path [split $name .]
  if {[lindex $path 0] ne "u_core"} {
    return "(top: pads)"
  } elseif {[llength $path] > 2} {
    return [lindex $path 1]
  }
  return "(u_core)"
}
set queue {}
foreach name [array names master] {
  if {![string match _* $name]} {
    set unit($name) [unit_of $name]
    lappend queue $name
  }
}
while {[llength $queue]} {
  set next {}
  foreach name $queue {
    foreach net $inputs($name) {
      if {[info exists driver($net)] && ![info exists unit($driver($net))]} {
        set unit($driver($net)) $unit($name)
        lappend next $driver($net)
      }
    }
  }
  set queue $next
}

set counts [dict create]
set total 0
foreach name [array names master] {
  if {[string match sg13g2_buf_* $master($name)] || [string match sg13g2_tie* $master($name)]} {
    continue
  }
  dict incr counts [expr {[info exists unit($name)] ? $unit($name) : "(unattributed)"}]
  incr total
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-24s %8s" unit cells]
foreach name [lsort -dictionary [dict keys $counts]] {
  puts $report [format "%-24s %8d" $name [dict get $counts $name]]
}
puts $report [format "%-24s %8d" "logic cells" $total]
close $report
puts "logic cells $total"
