# Electrical repair and detailed placement

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/6_scan_stitch.odb
read_sdc $sdc_file
source [file dirname [info script]]/parasitics.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair gives the scan enable and the other wide nets their buffer trees.
estimate_parasitics -placement
repair_design

# Setup repair ahead of the clock tree, on the estimated wires
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build/7_detail_place.odb
write_def $build/7_detail_place.def
# The bond pads are drawn metal with no logic view.
write_verilog -remove_cells $bond_master $build/7_detail_place.v
