# Trial metal-only ECO on the routed layout: IDCODE version 2 and one inverter pair from the spares
#
# The stage reads the base's final database, moves the loads of two revision bits onto the other
# tie cell of their pair, and puts the inverters of the two spare clusters nearest one quiet net in
# series into that net. Only connections change. The nets that lose or gain a pin are routed
# again, every other net keeps its wires, and no cell is added, moved or resized.

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl

set eco $::env(ECO_DIR)
file mkdir $eco/final $eco/reports

read_db $build/final/$top.odb
source flow/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The version field wanted, and the net that takes the inverter pair. The latched high half of the
# step counter is read only by the SPI read multiplexer and the scan chain, and had 5.9 ns of setup
# slack or more in every mode on the base layout.
set version 2
set pair_net_name {u_core.u_csr.step_count_high\[1\]}
set spare_kind inv0

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm [$iterm getNet]]
    }
  }
  error "[$inst getName] has no output"
}

# Every cell's master and place, before any change
set places {}
foreach cell [$block getInsts] {
  dict set places [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]
}

# Edits are collected as {iterm net} and made inside the incremental route below. The untouchable
# cells and nets among them are freed for the edit and marked again after it.
set edits {}
set touched {}
set guarded {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Revision bits
# Each bit reads the tie-high or the tie-low of its pair. A bit whose value changes moves its loads
# onto the other cell's output net, which holds that cell alone.
set read_version 0
set opened {}
set freed {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach kind {high low} {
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
    set tie_cell($kind) [lindex $found 0]
    lassign [output_net $tie_cell($kind)] tie_output($kind) tie_net($kind)
  }
  set loaded {}
  foreach kind {high low} {
    if {$tie_net($kind) ne "NULL" && [llength [$tie_net($kind) getITerms]] > 1} {
      lappend loaded $kind
    }
  }
  if {[llength $loaded] != 1} {
    error "revision bit $bit: loads on [llength $loaded] of its tie cells"
  }
  set from [lindex $loaded 0]
  set to [expr {$from eq "high" ? "low" : "high"}]
  set read_version [expr {$read_version | (($from eq "high") << $bit)}]
  if {(($version >> $bit) & 1) == ($from eq "high")} {
    continue
  }
  if {$tie_net($to) eq "NULL"} {
    set tie_net($to) [odb::dbNet_create $block [$tie_cell($to) getName]_out]
    lappend edits [list $tie_output($to) $tie_net($to)]
    lappend guarded $tie_cell($to)
  }
  foreach iterm [$tie_net($from) getITerms] {
    if {$iterm ne $tie_output($from)} {
      lappend edits [list $iterm $tie_net($to)]
      lappend guarded [$iterm getInst]
      lappend freed [list $tie_cell($to) $tie_cell($from) $tie_output($from) $iterm]
      puts "Metal ECO: revision bit $bit, [pin_name $iterm] from [$tie_net($from) getName] ([$tie_cell($from) getName]) to [$tie_net($to) getName] ([$tie_cell($to) getName])"
    }
  }
  touch $tie_net($from)
  touch $tie_net($to)
  lappend opened $tie_cell($to)
}
if {$read_version != 1} {
  error [format "the base layout's revision field reads 0x%X, expected 0x1" $read_version]
}
puts [format "Metal ECO: revision field 0x%X to 0x%X" $read_version $version]

# Inverter pair
# The net's place is the centre of its pins' box. A spare counts as free while its input is on its
# cluster's tie net and its output is open.
set pair_net [$block findNet $pair_net_name]
if {$pair_net eq "NULL"} {
  error "no net $pair_net_name"
}
set driver ""
set loads {}
set xs {}
set ys {}
foreach iterm [$pair_net getITerms] {
  lassign [centre [$iterm getBBox]] x y
  lappend xs $x
  lappend ys $y
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    lappend loads $iterm
  }
}
if {$driver eq "" || [llength $loads] == 0 || [llength [$pair_net getBTerms]] > 0} {
  error "$pair_net_name is not a net from one cell to cells"
}
set net_place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_*_$spare_kind $name]} {
    continue
  }
  set cluster [string range $name 0 end-[expr {[string length $spare_kind] + 1}]]
  set input [$inst findITerm A]
  set out [$inst findITerm Y]
  if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne "${cluster}_low0" || [$out getNet] ne "NULL"} {
    continue
  }
  lappend spares [list $inst [distance [centre [$inst getBBox]] $net_place]]
}
set spares [lsort -integer -index 1 $spares]
if {[llength $spares] < 2} {
  error "[llength $spares] free spare inverters"
}
lassign [lindex $spares 0] near near_distance
lassign [lindex $spares 1] far far_distance
puts "Metal ECO: $pair_net_name at [microns [lindex $net_place 0]] [microns [lindex $net_place 1]] um,\
  nearest free inverters [$near getName] ([microns $near_distance] um) and [$far getName] ([microns $far_distance] um)"

