# ============================================================================
# clock_tree_check.tcl : insertion delay, skew and slew at every clock sink
# ============================================================================

# Sourced by flat_timing.tcl, once the flat unit is read and timed.

set insertion_limit(core)    640.0
set insertion_limit(divided) 765.0
set skew_limit               120.0

# Registers behind the divider take their clock through this mux in both
# modes, so it marks them in shift mode too, where no divided clock exists.
set divided_pin u_clock_reset.u_cfg_clock_mux.u_clock_select/Y

set root [dict get {func core_clk shift scan_clk} $mode]
set tree_file [open $out/clock_tree.rpt w]

proc tree_line {text} {
  puts $::tree_file $text
}

tree_line "Clock tree of mklu, $corner corner, $mode mode, from the $root port"
tree_line ""
tree_line "A sink is an input pin on the clock network that Liberty marks as a clock:"
tree_line "register, latch and macro clock pins and clock gate inputs. Its insertion"
tree_line "delay runs from the clock's edge at the $root port to the edge on which the"
tree_line "sink acts, early (min) and late (max). Sinks behind $divided_pin"
tree_line "form the divided group. Every sink is held to the insertion limit of its"
tree_line "group. Skew is the spread of the late insertion delays of the register and"
tree_line "macro pins of a group. Clock gate inputs stand ahead of the registers that"
tree_line "they feed, so they are shown but left out of the skew."
tree_line ""

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The walk starts at the port and at the source pin of each generated clock,
# since the divider register's output is data to the timer, not clock.
set root_pin [sta::find_pin $root]
if {$root_pin eq "NULL" || $root_pin eq ""} {
  stop clock_sinks "no port $root"
}
set queue [list [list $root_pin core]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $root} {
      lappend queue [list $source core]
    }
  }
}

set group_of [dict create]
set network {}
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item pin group
    if {[get_full_name $pin] eq $divided_pin} {
      set group divided
    }
    if {[dict exists $group_of $pin]} {
      continue
    }
    dict set group_of $pin $group
    lappend network $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set to [[$edges next] to_pin]
        if {[sta::is_clock $to] && ![dict exists $group_of $to]} {
          lappend next [list $to $group]
        }
      }
      $edges finish
    }
  }
  set queue $next
}

# ----------------------------------------------------------------------------
# Insertion delay at each sink
# ----------------------------------------------------------------------------

# The edge on which a sink acts, from its clock-to-output arc; clock gates
# and write clocks of the macros act on the rising edge.
proc active_transition {vertex} {
  set transition rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

proc insertion {vertex transition side} {
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }
  $paths finish
  if {![llength $found]} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$found]
}

set sinks {}
set untimed {}
foreach pin $network {
  if {[$pin is_top_level_port] || ![$pin is_load] || ![get_property $pin is_clock]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set transition [active_transition $vertex]
  set early [insertion $vertex $transition min]
  set late  [insertion $vertex $transition max]
  set name [get_full_name $pin]
  if {$early eq "" || $late eq ""} {
    lappend untimed $name
    continue
  }
  set level top
  regexp {^([^/]+)/.*/} $name -> level
  set kind register
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set kind gate
    }
  }
  $edges finish
  lappend sinks [list $name [dict get $group_of $pin] $level $early $late $kind]
}

verdict clock_sinks [expr {[llength $sinks] > 0 && [llength $untimed] == 0}] \
  "[llength $sinks] sinks timed from $root, [llength $untimed] without a propagated clock"

# ----------------------------------------------------------------------------
# Summary by group and level
# ----------------------------------------------------------------------------

proc spread {rows} {
  set early [lmap row $rows { lindex $row 3 }]
  set late  [lmap row $rows { lindex $row 4 }]
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  list [llength $rows] [tcl::mathfunc::min {*}$early] $late_min $late_max [expr {$late_max - $late_min}]
}

tree_line [format "%-8s  %-18s  %-8s  %7s  %10s  %10s  %10s  %8s" \
  group level kind sinks "early min" "late min" "late max" skew]
