# Floorplan: outline, rows, tracks and the pad ring

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE { set cell_area [expr {$cell_area + $area}] }
  }
}

# outline
set core_left [expr {ceil(($pad_depth + $core_ring_space) / $grid_x) * $grid_x}]
set core_bottom [expr {ceil(($pad_depth + $core_ring_space) / $grid_y) * $grid_y}]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
  }
}
set core_height [expr {$core_rows * $row_height}]
set sized_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $grid_x) * $grid_x}]
puts [format "Floorplan: %.2f um wide at %.0f%% for this netlist, %.2f um frozen" \
  $sized_width [expr {100 * $utilization}] $core_width]
set die_width [expr {ceil($core_left + $core_width + $pad_depth + $core_ring_space)}]

# Neither the north nor the south side may hold more pads than fit.
foreach side {north south} {
  set names [set pads_$side]
  set needed [expr {2 * $pad_depth + $pad_width * [llength $names] + 2 * $supply_gap * [llength [lsearch -all -regexp $names {^(IO)?V(DD|SS)$}]]}]
  if {$needed > $die_width} {
    puts "Floorplan: the $side pads need $needed um, more than the die width; widened"
    set die_width $needed
  }
}
set core_top [expr {$core_bottom + $core_height}]
set core_right [expr {$core_left + $core_width}]
if {$core_top + $pad_depth + $core_ring_space > $die_height} {
  error "the rows reach into the pad ring"
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f x %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cells' grid: 0.48 um across and 0.42 um up, from the die origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $grid_x -y_offset 0 -y_pitch $grid_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
make_fake_io_site -name pad_site -width 1 -height [expr {$pad_depth - $pad_offset}]
make_fake_io_site -name corner_site -width [expr {$pad_depth - $pad_offset}] -height [expr {$pad_depth - $pad_offset}]
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $pad_offset

# Supply pads are taken in name order, and the sides in alphabetical order, so that each keeps
# its name's side letter.
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach {kind master} $supply_masters {
  set supply($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply($kind) [$inst getName]
    }
  }
  set supply($kind) [lsort -dictionary $supply($kind)]
}

foreach side {east north south west} {
  set row IO_[string toupper $side]
  set names [set pads_$side]
  set pads {}
  set is_supply {}
  foreach name $names {
    if {[info exists supply($name)]} {
      if {[llength $supply($name)] == 0} {
        error "no $name pad left for the $side side"
      }
      set supply($name) [lassign $supply($name) pad]
      lappend is_supply 1
    } else {
      set term [$block findBTerm $name]
      if {$term eq "NULL"} {
        error "no port $name"
      }
      set pad ""
      foreach iterm [[$term getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
          set pad [[$iterm getInst] getName]
        }
      }
      if {$pad eq ""} {
        error "no pad on port $name"
      }
      lappend is_supply 0
    }
    lappend pads $pad
  }

  # Gaps beside supply pads first, the rest spread evenly over all gaps.
  set length [expr {$side in {north south} ? $die_width - 2 * $pad_depth : $die_height - 2 * $pad_depth}]
  set count [llength $pads]
  set gaps {}
  for {set i 0} {$i <= $count} {incr i} {
    set before [expr {$i > 0 && [lindex $is_supply [expr {$i - 1}]]}]
    set after [expr {$i < $count && [lindex $is_supply $i]}]
    lappend gaps [expr {($before || $after) ? $supply_gap : 0.0}]
  }
  set spare [expr {$length - $count * $pad_width - [tcl::mathop::+ {*}$gaps]}]
  if {$spare < 0} {
    error "the $side side is $spare um short"
  }
  if {$side in $packed_sides} {
    set extra 0.0
    set position $pad_depth
  } else {
    set extra [expr {floor($spare / ($count + 1))}]
    set position [expr {$pad_depth + floor(($spare - $extra * ($count + 1)) / 2)}]
  }
  foreach pad $pads gap [lrange $gaps 0 end-1] {
    set position [expr {$position + $gap + $extra}]
    place_pad -row $row -location $position $pad
    set position [expr {$position + $pad_width}]
  }
}

# Supply pins join their nets before the pads abut, so the ring takes these names.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
global_connect

# Bond pads lie outside the pads, and the ports on them.
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
set bond_size [expr {double([[[ord::get_db] findMaster $bond_master] getWidth]) / $dbu}]
place_bondpad -bond $bond_master -offset [list [expr {($pad_width - $bond_size) / 2}] -$bond_size] $pad_cells
set bond_pins {}
foreach term [$block getBTerms] {
  foreach iterm [[$term getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $bond_master} {
      lappend bond_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
place_io_terminals $bond_pins

# Ports on the bond pads' Metal5, the top signal layer. The bond pad's pin
# is the same shape on every metal, so the port stays on it.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $metal5 {*}$rect
    }
  }
}
remove_io_rows

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
