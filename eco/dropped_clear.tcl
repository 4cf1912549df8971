# ------------------------------------------------------------------
# dropped_clear.tcl    Release 1.1 change on the routed top
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_clear_in.odb 6_0_clear_in.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Functional mode, as in the release's repair on extracted parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Two corners in one session give cfg_clk the slow latency up to its gate
# at the fast corner too. Sign-off checks clk to cfg_clk hold one corner
# at a time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ------------------------------------------------------------------
# Parasitics and figures
# ------------------------------------------------------------------

set spef_dir $::env(OBJECTS_DIR)/clear
file mkdir $spef_dir
define_process_corner -ext_model_index 0 X

# The corners' copies scale the capacitance by 1.12 (slow) and 0.88
# (fast), as the sign-off extraction does.
proc read_corners {spef_dir nominal} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef_dir/$corner.spef
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# Extraction changes the stored wires: it drops the router's patches
# (min-area violations once saved) and reorders paths that the detailed
# router then reads as diagonal (DRT-1010). So the release's own SPEF
# gives the figures before the change, and a routed state is extracted
# from a copy of the database, in an OpenROAD run of its own.
proc read_extracted {spef_dir} {
  set folder [file normalize $spef_dir]
  set script [file normalize eco/extract.tcl]
  set rules  [file normalize $::env(RCX_RULES)]
  write_db $folder/routed.odb
  set here [pwd]
  cd $folder
  set failed [catch {
    exec env EXTRACT_DB=$folder/routed.odb EXTRACT_SPEF=$folder/nominal.spef \
      EXTRACT_RULES=$rules \
      $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
      > $folder/extract.log 2>@1
  } message]
  cd $here
  if {$failed} {
    error "dropped_clear.tcl: extraction failed ($message), see $folder/extract.log"
  }
  file delete $folder/routed.odb
  read_corners $folder $folder/nominal.spef
}

proc report_change_figures {label} {
  puts "dropped_clear.tcl: $label"
  foreach corner {slow fast} {
    puts "dropped_clear.tcl: corner $corner"
    report_checks -path_delay max -corner $corner -format end
    report_checks -path_delay min -corner $corner -format end
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_corners $spef_dir $::env(RESULTS_DIR)/6_0_clear_in.spef
report_change_figures "release 1.0 top"

proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance" "max fanout"} \
          || [regexp {^Pin +Limit +(Slew|Cap|Fanout) +Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+) +[-0-9.]+ +[-0-9.]+( +-[0-9.]+)? +\(VIOLATED\)$} $line -> name]} {
      error "dropped_clear.tcl: unread line in the check of limits: $line"
    }
    lappend names $name
  }
  return $names
}

proc worst_slack {which} {
  sta::redirect_string_begin
  report_worst_slack $which
  set text [sta::redirect_string_end]
  if {![regexp {worst slack (max|min) (-?[0-9.]+)} $text -> kind slack]} {
    error "dropped_clear.tcl: unread worst slack: $text"
  }
  return $slack
}

# The flow's own view of the release top. Its hold figure is lower than
# sign-off's, so the change is judged against it rather than against 0.
set start_violations [llength [limit_violations]]
set start_setup [worst_slack -max]
set start_hold  [worst_slack -min]

# ------------------------------------------------------------------
# Nets of release 1.0
# ------------------------------------------------------------------

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "dropped_clear.tcl: no net $name in the release 1.0 top"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "dropped_clear.tcl: net [$net getName] has no driving cell"
}

# The slave's state register is one-hot after synthesis, and bit 4 is
# SLAVE_WRITE in this netlist. Equivalence with the patched RTL proves
# the choice.
set address     {}
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set address $bit [find_net "register_write_address\[$bit\]"]
}
set strobes     [list [find_net "register_write_strobe\[0\]"] [find_net "register_write_strobe\[1\]"] \
                      [find_net "table_strobe\[2\]"] [find_net "table_strobe\[3\]"]]
set write_state [find_net "u_axi_slave.slave_state\[4\]"]
set have_address [find_net "u_axi_slave.have_address"]
set have_data   [find_net "u_axi_slave.have_data"]
set cfg_edge    [find_net "u_clock_reset.divider"]

set count_nets  {}
set count_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set net [find_net "dropped\[$bit\]"]
  lappend count_nets $net
  lappend count_flops [[driver_of $net] getInst]
}

# ------------------------------------------------------------------
# Loads of the count inside its own next-state logic
# ------------------------------------------------------------------

