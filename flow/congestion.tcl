# ============================================================================
# congestion.tcl : congestion map and spine figures after global route
# ============================================================================

# Sourced by groute.tcl. Each pixel shows the fullest layer of a square of
# gcells: grey up to 80% of capacity, yellow to orange up to 100%, and red
# above, darkest at twice the capacity. Blocks are outlined in white. Their
# obstructions count as full tracks, so inside them only overflow is drawn
# and the rest is dark blue.

set map_gcells 2
set map_png $::env(LAYOUT_OUT_DIR)/reports/congestion.png

set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2
      && [$layer getRoutingLevel] <= [[$tech findLayer $rule_top_layer] getRoutingLevel]} {
    lappend routing_layers $layer
  }
}

# ----------------------------------------------------------------------------
# Fullest layer of every gcell
# ----------------------------------------------------------------------------

set fullest [lrepeat $rows [lrepeat $columns 0.0]]
foreach layer $routing_layers {
  for {set y 0} {$y < $rows} {incr y} {
    set row [lindex $fullest $y]
    for {set x 0} {$x < $columns} {incr x} {
      set capacity [$gcell_grid getCapacity $layer $x $y]
      set usage [$gcell_grid getUsage $layer $x $y]
      if {$capacity > 0} {
        set share [expr {double($usage) / $capacity}]
      } elseif {$usage > 0} {
        set share 2.0
      } else {
        continue
      }
      if {$share > [lindex $row $x]} {
        lset row $x $share
      }
    }
    lset fullest $y $row
  }
}

# ----------------------------------------------------------------------------
# Spine figures
# ----------------------------------------------------------------------------

# The spine is the band between the partition rows. Its horizontal demand
# is summed over every column of gcells, the worst column first, since the
# crossbars and the column buses run along it.
set spine_low  [$die yMin]
set spine_high [$die yMax]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] ne "mklu_part"} continue
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}

if {$spine_high < [$die yMax]} {
  set spine_rows {}
  for {set y 0} {$y < $rows} {incr y} {
    set center [expr {[lindex $grid_y $y] + ([lindex $grid_y 1] - [lindex $grid_y 0]) / 2}]
    if {$center > $spine_low && $center < $spine_high} {
      lappend spine_rows $y
    }
  }
  set worst_share 0.0
  set worst_x 0
  for {set x 0} {$x < $columns} {incr x} {
    set demand 0
    set capacity 0
    foreach layer $routing_layers {
      if {[$layer getDirection] ne "HORIZONTAL"} continue
      foreach y $spine_rows {
        incr capacity [expr {int([$gcell_grid getCapacity $layer $x $y])}]
        incr demand [expr {int([$gcell_grid getUsage $layer $x $y])}]
      }
    }
    if {$capacity > 0 && double($demand) / $capacity > $worst_share} {
      set worst_share [expr {double($demand) / $capacity}]
      set worst_x $x
      set worst_demand $demand
      set worst_capacity $capacity
    }
  }
  puts [format "congestion: spine %.2f to %.2f um, worst column at x %.1f um: %d of %d horizontal tracks (%.0f%%)" \
    [to_um $spine_low] [to_um $spine_high] [to_um [lindex $grid_x $worst_x]] $worst_demand $worst_capacity \
    [expr {100.0 * $worst_share}]]
}

set over 0
foreach row $fullest {
  foreach share $row {
    if {$share > 1.0} {
      incr over
    }
  }
}
puts [format "congestion: %.1f%% of the gcells have a layer over capacity" [expr {100.0 * $over / $rows / $columns}]]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

proc share_color {share} {
  if {$share <= 0.8} {
    set level [expr {int(40 + 100 * $share)}]
    return [list $level $level $level]
  }
  if {$share <= 1.0} {
    set green [expr {int(230 - 500 * ($share - 0.8))}]
    return [list 250 $green 0]
  }
  set red [expr {int(250 - 130 * min(1.0, $share - 1.0))}]
  return [list $red 0 0]
}

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set width  [expr {($columns + $map_gcells - 1) / $map_gcells}]
set height [expr {($rows + $map_gcells - 1) / $map_gcells}]
set gcell_width [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pixel_um [expr {$gcell_width * $map_gcells}]

set pixels {}
for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
  set line [binary format c 0]
  for {set column 0} {$column < $width} {incr column} {
    set share 0.0
    for {set y [expr {$row * $map_gcells}]} {$y < min($rows, ($row + 1) * $map_gcells)} {incr y} {
      for {set x [expr {$column * $map_gcells}]} {$x < min($columns, ($column + 1) * $map_gcells)} {incr x} {
        set share [expr {max($share, [lindex $fullest $y $x])}]
      }
    }
    set color [share_color $share]
    set center_x [expr {$column * $pixel_um + $pixel_um / 2}]
    set center_y [expr {$row * $pixel_um + $pixel_um / 2}]
    foreach box $partition_boxes {
      lassign $box x0 y0 x1 y1
      set inside [expr {$center_x >= $x0 && $center_x <= $x1 && $center_y >= $y0 && $center_y <= $y1}]
      set edge [expr {abs($center_x - $x0) < $pixel_um || abs($center_x - $x1) < $pixel_um
        || abs($center_y - $y0) < $pixel_um || abs($center_y - $y1) < $pixel_um}]
      if {$inside && $edge} {
        set color {255 255 255}
      } elseif {$inside && $share <= 1.0} {
        set color {20 30 80}
      }
    }
    append line [binary format ccc {*}$color]
  }
  append pixels $line
}

set file [open $map_png wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [png_chunk IDAT [zlib compress $pixels 9]]
puts -nonewline $file [png_chunk IEND ""]
close $file
puts "congestion: map of $width x $height pixels in $map_png"
