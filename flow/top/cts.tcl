# ============================================================================
# cts.tcl : top clock trunk along the spine, leaf trees, repair
# ============================================================================

source $::env(LAYOUT_FLOW)/flow_sdc.tcl
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl
source $::env(LAYOUT_FLOW)/hooks.tcl

set reports $::env(LAYOUT_OUT_DIR)/reports

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The trunk is built of SLVT buffers, which took 45 ps off the insertion
# delay against LVT. They are some forty cells, so their leakage is of
# no account.
set trunk_cell   BUFx16f_ASAP7_75t_SL
set delay_cell   BUFx2_ASAP7_75t_L
set leaf_cells   [lmap size {4 8 12f} { format BUFx%s_ASAP7_75t_L $size }]

# Longest wire between two trunk buffers, in microns. With double width
# and spacing a BUFx16f drives this far on M5 to M7 at an edge under 50 ps.
set repeater_gap 180.0

# The spine is tapped in eight columns and two rows.
set tap_columns 8
set tap_rows    2

# Delay buffers that hold back the partition columns nearer the root, so
# that the three columns meet, and trunk buffers ahead of the tree of the
# top's registers. Both are starting values: the balance after the leaf
# trees adds what each group of registers still lacks.
set tree_delay      0
set partition_delay {west 3 middle 1 east 0}

# In shift mode the scan clock reaches the cfg registers through their own
# mux, past the divider, so it is held back there by as much as the core
# registers' trunk takes.
set scan_delay 16

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set spine_low  [to_um [$die yMin]]
set spine_high [to_um [$die yMax]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mklu_part"} continue
  lappend partitions $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [to_um [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [to_um [$box yMin]])}]
  }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------

set core_mux [$block findInst u_clock_reset.u_core_clock_mux.u_clock_select]
set cfg_mux  [$block findInst u_clock_reset.u_cfg_clock_mux.u_clock_select]
set divider  [$block findInst {u_clock_reset.u_divider.phase_q$_DFF_P_}]
foreach {name object} [list core_mux $core_mux cfg_mux $cfg_mux divider $divider] {
  if {$object eq "NULL"} {
    error "cts: no $name in the netlist"
  }
}
set core_source [[$core_mux findITerm Y] getNet]
set cfg_source  [[$cfg_mux findITerm Y] getNet]

# Buffers that placement put between a clock port and the clock muxes are
# taken out, since they count into every register's clock in that mode.
set port_buffers {}
foreach port {core_clk scan_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/top/clock_cells.tcl

# The west channel has no free site, so a cell that must stand beside a
# port or the clock mux is held there, and the legalizer moves the channel's
# registers instead. It steps east past any fixed cell in its way.
proc hold_cell {inst x y} {
  set fixed {}
  foreach other [$::block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend fixed [$other getBBox]
    }
  }
  place_cell $inst $x $y
  for {set step 0} {$step < 20} {incr step} {
    set box [$inst getBBox]
    set blocker ""
    foreach other $fixed {
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
          [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        set blocker $other
        break
      }
    }
    if {$blocker eq ""} {
      $inst setPlacementStatus FIRM
      return
    }
    place_cell $inst [to_um [$blocker xMax]] $y
  }
  error "cts: no room for [$inst getName] at ($x, $y)"
}

set trunk_nets {}
set trunk_cells {}

# A wire from one point to the next, with repeaters where it runs longer
# than the gap; returns the net at the far end.
set run_nodes [dict create]
proc add_run {name input from to cell} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::repeater_gap)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set net [add_buffer ${name}_$stage $cell $net $x $y]
    dict lappend ::run_nodes $name [list $x $y $net]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A trunk buffer at each clock port drives the wire to the clock muxes. The
# port's own driver reached them at a slew of 70 ps from core_clk and 150 ps
# from scan_clk, which the mux turned into 40 ps of extra delay in shift.
foreach port {core_clk scan_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sinks [$port_net getITerms]
  set box [$bterm getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {max([to_um [$box yMin]], [to_um [[$block getCoreArea] yMin]]) + 0.1}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] clock_port_$port]
  hold_cell $inst $x $y
  [$inst findITerm A] connect $port_net
  set output [new_net clock_port_${port}_net]
  [$inst findITerm Y] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  lappend trunk_cells $inst
}

