# ============================================================================
# partition_tree.tcl : partition clock tree delay from its timing view
# ============================================================================

# The partition's timing view gives the delay from its clock pin to its
# earliest and latest register as min_clock_tree_path and
# max_clock_tree_path, tabled against the slew at the pin.
proc numbers {text} {
  return [split [string map {" " ""} $text] ","]
}

proc tree_tables {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set templates [dict create]
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [numbers $index]
  }
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "clock_latency: no core_clk pin in $lib_file"
  }
  set pin_text [string range $text $start [expr {$start + 4000}]]
  set tables [dict create]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $pin_text -> template values]} {
      error "clock_latency: no ${kind}_clock_tree_path in $lib_file"
    }
    dict set tables $kind [list [dict get $templates $template] [numbers $values]]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
