# Hold repair in the scan modes, after the clock tree

# The tester's input budgets count from the clock at the pins, while the scan
# flops see the clock through the tree, so the inputs need hold delay in shift
# and capture that the functional constraints never ask for. This session
# loads the shift constraints alone and repairs hold against them.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/corners.tcl
read_db $build/test_setup/$top.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set folder $build/test_hold
file mkdir $folder

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage test_hold $folder

write_db $folder/$top.odb
write_def $folder/$top.def
