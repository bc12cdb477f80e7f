# ============================================================================
# check_views_lef.tcl : abstract against the routed database
# ============================================================================

set_thread_count $::env(LAYOUT_THREADS)

set level $::env(VIEWS_LEVEL)
set lef   $::env(VIEWS_LEF)

proc give_up {message} {
  puts "FAIL  $::level lef: $message"
  exit 2
}

foreach file [list $::env(VIEWS_DB) $lef] {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "the database holds [$block getName], not $level"
}

# The macro is read into a library of its own, as the chip reads it, and
# the text is counted too, so that a PIN the reader skipped is not missed.
set file [open $lef]
set text [read $file]
close $file
set text_pins [regexp -all -line {^\s*PIN\s+\S+\s*$} $text]
if {[catch {read_lef -library $lef} message]} {
  give_up "read_lef: $message"
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $level]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  give_up "no macro $level in $lef"
}
if {[llength [$master getMTerms]] != $text_pins} {
  give_up "[llength [$master getMTerms]] pins read of $text_pins in the text"
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set faults {}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend faults "die does not start at the origin"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "SIZE [$master getWidth] x [$master getHeight] against die [$die dx] x [$die dy]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc shapes_of_mterm {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# A signal port has exactly one PIN with one rectangle. Supply pins carry
# every strap, so their shapes are compared as sets.
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  incr ports
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "no PIN for port $name"
    continue
  }
  set routed [shapes_of_bterm $bterm]
  set view [shapes_of_mterm $mterm]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply && ([llength [$mterm getMPins]] != 1 || [llength $view] != 1)} {
    lappend faults "PIN $name has [llength $view] shapes"
  } elseif {$view ne $routed} {
    lappend faults "PIN $name: [lrange $view 0 1] against the database's [lrange $routed 0 1]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend faults "PIN [$mterm getName] has no port"
  }
}
if {[regexp -all -line {^\s*PIN\s+\S+\s*$} $text] != [llength [lsort -unique [regexp -all -inline -line {^\s*PIN\s+\S+\s*$} $text]]]} {
  lappend faults "a PIN is written twice"
}

if {[llength $faults]} {
  puts "FAIL  $level lef: [llength $faults] faults of $ports ports, first [lindex $faults 0]"
  foreach fault [lrange $faults 1 9] {
    puts "note  $level lef: $fault"
  }
  exit 1
}
puts "PASS  $level lef: SIZE equals the die, $ports ports each with its PIN as routed"
