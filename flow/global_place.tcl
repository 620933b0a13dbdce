# Global placement

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/4_spares.odb
read_sdc $sdc_file
source [file dirname [info script]]/parasitics.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db $build/5_global_place.odb
