# ============================================================================
# routed_balance.tcl : top clock groups held back on extracted wires
# ============================================================================

# The clock tree stage balances its groups on placement estimates. Routed,
# the west taps came up to 26 ps before the east ones, and the partitions'
# registers 20 ps before the top's (run r44), so that an input register on
# a west tap lost as much of its budget, and flat timing counted the input
# budgets from an earlier mean than the top's own run. Each group is held
# back here by whole delay buffers to the latest group's arrival, as in the
# clock tree stage, now on the routed wires.
source $::env(LAYOUT_FLOW)/top/clock_cells.tcl
source $::env(LAYOUT_FLOW)/top/partition_tree.tcl

# A BUFx2 between trunk cells gave 18 to 24 ps at the slow corner (r44).
set delay_cell  BUFx2_ASAP7_75t_L
set delay_step  20.0
set trunk_nets  {}
set trunk_cells {}

set tree_tables [tree_tables [lindex $::env(LAYOUT_BLOCK_LIBS) 0]]
set cfg_mux [$block findInst u_clock_reset.u_cfg_clock_mux.u_clock_select]
if {$cfg_mux eq "NULL"} {
  error "routed_balance: no cfg_clk mux"
}

set timed_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set timed_pins [get_full_name $pin] $pin
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A tap is the net of the last buffer of its run, a partition column the
# net at its partitions' clock pins.
set groups [dict create]
set tap_stages [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clock_tap_(\d+)_(\d+)$} [$inst getName] -> tap stage]} continue
  if {![dict exists $tap_stages $tap] || $stage > [lindex [dict get $tap_stages $tap] 0]} {
    dict set tap_stages $tap [list $stage $inst]
  }
}
foreach tap [lsort -integer [dict keys $tap_stages]] {
  set inst [lindex [dict get $tap_stages $tap] 1]
  dict set groups clock_tap_$tap [list [[$inst findITerm Y] getNet] tap]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mklu_part"} continue
  set net [[$inst findITerm core_clk] getNet]
  dict set groups [$net getName] [list $net partition]
}
dict set groups clock_cfg [list [[$cfg_mux findITerm Y] getNet] cfg]
if {[dict size $tap_stages] == 0} {
  error "routed_balance: no clock taps in the database"
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

set arrivals [dict create]
dict for {name group} $groups {
  dict set arrivals $name [group_arrival {*}$group]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
# A partition column rounds down, so that the partitions are never clocked
# after the taps. Their outputs cross the spine to the crossbars and the
# reorder buffer, the paths with the least setup margin at the slow corner,
# and one column held 5 ps past the target failed sign-off there by 1.9 ps
# (run r46), while paths into the partitions had 19 ps or more.
set held 0
dict for {name arrival} $arrivals {
  set steps [expr {($target - $arrival) / $delay_step}]
  if {[lindex [dict get $groups $name] 1] eq "partition"} {
    set count [expr {int(floor($steps))}]
  } else {
    set count [expr {int(floor($steps + 0.5))}]
  }
  puts [format "routed_balance: %-24s %6.1f ps, %d delay buffers" $name $arrival $count]
  if {$count > 0} {
    hold_back ${name}_routed [lindex [dict get $groups $name] 0] $count
    incr held
  }
}
puts [format "routed_balance: target %.1f ps, %d groups held back by %d buffers" \
  $target $held [llength $trunk_cells]]

# The new nets route like the rest of the trunk, at double width and
# spacing on the clock layers.
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
source $::env(LAYOUT_FLOW)/hooks.tcl
