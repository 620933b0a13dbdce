# Scan stitching by location, after global placement

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/5_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_of_port {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $name"
}

# The clock of a register: the port that its clock pin traces back to through buffers, inverters,
# clock gates and the pad, and whether it counts the falling edge.
proc clock_of {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [list [$term getName] $inverted]
    }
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
      default { return [list [$inst getName] $inverted] }
    }
  }
  error "no clock source for [[$iterm getInst] getName]"
}

# A synchronizer's first stage loads from a tie, a pad or a register of another clock. Timing-driven
# global placement may already have put buffers or inverter pairs on the way.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    switch -glob [$master getName] {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      sg13g2_tie* - sg13g2_IOPad* { return 1 }
      default {
        if {[$inst findITerm SCD] ne "NULL"} {
          return [expr {[lindex [clock_of [$inst findITerm CLK]] 0] ne $clock}]
        }
        return 0
      }
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan cells
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  # spare flops, clock held by a tie
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [clock_of [$inst findITerm CLK]] clock falling
  lassign [center $inst] x y
  lappend flops [list $inst $x $y $clock $falling]
}
set count [llength $flops]
puts "Scan stitch: $count scan flops"

# Chains run as horizontal bands of equal count, the lowest band for the chain whose pins lie lowest.
set chain_order {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set in_y [lindex [center [pad_of_port [lindex $scan_in_ports $c]]] 1]
  set out_y [lindex [center [pad_of_port [lindex $scan_out_ports $c]]] 1]
  lappend chain_order [list $c [expr {$in_y + $out_y}]]
}
set chain_order [lsort -integer -index 1 $chain_order]
set flops [lsort -integer -index 2 $flops]

# A synchronizer's first stage may feed its second stage and nothing else, so
# the second stage follows it in the chain. It takes the first stage's place
# in the sort, and the pair goes into one band together.
set second_of {}
foreach flop $flops {
  lassign $flop inst x y clock
  if {![first_stage $inst $clock]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      dict set second_of [$inst getName] [[$iterm getInst] getName]
    }
  }
}
set seconds [dict values $second_of]
set sorted {}
foreach flop $flops {
  if {[[lindex $flop 0] getName] ni $seconds} {
    lappend sorted $flop
  }
}
set by_name {}
foreach flop $flops {
  dict set by_name [[lindex $flop 0] getName] $flop
}
set start 0
for {set band 0} {$band < $scan_chains} {incr band} {
  set size [expr {$count / $scan_chains + ($band < $count % $scan_chains ? 1 : 0)}]
  set chain [lindex $chain_order $band 0]
  set members($chain) {}
  while {[llength $members($chain)] < $size && $start < [llength $sorted]} {
    set flop [lindex $sorted $start]
    lappend members($chain) $flop
    set name [[lindex $flop 0] getName]
    if {[dict exists $second_of $name]} {
      set second [dict get $by_name [dict get $second_of $name]]
      lappend members($chain) [lreplace $second 1 2 {*}[lrange $flop 1 2]]
    }
    incr start
  }
}
while {$start < [llength $sorted]} {
  set flop [lindex $sorted $start]
  lappend members($chain) $flop
  set name [[lindex $flop 0] getName]
  if {[dict exists $second_of $name]} {
    set second [dict get $by_name [dict get $second_of $name]]
    lappend members($chain) [lreplace $second 1 2 {*}[lrange $flop 1 2]]
  }
  incr start
}

