# ============================================================================
# input_skew.tcl : later clock for input registers short of setup
# ============================================================================

# The deepest input paths, from s_key_tkeep into the offset decode's base
# counts, still missed setup by up to 4 ps once the groups were balanced
# (run r46), and repair found nothing left to size on them. A register
# whose worst setup path starts at an input port and comes within the
# margin takes its clock through one delay buffer off its leaf net, where
# the paths that it launches have the slack to give, and its clock stays
# within 36 ps of the mean arrival. The sign-off's bound on port registers
# is 37 ps (5% of the period) from a mean that came 2.3 ps after the flow's
# (run r46), and the buffer added 27 to 34 ps at the slow corner there, so
# the step counts 34.
set skew_margin 10.0
set skew_cost   34.0
set skew_bound  36.0
set skew_cell   BUFx4_ASAP7_75t_L
set skew_fanout 6

source $::env(LAYOUT_FLOW)/top/clock_cells.tcl
set mean_arrival [mean_clock_arrival core_clk slow]

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $skew_margin -format short
}
set paths [regexp -all -inline -line {^Startpoint: (\S+)\s+\(([^)]*)\)\nEndpoint: (\S+)} $text]
set reported [regexp -all -line {^Startpoint:} $text]
if {$reported != [llength $paths] / 4} {
  error "input_skew: read [expr {[llength $paths] / 4}] of $reported reported paths"
}

set skewed [dict create]
foreach {all start kind end} $paths {
  if {![string match "input port*" $kind]} continue
  set inst [get_cells -quiet $end]
  if {$inst eq ""} continue
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin eq ""} continue
  set launch_slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set launch_slack [expr {min($launch_slack, [get_property $pin slack_max])}]
  }
  if {[get_full_name $clock_pin] in $reference_pins} continue
  set arrival [rise_mid $clock_pin]
  if {$launch_slack < $skew_cost + $skew_margin || $arrival + $skew_cost > $mean_arrival + $skew_bound} {
    puts [format "input_skew: %s kept, launch slack %.1f ps, clock %.1f ps" [get_full_name $inst] $launch_slack $arrival]
    continue
  }
  set odb_inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $inst]]]
  if {$odb_inst eq "NULL"} {
    error "input_skew: no instance [get_full_name $inst] in the database"
  }
  set iterm [$odb_inst findITerm CLK]
  dict lappend skewed [[$iterm getNet] getName] $iterm
}

# Delay buffers off each leaf net, one for every six registers that it
# takes over, nearest by x, amid its registers
set count 0
set moved 0
dict for {net_name iterms} $skewed {
  set net [$block findNet $net_name]
  set ordered [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [instance_center [$iterm getInst]] 0] }]]
  for {set first 0} {$first < [llength $ordered]} {incr first $skew_fanout} {
    set chunk [lmap entry [lrange $ordered $first [expr {$first + $skew_fanout - 1}]] { lindex $entry 0 }]
    set x 0.0
    set y 0.0
    foreach iterm $chunk {
      lassign [instance_center [$iterm getInst]] cell_x cell_y
      set x [expr {$x + $cell_x / [llength $chunk]}]
      set y [expr {$y + $cell_y / [llength $chunk]}]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $skew_cell] clock_skew_$count]
    place_cell $inst $x $y
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block clock_skew_${count}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "input_skew: clock_skew_%d on %s takes %d registers" $count $net_name [llength $chunk]]
    incr count
    incr moved [llength $chunk]
  }
}
puts [format "input_skew: %d registers behind %d delay buffers, mean arrival %.1f ps" $moved $count $mean_arrival]
