# ============================================================================
# swap.tcl : plain flops replaced by their scan twins
# ============================================================================

# The kit's scan_replace crashes on this kit, so each flop is swapped here in
# the database. A plain DFFHQN or DFFLQN becomes the SDFH or SDFL of the same
# drive and flavour: same QN polarity, data on D, SE on the scan enable port.
# SI stays open until the chains are stitched after the first placement.
# Flops with an asynchronous set or reset (the reset synchronizers) have no
# twin and stay out of the chains.

set scan_enable_net [[$block findBTerm scan_en] getNet]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "swap: no scan twin for [[$inst getMaster] getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "swap: $swapped flops replaced by scan flops"
