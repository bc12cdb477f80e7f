# ============================================================================
# abstract.tcl : top abstract and one corner's timing view
# ============================================================================

set corner $::env(LAYOUT_VIEW_CORNER)
set out    $::env(LAYOUT_OUT_DIR)

# The timing view is written from the constraints less set_driving_cell,
# which would count the input driver into every arc of the view. Each
# corner gets its own copy, since the three stages can run at once.
set views_sdc $out/mklu_views_$corner.sdc
set source_sdc [open $::env(LAYOUT_SDC)]
set filtered [open $views_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $filtered $line
  }
}
close $source_sdc
close $filtered
set ::env(LAYOUT_SDC) $views_sdc

source $::env(LAYOUT_FLOW)/setup.tcl

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The routed top is timed behind its own tree, on the wires that the final
# stage extracted, with the partitions' views of this corner.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $out/final.spef
set view $out/mklu_$corner.lib
write_timing_model -library_name mklu_$corner $view

# The model gives an output that carries a generated clock no arc, so the
# chip could not clock its AXI4-Lite master from cfg_clk_out. Each such
# port gets an arc from the clock port, with the late and the early delay
# of either edge at the port's load, since the view holds early times in
# the groups that have an sdf_cond. Its delays are read without derates,
# as are the model's own, because the chip applies its derates to them.
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    set period [get_property $clock period]
  }
}
if {[llength $clock_ports] != 1} {
  error "abstract: expected one clock port, found $clock_ports"
}
set clock_port [lindex $clock_ports 0]

set file [open $view]
set text [read $file]
close $file
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] eq "" || [get_property [get_ports $name] direction] ne "output"} {
      continue
    }
    set port [get_ports $name]
    set groups ""
    foreach {side condition} {max "" min "        sdf_cond : \"1'b1\";\n"} {
      set rise [expr {fmod([get_property $port arrival_${side}_rise], $period)}]
      set fall [expr {fmod([get_property $port arrival_${side}_fall], $period)}]
      append groups [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : rising_edge;\n%s" \
        $clock_port $condition]
      append groups [format "        cell_rise(scalar) {\n          values(\"%.2f\");\n        }\n" $rise]
      append groups [format "        rise_transition(scalar) {\n          values(\"%.2f\");\n        }\n" \
        [get_property $port slew_${side}_rise]]
      append groups [format "        cell_fall(scalar) {\n          values(\"%.2f\");\n        }\n" $fall]
      append groups [format "        fall_transition(scalar) {\n          values(\"%.2f\");\n        }\n      }\n" \
        [get_property $port slew_${side}_fall]]
    }
    set start [string first "\n    pin(\"$name\") \{\n" $text]
    if {$start < 0} {
      error "abstract: no pin $name in $view"
    }
    set end [string first "\n    \}\n" $text $start]
    set text [string replace $text $end $end "\n$groups"]
    lappend forwarded $name
  }
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "abstract: $corner timing view, clock arcs added to [join $forwarded {, }]"

# The abstract is written once, with the slow view.
if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set abstract $out/mklu.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The abstract comes with one obstruction a layer, reaching past the outline
# and over M8 and M9 as well, so its obstructions are written again below.
set file [open $abstract]
set text [read $file]
close $file
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "abstract: no obstructions in $abstract"
}
set obstruction_layers [lsort -unique [regexp -all -inline -line {^\s*LAYER \S+} $obstructions]]
set obstruction_layers [lmap entry $obstruction_layers { lindex $entry 1 }]

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc lef_rect {box} {
  lassign $box x0 y0 x1 y1
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}

proc inside {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

# Layers above the top's signal layers
set signal_top [[$tech findLayer $::env(LAYOUT_TOP_LAYER)] getRoutingLevel]
set upper_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"} {
    set level [[$layer getLowerLayer] getRoutingLevel]
  }
  if {$level > $signal_top} {
    lappend upper_layers [$layer getName]
  }
}

# Pin shapes by layer
set pin_shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_shapes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Supply straps and vias above the signal layers
set straps [dict create]
set via_shapes [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name in $upper_layers} {
          dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set name [[$shape getTechLayer] getName]
        if {$name in $upper_layers} {
          dict lappend via_shapes $name [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}

# A chip routes over the top on M8 and M9 alone, so those layers are blocked
# only where the grid draws outside the supply pins: the M8 straps, the V8
# cuts and any via metal beyond a strap. Every layer below is blocked over
# the outline.
set rules {}
set drawn_count 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name ni $obstruction_layers && ![dict exists $straps $name] && ![dict exists $via_shapes $name]} {
    continue
  }
  if {$name ni $upper_layers} {
    append rules [format "    LAYER %s ;\n%s\n" $name [lef_rect [list 0 0 $width $height]]]
    continue
  }
  set pins [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
  set wires [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}]
  set blocked {}
  foreach box $wires {
    if {![inside $box $pins]} {
      lappend blocked $box
    }
  }
  if {[dict exists $via_shapes $name]} {
    set covering [concat $pins $wires]
    foreach box [lsort -unique [dict get $via_shapes $name]] {
      if {[$layer getType] eq "CUT" || ![inside $box $covering]} {
        lappend blocked $box
      }
    }
  }
  if {[llength $blocked]} {
    append rules [format "    LAYER %s ;\n%s\n" $name [join [lmap box $blocked { lef_rect $box }] "\n"]]
    incr drawn_count [llength $blocked]
  }
}

set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
set text [string replace $text $start [expr {$end - 1}] "\n  OBS\n[string trimright $rules "\n"]"]
set file [open $abstract w]
puts -nonewline $file $text
close $file
puts "abstract: [dict size $pin_shapes] pin layers, [llength $upper_layers] layers above $::env(LAYOUT_TOP_LAYER) with $drawn_count drawn obstructions"
