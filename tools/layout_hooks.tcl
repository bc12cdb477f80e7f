# ============================================================================
# layout_hooks.tcl : laypnr settings from the clock tree on
# ============================================================================

# Sourced after rules.tcl by the top's clock tree stage, the global route,
# detailed route and ECO stages, and by the top's latency report. OpenROAD
# has no command for a net's own layer range, so there the trunk keeps to
# the global router's clock layers alone, and the repair options are left
# at their defaults.

# ----------------------------------------------------------------------------
# Repair options
# ----------------------------------------------------------------------------

# Stored in the database, so they hold for every later stage too.
if {[info exists ::env(LAYOUT_NOISE_REPAIR)] && !$::env(LAYOUT_NOISE_REPAIR)} {
  set_signoff_parts -noise_cures 0
  puts "hooks: noise repair off"
}
if {[info exists ::env(LAYOUT_WIDE_NETS)]} {
  set_opt_config -wide_late_nets $::env(LAYOUT_WIDE_NETS)
}
if {[info exists ::env(LAYOUT_REPAIR_EFFORT)]} {
  set_opt_config -effort $::env(LAYOUT_REPAIR_EFFORT)
}
if {[info exists ::env(LAYOUT_KEEP_PORT_BUFFERS)]} {
  set_opt_config -keep_port_buffers $::env(LAYOUT_KEEP_PORT_BUFFERS)
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/clock_trunks.tcl

# The global route puts these nets on the clock layers, but the detailed
# router still ran 1,009 pieces of 89 top trunk nets on M2 to M4, up to
# 24 um long. set_net_routing holds both routers to the range, and the nets
# behind buffers that later repairs add take it over.
if {[info commands set_net_routing] eq ""} {
  puts "hooks: no set_net_routing in this tool, trunk layers left to the global route"
} else {
  set hook_floor [[$tech findLayer $rule_clock_layer] getRoutingLevel]
  set hook_trunks [lmap net [clock_trunks [clock_network $block] $hook_floor] { $net getName }]
  if {[llength $hook_trunks] > 0} {
    set_net_routing -layers $rule_clock_layer-$rule_clock_top_layer $hook_trunks
  }
  puts "hooks: [llength $hook_trunks] trunk nets held to $rule_clock_layer-$rule_clock_top_layer"
}
