# Scan flop swap, before the power grid

source [file dirname [info script]]/settings.tcl
set_thread_count $threads
foreach lib $libs {
  read_liberty $lib
}
read_db $build/2_macros.odb

set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable is the net that the RTL already takes to the clock gates' test enables.
set enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
      lappend enable_nets $net
    }
  }
}
if {[llength $enable_nets] != 1} {
  error "the clock gates' test enables are on [llength $enable_nets] nets, not one"
}
set scan_enable [lindex $enable_nets 0]
puts "Scan enable: [$scan_enable getName]"

# Each flop becomes its scan twin on the same nets and in the same group; the scan inputs stay
# open until stitching.
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $twins [$master getName]]} {
    if {[$master isSequential] && [$master getType] eq "CORE" && ![string match sg13g2_sdf* [$master getName]]
        && [$master getName] ne "sg13g2_slgcp_1"} {
      error "no scan twin for $name ([$master getName])"
    }
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] $name.scan_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

write_db $build/3_scan_swap.odb
