# Spare cell clusters and the revision tie pairs, placed and fixed ahead of global placement

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/4_power_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# rows by height, each a list of segments {x0 x1 orient}
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![info exists segments($y)]} {
    set segments($y) {}
    lappend row_ys $y
  }
  lappend segments($y) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer $row_ys]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cells already fixed in each row, as {x0 x1}
proc free {y x0 x1} {
  global taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Halos are hard blockages over rows that stay whole, so they count as taken.
array set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc width_of {items} {
  global db
  set width 0
  foreach {kind master} $items {
    incr width [[$db findMaster $master] getWidth]
  }
  return $width
}

# The segment of row y that holds x0 to x1, or ""
proc segment_at {y x0 x1} {
  global segments
  foreach segment $segments($y) {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
      return $segment
    }
  }
  return ""
}

# The nearest free place for a block of the given row widths, with its lower left corner at
# about (x, y) in dbu; returns {row_index x} or an error
proc find_place {x y widths} {
  global row_ys segments row_height site_width
  set rows [llength $widths]
  set width [tcl::mathfunc::max {*}$widths]
  set best ""
  set best_cost 0
  for {set index 0} {$index + $rows <= [llength $row_ys]} {incr index} {
    set row_y [lindex $row_ys $index]
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= $best_cost} {
      continue
    }
    # candidate x: the wish, and both sides of every segment edge and fixed cell nearby
    set candidates [list $x]
    for {set r 0} {$r < $rows} {incr r} {
      set ry [lindex $row_ys [expr {$index + $r}]]
      if {$ry != $row_y + $r * $row_height} {
        set candidates {}
        break
      }
      foreach segment $segments($ry) {
        lappend candidates [lindex $segment 0] [expr {[lindex $segment 1] - $width}]
      }
      if {[info exists ::taken($ry)]} {
        foreach span $::taken($ry) {
          lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
        }
      }
    }
    foreach candidate $candidates {
      set fits 1
      for {set r 0} {$r < $rows && $fits} {incr r} {
        set ry [lindex $row_ys [expr {$index + $r}]]
        set segment [segment_at $ry $candidate [expr {$candidate + $width}]]
        if {$segment eq ""} {
          set fits 0
          break
        }
        set origin [lindex $segment 0]
        set snapped [expr {$origin + (($candidate - $origin) / $site_width) * $site_width}]
        if {$snapped != $candidate} {
          set fits 0
          break
        }
        set fits [free $ry $candidate [expr {$candidate + $width}]]
      }
      if {!$fits} {
        continue
      }
      set cost [expr {abs($candidate - $x) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $candidate]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no free place near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return $best
}

# Candidates are snapped to the site grid before the search, so the test above only guards segments
# that start off the grid.
proc snap {x} {
  global site_width core
  set origin [$core xMin]
  return [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
}

# Places a list of {name master} in row y from x, fixed and untouchable
proc place_row {y x orient items} {
  global block db taken
  set start $x
  foreach {name master} $items {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  lappend taken($y) [list $start $x]
}

proc orient_at {y x} {
  global segments
  foreach segment $segments($y) {
    if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
  error "no row at $x $y"
}

# One cluster with its lower left corner at about (x, y) in dbu; returns its centre
set clusters {}
proc add_cluster {name x y} {
  global row_ys row_height spare_lower spare_upper spare_ties block clusters
  set lower [width_of $spare_lower]
  set upper [width_of $spare_upper]
  lassign [find_place [snap $x] $y [list $lower $upper]] index left
  set y0 [lindex $row_ys $index]
  set y1 [lindex $row_ys [expr {$index + 1}]]
  set items {}
  foreach {kind master} $spare_lower {
    lappend items ${name}_$kind $master
  }
  place_row $y0 $left [orient_at $y0 $left] $items
  set items {}
  foreach {kind master} $spare_upper {
    lappend items ${name}_$kind $master
  }
  place_row $y1 $left [orient_at $y1 $left] $items
  foreach {tie pin net loads} $spare_ties {
    set tie_net [odb::dbNet_create $block ${name}_$net]
    [[$block findInst ${name}_$tie] findITerm $pin] connect $tie_net
    foreach {kind load_pin} $loads {
      [[$block findInst ${name}_$kind] findITerm $load_pin] connect $tie_net
    }
    $tie_net setDoNotTouch 1
  }
  foreach {kind master} [concat $spare_lower $spare_upper] {
    [$block findInst ${name}_$kind] setDoNotTouch 1
  }
  set centre [list [expr {$left + max($lower, $upper) / 2}] [expr {$y0 + $row_height}]]
  lappend clusters [list $name {*}$centre]
  return $centre
}

proc reach_of {point} {
  global clusters
  set best ""
  foreach cluster $clusters {
    set distance [expr {abs([lindex $cluster 1] - [lindex $point 0]) + abs([lindex $cluster 2] - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc slot_name {x y suffix} {
  global core_left core_bottom spare_offset spare_pitch spare_row_pitch dbu
  set column [expr {round(($x / double($dbu) - $core_left - $spare_offset) / ($spare_pitch / 2))}]
  set row [expr {round(($y / double($dbu) - $core_bottom) / $spare_row_pitch)}]
  set name [format "spare_r%02d_c%02d%s" $row $column $suffix]
  set number 1
  set base $name
  while {[[ord::get_db_block] findInst ${name}_dff0] ne "NULL"} {
    set name $base$number
    incr number
  }
  return $name
}

# Unit centres of the trial placement
set sites [open $build/reports/spare_sites.txt]
while {[gets $sites line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line name x y
  set unit_site($name) [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $sites

# Revision bits
# The IDCODE register bit and the cell that reads the tie stand side by side in one row, and the
# tie-high and the tie-low stand right above and right below that cell, with their outputs on the
# Metal2 track of its reading pin. The read tie then joins the pin by Via1 and a few um of Metal2,
# and a flip moves that short wire up or down the track. Every cell is fixed under a soft placement
# blockage of its own. The register stays free of the untouchable mark, because the scan stitch
# still connects its scan input.
proc revision_tie {bit kind} {
  global block revision_pattern
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $revision_pattern $name] && [regexp "g_bit\\\\?\\\[$bit\\\\?\\\]\\.u_$kind\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] revision tie cells for bit $bit $kind"
  }
  return [lindex $found 0]
}

proc output_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return {}
      }
      return [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    }
  }
  error "[$inst getName] has no output"
}

# A pin's largest shape, in the cell's own frame
proc largest_shape {mterm} {
  set best ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      if {$best eq "" || $area > [lindex $best 0]} {
        set best [list $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lrange $best 1 end]
}

# x of the site-grid track over a pin's largest shape, from the cell's origin
proc pin_track {mterm} {
  global site_width
  lassign [largest_shape $mterm] x0 y0 x1 y1
  return [expr {round(double($x0 + $x1) / 2 / $site_width) * $site_width}]
}

# A placed pin's largest shape, in a row of orientation N or FS
proc pin_box {inst mterm} {
  lassign [largest_shape $mterm] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {[$inst getOrient] eq "MX"} {
    return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

proc revision_place {inst x y} {
  place_row $y $x [orient_at $y $x] [list [$inst getName] [[$inst getMaster] getName]]
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  # The placement check refuses fixed cells under a hard blockage. The cell fills the soft one
  # whole, so nothing else can be placed or legalized into it either.
  $blockage setSoft
}

lassign $revision_register register_name first_bit
set revision_bits {}
set middle 0
for {set bit 0} {$bit < 4} {incr bit} {
  set high [revision_tie $bit high]
  set low [revision_tie $bit low]
  set loads [concat [output_loads $high] [output_loads $low]]
  set register {}
  foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $register_name]\\\\?\\\[[expr {$first_bit + $bit}]\\\\?\\\]" [$inst getName]]
        && [$inst findITerm CLK] ne "NULL"} {
      lappend register $inst
    }
  }
  if {[llength $register] != 1} {
    error "[llength $register] registers for IDCODE bit [expr {$first_bit + $bit}]"
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq $register} {
    error "revision bit $bit: [llength $loads] tie loads, one combinational cell expected"
  }
  set pin [lindex $loads 0]
  lappend revision_bits [list $register [$pin getInst] [$pin getMTerm] $high $low]
  incr middle [expr {[[$register getMaster] getWidth] + [[[$pin getInst] getMaster] getWidth]}]
}
# Each track keeps clear of the vertical supply straps, whose via stacks down to the rails leave no
# room for a Metal2 wire across a row edge. Their x spans, with 0.5 um to spare:
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getDY] > [$box getDX] && [[$box getTechLayer] getName] ne "Metal1"} {
        lappend straps [list [expr {[$box xMin] - $dbu / 2}] [expr {[$box xMax] + $dbu / 2}]]
      }
    }
  }
}
# The bits go west to east, and a bit whose track would fall on a strap moves east past it, so the
# place is sized for four such moves.
set strap_width [tcl::mathfunc::max 0 {*}[lmap strap $straps { expr {[lindex $strap 1] - [lindex $strap 0]} }]]
set span [expr {$middle + 4 * ($strap_width + $site_width)}]
lassign $unit_site(revision) x y
lassign [find_place [snap [expr {$x - $span / 2}]] [expr {$y - 3 * $row_height / 2}] [list $span $span $span]] index left
set starts {}
set x $left
foreach item $revision_bits {
  lassign $item register reader mterm high low
  set offset [expr {[[$register getMaster] getWidth] + [pin_track $mterm]}]
  foreach strap [lsort -integer -index 0 $straps] {
    if {[lindex $strap 0] <= $x + $offset && $x + $offset <= [lindex $strap 1]} {
      set x [expr {$x + int(ceil(double([lindex $strap 1] - $x - $offset) / $site_width)) * $site_width + $site_width}]
    }
  }
  lappend starts $x
  set x [expr {$x + [[$register getMaster] getWidth] + [[$reader getMaster] getWidth]}]
}
if {$x > $left + $span} {
  error "the revision bits need [expr {($x - $left) / double($dbu)}] um, more than the [expr {$span / double($dbu)}] um found"
}
lassign [lrange $row_ys $index [expr {$index + 2}]] below_y row_y above_y
set bit 0
foreach item $revision_bits x $starts {
  lassign $item register reader mterm high low
  revision_place $register $x $row_y
  set reader_x [expr {$x + [[$register getMaster] getWidth]}]
  revision_place $reader $reader_x $row_y
  set track [expr {$reader_x + [pin_track $mterm]}]
  revision_place $high [expr {$track - [pin_track [[$high getMaster] findMTerm L_HI]]}] $above_y
  revision_place $low [expr {$track - [pin_track [[$low getMaster] findMTerm L_LO]]}] $below_y
  foreach inst [list $reader $high $low] {
    $inst setDoNotTouch 1
  }

  # The open tie's half of the track is kept free of other wires by a Metal2 obstruction from
  # the open tie's pin to within 0.48 um of the reading pin, so that a flip finds its track clear.
  # A metal ECO takes it off the tie it connects.
  lassign [pin_box $reader $mterm] pin_x0 pin_y0 pin_x1 pin_y1
  foreach tie [list $high $low] {
    if {[llength [output_loads $tie]]} {
      continue
    }
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_box $tie [$iterm getMTerm]] tie_x0 tie_y0 tie_x1 tie_y1
      }
    }
    set margin [expr {round(0.48 * $dbu)}]
    if {$tie_y0 > $pin_y1} {
      set extent [list [expr {$pin_y1 + $margin}] $tie_y1]
    } else {
      set extent [list $tie_y0 [expr {$pin_y0 - $margin}]]
    }
    set half [expr {round(0.1 * $dbu)}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] \
      [expr {$track - $half}] [lindex $extent 0] [expr {$track + $half}] [lindex $extent 1]
  }
  puts [format "Revision: bit %d, %s and %s in the row at %.2f um from x %.2f um, the ties above and below on the track at x %.2f um" \
    $bit [$register getName] [$reader getName]/[$mterm getName] [expr {$row_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$track / double($dbu)}]]
  incr bit
}

# Every free site of every row, at its centre, for the reach
set samples {}
foreach y $row_ys {
  set centre_y [expr {$y + $row_height / 2}]
  foreach segment $segments($y) {
    lassign $segment x0 x1
    for {set x $x0} {$x < $x1} {incr x $site_width} {
      if {[free $y $x [expr {$x + $site_width}]]} {
        lappend samples [list [expr {$x + $site_width / 2}] $centre_y]
      }
    }
  }
}

# lattice clusters that reach a row
set reach [expr {round($spare_reach * $dbu)}]
for {set row 0} {$core_bottom + $row * $spare_row_pitch <= $core_top + $spare_reach} {incr row} {
  for {set column [expr {$row % 2}]} {$core_left + $spare_offset + $column * $spare_pitch / 2 <= $core_right + $spare_reach} \
      {incr column 2} {
    set x [expr {round(($core_left + $spare_offset + $column * $spare_pitch / 2) * $dbu)}]
    set y [expr {round(($core_bottom + $row * $spare_row_pitch) * $dbu)}]
    set useful 0
    foreach sample $samples {
      if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} {
        set useful 1
        break
      }
    }
    if {$useful} {
      set lower [width_of $spare_lower]
      add_cluster [format "spare_r%02d_c%02d" $row $column] [expr {$x - $lower / 2}] [expr {$y - $row_height}]
    }
  }
}

