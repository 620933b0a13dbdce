# Scan ECO on the routed layout of release 1.0: every captured bit reaches a scan-out
#
# In release 1.0 a rising-edge flop sits right ahead of the falling-edge run of chains 5 and 7. On
# the first unload edge it takes its neighbour's bit before the falling-edge flop behind it has
# sampled its captured value, so that value is lost. The ECO moves each falling-edge run to the
# front of its chain, right behind the scan-in pad, where the tester's bit is stable from 10 ns
# after the rising edge to the next one, and a falling-edge flop takes it with half a cycle to
# spare. Behind the run comes a rising-edge flop, which takes the run's bit half a cycle later.
#
# - Chain 5: scan-in, bist_run, scan_head_5, its lockup latch, the rest of the jtag_tck run, clk.
# - Chain 7: scan-in, tdo_oe, tdo, clk. Its head flop on rx_clk cannot stay: behind the run it would
#   feed the first clk flop directly, a rise-to-rise step between two trees without a lockup latch.
#   It moves into chain 6, right behind scan_head_6, where it meets the same clock and the rx_clk
#   lockup latch that ends that chain's rx_clk run.
#
# Only scan connections move: six scan pins change nets, and the eight nets that lose or gain one
# are routed again. Two of them lose their only load and keep no wire. Every cell keeps its master
# and place, fill included. The stage stops if the routed database or its chain file does not have
# the order that these moves expect.

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl

set eco $::env(ECO_DIR)
file mkdir $eco/final $eco/reports

read_db $build/final/$top.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# the chain file of the base layout
proc read_chains {path} {
  set chains {}
  set current ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] eq "chain" && [llength $words] == 5} {
      set current [lindex $words 1]
      dict set chains $current ports [lrange $words 2 3]
      dict set chains $current elements {}
    } elseif {[llength $words] == 3 && $current ne ""} {
      dict with chains $current {
        lappend elements $words
      }
    } else {
      error "unread line in $path: $line"
    }
  }
  close $file
  return $chains
}
set chains [read_chains $build/reports/scan_chains.txt]

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}
# the scan pin of a chain element: SCD of a flop, D of a lockup latch
proc scan_pin {element} {
  lassign $element name clock edge
  return [[inst $name] findITerm [expr {$edge eq "lockup" ? "D" : "SCD"}]]
}
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
  }
  return $net
}
proc pad_output {port} {
  set term [[ord::get_db_block] findBTerm $port]
  if {$term eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [net_of [[$iterm getInst] findITerm p2c]]
    }
  }
  error "no pad on port $port"
}
proc names {elements} {
  return [lmap element $elements { lindex $element 0 }]
}

# The falling-edge run of a chain and the rising-edge flop ahead of it
proc falling_run {elements} {
  set first -1
  set last -1
  for {set i 0} {$i < [llength $elements]} {incr i} {
    if {[lindex $elements $i 2] eq "fall"} {
      if {$first < 0} {
        set first $i
      } elseif {$last != $i - 1} {
        error "two falling-edge runs in one chain"
      }
      set last $i
    }
  }
  return [list $first $last]
}

# The new order of each chain, and the scan pins that change nets: each element takes the net
# that fed its new predecessor's successor, so buffers and hold cells on a link stay with it.
set moves {}
set new_chains $chains
foreach c {5 7} {
  set elements [dict get $chains $c elements]
  lassign [falling_run $elements] first last
  if {$first <= 0 || [lindex $elements [expr {$first - 1}] 2] ne "rise"} {
    error "chain $c: no rising-edge flop ahead of a falling-edge run"
  }
  set run [lrange $elements $first $last]
  set ahead [lindex $elements [expr {$first - 1}]]
  set behind [lindex $elements [expr {$last + 1}]]
  set head [lindex $elements 0]
  if {[lindex $head 0] ne "scan_head_$c"} {
    error "chain $c starts on [lindex $head 0]"
  }
  # The falling-edge run takes its scan-in straight from the pad. The hold cells ahead of the old
  # head flop served a rising-edge capture at the pad; in front of a falling-edge flop they only
  # spend the 2.5 ns that func leaves a scan input from the rx bus, so they keep their place and
  # input and drive nothing.
  set scan_in [pad_output [lindex [dict get $chains $c ports] 0]]
  if {$first > 1} {
    # the run in the middle of its clock's run: scan-in, run, head, ..., ahead, behind, ...
    lappend moves [list [scan_pin [lindex $run 0]] $scan_in]
    lappend moves [list [scan_pin $head] [net_of [scan_pin $behind]]]
    lappend moves [list [scan_pin $behind] [net_of [scan_pin [lindex $run 0]]]]
    set order [concat $run [list $head] [lrange $elements 1 [expr {$first - 1}]] [lrange $elements [expr {$last + 1}] end]]
    dict set new_chains $c elements $order
  } else {
    # the run right behind the head, followed by another clock's rising edge: the head goes to the
    # chain below, behind its own head and ahead of that chain's rx_clk lockup latch
    if {[lindex $behind 1] eq [lindex $head 1] || [lindex $behind 2] ne "rise"} {
      error "chain $c: the head would not need a new place"
    }
    set below [expr {$c - 1}]
    set other [dict get $new_chains $below elements]
    set other_head [lindex $other 0]
    set latch [lindex $other 1]
    if {[lindex $other_head 0] ne "scan_head_$below" || [lindex $latch 2] ne "lockup"
        || [lindex $latch 1] ne [lindex $head 1]} {
      error "chain $below does not start on its head and an [lindex $head 1] lockup latch"
    }
    lappend moves [list [scan_pin [lindex $run 0]] $scan_in]
    lappend moves [list [scan_pin $head] [net_of [scan_pin $latch]]]
    lappend moves [list [scan_pin $latch] [net_of [scan_pin [lindex $run 0]]]]
    dict set new_chains $c elements [concat $run [lrange $elements [expr {$last + 1}] end]]
    dict set new_chains $below elements [concat [list $other_head $head] [lrange $other 1 end]]
  }
}

