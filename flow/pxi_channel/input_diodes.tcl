# ------------------------------------------------------------------
# input_diodes.tcl    Antenna diodes at the input pins
# ------------------------------------------------------------------

# The top's wires reach the input pins from outside, where neither level's
# router sees the other's share of the net. A diode placed later than here
# was legalized up to 60 um away, because hold buffers fill the edge rows,
# and its net then joined it above the layer on which the top arrived. So
# each input pin gets its diode in the row under it before legalization,
# and the diode stays fixed there.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set height [$diode getHeight]

# The clock port's diode comes after the tree (clock_diode.tcl), because
# the tree builder's latency balancing stops on a cell without an output
# (a segmentation fault after ODB-0047).
set diodes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $::env(CLOCK_PORT)} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

  # First row inside the edge of the pin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$diode getWidth] / 2}]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMax] - $height}]
  } else {
    set y [$core yMin]
  }

  set inst [odb::dbInst_create $block $diode "input_diode_[llength $diodes]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend diodes $inst
}
if {![llength $diodes]} {
  error "input_diodes.tcl: no input pin"
}

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $diodes {
  $inst setPlacementStatus FIRM
}
puts "input_diodes.tcl: [llength $diodes] diodes at the input pins, fixed"
