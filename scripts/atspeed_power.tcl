# Power and static drop of the final layout at the activity of one at-speed window, launch on capture or on shift

proc fail {message} {
  puts "FAIL $message"
  puts "ATSPEED POWER FAIL"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    fail "no $what ($path)"
  }
}

proc number {text what} {
  if {![string is double -strict $text]} {
    fail "$what is not a number: $text"
  }
  return $text
}

# Inputs
foreach name {POWER_ODB POWER_LIBERTY POWER_SDC POWER_SPEF POWER_VCD POWER_WINDOW POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit_pct [number [expr {[info exists ::env(POWER_LIMIT_PCT)] ? $::env(POWER_LIMIT_PCT) : 1.6}] "limit"]
set supply_volts [number [expr {[info exists ::env(POWER_SUPPLY_V)] ? $::env(POWER_SUPPLY_V) : 1.08}] "supply"]
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "pattern_tb/dut"}]
set clock_port [expr {[info exists ::env(POWER_CLOCK)] ? $::env(POWER_CLOCK) : "clk"}]
foreach liberty $::env(POWER_LIBERTY) {
  need_file $liberty "Liberty file"
}
need_file $::env(POWER_ODB) "layout database"
need_file $::env(POWER_SDC) "constraints"
need_file $::env(POWER_SPEF) "parasitics"
need_file $::env(POWER_VCD) "activity dump"
need_file $::env(POWER_WINDOW) "window file"
file mkdir $::env(POWER_OUT)

# Window
set window [open $::env(POWER_WINDOW)]
set number 0
while {[gets $window line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2} {
    fail "$::env(POWER_WINDOW):$number: cannot read '$line'"
  }
  lassign $line key value
  switch -- $key {
    pattern { set pattern $value }
    start_ns { set start_ns [number $value "start_ns"] }
    end_ns { set end_ns [number $value "end_ns"] }
    default { fail "$::env(POWER_WINDOW):$number: unknown key '$key'" }
  }
}
close $window
if {![info exists start_ns] || ![info exists end_ns]} {
  fail "$::env(POWER_WINDOW) lacks start_ns or end_ns"
}
if {$end_ns <= $start_ns} {
  fail "the window ends at $end_ns ns, not after its start at $start_ns ns"
}
# One core period from a pulse, since a longer window averages the pulse's current away
if {$end_ns - $start_ns > 7.272 + 1e-6} {
  fail [format "the window of %.3f ns is longer than one core period (7.272 ns)" [expr {$end_ns - $start_ns}]]
}
if {![info exists pattern]} {
  set pattern "unnamed"
}

# The dump's time step from its header, since read_vcd takes its limits in steps.
set dump [open $::env(POWER_VCD)]
set header ""
while {[gets $dump line] >= 0 && [string first "\$enddefinitions" $line] < 0} {
  append header " $line"
}

# first and last time of the dump, which must hold the window
set first_step ""
set last_step ""
while {[gets $dump line] >= 0} {
  if {[string index $line 0] eq "#" && [string is wideinteger -strict [string range $line 1 end]]} {
    set last_step [string range $line 1 end]
    if {$first_step eq ""} {
      set first_step $last_step
    }
  }
}
close $dump
if {![regexp {\$timescale\s+([0-9]+)\s*([munpf]?s)\s+\$end} $header -> step_count step_unit]} {
  fail "no \$timescale in the header of $::env(POWER_VCD)"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $step_unit]
set step_ns [expr {$step_count * $unit_ns}]
set begin_step [expr {round($start_ns / $step_ns)}]
set end_step [expr {round($end_ns / $step_ns)}]
if {abs($begin_step * $step_ns - $start_ns) > 1e-6 || abs($end_step * $step_ns - $end_ns) > 1e-6} {
  fail "the window $start_ns to $end_ns ns does not fall on the dump's steps of $step_count $step_unit"
}
if {$first_step eq "" || $first_step > $begin_step || $last_step < $end_step} {
  fail "the window, steps $begin_step to $end_step, is not inside the dump's steps $first_step to $last_step"
}
set window_ns [expr {$end_ns - $start_ns}]
puts [format "Window: %s, %.3f to %.3f ns (%.3f ns), steps %d to %d of %d %s" $pattern $start_ns $end_ns \
  $window_ns $begin_step $end_step $step_count $step_unit]

# Design, constraints and parasitics
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Activity
# read_vcd counts an event at either limit, so the window stops one step before its end. Otherwise a
# window that ends on the capture edge takes that edge's transitions too.
if {[catch {read_vcd -scope $scope -begin_time $begin_step -end_time [expr {$end_step - 1}] $::env(POWER_VCD)} message]} {
  fail "read_vcd: $message"
}

# A clock's activity from the constraints wins over the dump, while rx_clk and tck stop in the
# window, so the clocks are deleted once their networks are known. The cells that drive a clock
# pin are summed apart as the clock network.
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] eq "clock" && [get_property $pin direction] eq "output"} {
    lappend clock_cells [get_property $pin full_name]
  }
}
set clock_cells [lsort -unique [lmap name $clock_cells { file dirname $name }]]
delete_clock [all_clocks]

