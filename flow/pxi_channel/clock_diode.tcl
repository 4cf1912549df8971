# ------------------------------------------------------------------
# clock_diode.tcl    Antenna diode at the clock port
# ------------------------------------------------------------------

# The clock port gets its diode once the tree is built, as the other input
# pins got theirs before detailed placement (input_diodes.tcl). It is
# legalized near the pin, and only it moves.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]

set bterm [$block findBTerm $::env(CLOCK_PORT)]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "clock_diode.tcl: no port $::env(CLOCK_PORT)"
}
set box [$bterm getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2 - [$diode getWidth] / 2}]
if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
  set y [expr {[$core yMax] - [$diode getHeight]}]
} else {
  set y [$core yMin]
}

set inst [odb::dbInst_create $block $diode "input_diode_clock"]
[$inst findITerm A] connect [$bterm getNet]
$inst setLocation $x $y
$inst setPlacementStatus PLACED

set locked {}
foreach other [$block getInsts] {
  if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
    $other setPlacementStatus LOCKED
    lappend locked $other
  }
}
global_connect
detailed_placement
foreach other $locked {
  $other setPlacementStatus PLACED
}
check_placement -verbose
puts "clock_diode.tcl: diode at $::env(CLOCK_PORT)"