# Of the two orders, the one with less wire from the driver through both inverters to the loads
set driver_place [centre [$driver getBBox]]
set load_place $net_place
proc pair_length {first second} {
  set a [centre [$first getBBox]]
  set b [centre [$second getBBox]]
  return [expr {[distance $::driver_place $a] + [distance $a $b] + [distance $b $::load_place]}]
}
if {[pair_length $near $far] <= [pair_length $far $near]} {
  set pair [list $near $far]
} else {
  set pair [list $far $near]
}
lassign $pair first second
puts "Metal ECO: [pin_name $driver] -> [$first getName] -> [$second getName] -> [llength $loads] loads,\
  about [microns [pair_length $first $second]] um of wire"
set file [open $eco/reports/pair.txt w]
puts $file "# Inverter pair of eco/metal_eco.tcl: net, driver pin, first and second inverter"
puts $file [list $pair_net_name [pin_name $driver] [$first getName] [$second getName]]
close $file

# The spares and their tie nets are untouchable too.
foreach inst $pair {
  set spare_tie [[$inst findITerm A] getNet]
  lappend guarded $inst $spare_tie
  touch $spare_tie
}
set middle [odb::dbNet_create $block [$first getName]_out]
set after [odb::dbNet_create $block [$second getName]_out]
lappend edits [list [$first findITerm A] $pair_net]
lappend edits [list [$first findITerm Y] $middle]
lappend edits [list [$second findITerm A] $middle]
lappend edits [list [$second findITerm Y] $after]
foreach iterm $loads {
  lappend edits [list $iterm $after]
}
touch $pair_net
touch $middle
touch $after

# Wires of every other net, kept aside
# The router may move wires of nets next to those it routes. Each other net's wire is copied onto an
# empty holder net, detached, and put back after routing where it differs.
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
  set holder [odb::dbNet_create $block metal_eco_copy_[dict size $copies]]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  set data [wire_data $copy]
  $copy detach
  dict set copies [$net getName] [list $net $copy $data $holder]
}

# The base keeps each open tie's track free with a Metal2 obstruction, which comes off the ties
# that a bit now reads.
set cleared 0
set track {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal2"} {
    continue
  }
  foreach tie $opened {
    set tie_box [$tie getBBox]
    if {[$box xMin] < [$tie_box xMax] && [$tie_box xMin] < [$box xMax]
        && [$box yMin] < [$tie_box yMax] && [$tie_box yMin] < [$box yMax]} {
      dict set track [$tie getName] [expr {([$box xMin] + [$box xMax]) / 2}]
      odb::dbObstruction_destroy $obstruction
      incr cleared
      break
    }
  }
}
puts "Metal ECO: $cleared track obstructions taken off the newly read ties"

# Edits and routing of the touched nets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach {item} $guarded {
  $item setDoNotTouch 0
}
foreach edit $edits {
  lassign $edit iterm net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach {item} $guarded {
  $item setDoNotTouch 1
}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Metal ECO: [llength $edits] pins moved, [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental

# Vias on the cells keep their Metal1 pads inside the pins where they can. A tie-high's output pin
# is 0.285 um wide, 5 nm less than the wider Via1 pad, which would otherwise add Metal1 to a flip.
set start [clock milliseconds]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 \
  -output_drc $eco/drc.rpt -droute_end_iter 64 -verbose 1
puts "Metal ECO: detailed route in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s,\
  [detailed_route_num_drvs] violations"

# Each other net whose wires the router changed gets its old wires back. Where an old wire then
# meets a new one, the router had moved it to make way, and its new wires stay.
proc copy_wire {net name} {
  set holder [odb::dbNet_create [ord::get_db_block] $name]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  return [list $copy $holder]
}
proc rule_check {report} {
  file delete $report
  drt::check_drc -output_file $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  return $text
}
set restored {}
set routed {}
dict for {name item} $copies {
  lassign $item net copy data holder
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_data $wire] ne $data} {
    if {$wire ne "NULL"} {
      dict set routed $name [copy_wire $net metal_eco_routed_[llength $restored]]
      odb::dbWire_destroy $wire
    }
    $copy attach $net
    lappend restored $name
  }
  odb::dbNet_destroy $holder
}
puts "Metal ECO: the router changed the wires of [llength $restored] other nets: $restored"