# hot spots
foreach {name patterns} $spare_hotspots {
  lassign $unit_site($name) x y
  set lower [width_of $spare_lower]
  add_cluster [slot_name $x $y _h] [expr {$x - $lower / 2}] [expr {$y - $row_height}]
}

# Gaps left by clusters that moved off the lattice: each new cluster goes, as legalized, where it
# reaches the most uncovered row positions.
set uncovered [lsearch -all -inline -not [lmap sample $samples {
  expr {[reach_of $sample] > $reach ? $sample : ""}
}] {}]
set worst_reach 0
foreach sample $uncovered {
  set worst_reach [expr {max($worst_reach, [reach_of $sample])}]
}
puts [format "Spares: worst reach %.1f um before the gaps are filled" [expr {$worst_reach / double($dbu)}]]
set lower [width_of $spare_lower]
set upper [width_of $spare_upper]
set filled 0
while {[llength $uncovered]} {
  set step [expr {max(1, [llength $uncovered] / 200)}]
  set best ""
  set best_count 0
  for {set i 0} {$i < [llength $uncovered]} {incr i $step} {
    lassign [lindex $uncovered $i] x y
    lassign [find_place [snap [expr {$x - $lower / 2}]] [expr {$y - $row_height}] [list $lower $upper]] index left
    set centre_x [expr {$left + max($lower, $upper) / 2}]
    set centre_y [expr {[lindex $row_ys $index] + $row_height}]
    set count 0
    foreach sample $uncovered {
      if {abs([lindex $sample 0] - $centre_x) + abs([lindex $sample 1] - $centre_y) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best [list $x $y]
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "[llength $uncovered] row positions, first [lindex $uncovered 0], cannot be reached by any cluster"
  }
  lassign $best x y
  add_cluster [slot_name $x $y _g] [expr {$x - $lower / 2}] [expr {$y - $row_height}]
  incr filled
  set centre [lrange [lindex $clusters end] 1 2]
  set uncovered [lsearch -all -inline -not [lmap sample $uncovered {
    expr {abs([lindex $sample 0] - [lindex $centre 0]) + abs([lindex $sample 1] - [lindex $centre 1]) > $reach ? $sample : ""}
  }] {}]
}

# Clusters whose every row position another cluster also reaches are taken out again, those that
# reach the fewest rows first. Hot-spot clusters stay.
set covers {}
foreach cluster $clusters {
  lassign $cluster name x y
  set reached {}
  set index 0
  foreach sample $samples {
    if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $reach} {
      lappend reached $index
      if {[info exists reached_by($index)]} {
        incr reached_by($index)
      } else {
        set reached_by($index) 1
      }
    }
    incr index
  }
  lappend covers [list $name [llength $reached] $reached]
}
set removed 0
foreach cover [lsort -integer -index 1 $covers] {
  lassign $cover name size reached
  if {[string match *_h $name]} {
    continue
  }
  set needed 0
  foreach index $reached {
    if {$reached_by($index) < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  foreach index $reached {
    incr reached_by($index) -1
  }
  set nets [lmap {tie pin net loads} $spare_ties { string cat ${name}_ $net }]
  set insts [lmap {kind master} [concat $spare_lower $spare_upper] { string cat ${name}_ $kind }]
  foreach net $nets {
    [$block findNet $net] setDoNotTouch 0
  }
  foreach inst $insts {
    [$block findInst $inst] setDoNotTouch 0
    odb::dbInst_destroy [$block findInst $inst]
  }
  foreach net $nets {
    odb::dbNet_destroy [$block findNet $net]
  }
  set clusters [lsearch -all -inline -not -index 0 -exact $clusters $name]
  incr removed
}

global_connect

# the cluster list for the checks and the integration notes
set report [open $build/reports/spares.txt w]
puts $report "# Spare clusters as placed by flow/spares.tcl: name, centre x and y in um"
foreach cluster $clusters {
  lassign $cluster name x y
  puts $report [format "%s %.2f %.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr cells
  }
}
set worst_reach 0
foreach sample $samples {
  set worst_reach [expr {max($worst_reach, [reach_of $sample])}]
}
if {$worst_reach > $reach} {
  error "a row position lies [expr {$worst_reach / double($dbu)}] um from the nearest cluster"
}
set kinds {lattice 0 hot 0 gap 0}
foreach cluster $clusters {
  switch -regexp -- [lindex $cluster 0] {
    {_h[0-9]*$} { dict incr kinds hot }
    {_g[0-9]*$} { dict incr kinds gap }
    default { dict incr kinds lattice }
  }
}
puts [format "Spares: %d clusters (%d on the lattice, %d at hot spots, %d in gaps, %d taken out), %d cells, worst reach %.1f um" \
  [llength $clusters] [dict get $kinds lattice] [dict get $kinds hot] [dict get $kinds gap] $removed $cells \
  [expr {$worst_reach / double($dbu)}]]

write_db $build/4_spares.odb
