# ------------------------------------------------------------------
# sram_read_slack.tcl    Line-buffer SRAM slack by pin group
# ------------------------------------------------------------------

# Usage: TIMING_DIR=build/signoff/pxi_channel/timing/func/slow_1p08V_125C
#        openroad -exit -no_splash scripts/sram_read_slack.tcl
#
# Reads the database, Liberty views, SPEF and SDC that sign-off's timing
# run of one mode and corner used (its sta.tcl), and prints the worst
# setup and hold slack from the macros' data outputs and into each group
# of their input pins.

set timing_dir $::env(TIMING_DIR)
set script_file [open $timing_dir/sta.tcl]
set script [read $script_file]
close $script_file

namespace eval ::so {}
foreach name {odb libs spef sdc} {
  if {![regexp -line "^set ::so::$name .*\$" $script line]} {
    error "sram_read_slack: no $name in $timing_dir/sta.tcl"
  }
  eval $line
}

# Design and parasitics
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach sdc $::so::sdc {
  source $sdc
}

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_512x16*"]
if {[llength $srams] != 4} {
  error "sram_read_slack: [llength $srams] line-buffer macros, 4 expected"
}

proc worst_slack_ns {delay pins direction} {
  set worst ""
  foreach pin $pins {
    set paths [find_timing_paths -$direction $pin -path_delay $delay -group_path_count 1]
    foreach path $paths {
      set slack [$path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "sram_read_slack: no timed path $direction [llength $pins] pins"
  }
  return [format %.3f [expr {$worst * 1e9}]]
}

# Worst slack a pin group
foreach group {A_DOUT A_ADDR A_MEN A_REN A_WEN A_DIN} {
  set pins [get_pins -of_objects $srams -filter "name =~ ${group}*"]
  set direction [expr {$group eq "A_DOUT" ? "from" : "to"}]
  puts "sram_read_slack: $group [llength $pins] pins, setup [worst_slack_ns max $pins $direction] ns, hold [worst_slack_ns min $pins $direction] ns"
}
