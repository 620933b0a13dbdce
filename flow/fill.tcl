# Filler cells in the rows' gaps

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $build/route/$top.odb

set folder $build/fill
file mkdir $folder

# Plain fillers only: the kit's decap cells break the Metal1 rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The fillers carry only the rails, so the router's checker must still find nothing.
detailed_route -check_only -output_drc $folder/drc.rpt
puts "Fill: [detailed_route_num_drvs] violations"

write_db $folder/$top.odb
write_def $folder/$top.def
