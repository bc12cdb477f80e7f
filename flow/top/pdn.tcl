# ============================================================================
# pdn.tcl : top power grid from the rails to M9
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl
source $::env(LAYOUT_FLOW)/grid.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# M8 and M9 carry the supply over the die and hold its pins, where the chip
# feeds it. M5 straps feed the rails of the spine and the west channel.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.48 -pitch 10.24 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.48 -pitch 10.24 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.16 0.16}

pdngen

# The grid generator puts the rail and M8 ends into the pin as well; the
# chip feeds the top on M9 alone, so the pin is made again of those shapes.
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin $m9 {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# M6, M7 and the partitions' pins
# ----------------------------------------------------------------------------

# M6 and M7 come down between their reserved tracks as in the partition: two
# minimum-width pairs after one reserved track in every 80 tracks. M7 runs
# over the whole die and takes the partitions' supply through vias on their
# own M6 pins. M6 is drawn in the spine only, between the partition rows,
# where it joins the spine's M5 straps to M7.
set die [$block getDieArea]
set spine_low  [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mklu_part"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine [list [$die xMin] $spine_low [$die xMax] $spine_high]

# The west channel and the channels between partitions have no spine M6,
# so their M5 straps reached M7 only through the spine, and the southwest
# corner dropped 3.75% (sign-off of r36). Each channel gets M6 straps of its
# own, stopping 1 um short of the partitions and of the die's edges.
set clearance [um 1]
set channels {}
foreach band [list [list MX [expr {[$die yMin] + $clearance}] $spine_low] \
                  [list R0 $spine_high [expr {[$die yMax] - $clearance}]]] {
  lassign $band orient y_low y_high
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mklu_part" || [$inst getOrient] ne $orient} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
  set x_start [$die xMin]
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge left right
    if {$left - $clearance > $x_start} {
      lappend channels [list $x_start $y_low [expr {$left - $clearance}] $y_high]
    }
    set x_start [expr {$right + $clearance}]
  }
  if {$x_start < [$die xMax]} {
    lappend channels [list $x_start $y_low [$die xMax] $y_high]
  }
}
puts "pdn: [llength $channels] channels get M6 straps"

# Each partition draws about 92 mW through its M6 pins. With one M7 group
# in every 80 tracks the top's drop at a partition was 2.87% VDD and 3.12%
# VSS (r42), and with two 2.01% VSS, so over the partitions M7 has a group
# after every reserved track in 20.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mklu_part"} continue
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach {net track} {VDD 1 VSS 2 VDD 3 VSS 4} {
  narrow_straps $net M6 $track 80 0 $spine
  foreach channel $channels {
    narrow_straps $net M6 $track 80 0 $channel
  }
  narrow_straps $net M7 $track 80
  foreach partition $partition_boxes {
    foreach offset {20 40 60} {
      narrow_straps $net M7 [expr {$track + $offset}] 80 0 $partition
    }
  }
}
foreach net {VDD VSS} {
  set vias {}
  foreach {lower upper} {M5 M6 M6 M7 M7 M8} {
    lappend vias "[strap_vias $net $lower $upper] $lower-$upper"
  }
  lappend vias "[block_pin_vias $net mklu_part M6 M7] partition-M7"
  puts "pdn: $net vias [join $vias {, }]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip feeds the grid from bumps on a 50 um pitch, VDD and VSS offset by
# half a pitch in both directions. Each bump lands on the nearest M9 strap of
# its net; the points are written for the sign-off configuration.
set bump_pitch [um 50]
set feeds [open $::env(LAYOUT_OUT_DIR)/reports/power_sources.toml w]
puts $feeds "\[power\]"
foreach net_name {VDD VSS} offset [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  set straps [lmap shape [strap_shapes [$block findNet $net_name] M9] {
    expr {([lindex $shape 0] + [lindex $shape 2]) / 2}
  }]
  set points {}
  for {set y [expr {[$die yMin] + $offset}]} {$y < [$die yMax]} {incr y $bump_pitch} {
    for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x $bump_pitch} {
      set nearest [lindex [lsort -integer [lmap strap $straps { expr {abs($strap - $x)} }]] 0]
      foreach strap $straps {
        if {abs($strap - $x) == $nearest} {
          lappend points [format {["M9", %.3f, %.3f]} [to_um $strap] [to_um $y]]
          break
        }
      }
    }
  }
  puts $feeds "sources.$net_name = \[[join $points {, }]\]"
  puts "pdn: [llength $points] feed points on $net_name"
}
close $feeds

save_stage 2_pdn