set moved {}
foreach {line names} [regexp -all -inline {srcs:([^\n]*)} [rule_check $eco/drc_restored.rpt]] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
    if {[dict exists $routed $name] && $name ni $moved} {
      lappend moved $name
    }
  }
}
foreach name $moved {
  set net [lindex [dict get $copies $name] 0]
  odb::dbWire_destroy [$net getWire]
  lassign [dict get $routed $name] copy holder
  $copy attach $net
  dict set touched $name $net
}
dict for {name item} $routed {
  odb::dbNet_destroy [lindex $item 1]
}
puts "Metal ECO: [expr {[llength $restored] - [llength $moved]}] put back as they were, [llength $moved] moved to make way: $moved"
puts "Metal ECO: [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"

dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "$name has no wires after routing"
  }
}

# The tie that a bit no longer reads gets the obstruction over its half of the track, as the base
# stage draws it: from its pin to 0.48 um short of the reading pin.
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
proc pin_box {iterm} {
  set inst [$iterm getInst]
  lassign [largest_shape [$iterm getMTerm]] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {[$inst getOrient] eq "MX"} {
    return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}
set margin [expr {round(0.48 * $dbu)}]
set half [expr {round(0.1 * $dbu)}]
foreach item $freed {
  lassign $item new_tie old_tie old_output reading
  if {![dict exists $track [$new_tie getName]]} {
    error "no track obstruction was found on [$new_tie getName]"
  }
  set x [dict get $track [$new_tie getName]]
  lassign [pin_box $reading] pin_x0 pin_y0 pin_x1 pin_y1
  lassign [pin_box $old_output] tie_x0 tie_y0 tie_x1 tie_y1
  if {$tie_y0 > $pin_y1} {
    set extent [list [expr {$pin_y1 + $margin}] $tie_y1]
  } else {
    set extent [list $tie_y0 [expr {$pin_y0 - $margin}]]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] \
    [expr {$x - $half}] [lindex $extent 0] [expr {$x + $half}] [lindex $extent 1]
}
puts "Metal ECO: [llength $freed] track obstructions drawn over the ties no longer read"

# Rules and antennas of the whole layout
# The rule check writes nothing when it finds nothing.
set report [rule_check $eco/drc_check.rpt]
if {$report ne ""} {
  error "rule violations after the ECO, see $eco/drc_check.rpt: [string range $report 0 300]"
}
check_antennas -report_file $eco/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  error "[ant::antenna_violation_count] antenna violations after the ECO, see $eco/antenna.rpt"
}

# No cell may have been added, moved or swapped.
set changed 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $places $name]
      || [dict get $places $name] ne [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient]]} {
    puts "Metal ECO: $name was added, moved or swapped"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $places]} {
  error "the ECO changed cells: $changed, [llength [$block getInsts]] instances for [dict size $places]"
}
puts "Metal ECO: the rule check of the whole layout finds no violation, no antenna violation, no cell changed"

# Final views, as the base flow writes them
write_db $eco/final/$top.odb
write_def $eco/final/$top.def
set views [open $eco/final/lefs.txt w]
puts $views [join [concat $tech_lef $lefs] \n]
close $views
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/final/$top.v
write_verilog -include_pwr_gnd $eco/final/$top.pg.v
extract_for_timing $eco/final/$top.spef

# Paths through the pair in the functional mode, on our own extraction; sign-off times every mode.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set through [pin_name [$first findITerm A]]
set pins [get_pins $through]
set report $eco/reports/pair.rpt
set file [open $report w]
close $file
foreach {delay corner} {max slow min fast} {
  set file [open $report a]
  puts $file "# func, $corner corner, $delay, through $through"
  close $file
  report_checks -path_delay $delay -corner $corner -through $pins -fields {cap slew} -digits 3 >> $report
}
puts [format "Metal ECO: func, worst slack through the pair: setup %.3f ns, hold %.3f ns" \
  [get_property $pins slack_max] [get_property $pins slack_min]]
report_stage metal_eco $eco/reports
check_placement -verbose
puts "Metal ECO: [llength [$block getInsts]] instances"
