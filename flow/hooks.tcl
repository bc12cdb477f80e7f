# ============================================================================
# hooks.tcl : router settings of the tool at hand
# ============================================================================

# The hooks hold the clock trunk to its layers and set repair options that
# OpenROAD lacks. Without them the trunk keeps to the global route's clock
# layers alone.
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
} else {
  puts "hooks: none given, the trunk keeps to the global route's clock layers"
}