# A load of a count bit belongs to the counter when every register that
# its fan-out reaches is a count register. Those loads move to the masked
# count. The read-back multiplexer and the scan path keep the register's
# own output, and a load that reaches both stops the script.
proc reached_registers {iterm} {
  set reached [dict create]
  set seen    [dict create]
  set pending [list [$iterm getInst]]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isSequential] || [[$load_inst getMaster] isBlock]} {
          dict set reached [$load_inst getName] 1
        } else {
          lappend pending $load_inst
        }
      }
      if {[llength [$net getBTerms]]} {
        dict set reached "port" 1
      }
    }
  }
  return [dict keys $reached]
}

set count_names {}
foreach flop $count_flops {
  lappend count_names [$flop getName]
}

set moved_loads {}
foreach net $count_nets {
  set moved {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[$inst getName] in $count_names && [[$load getMTerm] getName] eq "D"} {
        lappend moved $load
      }
      continue
    }
    set registers [reached_registers $load]
    set counter 0
    set other   0
    foreach name $registers {
      if {$name in $count_names} {
        incr counter
      } else {
        incr other
      }
    }
    if {$counter && $other} {
      error "dropped_clear.tcl: [$inst getName] on [$net getName] feeds the count and other registers"
    }
    if {$counter} {
      lappend moved $load
    }
  }
  if {![llength $moved]} {
    error "dropped_clear.tcl: [$net getName] has no load in the counter"
  }
  lappend moved_loads $moved
}

# ------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------

proc net_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# The filler cells are taken out while the change is placed and routed,
# and put back afterwards wherever no new cell lies, with their names and
# places of release 1.0. The fill of the whole top would otherwise be
# laid again, and every filler after a new cell in its row renamed.
set old_connections [net_connections $block]
set old_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] $master $x $y [$inst getOrient]]
  } else {
    dict set old_cells [$inst getName] $master
  }
}

remove_fillers
global_route -start_incremental -congestion_report_file $::env(REPORTS_DIR)/clear_congestion_start.rpt

set new_cells {}
proc add_cell {master name connections} {
  global new_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "dropped_clear.tcl: cannot create $name ($master)"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "dropped_clear.tcl: cannot create net $name"
  }
  return $net
}

# Write to word 8 (0x0020) of the register range: address bit 5 set and
# the other bits from 15 to 2 clear. Bits 15 to 6 and the slave's state
# lie at the west edge beside the AXI4-Lite pins, bits 5 to 2, the byte
# strobes and the count 900 um east of them, so each group is decoded
# where it lies and one net joins them.
set address_high [add_net dropped_clear_address_high]
set address_mid  [add_net dropped_clear_address_mid]
set address_low  [add_net dropped_clear_address_low]
set write_taken  [add_net dropped_clear_write_taken]
set west_hit     [add_net dropped_clear_west_hit]
add_cell sg13g2_nor4_1 dropped_clear_address_high_nor \
  [list A [dict get $address 15] B [dict get $address 14] C [dict get $address 13] D [dict get $address 12] Y $address_high]
add_cell sg13g2_nor4_1 dropped_clear_address_mid_nor \
  [list A [dict get $address 11] B [dict get $address 10] C [dict get $address 9] D [dict get $address 8] Y $address_mid]
add_cell sg13g2_nor2_1 dropped_clear_address_low_nor \
  [list A [dict get $address 7] B [dict get $address 6] Y $address_low]
add_cell sg13g2_and3_1 dropped_clear_write_taken_and \
  [list A $write_state B $have_address C $have_data X $write_taken]
add_cell sg13g2_and4_2 dropped_clear_west_and \
  [list A $address_high B $address_mid C $address_low D $write_taken X $west_hit]

# The east group, with the last clk cycle of the cfg_clk cycle and any
# byte strobe
set address_word [add_net dropped_clear_address_word]
set strobe       [add_net dropped_clear_strobe]
set east_hit     [add_net dropped_clear_east_hit]
add_cell sg13g2_nor3_1 dropped_clear_address_word_nor \
  [list A [dict get $address 4] B [dict get $address 3] C [dict get $address 2] Y $address_word]
add_cell sg13g2_or4_1 dropped_clear_strobe_or \
  [list A [lindex $strobes 0] B [lindex $strobes 1] C [lindex $strobes 2] D [lindex $strobes 3] X $strobe]
add_cell sg13g2_and4_1 dropped_clear_east_and \
  [list A $address_word B [dict get $address 5] C $strobe D $cfg_edge X $east_hit]

# Two drivers of the clear, one for each byte of the count, since a
# driver may have a fanout of 8
set clear_n [list [add_net dropped_clear_low_n] [add_net dropped_clear_high_n]]
add_cell sg13g2_nand2_2 dropped_clear_low_nand \
  [list A $west_hit B $east_hit Y [lindex $clear_n 0]]
add_cell sg13g2_nand2_2 dropped_clear_high_nand \
  [list A $west_hit B $east_hit Y [lindex $clear_n 1]]

