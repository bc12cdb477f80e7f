# ============================================================================
# check_views_timing.tcl : timing view against the routed netlist
# ============================================================================

set_thread_count $::env(LAYOUT_THREADS)

set level     $::env(VIEWS_LEVEL)
set corner    $::env(VIEWS_CORNER)
set dir       $::env(VIEWS_DIR)
set view_lib  $::env(VIEWS_LIB)
set tolerance $::env(VIEWS_TOLERANCE)
set out       $::env(VIEWS_OUT)
file mkdir $out

# A check that cannot run ends here with exit 2.
proc give_up {message} {
  puts "FAIL  $::level $::corner timing: $message"
  exit 2
}

set chip_sdc [expr {[info exists ::env(VIEWS_CHIP_SDC)] ? $::env(VIEWS_CHIP_SDC) : ""}]
foreach file [concat $dir/final.v $dir/final.spef $::env(VIEWS_SDC) $view_lib $chip_sdc] {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

foreach lib [concat $::env(VIEWS_LIBS) $::env(VIEWS_BLOCK_LIBS)] {
  read_liberty $lib
}
# The netlist's top module is renamed in a copy, because a module of the
# level's name would stand in for the view's cell in the wrapper below.
set file [open $dir/final.v]
set text [read $file]
close $file
if {![regsub -line "^module $level\\s*\\(" $text "module ${level}_netlist (" text]} {
  give_up "no module $level in $dir/final.v"
}
set file [open $out/netlist.v w]
puts -nonewline $file $text
close $file
unset text

read_verilog $out/netlist.v
link_design ${level}_netlist
read_spef $dir/final.spef

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} continue
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    dict set slacks $name [list [get_property $port direction] $setup $hold]
  }
  return $slacks
}
# The view cannot see the clock path that a launch register shares with the
# reference register, so the netlist is compared without pessimism removal.
# The removal that the view gives up is reported beside it.
set netlist_sdc $out/netlist.sdc
write_sdc -digits 6 $netlist_sdc
set signoff [port_slacks]
set sta_crpr_enabled 0
set netlist [port_slacks]

# Clock arrival at each reference pin, late and early, for the wrapper's
# constraints below.
set latency [dict create]
set file [open $netlist_sdc]
set netlist_constraints [read $file]
close $file
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $netlist_constraints] {
  if {[dict exists $latency $pin]} continue
  set object [get_pins $pin]
  dict set latency $pin [list [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
}

# ----------------------------------------------------------------------------
# Wrapper constraints
# ----------------------------------------------------------------------------

# The written constraints are run in a parser of their own, where each
# command keeps, rewrites or drops its line. Port constraints are kept, an
# input or output delay counted from a reference pin is counted from the
# clock port instead, with that pin's arrival added, and constraints on
# inner pins and cells are dropped. Any other command stops the check.
set wrapper_lines {}
set dropped [dict create]
set kept_clocks {}
set clock_info [dict create]

proc object_list {kind names} {
  return [lmap name $names { list $kind $name }]
}
proc is_objects {value} {
  if {[llength $value] == 0} {
    return 0
  }
  foreach item $value {
    if {[llength $item] != 2 || [lindex $item 0] ni {port pin cell net clock lib_cell}} {
      return 0
    }
  }
  return 1
}
proc objects_in {arguments} {
  set found {}
  foreach argument $arguments {
    if {[is_objects $argument]} {
      lappend found {*}$argument
    } elseif {[llength $argument] > 1 && [is_objects [concat {*}$argument]]} {
      lappend found {*}[concat {*}$argument]
    }
  }
  return $found
}
proc render {argument} {
  if {[is_objects $argument]} {
    set kind [lindex $argument 0 0]
    return "\[get_${kind}s {[join [lmap item $argument { lindex $item 1 }]]}\]"
  }
  if {[llength $argument] > 1 && [is_objects [concat {*}$argument]]} {
    return [render [concat {*}$argument]]
  }
  return $argument
}
proc emit {command arguments} {
  lappend ::wrapper_lines [join [concat $command [lmap argument $arguments { render $argument }]]]
}
proc drop {command reason args} {
  dict incr ::dropped "$command ($reason)"
}
proc inner {arguments} {
  foreach item [objects_in $arguments] {
    lassign $item kind name
    if {$kind in {pin cell net lib_cell}} {
      return 1
    }
    if {$kind eq "clock" && $name ni $::kept_clocks} {
      return 1
    }
  }
  return 0
}

# clocks on ports, generated ones counted from their primary clock
proc parse_create_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set targets [objects_in $args]
  dict set ::clock_info $name [list primary $targets 1]
  if {[inner $args]} {
    drop create_clock "inner pin"
    return
  }
  lappend ::kept_clocks $name
  emit create_clock $args
}
proc parse_create_generated_clock {args} {
  set name ""
  set master ""
  set source {}
  set divide 1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -name { set name [lindex $args [incr i]] }
      -source { set source [lindex $args [incr i]] }
      -master_clock { set master [lindex [lindex $args [incr i]] 0 1] }
      -divide_by { set divide [lindex $args [incr i]] }
      -add { }
      default {
        if {[string match -* $word]} {
          error "create_generated_clock $word is not handled"
        }
        set targets $word
      }
    }
  }
  if {$master eq ""} {
    foreach {other info} $::clock_info {
      if {[lindex $info 1] eq $source} {
        set master $other
      }
    }
  }
  if {![dict exists $::clock_info $master]} {
    error "create_generated_clock $name: no master clock found"
  }
  lassign [dict get $::clock_info $master] kind - master_divide root
  if {$kind eq "primary"} {
    set root $master
  }
  set total [expr {$master_divide * $divide}]
  dict set ::clock_info $name [list generated $targets $total $root]
  if {[lindex $targets 0 0] ne "port"} {
    drop create_generated_clock "inner pin"
    return
  }
  lappend ::kept_clocks $name
  set root_port [list [lindex [dict get $::clock_info $root] 1]]
  emit create_generated_clock [list -name $name -source {*}$root_port -divide_by $total $targets]
}

