# ============================================================================
# floorplan.tcl : top die, partition rows, spine and west channel
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl

# ----------------------------------------------------------------------------
# Partitions and the top's own cells
# ----------------------------------------------------------------------------

set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mklu_part"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] { lindex $pair 1 }]
if {[llength $partitions] != 6} {
  error "floorplan: expected six mklu_part instances"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width  [$part_master getWidth]
set part_height [$part_master getHeight]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width is three partitions and four channels (west of each partition and
# east of the last), height two partition rows and the spine, and width over
# height exactly 3:2. The spine carries both crossbars and is the tightest
# place for wires, so it is made as tall as the rules allow: the widest die
# whose channels stay within 12 um. The spine's height thus follows from
# the partition width, which the partition's floorplan chooses for the
# spine's cells and wires. Height steps by 2.88 um, so that the
# north row stands on a multiple of five M6 tracks (0.32 um) and keeps its
# reserved tracks on the top's, and the width stays on the site grid.
set height_step [um 2.88]
set channel_max [um 12]
set x_grid [um 0.576]

set height [expr {$height_step * ((3 * $part_width + 4 * $channel_max) * 2 / 3 / $height_step)}]
set width  [expr {$height * 3 / 2}]
set free   [expr {$width - 3 * $part_width}]
set spine  [expr {$height - 2 * $part_height}]
if {$spine <= 0} {
  error "floorplan: no 3:2 die fits the partition rows with channels of at most 12 um"
}
set spine_area [expr {[to_um $spine] * [to_um $width]}]

# The rows leave one row height free at the south edge, as in the
# partition: a supply rail on the outline, with the strap vias onto it,
# reached 23 nm past the outline in the stream.
set die_um  [list 0 0 [to_um $width] [to_um $height]]
set core_um [list 0 0.27 [to_um $width] [to_um $height]]
initialize_floorplan -die_area $die_um -core_area $core_um -site asap7sc7p5t
source $::env(LAYOUT_PLATFORM)/openRoad/make_tracks.tcl

# The inner and east channels take whole steps of the x grid; the west
# channel, which holds the registers and clocking, takes the rest.
set channel [expr {$x_grid * ($free / 4 / $x_grid)}]
if {$free - 3 * $channel > $channel_max} {
  incr channel $x_grid
}
set west_channel [expr {$free - 3 * $channel}]
if {$channel > $channel_max || $west_channel > $channel_max} {
  error "floorplan: no channels of at most 12 um on the x grid fit the partition width"
}

puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channels %.3f um, west channel %.3f um" \
  [to_um $width] [to_um $height] [to_um $spine] [to_um $channel] [to_um $west_channel]]
puts [format "floorplan: top cells %.0f um2, %.1f%% of the spine" $cell_area \
  [expr {100.0 * $cell_area / $spine_area}]]
puts [format "floorplan: partitions and top cells %.1f%% of the die" \
  [expr {100.0 * (6 * [to_um $part_width] * [to_um $part_height] + $cell_area) / [to_um $width] / [to_um $height]}]]

source $::env(LAYOUT_FLOW)/rules.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/scan/swap.tcl

# ----------------------------------------------------------------------------
# Partition rows
# ----------------------------------------------------------------------------

# The first three partitions form the north row, drawn R0 with their pins
# south, and the last three the south row, mirrored (MX) so that their pins
# face north. The spine lies between. A mirrored partition stands 0.032 um
# above the die edge, which puts its reserved M6 tracks on the top's. The
# rows end up to a row height short of the die's north edge, so the north
# row is placed in the database, past the core that the placer of macros
# keeps to.
set north_y [expr {$height - $part_height}]
set south_y [um 0.032]
foreach inst $partitions index {0 1 2 3 4 5} {
  set x [expr {$west_channel + ($index % 3) * ($part_width + $channel)}]
  set y [expr {$index < 3 ? $north_y : $south_y}]
  $inst setOrient [expr {$index < 3 ? "R0" : "MX"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [to_um $x] [to_um $y] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Rows, taps and channels
# ----------------------------------------------------------------------------

# The channels between and east of the partitions, and the one west of the
# north row, stay plain: their rows are taken out before the taps go in.
set partition_halo 1.08
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

set spine_low  [expr {$south_y + $part_height}]
set spine_high $north_y
set plain [list [list 0 $spine_high $west_channel $height]]
for {set column 1} {$column <= 3} {incr column} {
  set x0 [expr {$west_channel + $column * $part_width + ($column - 1) * $channel}]
  set x1 [expr {$x0 + $channel}]
  lappend plain [list $x0 0 $x1 $spine_low] [list $x0 $spine_high $x1 $height]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $plain {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "floorplan: $removed row pieces taken out of the plain channels"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# The registers, clock divider, clock mux and reset synchronizers are held in
# the west channel beside the south row, where the clocks and AXI4-Lite enter.
set west_region [odb::dbRegion_create $block west_channel]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region 0 0 [expr {$west_channel - [um $partition_halo]}] $spine_low
set west_group [odb::dbGroup_create $west_region west_channel]
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match *clock_reset* [$inst getName]] || [string match *registers* [$inst getName]]} {
    $west_group addInst $inst
    incr held
  }
}
puts "floorplan: $held cells held in the west channel"

save_stage 1_floorplan
