# ============================================================================
# clock_trunks.tcl : clock nets above the leaf buffers
# ============================================================================

# The clock network is followed from every clock net through buffers,
# inverters and clock gates. A net of it whose loads are all such cells lies
# above the leaf buffers and is a trunk.
proc clock_tree_input {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
  }
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# A clock pin of a hardened block that lies wholly on the given routing
# level or above is reached by the trunk itself, so it counts as a tree
# input where a level is given.
proc clock_block_pin {iterm floor} {
  if {$floor <= 0 || ![[[$iterm getInst] getMaster] isBlock]} {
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

proc clock_network {block} {
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set nets [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![clock_tree_input $iterm]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

proc clock_trunks {nets {block_floor 0}} {
  set trunks {}
  foreach net $nets {
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      incr loads
      if {![clock_tree_input $iterm] && ![clock_block_pin $iterm $block_floor]} {
        set leaf 1
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}