foreach group {core divided} {
  set rows [lsearch -all -inline -exact -index 1 $sinks $group]
  if {![llength $rows]} {
    continue
  }
  set registers [lsearch -all -inline -exact -index 5 $rows register]
  set gates     [lsearch -all -inline -exact -index 5 $rows gate]
  set levels [lsort -unique [lmap row $registers { lindex $row 2 }]]
  foreach level [concat $levels all] {
    set subset [expr {$level eq "all" ? $registers : [lsearch -all -inline -exact -index 2 $registers $level]}]
    if {![llength $subset]} {
      continue
    }
    lassign [spread $subset] count early_min late_min late_max skew
    tree_line [format "%-8s  %-18s  %-8s  %7d  %10s  %10s  %10s  %8s" \
      $group $level register $count [ps $early_min] [ps $late_min] [ps $late_max] [ps $skew]]
  }
  if {[llength $gates]} {
    lassign [spread $gates] count early_min late_min late_max
    tree_line [format "%-8s  %-18s  %-8s  %7d  %10s  %10s  %10s  %8s" \
      $group all gate $count [ps $early_min] [ps $late_min] [ps $late_max] -]
  }
  set insertion_figures($group) [spread $rows]
  if {[llength $registers]} {
    set skew_figures($group) [spread $registers]
  }
}
tree_line ""

foreach group {core divided} {
  if {![info exists insertion_figures($group)] || ![info exists skew_figures($group)]} {
    verdict insertion_$group 0 "no register sink found"
    continue
  }
  lassign $insertion_figures($group) count early_min late_min late_max
  verdict insertion_$group [expr {$late_max <= $insertion_limit($group)}] \
    "latest [ps $late_max] ps, limit [ps $insertion_limit($group)] ps, earliest [ps $early_min] ps"
  lassign $skew_figures($group) count early_min late_min late_max skew
  verdict skew_$group [expr {$skew <= $skew_limit}] \
    "[ps $skew] ps over $count register and macro pins, limit [ps $skew_limit] ps"
}

# latest and earliest sinks of each group
foreach group {core divided} {
  set rows [lsort -real -index 4 [lsearch -all -inline -exact -index 1 $sinks $group]]
  set rows [lsearch -all -inline -exact -index 5 $rows register]
  if {![llength $rows]} {
    continue
  }
  tree_line "Latest register and macro pins, $group"
  foreach row [lrange [lreverse $rows] 0 9] {
    tree_line [format "  %10s  %s" [ps [lindex $row 4]] [lindex $row 0]]
  }
  tree_line "Earliest register and macro pins, $group"
  foreach row [lrange $rows 0 9] {
    tree_line [format "  %10s  %s" [ps [lindex $row 4]] [lindex $row 0]]
  }
  tree_line ""
}
if {[llength $untimed]} {
  tree_line "Sinks without a propagated clock"
  foreach name [lrange $untimed 0 49] {
    tree_line "  $name"
  }
  tree_line ""
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The clock-path slew limit is read back from the constraints as the timer
# holds them, so a limit set in any form is seen.
set written $out/constraints_as_read.sdc
write_sdc $written
set file [open $written]
set slew_limit {}
foreach sdc_line [split [read $file] \n] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $sdc_line] &&
      [regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s} $sdc_line -> value]} {
    lappend slew_limit $value
  }
}
close $file

set worst_slew 0.0
set worst_pin ""
set over 0
if {[llength $slew_limit]} {
  set slew_limit [tcl::mathfunc::min {*}$slew_limit]
}
foreach pin $network {
  if {[$pin is_top_level_port]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
}
tree_line "Worst clock slew [ps $worst_slew] ps at $worst_pin, over [llength $network] clock network pins"
if {$slew_limit eq ""} {
  tree_line "The constraints set no clock-path slew limit, so the slew is not judged."
  line [format "%-4s  %-22s  %s" INFO clock_slew \
    "worst [ps $worst_slew] ps at $worst_pin, no clock-path limit in the constraints"]
} else {
  tree_line "Clock-path slew limit [ps $slew_limit] ps, $over pins over it"
  verdict clock_slew [expr {$over == 0}] \
    "$over pins over [ps $slew_limit] ps, worst [ps $worst_slew] ps at $worst_pin"
}

close $tree_file
