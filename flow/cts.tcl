# Clock trees of clk, rx_clk and tck, and timing repair against them

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/corners.tcl
read_db $build/7_detail_place.odb
read_sdc $sdc_file
source [file dirname [info script]]/parasitics.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set folder $build/cts
file mkdir $folder

# SRAM clock pins off the net, until the registers' tree stands
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# trees
# Leaves drive eight pins at most, the kit's fanout limit. The skew limit keeps the registers on port
# paths well inside the sign-off bound around the mean arrival.
set max_skew 0.1
clock_tree_synthesis -sink_clustering_size 8 -max_skew $max_skew

# SRAM tree
# The nine SRAMs get a small tree of their own from the root of clk, which ends about 0.4 ns before
# the registers' tree at the slow corner and 0.15 ns at the fast one (run R23). The read path, with
# 5.3 ns from clock to output, gains that time, and the writes give it from their 4 ns to spare. The SRAM inputs' hold (0.3 ns at the fast
# corner) then needs a third of the buffers that it takes with the SRAMs among the registers' leaves.
set clock_pad [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root [[$clock_pad findITerm p2c] getNet]
foreach {pin net_name} $macro_clock_pins {
  if {$net_name ne [$root getName]} {
    error "SRAM clock pin [[$pin getInst] getName]/[[$pin getMTerm] getName] was on $net_name, not on clk"
  }
}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set first [$iterm getInst]
  }
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_root]
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
[$root_buffer findITerm A] connect $root
[$root_buffer findITerm X] connect $sram_clock
foreach {pin net_name} $macro_clock_pins {
  $pin connect $sram_clock
}
$root_buffer setLocation {*}[$first getLocation]
$root_buffer setPlacementStatus PLACED
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size 8
global_connect
detailed_placement

# Port budgets follow the tree: the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair
# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at the fast corner.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
set arrivals [lmap {pin net_name} $macro_clock_pins {
  get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
}]
puts [format "SRAM clocks: %.3f to %.3f ns at the slow corner" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]
report_stage cts $folder

write_db $folder/$top.odb
write_def $folder/$top.def
