# ============================================================================
# stitch.tcl : scan chains ordered by placement
# ============================================================================

# Sourced after a first global placement, with the scan ports placed. Every
# scan flop joins one chain; a chain holds the flops of one clock only.
# Within a clock the flops are cut into vertical strips of equal count, one
# strip a chain, given to the scan ports from west to east. A chain climbs
# the west half of its strip and comes back down the east half, row band by
# row band, so in the partition it starts and ends near the spine edge.
# SDFH has only QN, so the data inverts at every stage.

set chain_limit 1024
set band_height [um 1.08]

# Flops of a reset synchronizer stay out of every chain.
set synchronizer_pattern *reset_sync*

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

proc port_index {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only scan ports that the RTL leaves free are stitched here; at the top the
# others already reach the partitions' own chains. A free scan input feeds
# nothing, and a free scan output carries a constant, from a tie cell and
# maybe through buffers, or nothing.
proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {[regexp {^(BUF|HB)} $master]} {
      return [constant_net [[$inst findITerm A] getNet]]
    }
    return 0
  }
  return 1
}

proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
    }
    return 1
  }
  return [constant_net $net]
}

# Removes the buffers and tie cell that drove a scan output once nothing
# reads them.
proc drop_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set upstream {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach next $upstream {
    drop_unread $next
  }
}

set scan_inputs {}
set scan_outputs [dict create]
# A netlist with split ports names them with escaped brackets.
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {![free_port $bterm]} continue
  if {[regexp {^scan_in(\[[0-9]+\])?$} $name]} {
    lappend scan_inputs [list {*}[pin_center $bterm] $bterm]
  } elseif {[regexp {^scan_out(\[[0-9]+\])?$} $name]} {
    dict set scan_outputs [port_index $name] $bterm
  }
}
set scan_inputs [lsort -integer -index 1 $scan_inputs]
set scan_inputs [lmap pin [lsort -integer -index 0 $scan_inputs] { lindex $pin 2 }]
foreach bterm $scan_inputs {
  if {![dict exists $scan_outputs [port_index [$bterm getName]]]} {
    error "stitch: [$bterm getName] has no free scan output"
  }
}
if {[llength $scan_inputs] == 0} {
  error "stitch: no free scan port"
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set domains {}
set taken [dict create]
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match $synchronizer_pattern [$inst getName]]} continue
    if {[dict exists $taken $inst]} continue
    dict set taken $inst 1
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  if {[llength $flops] > 0} {
    lappend domains [list [get_name $clock] $flops]
  }
}

set total 0
foreach domain $domains {
  incr total [llength [lindex $domain 1]]
}

# Chains are divided by flop count, at least one a clock, and the clocks
# take the scan ports in the order of their flops' mean x.
set ordered {}
foreach domain $domains {
  set flops [lindex $domain 1]
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / [llength $flops]}]
  set share [expr {max(1, round(double([llength $scan_inputs]) * [llength $flops] / $total))}]
  lappend ordered [list $mean [lindex $domain 0] $flops $share]
}
set ordered [lsort -real -index 0 $ordered]
set assigned [tcl::mathop::+ {*}[lmap domain $ordered { lindex $domain 3 }]]
lset ordered end 3 [expr {[lindex $ordered end 3] + [llength $scan_inputs] - $assigned}]

# ----------------------------------------------------------------------------
# Order within a strip
# ----------------------------------------------------------------------------

proc snake {flops upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set band [expr {$y / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $::env(LAYOUT_OUT_DIR)/reports/scan_chains.txt w]
set port 0
foreach domain $ordered {
  lassign $domain mean clock_name flops share
  set flops [lsort -integer -index 0 $flops]
  set size [expr {int(ceil(double([llength $flops]) / $share))}]
  if {$size > $chain_limit} {
    error "stitch: $clock_name needs chains of $size flops, over $chain_limit"
  }

  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set chain [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] \
                      [snake [lrange $members $half end] 0]]

    set scan_in [lindex $scan_inputs $port]
    set scan_out [dict get $scan_outputs [port_index [$scan_in getName]]]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach flop $chain {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
    }

    # The RTL ties the scan output low; that logic goes once unread.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
      drop_unread $tied
    }

    puts $report "[$scan_in getName] [$scan_out getName] $clock_name [llength $chain]\
      [lmap flop $chain { [lindex $flop 2] getName }]"
    puts "stitch: [$scan_in getName] to [$scan_out getName], $clock_name, [llength $chain] flops"
    incr port
  }
}
close $report
