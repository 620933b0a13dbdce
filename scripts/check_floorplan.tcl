# Holds the floorplan and the placed design to the floorplan and scan targets; exits 1 on a finding

source [file dirname [info script]]/../flow/settings.tcl
set findings {}
proc finding {text} {
  lappend ::findings $text
}

# Each DEF is read into a fresh database.
proc read_layout {def} {
  if {![file exists $def]} {
    error "missing $def"
  }
  if {[ord::db_has_tech]} {
    ord::clear
  }
  read_lef $::tech_lef
  foreach lef $::lefs {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# settings
if {$utilization != 0.56} {
  finding "settings: utilization $utilization, not 0.56"
}
if {$scan_chains != 8} {
  finding "settings: $scan_chains scan chains, not 8"
}
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      finding "settings: routing layer $layer outside Metal1 to Metal5"
    }
  }
}

# utilization at the floorplan: cells and macros over the core
set block [read_layout $build/1_floorplan.def]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set floorplan_utilization [expr {$area / $core_area}]
if {abs($floorplan_utilization - $utilization) > 0.005} {
  finding [format "utilization at the floorplan %.2f%%, not %.0f%%" [expr {100 * $floorplan_utilization}] [expr {100 * $utilization}]]
}
# the outline frozen with the RTL
set frozen [list $core_width [expr {$core_rows * 3.78}] 1815.0 $die_height]
set outline [list [microns [$core dx]] [microns [$core dy]] [microns [[$block getDieArea] dx]] \
  [microns [[$block getDieArea] dy]]]
foreach name {"core width" "core height" "die width" "die height"} want $frozen have $outline {
  if {abs($have - $want) > 0.01} {
    finding [format "%s %.2f um, not the frozen %.2f um" $name $have $want]
  }
}
puts [format "Floorplan: core %.2f x %.2f um, die %.0f x %.0f um, utilization %.2f%%" \
  [microns [$core dx]] [microns [$core dy]] [microns [[$block getDieArea] dx]] \
  [microns [[$block getDieArea] dy]] [expr {100 * $floorplan_utilization}]]

# the placed design
set block [read_layout $build/7_detail_place.def]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_middle_x [expr {($core_left + $core_right) / 2}]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

# pin sides
set sides {rx_* west tx_* east clk north rst_n south test_mode south spi_* south jtag_* south}
proc side_of {box} {
  global die dbu pad_depth
  if {[$box xMax] <= [$die xMin] + $pad_depth * $dbu} {
    return west
  } elseif {[$box xMin] >= [$die xMax] - $pad_depth * $dbu} {
    return east
  } elseif {[$box yMin] >= [$die yMax] - $pad_depth * $dbu} {
    return north
  } elseif {[$box yMax] <= [$die yMin] + $pad_depth * $dbu} {
    return south
  }
  return inside
}
foreach term [$block getBTerms] {
  set name [$term getName]
  # The core supplies enter on the north and south sides, the pad supplies on any side.
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set found [side_of $box]
        if {$found eq "inside" || ($name in {VDD VSS} && $found ni {north south})} {
          finding "supply port $name has a pin on the $found side"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    finding "port $name has no side in the pin table"
    continue
  }
  set found [side_of [$term getBBox]]
  if {$found ne $side} {
    finding "port $name is $found, not $side"
  }
}

# macros: pin edge, bands, orientation
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set sum [expr {$sum + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
      incr pins
    }
  }
  return [expr {$sum / $pins < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}

set band_macros {}
set decision_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x16_c2_bm_bist { lappend band_macros $inst }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend decision_macros $inst }
  }
}
if {[llength $band_macros] != 8 || [llength $decision_macros] != 1} {
  finding "[llength $band_macros] band macros and [llength $decision_macros] decision RAMs, not 8 and 1"
}