# The counter's next-state logic sees 0 for the count during a clear, so
# a drop in that cycle counts from 0
for {set bit 0} {$bit < 16} {incr bit} {
  set masked [add_net "dropped_masked\[$bit\]"]
  add_cell sg13g2_and2_1 "dropped_mask_$bit" [list A [lindex $count_nets $bit] B [lindex $clear_n [expr {$bit / 8}]] X $masked]
  foreach load [lindex $moved_loads $bit] {
    $load disconnect
    $load connect $masked
  }
}
puts "dropped_clear.tcl: [llength $new_cells] cells added,\
      [llength [concat {*}$moved_loads]] count loads moved to the masked count"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each decoding cell starts at the mean of the cells that drive it, so
# that it lies beside its group. A mask starts at the mean of the pins of
# its count bit and of the loads that it takes over, and each last gate
# at the mean of its masks. Every cell is then legalized with all others
# locked.
proc point_of {iterm placed} {
  set inst [$iterm getInst]
  if {[dict exists $placed [$inst getName]]} {
    return [dict get $placed [$inst getName]]
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

set placed [dict create]
foreach inst $new_cells {
  set name   [$inst getName]
  set points {}
  if {[string match dropped_mask_* $name]} {
    foreach pin {A X} {
      foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend points [point_of $iterm $placed]
        }
      }
    }
  } elseif {![string match dropped_clear_*_nand $name]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend points [point_of $driver $placed]
        }
      }
    }
  }
  if {[llength $points]} {
    dict set placed $name [mean_point $points]
  }
}
foreach {byte bits} {low {0 1 2 3 4 5 6 7} high {8 9 10 11 12 13 14 15}} {
  set mask_points {}
  foreach bit $bits {
    lappend mask_points [dict get $placed dropped_mask_$bit]
  }
  dict set placed dropped_clear_${byte}_nand [mean_point $mask_points]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  puts [format "dropped_clear.tcl: %-32s %-14s at (%.2f, %.2f), %.2f um from its start" \
          [$inst getName] [[$inst getMaster] getName] [expr {double($legal_x) / $dbu}] \
          [expr {double($legal_y) / $dbu}] [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]]
}

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clear_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/clear_route_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/clear_maze.log \
                     -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

proc changed_nets {block old_connections old_cells} {
  set changed [dict create]
  dict for {name pins} [net_connections $block] {
    if {![dict exists $old_connections $name] || [dict get $old_connections $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] $net
    }
  }
  return $changed
}

proc route_again {nets route_args} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
}

set rerouted [changed_nets $block $old_connections $old_cells]
puts "dropped_clear.tcl: [dict size $rerouted] nets to route: [lsort [dict keys $rerouted]]"
route_again $rerouted $route_args

# Diodes for a margin, and the flow's antenna report. The release's own
# margin diodes keep their names, so the new ones are numbered after them.
set ::margin_diode_count 0
foreach inst [$block getInsts] {
  if {[regexp {^margin_diode_([0-9]+)$} [$inst getName] -> index] && $index >= $::margin_diode_count} {
    set ::margin_diode_count [expr {$index + 1}]
  }
}
set ::antenna_route_args $route_args
source $::env(COMMON_FLOW_DIR)/antenna_margin.tcl
check_antennas -report_file $::env(REPORTS_DIR)/clear_antennas.log

read_extracted $spef_dir
report_change_figures "after the change, routed and extracted"

# ------------------------------------------------------------------
# Repair on the extracted wires
# ------------------------------------------------------------------

# The flow's view shows hold misses on paths that the change did not
# touch (above), so hold is repaired on the count registers alone, with
# every other endpoint taken out of the repair. Load, transition, fanout
# and setup are repaired only where the change made them worse. The
# repair's cells are legalized alone and only their nets are routed
# again, as in the release's repair.
# Timing objects of the count registers and of every other register,
# clock gate and macro, taken from the database's cells, whose names
# hold escaped brackets
set count_cells {}
set other_cells {}
foreach cell [get_cells *] {
  set inst   [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$inst getName] in $count_names} {
    lappend count_cells $cell
  } elseif {[$master isSequential] || [$master isBlock]} {
    lappend other_cells $cell
  }
}
if {[llength $count_cells] != 16} {
  error "dropped_clear.tcl: [llength $count_cells] count registers found, not 16"
}

proc count_hold_slack {count_cells} {
  set worst 1e30
  foreach cell $count_cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */D [get_full_name $pin]]} {
        set slack [get_property $pin slack_min]
        if {$slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$worst == 1e30} {
    error "dropped_clear.tcl: no D pin of a count register was timed"
  }
  return $worst
}

