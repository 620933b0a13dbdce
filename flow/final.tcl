# Final views of the layout: database, DEF, netlists and parasitics

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/corners.tcl
read_db $build/eco_atspeed/$top.odb

set folder $build/final
file mkdir $folder

write_db $folder/$top.odb
write_def $folder/$top.def

# The LEF views that the layout stands on, one a line, for the GDS
set views [open $folder/lefs.txt w]
puts $views [join [concat $tech_lef $lefs] \n]
close $views

# The logical netlist leaves the fillers out. The second keeps every cell and its supplies, for
# layout against schematic.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $folder/$top.v
write_verilog -include_pwr_gnd $folder/$top.pg.v

# nominal parasitics, with the kit's rules
extract_for_timing $folder/$top.spef

check_placement -verbose
puts "Final: [llength [[ord::get_db_block] getInsts]] instances"
