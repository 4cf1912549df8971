# ------------------------------------------------------------------
# input_diodes.tcl    Antenna diodes at the input pins
# ------------------------------------------------------------------

# The top's wires reach the input pins from outside, where neither level's
# router sees the other's share of the net. The top's rows above the pins
# are full of port registers, so a diode there was legalized up to 140 um
# away and could end up behind a jumper. A diode just inside each input
# pin keeps the gates behind it safe from any wire that the top brings.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set height [$diode getHeight]

set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

  # First row inside the edge of the pin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMax] - $height}]
  } else {
    set y [$core yMin]
  }

  set inst [odb::dbInst_create $block $diode "input_diode_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
if {!$count} {
  error "input_diodes.tcl: no input pin"
}
puts "input_diodes.tcl: $count diodes at the input pins"

global_connect
detailed_placement
check_placement -verbose
