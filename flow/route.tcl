# Global routing, antenna repair and detailed routing

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/corners.tcl
read_db $build/test_hold/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set folder $build/route
file mkdir $folder
set diode_master sg13g2_antennanp

# Diodes at the SRAM pins
# The SRAMs' abstracts carry no antenna areas, so the router's check passes nets into them that break
# the rule in the layout. A diode goes beside every SRAM input and beside every gate that an SRAM
# drives.
set diode [[ord::get_db] findMaster $diode_master]
set protected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend protected $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lappend protected $load
        }
      }
    }
  }
}
set count 0
foreach iterm $protected {
  set box [$iterm getBBox]
  set cell [odb::dbInst_create $block $diode sram_diode_$count]
  [$cell findITerm A] connect [$iterm getNet]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  incr count
}
puts "SRAM diodes: $count"
global_connect
detailed_placement
check_placement -verbose

# global route
global_route -congestion_report_file $folder/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $folder

# Repair on global routes: only the ends that the longer wires broke
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired $folder
write_db $folder/global.odb

# antennas on global routes
repair_antennas $diode_master -ratio_margin 20
check_placement -verbose

# detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $folder/antenna.rpt

# Antennas that the detailed route left get diodes and a new route of their nets.
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas $diode_master -ratio_margin 20
  check_placement -verbose
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $folder/antenna.rpt
}
puts "Route: [detailed_route_num_drvs] violations, [ant::antenna_violation_count] antenna violations"

write_db $folder/$top.odb
write_def $folder/$top.def

# timing on extracted wires
extract_for_timing $folder/$top.spef
report_stage route $folder
