# ============================================================================
# route_repair.tcl : router violation count and rerouting around markers
# ============================================================================

proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# The nets in violation lose their wires, and so do the nets of every cell
# within 2 um of a marker, so that the next call routes them anew with
# room around the marker.
proc clear_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach entry [regexp -all -inline {net:\S+} $text] {
    set net [$::block findNet [string map {\\ {}} [string range $entry 4 end]]]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  set reach [um 2]
  set windows {}
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\) - \(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $text] {
    lappend windows [list [expr {[um $x0] - $reach}] [expr {[um $y0] - $reach}] \
      [expr {[um $x1] + $reach}] [expr {[um $y1] + $reach}]]
  }
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set nets [$iterm getNet] 1
          }
        }
        break
      }
    }
  }
  set cleared 0
  foreach net [dict keys $nets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
