# ============================================================================
# picture.tcl : layout picture of a stage for the documents
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display is set through save_image, since the GUI's own controls are
# not there without a window. The power grid is left out, as it would cover
# the signal and clock wires and the macros.
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