# ----------------------------------------------------------------------------
# Root and spine
# ----------------------------------------------------------------------------

# The root buffer stands beside the clock mux. The trunk climbs to the
# middle of the spine and runs east to its centre, where it splits into the
# tree of the top's registers and the branch of the partitions.
lassign [instance_center $core_mux] mux_x mux_y
set root [add_buffer clock_trunk_root $trunk_cell $core_source $mux_x [expr {$mux_y + 1.5}]]
hold_cell [$block findInst clock_trunk_root] $mux_x [expr {$mux_y + 1.5}]
set centre [list [expr {$die_width / 2}] $spine_middle]
set corner [list $mux_x $spine_middle]
set net [add_run clock_trunk_climb $root [list $mux_x $mux_y] $corner $trunk_cell]
set spine_net [add_run clock_trunk_spine $net $corner $centre $trunk_cell]

# ----------------------------------------------------------------------------
# Tree of the top's registers
# ----------------------------------------------------------------------------

# A binary tree of equal arms: halves, quarters and eighths of the spine,
# then up and down to the two rows of taps.
set column_width [expr {$die_width / $tap_columns}]
set tree_net [add_delay clock_tree_delay $spine_net $tree_delay {*}$centre $trunk_cell]
set nodes [list [list $centre $tree_net]]
set level 0
for {set span [expr {$die_width / 4}]} {$span >= $column_width / 2 - 0.01} {set span [expr {$span / 2}]} {
  incr level
  set next {}
  foreach node $nodes {
    lassign $node point input
    lassign $point x y
    foreach side {-1 1} {
      set child [list [expr {$x + $side * $span}] $y]
      set name clock_trunk_l${level}_[llength $next]
      lappend next [list $child [add_run $name $input $point $child $trunk_cell]]
    }
  }
  set nodes $next
}

set row_height [expr {($spine_high - $spine_low) / $tap_rows}]
set taps {}
set balance_groups [dict create]
foreach node $nodes {
  lassign $node point input
  lassign $point x y
  for {set row 0} {$row < $tap_rows} {incr row} {
    set tap_y [expr {$spine_low + ($row + 0.5) * $row_height}]
    set name clock_tap_[llength $taps]
    set tap_net [add_run $name $input $point [list $x $tap_y] $trunk_cell]
    lappend taps [list $x $tap_y $tap_net]
    dict set balance_groups $name [list [lindex [dict get $run_nodes $name] end 2] tap]
  }
}

# ----------------------------------------------------------------------------
# Branch of the partitions
# ----------------------------------------------------------------------------

# Each column of partitions takes its clock from the node of the spine run
# nearest to it, the east column over an arm from the centre. Delay buffers
# hold back the nearer columns to the east column's arrival. The column
# node drives both partition pins, 78 um away, with no buffer beside each
# pin, which cost 16 ps, and the hooks keep that wire on the trunk layers.
# The partitions' own trees, 150 to 230 ps, make up for the earlier
# arrival at their pins.
set columns [dict create]
foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  set box [$pin getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict lappend columns [format %.1f $x] $pin
}
set x_centre [lindex $centre 0]
set spine_nodes [dict get $run_nodes clock_trunk_spine]
foreach x [lsort -real [dict keys $columns]] side {west middle east} {
  set pads [dict get $partition_delay $side]
  if {$x > $x_centre + 1.0} {
    set net [add_delay clock_part_${side}_delay $spine_net $pads {*}$centre]
    set column_net [add_run clock_part_arm $net $centre [list $x $spine_middle] $trunk_cell]
  } else {
    set nearest [lindex [lsort -real -index 0 [lmap node $spine_nodes {
      list [expr {abs([lindex $node 0] - $x)}] [lindex $node 2] }]] 0 1]
    set net [add_delay clock_part_${side}_delay $nearest $pads $x $spine_middle]
    set column_net [add_buffer clock_part_${side} $trunk_cell $net $x $spine_middle]
  }
  foreach pin [dict get $columns $x] {
    $pin disconnect
    $pin connect $column_net
  }
  dict set balance_groups clock_part_$side [list $column_net partition]
}

# ----------------------------------------------------------------------------
# Divider branch
# ----------------------------------------------------------------------------

