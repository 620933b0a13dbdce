# Checks of the placed design: constraints, macros and supplies; any finding fails the run

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/7_detail_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set findings {}
file mkdir $build/reports

# Every query in the constraints matches something.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach query $unmatched {
  lappend findings "constraint matches nothing: $query"
}

# Every endpoint constrained, every register clocked, no loop. An output port that a clock is
# defined on, such as a forwarded clock, is a clock source and needs no output delay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# A register whose CLK and RESET_B tie cells hold is a spare and is counted, not timed. One with a
# tied clock and a live reset is no spare, and its finding says so.
proc tied_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc clock_tied {name} {
  if {![regexp {^(.*)/CLK$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || ![tied_pin $inst CLK]} {
    return 0
  }
  if {![tied_pin $inst RESET_B]} {
    return 2
  }
  return 1
}
set tied_clocks 0

check_setup -verbose > $build/reports/check_setup.rpt
set file [open $build/reports/check_setup.rpt]
set warning ""
set listed 0
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> next]} {
    if {$warning ne "" && !$listed} {
      lappend findings "check_setup: $warning"
    }
    set warning $next
    set listed 0
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $warning ne ""} {
    incr listed
    set tied [expr {[string match "*unclocked register*" $warning] ? [clock_tied $name] : 0}]
    if {$tied == 1} {
      incr tied_clocks
    } elseif {$tied == 2} {
      regexp {^(.*)/CLK$} $name -> inst_name
      set reset [[[[ord::get_db_block] findInst $inst_name] findITerm RESET_B] getNet]
      set reset_name [expr {$reset eq "NULL" ? "no net" : [$reset getName]}]
      lappend findings "register $inst_name has its CLK on a tie cell but its RESET_B on $reset_name,\
        so it is not held like a spare"
    } elseif {$name ni $clock_ports} {
      lappend findings "check_setup: $warning $name"
    }
  } elseif {[string trim $line] ne ""} {
    lappend findings "check_setup: $line"
  }
}
close $file
if {$warning ne "" && !$listed} {
  lappend findings "check_setup: $warning"
}

# Every cell placed legally.
if {[catch {check_placement -verbose} message]} {
  lappend findings "check_placement: $message"
}

# Every macro placed, inside the core, on the manufacturing grid and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name reaches out of the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend findings "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin on a supply net, and every supply net whole.
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne [$iterm getSigType]} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    } elseif {[lsearch -exact $supply_nets [$net getName]] < 0} {
      lappend supply_nets [$net getName]
    }
  }
}
foreach net $supply_nets {
  if {[llength [[$block findNet $net] getSWires]] == 0} {
    continue
  }
  if {[catch {check_power_grid -net $net -error_file $build/reports/power_grid_$net.rpt} message]} {
    lappend findings "power grid $net: $message"
  }
}

foreach finding $findings {
  puts "Finding: $finding"
}
puts "Design check: [llength $findings] findings, [llength $macros] macros, supply nets $supply_nets, $tied_clocks spare registers with a tied clock"
if {[llength $findings]} {
  exit 1
}
