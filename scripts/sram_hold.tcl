# Hold into the SRAMs: clock arrivals, library hold, slack and delay cells by pin kind, one mode a run

set mode $::env(MODE)
set views $::env(VIEWS)
set stages $::env(STAGES)
set top oyonnax
set threads 4
set_thread_count $threads

# views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
               $platform/lef/bondpad_70x70.lef] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# The kit's SRAM views have no -40 C corner, so the fast corner takes them at -55 C, as the flow does.
define_corners slow fast
set corner_libs [dict create \
  slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach master $macro_masters {
  dict lappend corner_libs slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  dict lappend corner_libs fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
dict for {corner files} $corner_libs {
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}

read_def $views/$top.def
read_spef $views/$top.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# macros and their input pins by kind
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
proc pin_kind {name} {
  regsub {^[AB]_} $name {} kind
  regsub {\[[0-9]+\]$} $kind {} kind
  return $kind
}
proc port_of {name} {
  return [string index $name 0]
}
set input_pins {}
foreach name $macros {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match *CLK [pin_kind $pin_name]]} {
      continue
    }
    dict lappend input_pins $name [list $pin_name [pin_kind $pin_name] $iterm]
  }
}
puts "mode $mode: [llength $macros] macros, [llength [concat {*}[dict values $input_pins]]] connected data and control pins"

# Hold cells by the stage that added them
# The router's stages keep their DEFs, so a hold cell's stage is the first DEF that holds it.
proc hold_cells {def} {
  set names {}
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*- (hold[0-9]+) (\S+)} $line -> name master]} {
      dict set names $name $master
    }
  }
  close $channel
  return $names
}
set from_cts [hold_cells $stages/cts/$top.def]
set from_test_hold [hold_cells $stages/test_hold/$top.def]
proc stage_of {name} {
  if {[dict exists $::from_cts $name]} {
    return cts
  } elseif {[dict exists $::from_test_hold $name]} {
    return test_hold
  }
  return route
}

# Delay cells on the nets into each pin
# A pin's chain runs back from the pin through buffers, delay cells and inverters to the first other cell.
proc chain_into {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      break
    }
    lappend cells [$inst getName] $master
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}
proc tally {cells} {
  set counts [dict create delay 0 hold_buffer 0 buffer 0 inverter 0 cts 0 test_hold 0 route 0]
  dict for {cell master} $cells {
    if {[string match sg13g2_dlygate* $master]} {
      dict incr counts delay
    } elseif {[string match sg13g2_inv* $master]} {
      dict incr counts inverter
    } elseif {[string match hold* $cell]} {
      dict incr counts hold_buffer
    } else {
      dict incr counts buffer
    }
    if {[string match hold* $cell]} {
      dict incr counts [stage_of $cell]
    }
  }
  return [dict values $counts]
}
set seen_anywhere {}
puts "\ndelay cells into the SRAM pins (unique cells per macro and kind): delay cells, hold buffers, other buffers, inverters; hold cells by stage cts/test_hold/route"
foreach name $macros {
  set by_kind {}
  foreach entry [dict get $input_pins $name] {
    lassign $entry pin_name kind iterm
    foreach {cell master} [chain_into $iterm] {
      dict set by_kind $kind $cell $master
      dict set seen_anywhere $cell $master
    }
  }
  foreach kind [lsort [dict keys $by_kind]] {
    puts [format "cells %-32s %-10s %4d %4d %4d %4d   %4d %4d %4d" $name $kind {*}[tally [dict get $by_kind $kind]]]
  }
}
puts [format "cells %-32s %-10s %4d %4d %4d %4d   %4d %4d %4d" "all (unique)" - {*}[tally $seen_anywhere]]
puts [format "hold cells in the layout: %d from cts, %d from test_hold, %d from route" [dict size $from_cts] \
  [expr {[dict size $from_test_hold] - [dict size $from_cts]}] \
  [expr {[llength [get_cells hold*]] - [dict size $from_test_hold]}]]

