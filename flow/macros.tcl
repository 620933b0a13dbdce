# Macro placement, halos and row cuts

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

set decision_rams {}
set uncoded_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend decision_rams [$inst getName] }
    RM_IHPSG13_2P_256x16_c2_bm_bist { lappend uncoded_rams [$inst getName] }
  }
}
if {[llength $decision_rams] != 1 || [llength $uncoded_rams] != 8} {
  error "expected one decision RAM and eight uncoded RAMs, found [llength $decision_rams] and [llength $uncoded_rams]"
}
set uncoded_rams [lsort -dictionary $uncoded_rams]
set decision_ram [lindex $decision_rams 0]

set master [[$block findInst [lindex $uncoded_rams 0]] getMaster]
set band_width [expr {double([$master getWidth]) / $dbu}]
set band_height [expr {double([$master getHeight]) / $dbu}]
set master [[$block findInst $decision_ram] getMaster]
set decision_width [expr {double([$master getWidth]) / $dbu}]

# Places snap into the core, on the sites across and on whole rows up.
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# The kit's SRAMs have every signal pin on the bottom edge (R0). MX turns that edge to the top.
set west_x [snap [expr {$core_left + $band_edge_space}] $core_left $grid_x up]
set east_x [snap [expr {$core_right - $band_edge_space - $band_width}] $core_left $grid_x down]

# north band: outer row R0 on the core edge facing south, inner row MX facing north
set outer_y [snap [expr {$core_top - $band_height}] $core_bottom $row_height down]
set inner_y [snap [expr {$outer_y - $band_channel - $band_height}] $core_bottom $row_height down]
lassign $uncoded_rams ram0 ram1 ram2 ram3 ram4 ram5 ram6 ram7
place_macro -macro_name $ram0 -location [list $west_x $outer_y] -orientation R0 -exact
place_macro -macro_name $ram1 -location [list $east_x $outer_y] -orientation R0 -exact
place_macro -macro_name $ram2 -location [list $west_x $inner_y] -orientation MX -exact
place_macro -macro_name $ram3 -location [list $east_x $inner_y] -orientation MX -exact

# south band: outer row MX on the core edge facing north, inner row R0 facing south, gap at the west end
set outer_y $core_bottom
set inner_y [snap [expr {$outer_y + $band_height + $band_channel}] $core_bottom $row_height up]
set pair_x [snap [expr {$east_x - $south_pair_gap - $band_width}] $core_left $grid_x down]
place_macro -macro_name $ram4 -location [list $pair_x $outer_y] -orientation MX -exact
place_macro -macro_name $ram5 -location [list $east_x $outer_y] -orientation MX -exact
place_macro -macro_name $ram6 -location [list $pair_x $inner_y] -orientation R0 -exact
place_macro -macro_name $ram7 -location [list $east_x $inner_y] -orientation R0 -exact

# decision RAM: flat, pins north, on the middle band's south edge, clear of the east strip
set decision_x [snap [expr {$core_right - $strip_width - $macro_halo - $decision_width}] $core_left $grid_x down]
set decision_y [snap [expr {$inner_y + $band_height + $macro_halo}] $core_bottom $row_height up]
place_macro -macro_name $decision_ram -location [list $decision_x $decision_y] -orientation MX -exact

foreach name [concat $uncoded_rams $decision_ram] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Halos as hard placement blockages. The pin edge is found from the placed pins.
foreach name [concat $uncoded_rams $decision_ram] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_y [expr {$pin_y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
      incr pins
    }
  }
  set pin_y [expr {$pin_y / $pins}]
  set halo_bottom [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2.0 ? $pin_edge_halo : $macro_halo}]
  set halo_top [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2.0 ? $macro_halo : $pin_edge_halo}]
  set x0 [expr {max([$core xMin], [$box xMin] - round($macro_halo * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($halo_bottom * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($macro_halo * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($halo_top * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
  puts [format "Macro %s at %.2f %.2f %s, halo below %.0f above %.0f um" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient] $halo_bottom $halo_top]
}

cut_rows

# Edge strips beside the middle band: the rx capture and FIFO write side on the west, the output
# registers and the tx_clk generator on the east. Their registers, found by unit and by the clock
# that they take from the pads, go into a region of the strip at the pads of that clock, sized for
# them at the strip density. The placer keeps other cells out of a region, so the rest of the strip
# stays free.
proc clock_pad {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_IOPad* { return $driver }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$driver findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

set middle_bottom [expr {$inner_y + $band_height + $macro_halo}]
set middle_top [expr {[[[$block findInst $ram2] getBBox] yMin] / double($dbu) - $macro_halo}]
set strips [list rx_strip $core_left [expr {$core_left + $strip_width}] {u_core.u_rx_fifo.* u_core.u_rst_rx.*} rx_clk rx_clk \
  tx_strip [expr {$core_right - $strip_width}] $core_right {u_core.u_tx_out.*} clk tx_clk]
foreach {name x0 x1 patterns clock anchor} $strips {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set pad [clock_pad $inst]
    if {$pad eq "" || [[[[$pad findITerm pad] getNet] getBTerms] getName] ne $clock} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  set height [expr {max($area / $strip_density / $strip_width, 10 * $row_height)}]
  set anchor_box [[lindex [[[$block findBTerm $anchor] getNet] getITerms] 0] getBBox]
  set middle [expr {([$anchor_box yMin] + [$anchor_box yMax]) / 2.0 / $dbu}]
  set y0 [expr {max($middle_bottom, min($middle - $height / 2, $middle_top - $height))}]
  set y1 [expr {$y0 + $height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Strip %s: %.0f to %.0f um across, %.0f to %.0f um up, %d registers of %.0f um2" $name \
    $x0 $x1 $y0 $y1 [llength $members] $area]
}

write_db $build/2_macros.odb