# Annotated pins: from the dump, or held constant by the mode's case analysis
set counted 0
set origins [dict create]
set unannotated [open $::env(POWER_OUT)/unannotated.txt w]
foreach inst [get_cells *] {
  if {[catch {get_property $inst liberty_cell} cell] || $cell eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr counted
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd constant}} {
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $unannotated
if {$counted == 0} {
  fail "no cell pin was counted"
}
set annotated 0
foreach origin {vcd constant} {
  if {[dict exists $origins $origin]} {
    incr annotated [dict get $origins $origin]
  }
}
set unannotated_pct [expr {100.0 * ($counted - $annotated) / $counted}]
puts [format "Pins: %d, %s; %.2f%% without activity from the dump or a constant" $counted $origins $unannotated_pct]
if {$unannotated_pct > 5.0} {
  fail [format "%.2f%% of the pins have no activity from the dump (at most 5%%), listed in %s" \
    $unannotated_pct $::env(POWER_OUT)/unannotated.txt]
}

set clock_edges [lindex [get_property [get_ports $clock_port] activity] 0]
if {![string is double -strict $clock_edges] || $clock_edges <= 0} {
  fail "no edge of $clock_port in the window"
}
puts [format "Clock network: %d cells; %s: %.4g edges per ns" [llength $clock_cells] $clock_port \
  [expr {$clock_edges * 1e-9}]]

# Power by group
report_power -digits 6 > $::env(POWER_OUT)/power.rpt
set report [open $::env(POWER_OUT)/power.rpt]
set groups [dict create]
while {[gets $report line] >= 0} {
  if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage total]} {
    dict set groups $group [list [number $internal "$group internal"] [number $switching "$group switching"] \
      [number $leakage "$group leakage"] [number $total "$group total"]]
  }
}
close $report
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    fail "no line for $group in $::env(POWER_OUT)/power.rpt"
  }
}

# clock network from the same activities
set parts {0.0 0.0 0.0 0.0}
if {[llength $clock_cells] > 0} {
  report_power -instances [get_cells $clock_cells] -digits 6 > $::env(POWER_OUT)/clock_cells.rpt
  set report [open $::env(POWER_OUT)/clock_cells.rpt]
  set rows 0
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
      set parts [lmap sum $parts value [list $internal $switching $leakage $total] { expr {$sum + $value} }]
      incr rows
    }
  }
  close $report
  if {$rows != [llength $clock_cells]} {
    fail "$rows of [llength $clock_cells] clock network cells read from $::env(POWER_OUT)/clock_cells.rpt"
  }
}
dict set groups "Clock network" $parts

set summary [open $::env(POWER_OUT)/summary.txt w]
puts $summary [format "window %s %.3f %.3f ns" $pattern $start_ns $end_ns]
puts [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Sequential Combinational Macro Pad Total {Clock network}} {
  set line [format "%-14s" $group]
  foreach value [dict get $groups $group] {
    append line [format " %10.3f" [expr {1e3 * $value}]]
  }
  puts "$line mW"
  puts $summary "power $line"
}
set total_mw [expr {1e3 * [lindex [dict get $groups Total] 3]}]

# Supply drop
# The pads' own current is left out, and each net is fed at its pins on the bond pads.
set block [ord::get_db_block]
set pads 0
set pad_boxes {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
    incr pads
  }
  if {[string match PAD* $type] || [string match COVER* $type]} {
    lappend pad_boxes [$inst getBBox]
  }
}
puts "Pads left out of the drop: $pads"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getResistance] <= 0} {
    fail "layer [$layer getName] has no resistance"
  }
}

set verdict PASS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
  }
  set feeds 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set on_pad 0
        foreach bounds $pad_boxes {
          if {[$box xMin] >= [$bounds xMin] && [$box xMax] <= [$bounds xMax]
              && [$box yMin] >= [$bounds yMin] && [$box yMax] <= [$bounds yMax]} {
            set on_pad 1
            break
          }
        }
        if {!$on_pad} {
          fail "pin box of $net_name on [[$box getTechLayer] getName] at [$box xMin] [$box yMin] is not on a pad"
        }
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    fail "$net_name has no pin to feed it"
  }
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set voltages $::env(POWER_OUT)/$net_name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages

  # worst pin of the net from the solver's own table
  need_file $voltages "voltage table of $net_name"
  set table [open $voltages]
  gets $table
  set rows 0
  set worst -1.0
  while {[gets $table line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$voltages: cannot read '$line'"
    }
    incr rows
    set volts [lindex $fields 5]
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "[lindex $fields 0] at [lindex $fields 3] [lindex $fields 4] um"
    }
  }
  close $table
  if {$rows == 0} {
    fail "$voltages has no pin"
  }
  set drop_pct [expr {100.0 * $worst / $supply_volts}]
  set state [expr {$drop_pct <= $limit_pct ? "meets" : "exceeds"}]
  puts [format "IR %s: %d feeds, worst drop %.3f mV, %.3f%% of %.2f V (%.3f%% at 1.25 times), %s the limit of %.2f%%, at %s" \
    $net_name $feeds [expr {1e3 * $worst}] $drop_pct $supply_volts [expr {1.25 * $drop_pct}] $state $limit_pct $place]
  puts $summary [format "ir %s %.3f mV %.3f %% %s" $net_name [expr {1e3 * $worst}] $drop_pct $state]
  if {$state eq "exceeds"} {
    set verdict FAIL
  }
}
close $summary

puts [format "Total power %.3f mW over %.3f ns" $total_mw $window_ns]
puts "ATSPEED POWER $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