proc parse_clock_setting {command args} {
  set clock [lindex $args end]
  if {![is_objects $clock]} {
    set clock [list [list clock $clock]]
  }
  if {[inner [list $clock]]} {
    drop $command "clock of inner pin"
    return
  }
  emit $command [lreplace $args end end $clock]
}

# Delays from a reference pin are counted from the clock port with the pin's
# arrival, late for -max input and early for -min input, and the other way
# round for outputs, as the netlist's own timing takes them.
proc parse_port_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  set delay_at -1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-clock -reference_pin}} {
      incr i
    } elseif {$word in {-clock_fall -rise -fall -source_latency_included -network_latency_included}} {
      error "$command $word is not handled"
    } elseif {[string is double -strict $word]} {
      set delay_at $i
    }
  }
  set bound [expr {"-min" in $args ? "min" : ("-max" in $args ? "max" : "")}]
  if {$delay_at < 0 || $bound eq ""} {
    error "$command without a delay or -min/-max"
  }
  if {$at >= 0} {
    set pin [lindex $args $at+1 0 1]
    lassign [dict get $::latency $pin] late early
    set delay [lindex $args $delay_at]
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + ($bound eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$delay - ($bound eq "max" ? $early : $late)}]
    }
    set args [lreplace $args $delay_at $delay_at [format %.6f $delay]]
    set args [lreplace $args $at $at+1]
  }
  if {[inner $args]} {
    drop $command "inner pin"
    return
  }
  emit $command $args
}

proc parse_kept {command args} {
  if {[inner $args]} {
    drop $command "inner object"
    return
  }
  emit $command $args
}

set parser [interp create]
$parser eval { foreach command [info commands] { if {$command ni {rename if proc set list foreach concat lappend return}} { rename $command {} } } }
foreach kind {port pin cell net clock lib_cell} {
  $parser alias get_${kind}s object_list $kind
}
$parser alias current_design drop current_design "not a constraint"
$parser alias create_clock parse_create_clock
$parser alias create_generated_clock parse_create_generated_clock
$parser alias set_clock_uncertainty parse_clock_setting set_clock_uncertainty
$parser alias set_propagated_clock parse_clock_setting set_propagated_clock
$parser alias set_input_delay parse_port_delay set_input_delay
$parser alias set_output_delay parse_port_delay set_output_delay
# The view's setup and hold checks hold the derates already, and its delay
# arcs are written without them, as the chip applies its own. The level's
# derates on all cells are therefore kept, and those on named library cells
# dropped.
foreach command {set_load set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_input_transition set_max_transition set_max_capacitance set_max_fanout set_timing_derate} {
  $parser alias $command parse_kept $command
}

if {[catch {$parser eval $netlist_constraints} message]} {
  give_up "constraint not handled: $message"
}
interp delete $parser

set wrapper_sdc $out/wrapper.sdc
set file [open $wrapper_sdc w]
puts $file [join $wrapper_lines "\n"]
close $file