lassign [instance_center $divider] divider_x divider_y
set divider_net [add_buffer clock_divider $trunk_cell $root $divider_x $divider_y]
set divider_pin [$divider findITerm CLK]
$divider_pin disconnect
$divider_pin connect $divider_net

# The scan delay chain stands at the west end of the spine for the same
# reason as the root buffer.
if {$scan_delay > 0} {
  set scan_pin [$cfg_mux findITerm B1]
  set scan_net [$scan_pin getNet]
  $scan_pin disconnect
  set delayed [add_delay clock_scan_delay $scan_net $scan_delay 20.0 [expr {$spine_low + 20.0}]]
  $scan_pin connect $delayed
}

# In the functional constraints the scan clock is no clock, so repair
# would buffer its nets, its port buffer and the chain as data.
set_dont_touch [get_nets scan_clk]
foreach inst $trunk_cells {
  if {[string match clock_scan_delay_* [$inst getName]] || [$inst getName] eq "clock_port_scan_clk"} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# ----------------------------------------------------------------------------
# Registers to taps
# ----------------------------------------------------------------------------

# Each register of the core clock moves to the nearest tap.
set moved 0
foreach iterm [$core_source getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_cells $inst] >= 0} continue
  lassign [instance_center $inst] x y
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap tap_x tap_y tap_net
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tap_net
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
}
$core_source setSigType CLOCK
$cfg_source setSigType CLOCK
puts "cts: [llength $trunk_cells] trunk cells, $moved registers on [llength $taps] taps"

# The trunk cells are settled on free sites and fixed before the leaf
# trees grow.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
set leaf_nets [concat [lmap tap $taps { [lindex $tap 2] getName }] [list [$cfg_source getName]]]
clock_tree_synthesis -clk_nets $leaf_nets -root_buf [lindex $leaf_cells end] -buf_list $leaf_cells \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 40

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, in the
# top's own run over its registers and read flat over all of them. The
# partitions' registers sit behind trees of their own, so the top's taps,
# the cfg_clk tree and each partition column are held back by delay
# buffers until their registers arrive with the latest group. Each group is
# judged at the slow corner by the mean arrival of its registers, a
# partition's registers by the middle of its timing view's tree delays.
source $::env(LAYOUT_FLOW)/top/partition_tree.tcl
set tree_tables [tree_tables [lindex $::env(LAYOUT_BLOCK_LIBS) 0]]
dict set balance_groups clock_cfg [list $cfg_source cfg]

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set timed_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set timed_pins [get_full_name $pin] $pin
}

# The target is the latest group's arrival before any delay is added, so
# that an overshoot does not move it. A group's first buffers count as 37 ps
# each, twice the delay of a BUFx2 between trunk cells at the slow corner,
# since a chain that the legalizer moves away from its driver gives up to
# that. Later buffers count as much as the group's earlier ones gave.
estimate_parasitics -placement
set steps [dict create]
set arrivals [dict create]
dict for {name group} $balance_groups {
  lassign $group net kind
  dict set arrivals $name [group_arrival $net $kind]
  dict set steps $name 37.0
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 1} {$round <= 4} {incr round} {
  set added [dict create]
  dict for {name arrival} $arrivals {
    set count [expr {int(floor(($target - $arrival) / [dict get $steps $name] + 0.5))}]
    puts [format "cts: balance round %d, %-17s %6.1f ps, step %4.1f ps, %d delay buffers" \
      $round $name $arrival [dict get $steps $name] $count]
    if {$count > 0} {
      hold_back ${name}_hold$round [lindex [dict get $balance_groups $name] 0] $count
      dict set added $name $count
    }
  }
  puts [format "cts: balance round %d, target %.1f ps, %d groups held back" $round $target [dict size $added]]
  if {[dict size $added] == 0} break
  detailed_placement
  estimate_parasitics -placement
  dict for {name count} $added {
    lassign [dict get $balance_groups $name] net kind
    set arrival [group_arrival $net $kind]
    set step [expr {($arrival - [dict get $arrivals $name]) / $count}]
    if {$step > 5.0} {
      dict set steps $name $step
    }
    dict set arrivals $name $arrival
  }
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "cts: balanced to %.1f ps, groups within %.1f ps" $target $spread]
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Trunk nets route at double width and spacing.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net [concat [list $core_source] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

source $::env(LAYOUT_FLOW)/cts_repair.tcl
