# Slack of the paths from the inverter pair's driver in one mode, on a sign-off run's parasitics

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl

set layout $::env(PAIR_LAYOUT)
set mode $::env(PAIR_MODE)
set parasitics $::env(PARASITICS_DIR)
set file [open $::env(PAIR_FILE)]
set pair_net_name [lindex [lsearch -inline -not -glob [split [read $file] \n] #*] 0]
close $file
read_db $layout
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The driver keeps the net's name on both layouts, so every path through the pair starts at its pin.
set net [[ord::get_db_block] findNet $pair_net_name]
if {$net eq "NULL"} {
  error "no net $pair_net_name in $layout"
}
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if {$driver eq ""} {
  error "$pair_net_name has no driver in $layout"
}
set pin [get_pins $driver]

set slacks {}
foreach {delay corner} {max slow min fast} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path through $driver at the $corner corner in $mode"
  }
  lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
puts [format "Pair slack: %s, %s: setup %.3f ns (slow), hold %.3f ns (fast), from %s" \
  $::env(PAIR_NAME) $mode {*}$slacks [string map {\\ {}} $driver]]