# Falling-edge registers
# They all go to one chain, the one whose scan-in the interface and the test procedure name for them,
# whatever band their place falls in. A register in another band trades places with that chain's
# nearest plain clk register, so the chains keep their lengths.
set synchronizer_stages [concat [dict keys $second_of] [dict values $second_of]]
for {set c 0} {$c < $scan_chains} {incr c} {
  if {$c == $falling_chain} {
    continue
  }
  foreach flop [lsearch -all -inline -exact -index 4 $members($c) 1] {
    lassign $flop inst x y
    set partner ""
    set best 0
    foreach other $members($falling_chain) {
      lassign $other other_inst other_x other_y other_clock other_falling
      if {$other_falling || $other_clock ne "clk" || [$other_inst getName] in $synchronizer_stages} {
        continue
      }
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$partner eq "" || $distance < $best} {
        set partner $other
        set best $distance
      }
    }
    if {$partner eq ""} {
      error "chain $falling_chain has no clk register to trade for [$inst getName]"
    }
    set index [lsearch -exact $members($c) $flop]
    set members($c) [lreplace $members($c) $index $index $partner]
    set index [lsearch -exact $members($falling_chain) $partner]
    set members($falling_chain) [lreplace $members($falling_chain) $index $index $flop]
    puts "Scan stitch: [$inst getName] moved from chain $c to chain $falling_chain,\
      [[lindex $partner 0] getName] the other way"
  }
}

# Each second stage right behind its first stage
proc pair_stages {order} {
  global second_of
  set seconds [dict values $second_of]
  set paired {}
  foreach flop $order {
    set name [[lindex $flop 0] getName]
    if {$name in $seconds} {
      continue
    }
    lappend paired $flop
    if {[dict exists $second_of $name]} {
      set second [dict get $second_of $name]
      foreach other $order {
        if {[[lindex $other 0] getName] eq $second} {
          lappend paired $other
        }
      }
    }
  }
  if {[llength $paired] != [llength $order]} {
    error "a synchronizer's stages fell into different runs"
  }
  return $paired
}

# Within a chain each clock forms one run, from west to east
proc order_run {run} {
  set xs [lmap flop $run { lindex $flop 1 }]
  set ys [lmap flop $run { lindex $flop 2 }]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set column [expr {max(1, int(sqrt(3.0 * $area / [llength $run])))}]
  set keyed {}
  foreach flop $run {
    set index [expr {[lindex $flop 1] / $column}]
    set y [lindex $flop 2]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $flop]
  }
  set serpentine [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  return [pair_stages $serpentine]
}

set test_mode [[[pad_of_port $test_mode_port] findITerm p2c] getNet]
file mkdir $build/reports
set chain_file [open $build/reports/scan_chains.txt w]
puts $chain_file "# Scan chains as stitched by flow/scan_stitch.tcl: chain, scan-in, scan-out and flops, then\n# each element from scan-in to scan-out with its clock and edge"

set tie_master [$db findMaster sg13g2_tiehi]
set tie_low_master [$db findMaster sg13g2_tielo]
set head_master [$db findMaster sg13g2_sdfrbpq_1]
set latch_master [$db findMaster $lockup_master]
set mux_master [$db findMaster $scan_mux_master]
set latches 0

# reset of the rx_clk registers, rst_n itself in test mode
set rx_reset_mux [$block findInst u_core.u_rst_rx.u_bypass]
if {$rx_reset_mux eq "NULL"} {
  error "no rx_clk reset synchronizer output u_core.u_rst_rx.u_bypass"
}
set rx_reset [[$rx_reset_mux findITerm X] getNet]