foreach band {north south} {
  set members {}
  foreach inst $band_macros {
    set y [microns [[$inst getBBox] yMin]]
    if {($band eq "north") == ($y > $core_middle_y)} {
      lappend members $inst
    }
  }
  if {[llength $members] != 4} {
    finding "$band band holds [llength $members] macros, not 4"
    continue
  }
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
  set lower [lrange $members 0 1]
  set upper [lrange $members 2 3]
  set outer [expr {$band eq "north" ? $upper : $lower}]
  set inner [expr {$band eq "north" ? $lower : $upper}]
  set outer_face [expr {$band eq "north" ? "south" : "north"}]
  set inner_face [expr {$band eq "north" ? "north" : "south"}]
  foreach inst $outer {
    if {[pin_edge $inst] ne $outer_face} {
      finding "[$inst getName]: outer row of the $band band faces [pin_edge $inst], not the channel"
    }
    set edge [expr {$band eq "north" ? $core_top - [microns [[$inst getBBox] yMax]] : [microns [[$inst getBBox] yMin]] - $core_bottom}]
    if {$edge > 4.0} {
      finding [format "%s: outer row %.2f um off the core edge" [$inst getName] $edge]
    }
  }
  foreach inst $inner {
    if {[pin_edge $inst] ne $inner_face} {
      finding "[$inst getName]: inner row of the $band band faces [pin_edge $inst], not the channel"
    }
  }
  set channel [microns [expr {[[[lindex $upper 0] getBBox] yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
  if {abs($channel - $band_channel) > 4.0} {
    finding [format "%s band channel %.2f um, not %.0f" $band $channel $band_channel]
  }
  foreach row [list $lower $upper] {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set west_space [expr {[microns [[[lindex $row 0] getBBox] xMin]] - $core_left}]
    set east_space [expr {$core_right - [microns [[[lindex $row 1] getBBox] xMax]]}]
    set gap [microns [expr {[[[lindex $row 1] getBBox] xMin] - [[[lindex $row 0] getBBox] xMax]}]]
    if {$west_space < $band_edge_space - 0.5 || $east_space < $band_edge_space - 0.5} {
      finding [format "%s band: %.1f and %.1f um from the core's west and east edges, under %.0f" $band $west_space $east_space $band_edge_space]
    }
    if {$band eq "north" && $gap < 100.0} {
      finding [format "north band: middle gap %.1f um, under 100" $gap]
    }
    if {$band eq "south" && ($west_space < 100.0 || $gap > $west_space)} {
      finding [format "south band: west gap %.1f um, middle gap %.1f um" $west_space $gap]
    }
  }
}

foreach inst $decision_macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX" || [pin_edge $inst] ne "north"} {
    finding "[$inst getName]: [$inst getOrient] with pins [pin_edge $inst], not MX with pins north"
  }
  set middle_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  if {$middle_x <= $core_middle_x} {
    finding "[$inst getName]: not east of the core's center"
  }
  if {[microns [$box xMin]] < $core_left + $strip_width || [microns [$box xMax]] > $core_right - $strip_width} {
    finding "[$inst getName]: in a $strip_width um edge strip"
  }
  set below 1e9
  foreach other $band_macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin]} {
      set below [expr {min($below, [microns [expr {[$box yMin] - [$other_box yMax]}]])}]
    }
  }
  if {$below > $macro_halo + 8.0} {
    finding [format "%s: %.1f um above the south band, not on the middle band's south edge" [$inst getName] $below]
  }
}

# halos: no cell inside a macro's keep-out
foreach inst [concat $band_macros $decision_macros] {
  set box [$inst getBBox]
  set below [expr {[pin_edge $inst] eq "south" ? $pin_edge_halo : $macro_halo}]
  set above [expr {[pin_edge $inst] eq "north" ? $pin_edge_halo : $macro_halo}]
  set x0 [expr {[$box xMin] - $macro_halo * $dbu + 1}]
  set x1 [expr {[$box xMax] + $macro_halo * $dbu - 1}]
  set y0 [expr {[$box yMin] - $below * $dbu + 1}]
  set y1 [expr {[$box yMax] + $above * $dbu - 1}]
  set inside 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] ne "CORE"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr inside
    }
  }
  if {$inside} {
    finding "[$inst getName]: $inside cells inside its keep-out"
  }
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_of {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    return ""
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# whether a register counts the falling edge: an odd number of inverters back to the clock port
proc clock_falling {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPad* { set net [[$inst findITerm pad] getNet] }
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_1 { set net [[$inst findITerm CLK] getNet] }
      default { break }
    }
  }
  return $inverted
}

proc clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPad* { set net [[$inst findITerm pad] getNet] }
      sg13g2_inv_* - sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_1 { set net [[$inst findITerm CLK] getNet] }
      default { return [$inst getName] }
    }
  }
  return "none"
}

# The net ahead of any buffers, delay cells and inverters that repair has put in.
proc unbuffered {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A scan-out multiplexer drives an output pad, perhaps through buffers; repair may resize it.
proc drives_pad {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return 1
    }
    if {![$iterm isOutputSignal] && [string match sg13g2_buf_* $master] && [drives_pad [[[$iterm getInst] findITerm X] getNet]]} {
      return 1
    }
  }
  return 0
}

# The scan loads of a net, through buffers, delay cells and inverters; each load comes with the
# inversions on its way.
proc scan_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_master) || ($pin eq "A1" && [string match sg13g2_mux2_* $master]
        && [drives_pad [[$inst findITerm X] getNet]])} {
      lappend loads [list $iterm $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $loads
}

# Spare flops have their clock held by a tie cell and stay out of the chains.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set scan_flops 0
set spare_flops 0
set retime_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match scan_enable_retime_* [$inst getName]] && [string match sg13g2_dfrbpq_* $master]} {
    incr retime_flops
  } elseif {[$inst findITerm SCD] ne "NULL" && [tied [$inst findITerm CLK]]} {
    incr spare_flops
    if {![tied [$inst findITerm SCE]]} {
      finding "spare flop [$inst getName] has its scan enable on [[[$inst findITerm SCE] getNet] getName]"
    }
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    finding "[$inst getName] is a flop without scan"
  }
}
# One retimed scan enable a chain, scan_enable_<c>, on every scan flop and clock gate
if {$retime_flops != $scan_chains} {
  finding "$retime_flops scan enable retime flops, not $scan_chains"
}
set enables {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && !([$inst findITerm SCD] ne "NULL" && [tied [$inst findITerm CLK]])} {
    set root [[unbuffered [[$inst findITerm SCE] getNet]] getName]
    if {[lsearch -exact $enables $root] < 0} {
      lappend enables $root
    }
  }
}
set band_enables {}
for {set c 0} {$c < $scan_chains} {incr c} {
  lappend band_enables scan_enable_$c
}
set falling_enables [lsearch -all -inline -regexp $enables {^scan_enable_fall_\d+$}]
if {[lsort $enables] ne [lsort [concat $band_enables $falling_enables]]} {
  finding "the scan enables come from [llength $enables] nets: [lrange [lsort $enables] 0 8]"
}

