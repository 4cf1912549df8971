# ------------------------------------------------------------------
# antenna_cells.tcl    Diodes at the partition boundaries
# ------------------------------------------------------------------

# A diode is placed beside every top gate that a partition output drives,
# so that the gate does not depend on a driver that the top reaches only
# through the partition's pin. The partition carries a diode behind each
# of its input pins, and its LEF gives their areas.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]

# Partitions by query
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "antenna_cells.tcl: no partition instance"
}

# The hook is sourced inside a procedure, so the count is global.
proc add_pin_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "pin_diode_$::diode_count"]
  incr ::diode_count
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::diode_count 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    # Output pin: a diode beside each gate that it drives
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getName] eq [$partition getName]} continue
        lassign [[$load getInst] getLocation] load_x load_y
        add_pin_diode $block $diode $net $load_x $load_y
      }
    }
  }
}
puts "antenna_cells.tcl: $::diode_count diodes at [llength $partitions] partitions"

global_connect
detailed_placement
check_placement -verbose
