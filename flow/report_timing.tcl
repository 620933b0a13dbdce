# Timing at placement, slow corner, with estimated wires and ideal clocks

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/7_detail_place.odb
read_sdc $sdc_file
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/timing_placed.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# A scan data input is selected in shift alone, so functional slack is also given without them.
set functional {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    lappend functional $pin
  }
}
set functional [concat $functional [all_outputs]]
set worst 1e9
foreach path [find_timing_paths -to $functional -path_delay max -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
proc heading {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}
heading $report "functional worst slack max [format %.3f $worst]"

heading $report "\nWorst endpoints"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end >> $report
heading $report "\nWorst functional endpoints"
report_checks -to $functional -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end >> $report
heading $report "\nWorst functional paths"
report_checks -to $functional -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report
heading $report "\nWorst hold paths"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
