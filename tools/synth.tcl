# ============================================================================
# synth.tcl : gatesyn script for one MKLU level
# ============================================================================
# Settings come from tools/synthesis.mk through SYNTH_* variables.

set top         $::env(SYNTH_TOP)
set out         $::env(SYNTH_OUT)
set constraints $::env(SYNTH_SDC)
set threads     [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Kit cells first, since the first library sets the units, then the SRAMs,
# whose views are typical only and in ns.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
foreach lib $block_libs {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, so the layout's scan swap could not
# replace them. Scan flops and clock gates come from the layout and the RTL.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Flavours that the logic must not map to; cells that the RTL names stay.
if {[info exists ::env(SYNTH_AVOID)] && $::env(SYNTH_AVOID) ne ""} {
  set_dont_use $::env(SYNTH_AVOID)
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
foreach block $blackboxes {
  read_rtl -blackbox $block
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Every register of the RTL keeps its name and polarity, so the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $constraints

# Port budgets count from the mean clock arrival at the registers once the
# tree is built. Zero latency gives synthesis the same view; else it would
# take the tree's depth out of every output budget.
set_clock_latency 0 [all_clocks]

# An always-enabled clock gate would be dropped without this.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v

report_results                    > $out/results.txt
report_checks -path_count 50      > $out/paths.txt
report_checks -path_count 2000 -format end > $out/endpoints.txt
report_estimate -path_count 4     > $out/estimate.txt
report_cell_usage                 > $out/cell_usage.txt
report_check_types -violators     > $out/electrical.txt
