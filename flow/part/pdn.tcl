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
# reserved track in every 80 tracks of M6 (5.12 um). They are the pins on
# which the top feeds the partition. The pattern starts half a group up and
# keeps four rows from the north and south edges, where the M5 straps end.
source $::env(LAYOUT_FLOW)/grid.tcl

set m6_group 80
set die [$block getDieArea]
set m6_area [list [$die xMin] [expr {[$die yMin] + [um 1.08]}] [$die xMax] [expr {[$die yMax] - [um 1.08]}]]
foreach {net track} {VDD 41 VSS 42 VDD 43 VSS 44} {
  narrow_straps $net M6 $track $m6_group 1 $m6_area
}
foreach net {VDD VSS} {
  puts "pdn: [strap_vias $net M5 M6] vias from M5 to M6 on $net"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
