# Picture of the placed layout

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $build/7_detail_place.def
# The grid would hide the cells.
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
