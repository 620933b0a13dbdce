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

# SRAM clock pins off the net
# The tree builder would put the nine SRAMs on a tree of their own, which ends far earlier than the
# registers' tree. We take their clock pins off and hang each SRAM on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict lappend macro_clock_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# trees
# Leaves drive eight pins at most, the kit's fanout limit. The skew limit keeps the registers on port
# paths well inside the sign-off bound around the mean arrival.
set max_skew 0.1
clock_tree_synthesis -sink_clustering_size 8 -max_skew $max_skew

# SRAMs on the register tree
# Each SRAM gets a copy of a clk leaf driver, fed from that driver's own input, so that it is clocked
# with the registers. The leaf is the nearest one that no clock gate drives and whose input net has a
# load to spare.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [$driver getName]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set clock_pad [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {[clock_source $input] ne [$clock_pad getName] || [load_count $input] >= 8} {
    continue
  }
  lappend leaves $inst
}
puts "SRAM clocks: [llength $leaves] leaf drivers of clk with a load to spare above them"

dict for {name pins} $macro_clock_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[load_count [[$leaf findITerm A] getNet]] >= 8} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk leaf with a load to spare for $name"
  }
  set copy [odb::dbInst_create $block [$best getMaster] [string map {. _ \\ {} [ _ ] _} $name]_clock]
  set clock_net [odb::dbNet_create $block [$copy getName]]
  $clock_net setSigType CLOCK
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $clock_net
    }
  }
  foreach pin $pins {
    $pin connect $clock_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts [format "SRAM clock: %s on a copy of %s, %.0f um away" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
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
report_stage cts $folder

write_db $folder/$top.odb
write_def $folder/$top.def
