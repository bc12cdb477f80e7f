# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_OUT)

file mkdir $out
set report_file $out/timing.rpt
file delete -force $report_file $out/clock_tree.rpt $out/clock_sinks.tsv $out/setup_paths.rpt \
  $out/hold_paths.rpt $out/unannotated.rpt $out/unconstrained.rpt

set report_lines {}
set failures {}

proc line {text} {
  lappend ::report_lines $text
  puts $text
}

proc verdict {name ok detail} {
  line [format "%-4s  %-22s  %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

# The report is written at every exit, so a run that stops early still says
# why, and its last line is never a pass.
proc finish {} {
  if {[llength $::failures]} {
    line "FAIL  flat timing $::corner $::mode: [join [lsort -unique $::failures] {, }]"
  } else {
    line "PASS  flat timing $::corner $::mode"
  }
  set file [open $::report_file w]
  puts $file [join $::report_lines \n]
  close $file
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc stop {name detail} {
  verdict $name 0 $detail
  finish
}

# Report text of a command, with its errors passed on.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

# A reading step that stops with an error ends the run, and one that warns
# fails, since a warning here is a name or a line that was not taken in.
proc step {name detail script} {
  if {[catch {uplevel 1 [list capture $script]} text]} {
    stop $name [lindex [split $text \n] 0]
  }
  puts $text
  set warnings [regexp -all -line -inline {^Warning.*$} $text]
  if {[llength $warnings]} {
    verdict $name 0 "[llength $warnings] warnings, first: [lindex $warnings 0]"
  } else {
    verdict $name 1 $detail
  }
}

proc ps {value} {
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

line "Flat timing of mklu, $corner corner, $mode mode"
line "top netlist        $::env(FLAT_TOP_NETLIST)"
line "top parasitics     $::env(FLAT_TOP_SPEF)"
line "partition netlist  $::env(FLAT_PART_NETLIST)"
line "partition SPEF     $::env(FLAT_PART_SPEF)"
line "constraints        $::env(FLAT_SDC)"
if {[info exists ::env(FLAT_NOTE)] && $::env(FLAT_NOTE) ne ""} {
  line "note               $::env(FLAT_NOTE)"
}
line ""

if {$corner ni {slow fast} || $mode ni {func shift}} {
  stop inputs "corner $corner or mode $mode unknown"
}
set missing {}
foreach file [concat $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_PART_SPEF) $::env(FLAT_SDC) $::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $::env(FLAT_LIBS)] == 0} {
  lappend missing "Liberty of the $corner corner"
}
if {[llength $missing]} {
  stop inputs "missing: [join $missing {, }]"
}
verdict inputs 1 "netlists, SPEF, Liberty and constraints present"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit's Liberty files time some output pins, which is harmless.
suppress_msg 1212

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The partition's netlist is read as a module, so each instance is timed
# cell by cell and no partition timing view is read.
step netlists "top and partition linked" {
  read_verilog $::env(FLAT_PART_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design mklu
}

set partitions [lsort [lmap cell [get_cells * -filter "ref_name == mklu_part"] { get_full_name $cell }]]
set partition_count 6
if {[llength $partitions] != $partition_count} {
  stop partitions "[llength $partitions] instances of mklu_part, $partition_count expected"
}
verdict partitions 1 [join $partitions " "]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

step parasitics "top SPEF, and the partition SPEF on each instance" {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::partitions {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The layouts have their clock trees, so the port budgets of the SDC count
# from the mean arrival at the registers of the whole unit.
set ::clock_tree_built 1
step constraints "read with propagated clocks" {
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
}

# This timer stops the clock at a clock gate whose test enable is held at 1,
# so in shift mode every register behind a gate would go untimed. The held
# scan_en is therefore moved from the port to the scan flops' enable pins,
# which leaves the gates' test enables free and the gates passing the clock,
# as they do in silicon. The port budgets keep the reference pin that the
# constraints chose before the move.
if {$mode eq "shift"} {
  set scan_enables {}
  set gate_enables 0
  foreach pin [get_pins -hierarchical */SE] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      incr gate_enables
    } else {
      lappend scan_enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  line "note               scan_en held at [llength $scan_enables] scan flop enables, $gate_enables clock gate enables left free"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

proc has_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Outputs that drive no load (the unused outputs of adder cells) have no
# wire to extract, so they are listed apart and not counted.
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set text [capture { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  set file [open $out/unannotated.rpt w]
  puts $file $text
  close $file
  stop annotation "report_parasitic_annotation not understood, see unannotated.rpt"
}
set section unannotated
set unannotated {}
set unloaded {}
foreach text_line [split $text \n] {
  if {[string match "Found * partially unannotated*" $text_line]} {
    set section partial
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $text_line -> name]} {
    continue
  }
  set pin [sta::find_pin [string map {\\ ""} $name]]
  if {$pin eq "NULL" || $pin eq ""} {
    stop annotation "driver $name of report_parasitic_annotation not found"
  }
  if {[has_load $pin]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unannotated] + [llength $unloaded] != $listed} {
  stop annotation "$listed unannotated drivers reported, [llength $unannotated] + [llength $unloaded] read"
}
set file [open $out/unannotated.rpt w]
puts $file "Drivers with loads and no parasitics\n[join $unannotated \n]\n"
puts $file "Drivers without loads, not counted\n[join $unloaded \n]\n"
puts $file [string range $text [string first "Found $partial partially" $text] end]
close $file
verdict annotation [expr {[llength $unannotated] + $partial <= $unannotated_limit}] \
  "[llength $unannotated] unannotated and $partial partly annotated drivers, limit $unannotated_limit ([llength $unloaded] without loads left out)"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set text [capture {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}]
set file [open $out/unconstrained.rpt w]
puts $file $text
close $file

# A port that carries a generated clock (cfg_clk_out) has no data to time,
# so it is not an open endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
set reported 0
set listed 0
set unclocked 0
set warnings 0
set section ""
foreach text_line [split $text \n] {
  if {[regexp {^Warning} $text_line]} {
    set section other
    if {[regexp {(\d+) unconstrained endpoint} $text_line -> reported]} {
      set section unconstrained
    } else {
      incr warnings
      regexp {There (?:are|is) (\d+) unclocked} $text_line -> unclocked
    }
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $text_line -> name]} {
    incr listed
    if {$name ni $clock_ports} {
      lappend unconstrained $name
    }
  }
}
if {$listed != $reported} {
  stop constrained "$reported unconstrained endpoints reported, $listed listed"
}
verdict constrained [expr {[llength $unconstrained] == 0 && $warnings == 0}] \
  "[llength $unconstrained] unconstrained endpoints, $unclocked unclocked register pins, $warnings other warnings"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

line ""
line [format "%-6s  %12s  %14s  %18s" check "worst (ps)" "total (ps)" "failing endpoints"]
foreach {check side} {setup max hold min} {
  set worst($check) [worst_slack -$side]
  set total($check) [total_negative_slack -$side]
  set failing($check) [sta::endpoint_violation_count $side]
  line [format "%-6s  %12s  %14s  %18d" $check [ps $worst($check)] [ps $total($check)] $failing($check)]
}
line ""
foreach check {setup hold} {
  verdict $check [expr {$worst($check) >= 0 && $failing($check) == 0}] \
    "worst [ps $worst($check)] ps, total [ps $total($check)] ps, $failing($check) failing endpoints"
}

# ten worst paths of each check, over every path group
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
              -sort_by_slack]
  set ends [lrange $ends 0 9]
  set text [capture { sta::report_path_ends $ends }]
  set file [open $out/${check}_paths.rpt w]
  puts $file "Ten worst $check paths, $corner corner, $mode mode\n"
  puts $file $text
  close $file
  if {[llength $ends] == 0} {
    verdict ${check}_paths 0 "no $check path found"
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree_check.tcl]

finish