for {set c 0} {$c < $scan_chains} {incr c} {
  # The falling-edge registers come first, right behind the scan-in pin. The tester changes the pin
  # in the first 10 ns after the rising edge, they take it half a cycle later, and a rising-edge flop
  # behind them takes their bit half a cycle after that. Behind a rising-edge flop they would take
  # its new bit at the first unload edge, and its captured bit would be lost.
  set falling [lsearch -all -inline -exact -index 4 $members($c) 1]
  set rising [lsearch -all -inline -exact -index 4 $members($c) 0]
  if {[llength [lsort -unique [lmap flop $falling { lindex $flop 3 }]]] > 1} {
    error "chain $c: falling-edge registers of two clocks"
  }

  set runs {}
  foreach clock [lsort -unique [lmap flop $rising { lindex $flop 3 }]] {
    set run {}
    foreach flop $rising {
      if {[lindex $flop 3] eq $clock} {
        lappend run $flop
      }
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $run { lindex $flop 1 }]] / [llength $run]}]
    lappend runs [list $mean_x [order_run $run]]
  }
  set runs [lmap run [lsort -integer -index 0 $runs] { lindex $run 1 }]

  # The tester times the scan-out pins against clk, so the clk run goes last: a chain that ended on
  # another clock's register would cross into clk at its pad.
  set last_run [lsearch -exact -index {0 3} $runs clk]
  if {$last_run >= 0} {
    set runs [concat [lreplace $runs $last_run $last_run] [list [lindex $runs $last_run]]]
  }

  # The chain must not end on a synchronizer's first stage: the nearest other register ends it.
  if {[llength $runs] == 0} {
    error "chain $c: no rising-edge register to end on"
  }
  set last [lindex $runs end]
  for {set i [expr {[llength $last] - 1}]} {$i >= 0} {incr i -1} {
    set flop [lindex $last $i]
    if {![first_stage [lindex $flop 0] [lindex $flop 3]] && [[lindex $flop 0] getName] ni $seconds} {
      break
    }
  }
  if {$i < 0} {
    error "chain $c: no register to end on"
  }
  set runs [lreplace $runs end end [concat [lreplace $last $i $i] [list [lindex $last $i]]]]

  # Head flop on rx_clk at the scan-in pad, or next to the falling-edge run that the pad feeds. In
  # func the scan-in pins carry the rx bus's 4.5 ns budget, and a path from them into another
  # clock's rising-edge scan input had 2.5 ns left under the crossing bound, less than the hold
  # delay that shift needs there. Into an rx_clk register it is timed as the rx bus. The head takes
  # the rx_clk reset, so that it starts the chain test known after the reset pulse.
  set in_pad [pad_of_port [lindex $scan_in_ports $c]]
  set head [odb::dbInst_create $block $head_master scan_head_$c]
  set head_low [odb::dbInst_create $block $tie_low_master scan_head_tie_low_$c]
  set low_net [odb::dbNet_create $block scan_head_low_$c]
  [$head_low findITerm L_LO] connect $low_net
  [$head findITerm D] connect $low_net
  [$head findITerm RESET_B] connect $rx_reset
  [$head findITerm SCE] connect [[[lindex $runs 0 0 0] findITerm SCE] getNet]
  [$head findITerm CLK] connect [[[pad_of_port rx_clk] findITerm p2c] getNet]
  set core [$block getCoreArea]
  if {[llength $falling]} {
    lassign [center [lindex $falling end 0]] x y
  } else {
    lassign [center $in_pad] x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$head getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$head getMaster] getHeight])}]
  foreach inst [list $head $head_low] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set head_entry [list $head $x $y rx_clk 0]
  if {[lindex $runs 0 0 3] eq "rx_clk"} {
    set runs [lreplace $runs 0 0 [concat [list $head_entry] [lindex $runs 0]]]
  } else {
    set runs [concat [list [list $head_entry]] $runs]
  }
  if {[llength $falling]} {
    set runs [concat [list [order_run $falling]] $runs]
  }

  # stitch
  set elements {}
  set net [[$in_pad findITerm p2c] getNet]
  set previous ""
  set length 0
  foreach run $runs {
    # A lockup latch, open while the launching clock is low, goes only between two rising edges. A
    # falling-edge register on either side already keeps half a cycle between launch and capture,
    # and a latch before one would delay its bit by a whole cycle.
    if {$previous ne "" && ![lindex $previous 4] && ![lindex $run 0 4]} {
      set launch [lindex $previous 0]
      lassign [center $launch] x y
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${c}_$latches]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${c}_$latches]
      set tie_net [odb::dbNet_create $block scan_lockup_high_${c}_$latches]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_q_${c}_$latches]
      [$latch findITerm Q] connect $net
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      lappend elements [list [$latch getName] [lindex $previous 3] lockup]
      incr latches
    }
    foreach flop $run {
      set inst [lindex $flop 0]
      if {[lindex $flop 4] && [llength $elements] && [lindex $elements end 2] ne "fall"} {
        error "chain $c: [lindex $elements end 0] ([lindex $elements end 2]) would feed the\
          falling-edge register [$inst getName]"
      }
      lappend elements [list [string map {\\ {}} [$inst getName]] [lindex $flop 3] [expr {[lindex $flop 4] ? "fall" : "rise"}]]
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_q_${c}_$length]
        $q connect $net
      }
      incr length
    }
    set previous [lindex $run end]
  }

  # test-mode multiplexer ahead of the scan-out pad
  set pad [pad_of_port [lindex $scan_out_ports $c]]
  set c2p [$pad findITerm c2p]
  set functional [$c2p getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$c]
  set out_net [odb::dbNet_create $block scan_out_$c]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $net
  [$mux findITerm S] connect $test_mode
  $c2p disconnect
  $c2p connect $out_net
  [$mux findITerm X] connect $out_net
  set core [$block getCoreArea]
  set pin [$c2p getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  puts $chain_file "chain $c [lindex $scan_in_ports $c] [lindex $scan_out_ports $c] $length"
  foreach element $elements {
    puts $chain_file [join $element " "]
  }

  set clocks [lmap run $runs { lindex $run 0 3 }]
  puts "Scan chain $c: [lindex $scan_in_ports $c] to [lindex $scan_out_ports $c], $length flops, clocks $clocks"
  set band_flops($c) [concat [list $head_entry] $members($c)]
}
puts "Scan stitch: $latches lockup latches"
close $chain_file

