# ============================================================================
# setup.tcl : libraries, design and constraints for every stage
# ============================================================================

set_thread_count $::env(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lefs $::env(LAYOUT_LEFS)
set libs $::env(LAYOUT_LIBS)

# Hardened partitions come as their abstract and timing view at the top.
if {[info exists ::env(LAYOUT_BLOCK_LEFS)]} {
  lappend lefs {*}$::env(LAYOUT_BLOCK_LEFS)
  lappend libs {*}$::env(LAYOUT_BLOCK_LIBS)
}

foreach lef $lefs {
  read_lef $lef
}

# Stages from the clock tree on repair hold at the fast corner too, so they
# load both corners. The SRAMs have one typical view, read into each.
if {[info exists ::env(LAYOUT_FAST_LIBS)] && $::env(LAYOUT_FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $libs {
    read_liberty -corner slow $lib
  }
  set fast_libs $::env(LAYOUT_FAST_LIBS)
  if {[info exists ::env(LAYOUT_BLOCK_FAST_LIBS)]} {
    lappend fast_libs {*}$::env(LAYOUT_BLOCK_FAST_LIBS)
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $libs {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_IN_DB)] && $::env(LAYOUT_IN_DB) ne ""} {
  read_db $::env(LAYOUT_IN_DB)
} else {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $::env(LAYOUT_DESIGN)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_PLATFORM)/setRC.tcl

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

# The flavour that most cells of the netlist use gives taps and port buffers.
set vt_count [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set primary_vt R
if {[dict size $vt_count] > 0} {
  set primary_vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $vt_count] 0]
}

# SLVT stays out of repair unless the netlist already has it, which holds its
# share under a quarter of the cells.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}]
if {![dict exists $vt_count SL]} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold flavour has its own implant, so each gets its own fillers.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Units and saving
# ----------------------------------------------------------------------------

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc save_stage {name} {
  write_db  $::env(LAYOUT_OUT_DIR)/$name.odb
  write_def $::env(LAYOUT_OUT_DIR)/$name.def
}
