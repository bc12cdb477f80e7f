# ============================================================================
# pdn.tcl : partition power grid on M1 to M6
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and M5 straps
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAM supply pins are M4 bars across the whole macro; the M5 straps
# over them take the supply down.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The grid generator makes pins of the rail ends too; the top feeds the
# partition on M6 alone, so those go.
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

# ----------------------------------------------------------------------------
# M6 straps and pins
# ----------------------------------------------------------------------------

# Four minimum-width wires (VDD, VSS, VDD, VSS) fill the gap after one
# reserved track in every 40 tracks of M6 (2.56 um). They are the pins on
# which the top feeds the partition. Tracks 21 and 61 of every 80 put the
# outer groups 1.4 um from the north and south edges.
source $::env(LAYOUT_FLOW)/grid.tcl

set m6_group 80
set die [$block getDieArea]
set m6_low  [expr {[$die yMin] + [um 1.08]}]
set m6_high [expr {[$die yMax] - [um 1.08]}]
set m6_area [list [$die xMin] $m6_low [$die xMax] $m6_high]
foreach start {21 61} {
  foreach {net offset} {VDD 0 VSS 1 VDD 2 VSS 3} {
    narrow_straps $net M6 [expr {$start + $offset}] $m6_group 1 $m6_area
  }
}

# ----------------------------------------------------------------------------
# SRAM straps
# ----------------------------------------------------------------------------

# The SRAMs draw about three quarters of the partition's current, a register
# file 13 mA, and the sign-off solver feeds each one from the middle of its
# M4 bars. The core straps cross a register file only once or twice per
# net, which left it 19 mV low. Narrow M5 straps of alternate nets are
# therefore drawn over each macro every 10 tracks (0.48 um), and an M6 pin
# group comes down over it in one more gap of every 80 tracks. The straps
# keep 2.16 um from the pin edge, where the router needs M5 for its vias
# onto the pins, and two tracks from the core straps.
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_half [expr {[$m5 getWidth] / 2}]
set sram_step 10
set pin_clearance [um 2.16]
set edge_clearance [um 0.1]
set strap_clearance [expr {[um 0.096] + $m5_half}]
set m6_end [um 0.032]

set core_straps {}
foreach net_name {VDD VSS} {
  lappend core_straps {*}[strap_shapes [$block findNet $net_name] M5]
}

proc clear_of {x shapes clearance} {
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance} {
      return 0
    }
  }
  return 1
}

set sram_straps [dict create VDD {} VSS {}]
set sram_pins   [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x_low  [expr {[$box xMin] + $edge_clearance}]
    set x_high [expr {[$box xMax] - $pin_clearance}]
  } else {
    set x_low  [expr {[$box xMin] + $pin_clearance}]
    set x_high [expr {[$box xMax] - $edge_clearance}]
  }

  foreach net_name {VDD VSS} {
    foreach pair [[$inst findITerm $net_name] getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq "M4"} {
        dict lappend sram_pins $net_name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }

  for {set index 0} {$index < [llength $m5_tracks]} {incr index $sram_step} {
    set x [lindex $m5_tracks $index]
    if {$x - $m5_half < $x_low || $x + $m5_half > $x_high} continue
    if {![clear_of $x $core_straps $strap_clearance]} continue
    set net_name [expr {($index / $sram_step) % 2 ? "VSS" : "VDD"}]
    set shape [list [expr {$x - $m5_half}] [$box yMin] [expr {$x + $m5_half}] [$box yMax]]
    odb::dbSBox_create [net_swire [$block findNet $net_name]] $m5 {*}$shape STRIPE
    dict lappend sram_straps $net_name $shape
  }

  # The M6 ends stand on the 32 nm grid of the rules, just outside the macro.
  set over [list [expr {$m6_end * ([$box xMin] / $m6_end)}] [expr {max([$box yMin], $m6_low)}] \
    [expr {$m6_end * (([$box xMax] + $m6_end - 1) / $m6_end)}] [expr {min([$box yMax], $m6_high)}]]
  foreach start {1} {
    foreach {net_name offset} {VDD 0 VSS 1 VDD 2 VSS 3} {
      narrow_straps $net_name M6 [expr {$start + $offset}] $m6_group 1 $over
    }
  }
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# A single cut of V5 is 11.8 ohm, and the M5 to M6 vias carried most of the
# drop under the logic. The core straps are wide enough for two cuts side by
# side along M6, 34 nm apart, each as high as the M6 wire.
set via56_pair [odb::dbVia_create $block VIA56_PAIR]
odb::dbBox_create $via56_pair $m5 [um -0.052] [um -0.027] [um 0.052] [um 0.027]
odb::dbBox_create $via56_pair [$tech findLayer M6] [um -0.052] [um -0.016] [um 0.052] [um 0.016]
foreach x {-0.041 0.017} {
  odb::dbBox_create $via56_pair [$tech findLayer V5] [um $x] [um -0.016] [um [expr {$x + 0.024}]] [um 0.016]
}

set via45 [default_via M4 M5]
set via56 [default_via M5 M6]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sram_m5 [dict get $sram_straps $net_name]
  set onto_pins [cross_vias $net $via45 [dict get $sram_pins $net_name] $sram_m5]
  set m6_shapes [strap_shapes $net M6]
  set core_m5 [lmap shape [strap_shapes $net M5] {
    if {$shape in $sram_m5} continue
    set shape
  }]
  set doubled [cross_vias $net $via56_pair $core_m5 $m6_shapes]
  set single  [cross_vias $net $via56 $sram_m5 $m6_shapes]
  puts "pdn: $net_name [llength $sram_m5] SRAM straps, $onto_pins vias onto SRAM pins,\
 $doubled double and $single single vias from M5 to M6"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