# Retimed scan enable
# Each band gets its own enable, test_mode & (spi_cs_n | q), where q is the RTL's enable sampled by
# clk. It still rises with the pad, but falls only at a clk edge, so launch on shift sees the fall
# arrive through the band's tree at the core period. The RTL's enable then drives only the eight
# retime flops and gates.
proc unbuffered {net} {
  while {[set driver [driver_of $net]] ne ""
      && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# The loads of the RTL's enable behind the buffers and inverters that timing-driven placement put
# on it, each with its polarity, and those buffers and inverters
proc enable_tree {net inverted} {
  global tree_cells tree_loads
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend tree_cells $inst
      enable_tree [[output_of $inst] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    } else {
      lappend tree_loads [list $iterm $inverted]
    }
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no clock gate to take the scan enable from"
}
set scan_enable [unbuffered [[[lindex $gates 0] findITerm SCE] getNet]]
set tree_cells {}
set tree_loads {}
enable_tree $scan_enable 0
foreach load $tree_loads {
  lassign $load iterm inverted
  if {[[$iterm getMTerm] getName] ne "SCE" || $inverted} {
    error "the scan enable [$scan_enable getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
      [expr {$inverted ? "inverted" : ""}]"
  }
}
puts "Scan enable: [$scan_enable getName], [llength $tree_loads] loads behind [llength $tree_cells] buffers and inverters"

set clk_net [[[pad_of_port clk] findITerm p2c] getNet]
set clk_reset_mux [$block findInst u_core.u_rst_clk.u_bypass]
if {$clk_reset_mux eq "NULL"} {
  error "no clk reset synchronizer output u_core.u_rst_clk.u_bypass"
}
set clk_reset [[$clk_reset_mux findITerm X] getNet]
set retime_master [$db findMaster sg13g2_dfrbpq_1]
set gate_master [$db findMaster sg13g2_a21o_1]

set moved 0
set fall_gates 0
for {set c 0} {$c < $scan_chains} {incr c} {
  set xs [lmap flop $members($c) { lindex $flop 1 }]
  set ys [lmap flop $members($c) { lindex $flop 2 }]
  set band_low($c) [tcl::mathfunc::min {*}$ys]
  set band_high($c) [tcl::mathfunc::max {*}$ys]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {($band_low($c) + $band_high($c)) / 2}]

  set retime [odb::dbInst_create $block $retime_master scan_enable_retime_$c]
  set gate [odb::dbInst_create $block $gate_master scan_enable_gate_$c]
  set q_net [odb::dbNet_create $block scan_enable_q_$c]
  set band_enable($c) [odb::dbNet_create $block scan_enable_$c]
  [$retime findITerm CLK] connect $clk_net
  [$retime findITerm D] connect $scan_enable
  [$retime findITerm RESET_B] connect $clk_reset
  [$retime findITerm Q] connect $q_net
  [$gate findITerm A1] connect $test_mode
  [$gate findITerm A2] connect $q_net
  [$gate findITerm B1] connect $scan_enable
  [$gate findITerm X] connect $band_enable($c)
  foreach inst [list $retime $gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  foreach flop $band_flops($c) {
    set sce [[lindex $flop 0] findITerm SCE]
    $sce disconnect
    $sce connect $band_enable($c)
    incr moved
  }
  puts [format "Scan enable %d: %d flops, retime flop and gate at %.2f %.2f um" $c [llength $band_flops($c)] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]

  # Falling-edge flops
  # The retime flop falls at the last shift edge, 20 ns before the falling edge on which these flops
  # take their last scan bit. Their enable therefore comes from q through a latch that opens while
  # clk is low, so it falls only after that edge, and from a gate of its own. The latch has no reset,
  # as the lockup latches: on rst_n it would count among the port registers, whose clock it takes
  # at the falling edge, half a nanosecond after their mean at the slow corner.
  set falling [lsearch -all -inline -exact -index 4 $band_flops($c) 1]
  if {[llength $falling] == 0} {
    continue
  }
  set latch [odb::dbInst_create $block $latch_master scan_enable_lockup_$c]
  set tie [odb::dbInst_create $block $tie_master scan_enable_lockup_tie_$c]
  set fall_gate [odb::dbInst_create $block $gate_master scan_enable_fall_gate_$c]
  set high_net [odb::dbNet_create $block scan_enable_lockup_high_$c]
  set late_net [odb::dbNet_create $block scan_enable_late_$c]
  set fall_enable [odb::dbNet_create $block scan_enable_fall_$c]
  [$tie findITerm L_HI] connect $high_net
  [$latch findITerm D] connect $q_net
  [$latch findITerm GATE_N] connect $clk_net
  [$latch findITerm RESET_B] connect $high_net
  [$latch findITerm Q] connect $late_net
  [$fall_gate findITerm A1] connect $test_mode
  [$fall_gate findITerm A2] connect $late_net
  [$fall_gate findITerm B1] connect $scan_enable
  [$fall_gate findITerm X] connect $fall_enable
  lassign [center [lindex $falling 0 0]] x y
  foreach inst [list $latch $tie $fall_gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  foreach flop $falling {
    set sce [[lindex $flop 0] findITerm SCE]
    $sce disconnect
    $sce connect $fall_enable
  }
  puts "Scan enable $c: [llength $falling] falling-edge flops behind latch [$latch getName]"
  incr fall_gates
}

# A clock gate takes the enable of the band that holds most of its flops. Placement later pulls the
# gate toward those flops, so a band chosen by the gate's place at this stage can end up a band away.
set band_of {}
for {set c 0} {$c < $scan_chains} {incr c} {
  foreach flop $band_flops($c) {
    dict set band_of [[lindex $flop 0] getName] $c
  }
}
proc clocked_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend flops {*}[clocked_flops [[output_of $inst] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}
foreach inst $gates {
  set count {}
  foreach name [clocked_flops [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $band_of $name]} {
      dict incr count [dict get $band_of $name]
    }
  }
  if {[dict size $count] == 0} {
    error "clock gate [$inst getName] clocks no chain flop"
  }
  set band ""
  dict for {c number} $count {
    if {$band eq "" || $number > [dict get $count $band]} {
      set band $c
    }
  }
  set sce [$inst findITerm SCE]
  $sce disconnect
  $sce connect $band_enable($band)
  puts "Scan enable $band: clock gate [$inst getName], [dict get $count $band] of its\
    [tcl::mathop::+ {*}[dict values $count]] chain flops in the band"
  incr moved
}

# The old tree has no load left.
if {$moved != [llength $tree_loads]} {
  error "moved $moved scan enable pins of [llength $tree_loads]"
}
foreach inst $tree_cells {
  set net [[output_of $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $loads] != 2 * $scan_chains + $fall_gates} {
  error "the scan enable [$scan_enable getName] still drives [llength $loads] pins: [lrange $loads 0 5]"
}

global_connect

write_db $build/6_scan_stitch.odb
