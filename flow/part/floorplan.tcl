# ============================================================================
# floorplan.tcl : partition outline, macros, taps and scan flops
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(LAYOUT_UTILIZATION) / 100.0}]
set outline_area [expr {($cell_area + $macro_area) / $utilization}]

# Height steps by 8.64 um, which holds whole pairs of rows, M4 pitches and
# groups of five M6 tracks, so macros sit on the pin grid and the reserved
# tracks repeat alike in every partition. Width steps by 1.728 um, a common
# multiple of the site and the M5 and M7 pitches.
set height_step [um 8.64]
set width_step  [um 1.728]

# aspect of the first outline estimate, 160 x 95 um
set aspect [expr {95.0 / 160.0}]

# The bucket RAMs take nearly the whole height, so at least one step is kept
# under them for the lanes at the spine edge.
set tallest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tallest [expr {max($tallest, [[$inst getMaster] getHeight])}]
  }
}
set height [expr {$height_step * round(sqrt($outline_area * $aspect) * $dbu / $height_step)}]
set height [expr {max($height, $height_step * int(ceil(double($tallest) / $height_step)) + $height_step)}]
set logic_width [expr {$width_step * int(ceil($outline_area * $dbu * $dbu / $height / $width_step))}]

# ----------------------------------------------------------------------------
# Width for the spine
# ----------------------------------------------------------------------------

# The top stands the partitions in two rows about the spine, in a 3:2 die
# that is three partitions and four channels of at most 12 um wide. A
# partition W wide and H high therefore gives a spine of 2/3 (3 W + 48) - 2 H,
# and the partition is made as wide as the spine needs, if its logic needs
# less.
#
# The spine holds the top's own cells, about 15,800 um2 as synthesized and
# 34,600 um2 once placed with scan flops, padding and repair, and carries
# the column buses and both crossbars along its length on M2, M4 and M6.
# These give the spine 62 horizontal tracks a micron, after the reserve and
# the router's margin of a quarter. In the global route of the top, the
# busiest column of a 92.16 um spine (partitions at 63%) asked for 7,900
# tracks, 138% of what it had, and that of a 158.4 um spine for 10,200 to
# 10,500 (103 to 106%), with 0.4 to 2.7% of the die over capacity as the
# placement's seed varies. Its cells then fill 42% of it, which leaves the
# room that routing needs between them.
#
#   spine      158.4 um (55 steps of 2.88 um)
#   partition  158.976 x 95.04 um, 60.4% utilization at the start
#   die        522.72 x 348.48 um, channels 11.52 um, west channel 11.232 um
set spine_height [um 158.4]
set channel_sum  [um 48]
set spine_width [expr {$width_step * int(ceil((1.5 * ($spine_height + 2 * $height) - $channel_sum)
  / 3.0 / $width_step))}]
set width [expr {max($logic_width, $spine_width)}]
set die_um [list 0 0 [to_um $width] [to_um $height]]

# The rows leave one row free at the north and south edges. A rail on the
# edge itself, and the via stacks of the M5 straps onto it, reach 23 nm past
# the outline, where the top's router does not see them and drew M5 wire
# ends 38 nm from the strap ends.
set row_height [um 0.27]
set core_um [list 0 [to_um $row_height] [to_um $width] [to_um [expr {$height - $row_height}]]]

initialize_floorplan -die_area $die_um -core_area $core_um -site asap7sc7p5t
source $::env(LAYOUT_PLATFORM)/openRoad/make_tracks.tcl

puts [format "floorplan: width %.3f um for the logic, %.3f um for a spine of %.3f um" \
  [to_um $logic_width] [to_um $spine_width] [to_um $spine_height]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area [to_um $width] [to_um $height] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $width / $height}]]

# The figures behind the outline stay with the database for the checks.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area
odb::dbDoubleProperty_create $block target_utilization $::env(LAYOUT_UTILIZATION)
odb::dbDoubleProperty_create $block spine_height [to_um $spine_height]

source $::env(LAYOUT_FLOW)/rules.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bucket RAMs stand at the west and east edges and the six register files
# line the north edge between them, every one with its pins facing the middle
# of the partition. Lane 0 takes the west half and lane 1 the east half, the
# carry files next to their bucket RAM and value staging in the middle.
set bucket_rams {}
set carry_files {}
set value_files {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    lappend bucket_rams $inst
  } elseif {$master_name eq "fakeregfile_128x64"} {
    if {[string match -nocase *value* [$inst getName]]} {
      lappend value_files $inst
    } else {
      lappend carry_files $inst
    }
  }
}

proc by_name {instances} {
  set named [lmap inst $instances { list [$inst getName] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}
set bucket_rams [by_name $bucket_rams]
set carry_files [by_name $carry_files]
set value_files [by_name $value_files]

if {[llength $bucket_rams] != 2 || [llength $carry_files] != 4 || [llength $value_files] != 2} {
  error "floorplan: expected 2 bucket RAMs, 4 carry and 2 value files"
}

# west to east along the north edge
set north_row [list \
  [lindex $bucket_rams 0] [lindex $carry_files 0] [lindex $carry_files 1] \
  [lindex $value_files 0] [lindex $value_files 1] \
  [lindex $carry_files 3] [lindex $carry_files 2] [lindex $bucket_rams 1]]

# Macro pins lie on the west edge in R0, so the west half is mirrored.
set taken 0
foreach inst $north_row {
  incr taken [[$inst getMaster] getWidth]
}
set grid_x [um 0.432]
# The two value files face each other across the middle channel, which so
# takes two pin columns and the value and slot reads of both lanes; it gets
# the width of two channels.
set channel [expr {$grid_x * (($width - $taken) / 8 / $grid_x)}]
set middle_extra [expr {$width - $taken - 7 * $channel}]

# The M5 straps of the grid (5.4 um pitch from 0.3 um) cross the macros, and
# a strap next to a pin column leaves the router no room for its vias. Each
# macro is moved, by less than half a pitch, so that its pin edge lies midway
# between two straps; the bucket RAMs stay flush with the partition's edges.
set strap_pitch  [um 5.4]
set strap_offset [um 0.3]
set pin_target   [expr {$strap_offset + $strap_pitch / 2}]

set x 0
set index 0
foreach inst $north_row {
  set master [$inst getMaster]
  set y [expr {$height - [$master getHeight]}]
  set orientation [expr {$index < 4 ? "MY" : "R0"}]
  set placed_x $x
  if {[$master getName] ne "fakeram_256x128"} {
    set pin_x [expr {$orientation eq "MY" ? $x + [$master getWidth] : $x}]
    set shift [expr {($pin_target - $pin_x) % $strap_pitch}]
    if {$shift > $strap_pitch / 2} {
      set shift [expr {$shift - $strap_pitch}]
    }
    set placed_x [expr {$grid_x * round(double($x + $shift) / $grid_x)}]
    # Pins facing west would sit right under M5 tracks, where the router
    # drops vias onto them beside the supply bars; an offset of 32 nm puts
    # them between tracks, as the mirrored macros' pins are.
    if {$orientation eq "R0"} {
      incr placed_x [um 0.032]
    }
  }
  # The macros reach the north edge, past the rows, where the macro
  # placer refuses them, so they are placed in the database.
  $inst setOrient $orientation
  $inst setLocation $placed_x $y
  $inst setPlacementStatus FIRM
  incr x [expr {[$master getWidth] + $channel}]
  if {$index == 3} {
    incr x $middle_extra
  }
  incr index
}
puts [format "floorplan: macro channels %.3f um" [to_um $channel]]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

set macro_halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/scan/swap.tcl

save_stage 1_floorplan
