# Bad input of the design check: the first spare flop with its RESET_B on the reset net of chain 0's first flop

source [file dirname [info script]]/settings.tcl
read_db $build/7_detail_place.odb
set block [ord::get_db_block]

set chains [open $build/reports/scan_chains.txt]
set chained ""
while {$chained eq "" && [gets $chains line] >= 0} {
  if {[llength $line] == 3 && [lindex $line 2] eq "rise"} {
    set chained [lindex $line 0]
  }
}
close $chains
set reset_net [[[$block findInst $chained] findITerm RESET_B] getNet]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_dff* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
set spare [$block findInst [lindex [lsort $spares] 0]]
# The spares and their tie nets are untouchable in the layout, so the copy lifts that first.
set pin [$spare findITerm RESET_B]
$spare setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$reset_net setDoNotTouch 0
$pin disconnect
$pin connect $reset_net
puts "Spare reset: [$spare getName] has its RESET_B on [$reset_net getName], the reset of $chained"

write_db $::env(BAD_DIR)/7_detail_place.odb
