# Wire values for estimates

# The technology LEF's values read some 1.4 ns more slack at placement than the kit flow's
# extraction rules, so the make include may name a hook that sets the rules for the router.
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