set test_mode_pad [pad_of $block $test_mode_port]
set lengths {}
set chained 0
for {set c 0} {$c < $scan_chains} {incr c} {
  set in_port [lindex $scan_in_ports $c]
  set out_port [lindex $scan_out_ports $c]
  set pad [pad_of $block $in_port]
  if {$pad eq ""} {
    finding "chain $c: no pad on $in_port"
    continue
  }
  set loads [scan_loads [[$pad findITerm p2c] getNet]]
  set length 0
  set clock ""
  set falling 0
  set previous ""
  set latched 0
  set inversions 0
  while {1} {
    if {[llength $loads] != 1} {
      finding "chain $c: [llength $loads] scan loads after [expr {$previous eq "" ? $in_port : [$previous getName]}]"
      break
    }
    lassign [lindex $loads 0] iterm inverted
    incr inversions $inverted
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $lockup_master} {
      if {[clock_of [$inst findITerm GATE_N]] ne $clock} {
        finding "chain $c: lockup latch [$inst getName] is not on the launching clock $clock"
      }
      set latched 1
      set loads [scan_loads [[$inst findITerm Q] getNet]]
      continue
    }
    if {[string match sg13g2_mux2_* $master]} {
      set mux_out [[$inst findITerm X] getNet]
      set out_pad [pad_of $block $out_port]
      if {$out_pad eq "" || [[$out_pad findITerm c2p] getNet] ne $mux_out} {
        finding "chain $c: its multiplexer does not drive the $out_port pad"
      }
      if {$test_mode_pad eq "" || [unbuffered [[$inst findITerm S] getNet]] ne [[$test_mode_pad findITerm p2c] getNet]} {
        finding "chain $c: its multiplexer is not selected by $test_mode_port"
      }
      set first_stage 0
      set data [driver_of [unbuffered [[$previous findITerm D] getNet]]]
      if {$data ne ""} {
        set source [$data getInst]
        set source_master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $source_master] || [string match sg13g2_IOPad* $source_master]
            || ([$source findITerm SCD] ne "NULL" && [clock_of [$source findITerm CLK]] ne $clock)} {
          finding "chain $c ends on [$previous getName], a synchronizer's first stage"
        }
      }
      break
    }
    # A falling-edge flop takes its band's enable behind a latch, which falls after its last shift edge.
    set enable [[unbuffered [[$inst findITerm SCE] getNet]] getName]
    set band_enable [expr {[clock_falling [$inst findITerm CLK]] ? "scan_enable_fall_$c" : "scan_enable_$c"}]
    if {$enable ne $band_enable} {
      finding "chain $c: [$inst getName] has its scan enable on $enable, not $band_enable"
    }
    # A lockup latch is needed only between two rising edges of different clocks.
    set flop_clock [clock_of [$inst findITerm CLK]]
    set flop_falling [clock_falling [$inst findITerm CLK]]
    if {$clock ne "" && $flop_clock ne $clock && !$latched && !$falling && !$flop_falling} {
      finding "chain $c: no lockup latch between $clock and $flop_clock at [$inst getName]"
    }
    if {$latched && ($falling || $flop_falling)} {
      finding "chain $c: a lockup latch next to a falling-edge register at [$inst getName]"
    }
    set clock $flop_clock
    set falling $flop_falling
    set latched 0
    set previous $inst
    incr length
    if {$length > $scan_flops} {
      finding "chain $c loops"
      break
    }
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  lappend lengths $length
  incr chained $length
  puts "Chain $c: $in_port to $out_port, $length flops, $inversions inverted links"
}
if {$chained != $scan_flops} {
  finding "chains hold $chained of $scan_flops scan flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > 0.02 * $longest} {
  finding "chain lengths $shortest to $longest differ by more than 2%"
}

# Signals on Metal1 to Metal5 only, where wires exist: the regular nets of the DEF reach no TopMetal.
set file [open $build/7_detail_place.def]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {TopMetal\d} $line layer]} {
    finding "a signal net routes on $layer"
    break
  }
}
close $file

foreach text $findings {
  puts "Finding: $text"
}
puts "Floorplan check: [llength $findings] findings, $scan_flops scan flops in chains of $shortest to $longest, $spare_flops spare flops out of the chains, $retime_flops scan enable retime flops"
if {[llength $findings]} {
  exit 1
}
