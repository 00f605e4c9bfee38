source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# SHIFT PATHS
# The scan enable is left free while repairing, so that hold repair also
# covers the scan paths that shift mode times.
unset_case_analysis [get_ports scan_en]

set start [clock seconds]

# LAYER ADJUSTMENTS
# The macros block M1 to M4, so east-west nets climb to M6 at the west edge
# of the buffer pair. At the stock 25% on every layer the column beside it
# overflowed by a track an edge over its whole height, and at 15% on M4 to M7
# still by 38 tracks. M4 and M6 carry the east-west traffic across the macro
# row, have no cell pins and are filled closer by the router, so they keep
# 10% and 5%. One M2 edge at the south-west corner of the buffer pair stayed a
# track over at 25%, so M2 keeps 20%, and M3 the stock share.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# GLOBAL ROUTE
set congestion $::env(RESULTS_DIR)/7_grt_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
set routed [clock seconds]

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
set hold_margin 8
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose
estimate_parasitics -global_routing
set repaired [clock seconds]

# OVERFLOW CHECK
# Detailed routing starts only from a global route without overflow.
set overflow [congestion_violations $congestion]
puts "grt: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "global route ends with $overflow gcell edges over capacity, listed in $congestion"
}

# REPORTS
set report $::env(RESULTS_DIR)/7_grt_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts "grt: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts [format "grt: route %d s, repair %d s, total %d s" \
  [expr {$routed - $start}] [expr {$repaired - $routed}] [expr {$repaired - $start}]]

write_guides $::env(RESULTS_DIR)/7_grt.guide
write_db $::env(RESULTS_DIR)/7_grt.odb
