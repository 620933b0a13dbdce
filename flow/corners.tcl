# Slow and fast corner libraries, and the slack summary of a layout stage

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Extraction for the timing reports
# Between a port and its pad the net has no wire, which the extractor takes for an open and prices at
# about 1.6 pF. Sign-off's extraction leaves these nets out, and so do we: they keep the pin loads.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
  write_spef $spef.raw
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    dict set ports [[$term getNet] getName] 1
  }
  set source [open $spef.raw]
  set target [open $spef w]
  set names {}
  set keep 1
  while {[gets $source line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      set keep [expr {![dict exists $ports $name]}]
    }
    if {$keep} {
      puts $target $line
    }
    if {[string match {\*END*} $line]} {
      set keep 1
    }
  }
  close $source
  close $target
  file delete $spef.raw
  read_spef $spef
}

# One line a corner in the log, and the worst paths in the stage's folder
proc report_stage {stage folder} {
  foreach corner {slow fast} {
    puts [format "Stage %s, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set report $folder/timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $report
  report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
  report_clock_latency >> $report
  report_design_area >> $report
  report_design_area
}
