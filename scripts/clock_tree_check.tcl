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
tree_line "macro pins of a group. Clock gates and the registers that drive a generated"
tree_line "clock (the divider) make clocks, not data, and stand ahead of the sinks"
tree_line "that they feed, so they are shown but left out of the skew. The branch of a"
tree_line "sink is the top's tap or partition arm above it, or inside a partition the"
tree_line "buffer that the partition's root buffer drives."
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
set queue [list [list $root_pin core trunk ""]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $root} {
      lappend queue [list $source core trunk ""]
    }
  }
}

# Branches are named by the tree builders' cells: the top's taps and
# partition arms, and in a partition each buffer that its root buffer drives.
set group_of  [dict create]
set branch_of [dict create]
set network {}
while {[llength $queue]} {
  set next {}
  foreach item $queue {
    lassign $item pin group branch parent
    set name [get_full_name $pin]
    if {$name eq $divided_pin} {
      set group divided
    }
    if {[dict exists $group_of $pin]} {
      continue
    }
    if {[regexp {^(clock_(?:tap|part)_[^/]*)/Y$} $name -> cell]} {
      set branch $cell
    } elseif {[regexp {^[^/]+/clkbuf_0_core_clk/Y$} $parent]} {
      set branch [file dirname $name]
    }
    dict set group_of $pin $group
    dict set branch_of $pin $branch
    lappend network $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set to [[$edges next] to_pin]
        if {[sta::is_clock $to] && ![dict exists $group_of $to]} {
          lappend next [list $to $group $branch $name]
        }
      }
      $edges finish
    }
  }
  set queue $next
}

# The registers that make a generated clock are found back from its source.
# The divider is one, clocked from the trunk's root on purpose so that
# cfg_clk starts early. Its arrival is part of cfg_clk's insertion delay,
# which the divided group's limit judges, and the reset paths into it are
# timed as usual, so it stays out of the skew.
set generators [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set queue [get_property $clock sources]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
          dict set generators [get_full_name [$edge from_pin]] 1
        } elseif {[$edge role] in {wire combinational}} {
          lappend queue [$edge from_pin]
        }
      }
      $edges finish
    }
  }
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
  set kind [expr {[get_property [$pin instance] is_memory] ? "macro" : "register"}]
  if {[dict exists $generators $name]} {
    set kind generator
  }
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set kind gate
    }
  }
  $edges finish
  lappend sinks [list $name [dict get $group_of $pin] $level $early $late $kind [dict get $branch_of $pin]]
}

verdict clock_sinks [expr {[llength $sinks] > 0 && [llength $untimed] == 0}] \
  "[llength $sinks] sinks timed from $root, [llength $untimed] without a propagated clock"

# ----------------------------------------------------------------------------
# Summary by group, level and branch
# ----------------------------------------------------------------------------

proc spread {rows} {
  set early [lmap row $rows { lindex $row 3 }]
  set late  [lmap row $rows { lindex $row 4 }]
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  list [llength $rows] [tcl::mathfunc::min {*}$early] $late_min $late_max [expr {$late_max - $late_min}]
}

proc of_kind {rows kinds} {
  lmap row $rows { if {[lindex $row 5] ni $kinds} continue; set row }
}

proc summary_line {group place kind rows {with_skew 1}} {
  lassign [spread $rows] count early_min late_min late_max skew
  tree_line [format "%-8s  %-44s  %-9s  %7d  %10s  %10s  %10s  %8s" $group $place $kind $count \
    [ps $early_min] [ps $late_min] [ps $late_max] [expr {$with_skew ? [ps $skew] : "-"}]]
}

set file [open $out/clock_sinks.tsv w]
puts $file [join {pin group level branch kind early late} \t]
foreach row $sinks {
  lassign $row name group level early late kind branch
  puts $file [join [list $name $group $level $branch $kind [ps $early] [ps $late]] \t]
}
close $file

set summary_header [format "%-8s  %-44s  %-9s  %7s  %10s  %10s  %10s  %8s" \
  group "level or branch" kind sinks "early min" "late min" "late max" skew]
tree_line $summary_header
foreach group {core divided} {
  set rows [lsearch -all -inline -exact -index 1 $sinks $group]
  if {![llength $rows]} {
    continue
  }
  set data [of_kind $rows {register macro}]
  foreach level [lsort -unique [lmap row $data { lindex $row 2 }]] {
    summary_line $group $level data [lsearch -all -inline -exact -index 2 $data $level]
  }
  foreach kind {macro generator gate} {
    if {[llength [of_kind $rows $kind]]} {
      summary_line $group all $kind [of_kind $rows $kind] [expr {$kind eq "macro"}]
    }
  }
  if {[llength $data]} {
    summary_line $group all data $data
    set skew_figures($group) [spread $data]
  }
  set insertion_figures($group) [spread $rows]
}
tree_line ""

tree_line "Register and macro pins by branch, latest first"
tree_line $summary_header
foreach group {core divided} {
  set data [of_kind [lsearch -all -inline -exact -index 1 $sinks $group] {register macro}]
  set branches {}
  foreach branch [lsort -unique [lmap row $data { lindex $row 6 }]] {
    set subset [lsearch -all -inline -exact -index 6 $data $branch]
    lappend branches [list $branch [lindex [spread $subset] 3] $subset]
  }
  foreach item [lsort -real -decreasing -index 1 $branches] {
    lassign $item branch late_max subset
    summary_line $group $branch data $subset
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
  set rows [of_kind [lsort -real -index 4 [lsearch -all -inline -exact -index 1 $sinks $group]] {register macro}]
  if {![llength $rows]} {
    continue
  }
  tree_line "Latest register and macro pins, $group"
  foreach row [lrange [lreverse $rows] 0 9] {
    tree_line [format "  %10s  %-32s  %s" [ps [lindex $row 4]] [lindex $row 6] [lindex $row 0]]
  }
  tree_line "Earliest register and macro pins, $group"
  foreach row [lrange $rows 0 9] {
    tree_line [format "  %10s  %-32s  %s" [ps [lindex $row 4]] [lindex $row 6] [lindex $row 0]]
  }
  tree_line ""
}
set left_out [of_kind $sinks generator]
if {[llength $left_out]} {
  tree_line "Registers that drive a generated clock, left out of the skew"
  foreach row $left_out {
    tree_line [format "  %10s  %-32s  %s" [ps [lindex $row 4]] [lindex $row 6] [lindex $row 0]]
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