# Rules of the new order: no rising-edge flop feeds a falling-edge one, a rising edge follows a
# rising edge of another clock only through a lockup latch of the launching clock, and a latch
# stands only between two rising-edge flops.
dict for {c chain} $new_chains {
  set elements [dict get $chain elements]
  for {set i 1} {$i < [llength $elements]} {incr i} {
    lassign [lindex $elements [expr {$i - 1}]] before_name before_clock before_edge
    lassign [lindex $elements $i] name clock edge
    if {$before_edge eq "rise" && $edge eq "fall"} {
      error "chain $c: $before_name (rise) feeds $name (fall)"
    }
    if {$before_edge eq "rise" && $edge eq "rise" && $before_clock ne $clock} {
      error "chain $c: $before_name ($before_clock) feeds $name ($clock) without a lockup latch"
    }
    if {$edge eq "lockup" && ($before_edge ne "rise" || [lindex $elements [expr {$i + 1}] 2] ne "rise")} {
      error "chain $c: lockup latch $name is not between two rising-edge flops"
    }
  }
  if {[lindex $elements end 2] ne "rise" || [lindex $elements end 1] ne "clk"} {
    error "chain $c does not end on a rising-edge clk flop"
  }
}

# Every cell and its place, and each net's pins, before the change
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set places {}
foreach cell [$block getInsts] {
  dict set places [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
}

# the moves: each scan pin onto its new net
set touched {}
foreach move $moves {
  lassign $move iterm net
  set old [net_of $iterm]
  puts "Scan ECO: [pin_name $iterm] from [$old getName] to [$net getName]"
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
}
# the base flow's layers and adjustments; the router may use every signal layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach move $moves {
  lassign $move iterm net
  $iterm disconnect
  $iterm connect $net
}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Scan ECO: [llength $moves] scan pins moved, [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental

# The router may also rewrite wires next to those it routes: on this layout it dropped a redundant
# via from one net and joined two segments of another. Every other net keeps a copy of its wires,
# gets it back after routing where they differ, and the whole layout is checked against the rules
# again. A copy is detached from an empty holder net, which keeps it until it is put back.
proc wire_data {wire} {
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}
set copies {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set holder [odb::dbNet_create $block scan_eco_wire_copy_[dict size $copies]]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  set data [wire_data $copy]
  $copy detach
  dict set copies [$net getName] [list $net $copy $data $holder]
}

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $eco/drc.rpt -droute_end_iter 64 -verbose 1

set restored {}
dict for {name item} $copies {
  lassign $item net copy data holder
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_data $wire] ne $data} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
    lappend restored $name
  }
  odb::dbNet_destroy $holder
}
puts "Scan ECO: the wires of [llength $restored] other nets put back as they were: $restored"
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "$name has no wires after routing"
  }
}
# the rule check writes nothing when it finds nothing
file delete $eco/drc_check.rpt
drt::check_drc -output_file $eco/drc_check.rpt
set file [open $eco/drc_check.rpt]
set report [string trim [read $file]]
close $file
if {$report ne ""} {
  error "rule violations after the ECO, see $eco/drc_check.rpt: [string range $report 0 300]"
}
puts "Scan ECO: the rule check of the whole layout finds no violation"
check_antennas -report_file $eco/antenna.rpt

# No cell may have been added, moved or swapped.
set changed 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $places $name]
      || [dict get $places $name] ne [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]} {
    puts "Scan ECO: $name was added, moved or swapped"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $places]} {
  error "the ECO changed cells: $changed, [llength [$block getInsts]] instances for [dict size $places]"
}
puts "Scan ECO: [detailed_route_num_drvs] violations, [ant::antenna_violation_count] antenna violations, no cell changed"

# Final views of the ECO layout, as the base flow writes them
write_db $eco/final/$top.odb
write_def $eco/final/$top.def
set views [open $eco/final/lefs.txt w]
puts $views [join [concat $tech_lef $lefs] \n]
close $views
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/final/$top.v
write_verilog -include_pwr_gnd $eco/final/$top.pg.v

# the chain file of the new order
set file [open $eco/reports/scan_chains.txt w]
puts $file "# Scan chains after the scan ECO of eco/scan_eco.tcl: chain, scan-in, scan-out and flops, then\n# each element from scan-in to scan-out with its clock and edge"
dict for {c chain} $new_chains {
  set elements [dict get $chain elements]
  set flops [llength [lsearch -all -inline -not -index 2 $elements lockup]]
  puts $file "chain $c [join [dict get $chain ports]] $flops"
  foreach element $elements {
    puts $file [join $element " "]
  }
  puts "Scan chain $c: [join [dict get $chain ports] { to }], $flops flops, starts [join [names [lrange $elements 0 2]] {, }]"
}
close $file

# Timing of the moved links in shift on our own extraction: sign-off times every mode
extract_for_timing $eco/final/$top.spef
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set report $eco/reports/links.rpt
set file [open $report w]
close $file
foreach move $moves {
  set link [pin_name [lindex $move 0]]
  set pins [get_pins [string map {[ \\[ ] \\]} $link]]
  foreach {delay corner} {max slow min fast} {
    set file [open $report a]
    puts $file "# shift, $corner corner, $delay, to $link"
    close $file
    report_checks -path_delay $delay -corner $corner -to $pins -format full_clock_expanded \
      -fields {cap slew} -digits 3 >> $report
  }
}
report_stage scan_eco_shift $eco/reports
check_placement -verbose
puts "Scan ECO: [llength [$block getInsts]] instances"
