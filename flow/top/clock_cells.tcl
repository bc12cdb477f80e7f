# ============================================================================
# clock_cells.tcl : clock buffers by script, and register arrivals
# ============================================================================

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer stands in the row that holds the point, near its x; the
# legalizer later settles it on a free site.
proc place_cell {inst x y} {
  set point_y [um $y]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$point_y < [$box yMin] || $point_y >= [$box yMax]} continue
    if {[um $x] < [$box xMin] || [um $x] >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set x_site [expr {[$box xMin] + $site * (([um $x] - [$box xMin]) / $site)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_site [$box yMin]
    $inst setPlacementStatus PLACED
    return
  }
  error "clock: no row at ($x, $y) for [$inst getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}

# One buffer at a point, driven by a net; returns the net it drives.
proc add_buffer {name cell input x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  place_cell $inst $x $y
  [$inst findITerm A] connect $input
  set output [new_net ${name}_net]
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# A chain of buffers at one point; returns the net at its end.
proc add_delay {name input count x y {cell ""}} {
  if {$cell eq ""} {
    set cell $::delay_cell
  }
  set net $input
  for {set stage 1} {$stage <= $count} {incr stage} {
    set net [add_buffer ${name}_$stage $cell $net $x $y]
  }
  return $net
}

proc rise_mid {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\((\w+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    error "clock: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Clock pins of the registers and partitions below a net, through the
# tree's buffers, inverters and clock gates. The database escapes the
# brackets of names that the timer gives plain.
proc timed_name {iterm} {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $::timed_pins [timed_name $iterm]]} {
        lappend sinks $iterm
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Mean arrival of a group, from every 25th register; a partition column
# counts its partitions' registers.
proc group_arrival {net kind} {
  set sum 0.0
  set count 0
  set index 0
  foreach iterm [tree_sinks $net] {
    set inst [$iterm getInst]
    set pin [dict get $::timed_pins [timed_name $iterm]]
    if {$kind eq "partition"} {
      if {[[$inst getMaster] getName] ne "mklu_part"} continue
      set slew [get_property $pin slew_max_rise]
      set inner [expr {([table_value [dict get $::tree_tables min] $slew] +
                        [table_value [dict get $::tree_tables max] $slew]) / 2}]
      set sum [expr {$sum + [rise_mid $pin] + $inner}]
      incr count
    } elseif {[incr index] % 25 == 1 && ![[$inst getMaster] isBlock]} {
      set sum [expr {$sum + [rise_mid $pin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no registers behind [$net getName]"
  }
  return [expr {$sum / $count}]
}

# Delay buffers ahead of one group's driver; the tap's and the column's
# driver is a trunk buffer, the cfg_clk tree's the clock mux, whose scan
# input is held back by as much.
proc hold_back {name net count} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock: no driver on [$net getName]"
  }
  set inst [$driver getInst]
  lassign [instance_center $inst] x y
  set pins [expr {[$inst getName] eq [$::cfg_mux getName] ? {A1 B1} : {A}}]
  foreach pin_name $pins {
    set pin [$inst findITerm $pin_name]
    set input [$pin getNet]
    set kept [$input isDoNotTouch]
    $input setDoNotTouch 0
    $pin disconnect
    set output [add_delay ${name}_$pin_name $input $count $x $y]
    $pin connect $output
    $input setDoNotTouch $kept

    # As data in the functional constraints, the scan clock's delay
    # buffers would be repaired away.
    if {$kept} {
      for {set stage 1} {$stage <= $count} {incr stage} {
        set buffer [$::block findInst ${name}_${pin_name}_$stage]
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
      }
    }
  }
}
