# Trial placement for the spare hot spots

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/4_power_grid.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wire length alone is enough to find where a unit settles, and nothing of this placement is kept.
global_placement -density $place_density

proc centre_of {patterns} {
  global block dbu
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no placed cell matches $patterns"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

file mkdir $build/reports
set report [open $build/reports/spare_sites.txt w]
puts $report "# Unit centres after a trial placement (flow/spare_sites.tcl): name, x and y in um, cells"
foreach {name patterns} $spare_hotspots {
  puts $report "$name [centre_of $patterns]"
}
puts $report "revision [centre_of $revision_anchor]"
close $report
puts "Spare sites: [exec cat $build/reports/spare_sites.txt]"
