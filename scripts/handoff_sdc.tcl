# Constraints of one SDC file as the timer reads them on the routed chip, written back out

source flow/settings.tcl
set sdc [file normalize $::env(HANDOFF_SDC)]
set written [file normalize $::env(HANDOFF_WRITTEN)]
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final/$top.odb

# A flattened file is read from a folder without the constraints it was made of.
cd $::env(HANDOFF_FROM)
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $written
