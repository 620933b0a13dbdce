# Hand-off views of the routed chip at one corner

# Each corner's model is written in a session of its own, since with several
# corners loaded every model gets the slow corner's clock-to-output.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set folder [expr {[info exists ::env(HANDOFF_FOLDER)] ? $::env(HANDOFF_FOLDER) : "$build/handoff"}]
file mkdir $folder

# corner's libraries and extraction corner
# The SRAMs' fast view is characterized at -55 C, the nearest that the kit has to the chip's -40 C.
set corners {
  slow {name slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C rc max}
  typ {name typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C rc nom}
  fast {name fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C rc min}
}
set views [dict get $corners $corner]
set name [dict get $views name]
set rc [dict get $views rc]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib
set io_lib $kit/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib
read_liberty $io_lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $views sram].lib
}
read_db $build/final/$top.odb

# parasitics of the corner
# The model is timed on sign-off's own extraction of the corner, and that file is handed off
# unchanged as the corner's SPEF. Sign-off writes max and min RC as its nominal extraction under a
# C_UNIT of 1.12 and 0.88 pF.
set parasitics $::env(HANDOFF_PARASITICS)/$name.spef
if {![file isfile $parasitics]} {
  error "no sign-off parasitics $parasitics"
}
set spef $folder/${top}_$rc.spef
file copy -force $parasitics $spef
read_spef $spef
report_parasitic_annotation

# timing model
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "constraints/handoff.sdc"}]
set_propagated_clock [all_clocks]
set model $folder/${top}_$name.lib
write_timing_model -library_name ${top}_$name -cell_name $top $model

# The model gives every supply the core's voltage, so IOVDD takes the I/O library's.
set file [open $io_lib]
set text [read $file]
close $file
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([\d.]+)\s*\)} $text -> io_voltage]} {
  error "no iovdd voltage in $io_lib"
}
set file [open $model]
set text [read $file]
close $file
if {![regsub {voltage_map\("IOVDD", [\d.]+\)} $text "voltage_map(\"IOVDD\", $io_voltage)" text]} {
  error "no IOVDD voltage in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

# Constraints of each mode in one file, with every source line replaced by the file it names
proc flatten {path out} {
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included]} {
      puts $out "# from $included"
      flatten $included $out
      puts $out "# end of $included"
    } else {
      puts $out $line
    }
  }
  close $in
}

# views without a corner, once
if {$corner eq "typ"} {
  write_abstract_lef $folder/$top.lef
  foreach mode {func mbist shift capture atspeed handoff} {
    set out [open $folder/$mode.sdc w]
    puts $out "# $mode constraints of $top, flattened from constraints/$mode.sdc"
    flatten constraints/$mode.sdc $out
    puts $out "\n# The routed chip is timed with its clock trees, as in sign-off."
    puts $out "set_propagated_clock \[all_clocks\]"
    close $out
  }
}
