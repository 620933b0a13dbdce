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
