# ------------------------------------------------------------------
# flat_timing.tcl    Flat timing across the top and its partitions
# ------------------------------------------------------------------

# Run by flat_timing.sh in sta, which keeps the hierarchy, so that each
# partition instance takes its own SPEF with read_spef -path.

set misses 0

proc miss {text} {
  incr ::misses
  puts "flat_timing: MISS $text"
}

# Inputs
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE FLAT_LIBERTY FLAT_NETLISTS FLAT_SDC FLAT_PARTITIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: MISS $name is not set"
    puts "flat_timing: FAIL"
    exit 1
  }
}
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    puts "flat_timing: MISS no file $file"
    puts "flat_timing: FAIL"
    exit 1
  }
}
set label "$::env(SIGNOFF_MODE)_$::env(SIGNOFF_ROLE)"
puts "flat_timing: mode $::env(SIGNOFF_MODE), corner $::env(SIGNOFF_CORNER)"

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design pxi_top

set partitions [get_cells $::env(FLAT_PARTITIONS)]
set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]
puts "flat_timing: [llength $partitions] partitions: [join $partition_names {, }]"
if {[llength $partitions] != 4} {
  miss "[llength $partitions] partition instances, expected 4"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The SPEF divider is read from each file, since the flow's and
# sign-off's extractions may differ in it.
set annotated {}
foreach {spef instance} $::env(FLAT_SPEF) {
  if {![file exists $spef]} {
    miss "no parasitics file $spef"
    continue
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$instance eq ""} {
    read_spef $spef
    lappend annotated top
  } else {
    read_spef -path $instance $spef
    lappend annotated $instance
  }
  sta::set_path_divider /
  puts "flat_timing: parasitics of [expr {$instance eq {} ? {pxi_top} : $instance}] from $spef"
}
if {"top" ni $annotated} {
  miss "the top's nets have no parasitics"
}
foreach partition $partition_names {
  if {$partition ni $annotated} {
    miss "$partition has no parasitics"
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every driver's wires carry their extracted parasitics. A driver that
# drives nothing (clock-tree load cells, unread inputs) has no wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counted 0
set bare {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    incr counted
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} {
    miss "report_parasitic_annotation line not understood: $line"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    miss "report_parasitic_annotation names $name, which is not found"
    continue
  }
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} {
      set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
    }
  }
  if {[llength $loads]} {
    lappend bare "$section $name"
  }
}
if {$counted != 2} {
  miss "report_parasitic_annotation not understood"
}
puts "FIGURE flat_unannotated_drivers_${label} [llength $bare]"
foreach item [lrange $bare 0 9] {
  miss "driver without parasitics: $item"
}
if {[llength $bare] > 10} {
  miss "[expr {[llength $bare] - 10}] more drivers without parasitics"
}

# ------------------------------------------------------------------
# Clock at each partition's clk pin
# ------------------------------------------------------------------

# Transition and arrival at the cells that the partition's clk net
# drives, which lie behind the pin and its wire inside the partition.
# The partition's own timing assumes FLAT_CLOCK_TRANSITION there.
if {![info exists ::env(FLAT_CLOCK_TRANSITION)] || $::env(FLAT_CLOCK_TRANSITION) eq ""} {
  miss "FLAT_CLOCK_TRANSITION is not set"
} else {
  foreach partition $partition_names {
    set loads [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} {
      miss "$partition/clk drives no cell"
      continue
    }
    set slew 0.0
    foreach pin $loads {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      lappend window($partition) [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
    set low [tcl::mathfunc::min {*}$window($partition)]
    set high [tcl::mathfunc::max {*}$window($partition)]
    set line [format "%s/clk transition %.3f ns (limit %.3f), rising arrival %.3f to %.3f ns" \
                $partition $slew $::env(FLAT_CLOCK_TRANSITION) $low $high]
    puts "FIGURE flat_clock_transition_${partition}_${label}_ns [format %.3f $slew]"
    puts "FIGURE flat_clock_arrival_${partition}_${label}_ns [format "%.3f %.3f" $low $high]"
    if {$slew > $::env(FLAT_CLOCK_TRANSITION)} {
      miss $line
    } else {
      puts "flat_timing: PASS $line"
    }
  }
}

# ------------------------------------------------------------------
# Worst slack, overall and across the partition boundary
# ------------------------------------------------------------------

# Partition pins other than the clock; a path through one of them
# crosses the boundary.
set boundary {}
foreach pin [get_pins -of_objects $partitions] {
  if {[get_property $pin direction] in {input output} && ![string match */clk [get_full_name $pin]]} {
    lappend boundary $pin
  }
}
puts "flat_timing: [llength $boundary] boundary pins"

# Paths that start or end at a port count from the mean clock arrival at
# the registers, which the top's SDC takes when it is read. Sign-off reads
# the partitions as their timing views and takes that mean over the top's
# own registers; here the partitions' registers join it, and another
# register becomes the reference. Port paths are therefore judged by
# sign-off, and are given here for the log only.
proc is_port {name} {
  expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]]}
}

proc worst {delay kind args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set at_port [expr {[is_port $from] || [is_port $to]}]
    if {($kind eq "registers") != $at_port} {
      return [list [get_property $end slack] $from $to]
    }
  }
  return ""
}

foreach {check delay} {setup max hold min} {
  foreach {scope options} [list overall {} boundary [list -through $boundary]] {
    set found [worst $delay registers {*}$options]
    if {$found eq ""} {
      miss "$check $scope: no constrained path between registers"
      continue
    }
    lassign $found slack from to
    if {$scope eq "overall"} {
      puts "FIGURE flat_${check}_${label}_ns [format %.3f $slack]"
    } else {
      puts "FIGURE flat_${check}_boundary_${label}_ns [format %.3f $slack]"
    }
    set line "$check $scope [format %.3f $slack] ns, $from to $to"
    if {$slack < 0} {
      miss $line
    } else {
      puts "flat_timing: PASS $line"
    }

    set found [worst $delay ports {*}$options]
    if {$found ne ""} {
      lassign $found slack from to
      puts "flat_timing: NOTE $check $scope at a port [format %.3f $slack] ns, $from to $to (judged by sign-off)"
    }
  }
}

# Worst boundary paths for the log
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 3
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 3

if {$misses} {
  puts "flat_timing: FAIL, $misses misses, $label"
  exit 1
}
puts "flat_timing: PASS, $label"