# ----------------------------------------------------------------------------
# Wrapper around the view
# ----------------------------------------------------------------------------

# One instance of the view's cell, with the level's ports by bus.
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base [list $direction $index]
  } else {
    dict set buses $name [list [list $direction ""]]
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [lindex $bits 0 0]
  set indices [lmap bit $bits { lindex $bit 1 }]
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper ${level}_view_wrapper
set wrapper_v $out/wrapper.v
set file [open $wrapper_v w]
puts $file "module $wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level u_view (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_liberty $view_lib
read_verilog $wrapper_v
link_design $wrapper
if {[llength [get_cells *]] != 1 || [get_property [get_cells u_view] is_hierarchical]
    || [get_property [get_cells u_view] ref_name] ne $level} {
  give_up "the wrapper did not link to the view's cell $level"
}
read_sdc $wrapper_sdc

# constraints that the chip adds when it times the view
if {$chip_sdc ne ""} {
  set ::mklu_instance u_view
  read_sdc $chip_sdc
  puts "note  $level $corner: the view is timed with $chip_sdc as the chip adds it"
}
set view [port_slacks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# An unconstrained port reads INF, which Tcl takes for a number.
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

set report [open $out/ports.rpt w]
puts $report [format "%-28s %-6s %10s %10s %8s %10s %10s %8s %8s" port dir \
  netlist_su view_su diff netlist_ho view_ho diff crpr]
set worst [dict create setup {0 -} hold {0 -}]
set over [dict create setup {} hold {}]
set missing {}
set both 0
set neither 0
set crpr_worst {0 -}
dict for {name entry} $netlist {
  if {![dict exists $view $name]} {
    give_up "port $name is not a port of the wrapper"
  }
  lassign $entry direction netlist_setup netlist_hold
  lassign [dict get $view $name] - view_setup view_hold
  lassign [dict get $signoff $name] - signoff_setup signoff_hold
  set row [list $name $direction]
  set credit 0
  foreach check {setup hold} a [list $netlist_setup $netlist_hold] b [list $view_setup $view_hold] \
          c [list $signoff_setup $signoff_hold] {
    if {[timed $a] != [timed $b]} {
      lappend missing "$name $check ([expr {[timed $a] ? {no arc in the view} : {no path in the netlist}}])"
      lappend row $a $b -
      continue
    }
    if {![timed $a]} {
      lappend row $a $b -
      continue
    }
    set diff [expr {$b - $a}]
    if {abs($diff) > $tolerance} {
      regsub {\[\d+\]$} $name {[*]} group
      dict set over $check $group [expr {[dict exists $over $check $group] ? [dict get $over $check $group] + 1 : 1}]
    }
    if {abs($diff) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $diff $name]
    }
    set credit [expr {max($credit, $c - $a)}]
    lappend row [format %.2f $a] [format %.2f $b] [format %+.2f $diff]
  }
  if {$credit > [lindex $crpr_worst 0]} {
    set crpr_worst [list $credit $name]
  }
  if {[timed $netlist_setup] || [timed $netlist_hold]} {
    incr both
  } else {
    incr neither
  }
  puts $report [format "%-28s %-6s %10s %10s %8s %10s %10s %8s %8.2f" {*}$row $credit]
}
close $report

if {$both == 0} {
  give_up "no timed path through any port"
}

set status 0
foreach check {setup hold} {
  lassign [dict get $worst $check] diff port
  set verdict [expr {abs($diff) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s  %s %s %s: worst difference %+.2f ps at %s (view less netlist, tolerance %.1f ps)" \
    $verdict $level $corner $check $diff $port $tolerance]
  set groups [lsort -stride 2 -index 1 -integer -decreasing [dict get $over $check]]
  if {[llength $groups]} {
    set total [tcl::mathop::+ {*}[dict values $groups]]
    set named [lmap {group count} [lrange $groups 0 7] { string cat "$group ($count)" }]
    puts "note  $level $corner $check: $total ports over the tolerance in [dict size $groups] groups, [join $named {, }]"
  }
}
if {[llength $missing]} {
  set status 1
  puts "FAIL  $level $corner arcs: [llength $missing] ports differ, first [lindex $missing 0]"
} else {
  puts "PASS  $level $corner arcs: $both ports timed in both, $neither in neither"
}
puts [format "note  %s %s: removal of common clock pessimism given up by the view, at most %.2f ps at %s" \
  $level $corner {*}$crpr_worst]
dict for {reason count} $dropped {
  puts "note  $level $corner: wrapper constraints dropped $count x $reason"
}
exit $status
