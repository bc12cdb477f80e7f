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

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

# The clock network is followed from every clock net through buffers,
# inverters and clock gates. A net of it whose loads are all such cells
# lies above the leaf buffers and is a trunk, as in the conformance check.
proc hook_tree_input {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
  }
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# The clock pin of a hardened block on the trunk's lowest layer or above
# is reached by the trunk itself, so a net that feeds such pins stays on
# the trunk layers too.
proc hook_block_pin {iterm floor} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < $floor} {
        return 0
      }
    }
  }
  return 1
}

proc hook_trunk_nets {block floor} {
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set clock_nets [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $clock_nets $net]} continue
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![hook_tree_input $iterm]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set trunks {}
  foreach net [dict keys $clock_nets] {
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      incr loads
      if {![hook_tree_input $iterm] && ![hook_block_pin $iterm $floor]} {
        set leaf 1
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# The global route puts these nets on the clock layers, but the detailed
# router still ran 1,009 pieces of 89 top trunk nets on M2 to M4, up to
# 24 um long. set_net_routing holds both routers to the range, and the nets
# behind buffers that later repairs add take it over.
if {[info commands set_net_routing] eq ""} {
  puts "hooks: no set_net_routing in this tool, trunk layers left to the global route"
} else {
  set hook_trunks [hook_trunk_nets $block [[$tech findLayer $rule_clock_layer] getRoutingLevel]]
  if {[llength $hook_trunks] > 0} {
    set_net_routing -layers $rule_clock_layer-$rule_clock_top_layer $hook_trunks
  }
  puts "hooks: [llength $hook_trunks] trunk nets held to $rule_clock_layer-$rule_clock_top_layer"
}
