# ============================================================================
# pins.tcl : top pins by interface on the die edges
# ============================================================================

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/rules.tcl

# ----------------------------------------------------------------------------
# Spine and west channel
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set spine_low  [$die yMin]
set spine_high [$die yMax]
set west_channel [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mklu_part"} continue
  set box [$inst getBBox]
  set west_channel [expr {min($west_channel, [$box xMin])}]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The clocks enter on the south edge inside the west channel, where the
# chip's clock spine ends and the clock mux and divider stand.
set clock_x [expr {[$die xMin] + $west_channel / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [to_um $clock_x] [to_um [$die yMin]]] \
  -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 \
  -location [list [to_um [expr {$clock_x + [um 1.5]}]] [to_um [$die yMin]]] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Column inputs enter the west end of the spine, where unpack and offset
# decode stand, and results leave its east end after the resolver.
set column_inputs [port_names {s_key_* s_val_* s_off_*}]
set results [port_names {m_res_*}]
set spine_span "[to_um $spine_low]-[to_um $spine_high]"
set_io_pin_constraint -pin_names $column_inputs -region left:$spine_span
set_io_pin_constraint -pin_names $results -region right:$spine_span

# The scan ports of a partition's own chains stand on the die edge behind
# that partition's row, north or south, and reach it on M7 over the row: a
# chain's last flop must reach its port within the scan budget of a core
# cycle. The other scan ports, AXI4-Lite, the forwarded clock, resets and
# test stay by the southwest corner, on the west edge beside the south row.
set north_scan {}
set south_scan {}
set corner_pins [port_names {s_axil_* cfg_clk_out core_rst_n cfg_rst_n test_mode scan_en}]
foreach name [port_names {scan_in* scan_out*}] {
  set net [[$block findBTerm $name] getNet]
  set row ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "mklu_part"} {
        set row [expr {[$inst getOrient] eq "MX" ? "south" : "north"}]
      }
    }
  }
  if {$row eq "north"} {
    lappend north_scan $name
  } elseif {$row eq "south"} {
    lappend south_scan $name
  } else {
    lappend corner_pins $name
  }
}
set_io_pin_constraint -pin_names $corner_pins -region left:[to_um [$die yMin]]-[to_um $spine_low]
if {[llength $north_scan] > 0} {
  set_io_pin_constraint -pin_names $north_scan -region top:*
}
if {[llength $south_scan] > 0} {
  set_io_pin_constraint -pin_names $south_scan -region bottom:[to_um $west_channel]-[to_um [$die xMax]]
}

# The column inputs fill most of the spine's west edge, so pins may stand
# on neighbouring tracks.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 1

save_stage 3_pins
