# Timing ECO on the filled layout, on the sign-off parasitics where they are given

# The stage runs once in func on the filled layout and once more in atspeed on func's result
# (ECO_FROM, ECO_STAGE and SDC_FILE), since a session holds the constraints of one mode.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
source [file dirname [info script]]/corners.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "fill"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
read_db $build/$eco_from/$top.odb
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
set folder $build/$eco_stage
file mkdir $folder

# Parasitics: the SPEF files of a sign-off run (PARASITICS_DIR) or our own extraction
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
  read_spef -corner slow $::env(PARASITICS_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(PARASITICS_DIR)/fast_1p32V_m40C.spef
} else {
  extract_for_timing $folder/start.spef
}
report_stage ${eco_stage}_start $folder

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The at-speed pass asks for a margin, because sign-off's extraction gave the weakly driven SRAM
# bypass paths 0.39 ns less slack than ours (R28).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.02}]
set missed [expr {[worst_slack -max] < $setup_margin - 0.02 || [worst_slack -min] < 0}]
if {$missed} {
  # Placement and connections before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.05

  # Only new and resized cells move; the rest stay locked while the rows are legalised.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # New wiring for every net whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] { pin_name $iterm }]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]]
            || [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    } elseif {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "ECO: $added cells added, $resized resized, $touched nets rewired"
  global_route -end_incremental

  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $folder/antenna.rpt
  for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
      -output_drc $folder/drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $folder/antenna.rpt
  }

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  puts "ECO: [detailed_route_num_drvs] violations, [ant::antenna_violation_count] antenna violations"
} else {
  puts "ECO: timing met on these parasitics, nothing changed"
}

write_db $folder/$top.odb
write_def $folder/$top.def

# The new wires are extracted by us: the sign-off files describe the layout before the ECO.
if {$missed} {
  extract_for_timing $folder/$top.spef
  report_stage $eco_stage $folder
}
