source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
read_db $::env(RESULTS_DIR)/7_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set start [clock seconds]

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/8_route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_time_limit 3600 -verbose 1
set routed [clock seconds]

# CHECKS
set violations [router_violations $::env(RESULTS_DIR)/8_route_drc.rpt]
puts "route: $violations violations left"
check_antennas -report_file $::env(RESULTS_DIR)/8_route_antenna.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/8_route.odb

# TIMING ON ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report $::env(RESULTS_DIR)/8_route_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "route: detailed %d s, total %d s" [expr {$routed - $start}] [expr {[clock seconds] - $start}]]
