# Hand-off views of the routed chip: abstract LEF, and the timing model of one corner

# Each corner's model is written in a session of its own, since with several
# corners loaded every model gets the slow corner's clock-to-output.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set io_names {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_names $corner].lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $sram_names $corner].lib
}
read_db $build/final/$top.odb
read_spef $build/final/$top.spef
set ::clock_tree_built 1
read_sdc constraints/handoff.sdc
set_propagated_clock [all_clocks]

set folder $build/handoff
file mkdir $folder
write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_[dict get $corner_names $corner].lib
if {$corner eq "typ"} {
  write_abstract_lef $folder/$top.lef
}