set violations [llength [limit_violations]]
set setup      [worst_slack -max]
set count_hold [count_hold_slack $count_cells]
puts "dropped_clear.tcl: $violations limit misses, setup $setup ns, count register hold $count_hold ns\
      (release 1.0: $start_violations misses, setup $start_setup ns)"
set repair_electrical [expr {$violations > $start_violations}]
set repair_setup      [expr {$setup < min(0.0, $start_setup)}]
set repair_hold       [expr {$count_hold < $::env(HOLD_SLACK_MARGIN)}]
if {$repair_electrical || $repair_setup || $repair_hold} {
  set repair_connections [net_connections $block]
  set repair_cells [dict create]
  foreach inst [$block getInsts] {
    dict set repair_cells [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental -congestion_report_file $::env(REPORTS_DIR)/clear_repair_congestion_start.rpt
  if {$repair_electrical} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
  }
  if {$repair_hold} {
    set_false_path -hold -to $other_cells
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -verbose
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $repair_cells $name] && [dict get $repair_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/clear_repair_congestion.rpt
  set repaired [changed_nets $block $repair_connections $repair_cells]
  puts "dropped_clear.tcl: repair changed [dict size $repaired] nets: [lsort [dict keys $repaired]]"
  route_again $repaired $route_args
  read_extracted $spef_dir
  report_change_figures "after repair on the extracted wires"
  puts "dropped_clear.tcl: count register hold [count_hold_slack $count_cells] ns"
}

if {![design_is_routed]} {
  error "dropped_clear.tcl: the design has unrouted nets"
}

# ------------------------------------------------------------------
# Record, fill and save
# ------------------------------------------------------------------

# Release 1.0's fillers back where no new cell lies, then filler cells in
# what is left of the sites that the new cells freed
set final_nets [changed_nets $block $old_connections $old_cells]
set added {}
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set removed_fillers {}
set kept_fillers 0
set freed_sites {}
set fill_1 [[ord::get_db] findMaster sg13g2_fill_1]
set fill_2 [[ord::get_db] findMaster sg13g2_fill_2]
set site_width [$fill_1 getWidth]
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max  [expr {$x + [$master getWidth]}]
  set spans  {}
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span low high
      if {$x < $high && $low < $x_max} {
        lappend spans $span
      }
    }
  }
  if {![llength $spans]} {
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "dropped_clear.tcl: cannot put back filler $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr kept_fillers
    continue
  }

  # The sites of a removed filler that no new cell covers, named as the
  # flow names its fillers, by row and site
  lappend removed_fillers $name
  if {![regexp {^FILLER_([0-9]+)_([0-9]+)$} $name -> row site]} {
    error "dropped_clear.tcl: filler $name is not named by row and site"
  }
  for {set site_x $x} {$site_x < $x_max} {incr site_x $site_width} {
    set free 1
    foreach span $spans {
      lassign $span low high
      if {$site_x < $high && $low < $site_x + $site_width} {
        set free 0
      }
    }
    if {$free} {
      lappend freed_sites [list $row [expr {$site + ($site_x - $x) / $site_width}] $site_x $y $orient]
    }
  }
}

# Free sites side by side take a sg13g2_fill_2, a lone one a sg13g2_fill_1
set new_fillers {}
set freed_sites [lsort -index 3 -integer [lsort -index 2 -integer $freed_sites]]
set index 0
while {$index < [llength $freed_sites]} {
  lassign [lindex $freed_sites $index] row site x y orient
  set master $fill_1
  lassign [lindex $freed_sites [expr {$index + 1}]] next_row next_site next_x next_y
  if {$index + 1 < [llength $freed_sites] && $next_y == $y && $next_x == $x + $site_width} {
    set master $fill_2
  }
  set name FILLER_${row}_$site
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "dropped_clear.tcl: cannot add filler $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  lappend new_fillers "$name [$master getName]"
  incr index [expr {$master eq $fill_2 ? 2 : 1}]
}
check_placement -verbose
global_connect
puts "dropped_clear.tcl: [llength $fillers] fillers of release 1.0, $kept_fillers put back,\
      [llength $removed_fillers] removed under new cells, [llength $new_fillers] new fillers"

set record [open $::env(REPORTS_DIR)/clear_change.txt w]
puts $record "cells added: [llength $added]"
foreach line [lsort $added] {
  puts $record "  $line"
}
puts $record "nets with changed pins or new cells: [dict size $final_nets]"
foreach name [lsort [dict keys $final_nets]] {
  puts $record "  $name"
}
puts $record "fillers removed under new cells: [llength $removed_fillers]"
foreach name [lsort $removed_fillers] {
  puts $record "  $name"
}
puts $record "fillers added in the sites left free: [llength $new_fillers]"
foreach line [lsort $new_fillers] {
  puts $record "  $line"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_0_clear_in.sdc $::env(RESULTS_DIR)/5_route.sdc
