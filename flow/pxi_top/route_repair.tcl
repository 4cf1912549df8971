# ------------------------------------------------------------------
# route_repair.tcl    Repair on global routes, then route again
# ------------------------------------------------------------------

# Hold is repaired without setup misses allowed, because the flow's view
# gives cfg_clk the slow latency up to its gate at the fast corner too.
proc repair_on_routes {setup_margin} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 50 -cap_margin 50 -verbose
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# First repair, then every net routed again
repair_on_routes 0.1
detailed_placement
check_placement -verbose

# An incremental route takes the changed nets last, when the rows north
# of the partitions are full, and sends them south round a partition.
# Every net is routed again after each repair instead. Each route names
# its congestion report: without one, the router wrote it into the
# checkout's root under a garbled name.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_1.rpt

# Second repair on the new routes
repair_on_routes 0.05
detailed_placement
check_placement -verbose
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_2.rpt

# Antennas on the final routes
repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Figures of the repaired route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide

source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl
