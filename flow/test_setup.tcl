# Setup repair in the at-speed mode, after the clock tree

# The functional constraints hold test_mode low, so repair never sees the paths that only test mode
# opens (the SRAM wrappers' bypass into their read-data flops, the test points), which the at-speed
# window times at the core period. This session loads the at-speed constraints alone and repairs
# setup against them, then hold, which the new buffers can move.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/corners.tcl
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_sdc constraints/atspeed.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set folder $build/test_setup
file mkdir $folder

estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $atspeed_setup_margin
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage test_setup $folder

write_db $folder/$top.odb
write_def $folder/$top.def