# Worst hold path into each pin kind at the fast corner
# Path properties come in ns, the path ends' own figures in seconds. The launch clock is the early
# arrival at the start register's clock pin, the SRAM clock the late capture latency of the check.
# Hold delay is what the path spends in hold cells, so the slack without them is roughly the slack
# less that delay.
proc clock_pin_of {start} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  error "start point [get_full_name $start] has no clock pin"
}
proc hold_delay {end} {
  set points [get_property $end points]
  set held 0.0
  set previous [get_property [lindex $points 0] arrival]
  foreach point $points {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {[string match hold*/* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      set held [expr {$held + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $held
}
set ns 1e-9
puts "\nhold at the fast corner, worst path a pin kind: pins, slack, library hold, SRAM clock, launch clock, its name, hold-cell delay, slack without it (ns)"
foreach name $macros {
  set kinds {}
  foreach entry [dict get $input_pins $name] {
    lassign $entry pin_name kind iterm
    dict lappend kinds "[port_of $pin_name] $kind" [get_pins $name/$pin_name]
  }
  foreach key [lsort [dict keys $kinds]] {
    set pins [dict get $kinds $key]
    set ends [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count [llength $pins] \
                -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "hold %-32s %-12s %3d untimed" $name $key [llength $pins]]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    # A pin's arrival starts a new search, which frees the path ends: read them first.
    set held [hold_delay $worst]
    set slack [get_property $worst slack]
    set start [get_property $worst startpoint]
    set start_name [get_full_name $start]
    set clock_name [get_name [get_property $worst startpoint_clock]]
    set margin [expr {[$worst margin] / $ns}]
    set sram_clock [expr {[$worst target_clk_delay] / $ns}]
    set launch [get_property [clock_pin_of $start] arrival_min_rise]
    puts [format "hold %-32s %-12s %3d %7.3f %7.3f %7.3f %7.3f %-6s %7.3f %7.3f  %s" $name $key [llength $ends] \
      $slack $margin $sram_clock $launch $clock_name $held [expr {$slack - $held}] $start_name]
  }
}

# SRAM clock against the registers that launch into the macro
# Pin arrivals take the fastest corner for the early figure and the slowest for the late one, so the
# fast corner is compared early to early and the slow corner late to late.
foreach {corner property} {fast arrival_min_rise slow arrival_max_rise} {
  puts "\nclock arrivals at the $corner corner (ns), $property: SRAM clock at A_CLK and B_CLK, launching registers' clock pins: min, median, max; SRAM ahead by"
  foreach name $macros {
    set sram [lmap port {A B} {get_property [get_pins $name/${port}_CLK] $property}]
    set pins [lmap entry [dict get $input_pins $name] {get_pins $name/[lindex $entry 0]}]
    set registers {}
    foreach end [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count [llength $pins] \
                   -endpoint_path_count 1] {
      set pin [clock_pin_of [get_property $end startpoint]]
      dict set registers [get_full_name $pin] $pin
    }
    set arrivals [lsort -real [lmap pin [dict values $registers] {get_property $pin $property}]]
    set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "clock %-6s %-32s %7.3f %7.3f  %3d registers %7.3f %7.3f %7.3f  %7.3f" $corner $name {*}$sram \
      [llength $arrivals] [lindex $arrivals 0] $middle [lindex $arrivals end] \
      [expr {$middle - [tcl::mathfunc::max {*}$sram]}]]
  }
}

# Setup at the slow corner: read data out of each port, and the writes into it
puts "\nsetup at the slow corner (ns): worst read path from each port's clock, worst path into its inputs"
foreach name $macros {
  foreach port {A B} {
    set reads [find_timing_paths -from [get_pins $name/${port}_CLK] -path_delay max -corner slow]
    set read [expr {[llength $reads] ? [format %7.3f [get_property [lindex $reads 0] slack]] : "untimed"}]
    set read_end [expr {[llength $reads] ? [get_full_name [get_property [lindex $reads 0] endpoint]] : "-"}]
    set pins {}
    foreach entry [dict get $input_pins $name] {
      lassign $entry pin_name kind iterm
      if {[port_of $pin_name] eq $port} {
        lappend pins [get_pins $name/$pin_name]
      }
    }
    set writes [find_timing_paths -to $pins -path_delay max -corner slow]
    set write [expr {[llength $writes] ? [format %7.3f [get_property [lindex $writes 0] slack]] : "untimed"}]
    puts [format "setup %-32s %s  read %s  inputs %s  %s" $name $port $read $write $read_end]
  }
}
