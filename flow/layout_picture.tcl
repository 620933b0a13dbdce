# Picture of the final layout

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
read_def $build/final/$top.def
save_image -resolution 4 -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
