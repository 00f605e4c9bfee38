source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
read_db $::env(RESULTS_DIR)/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]

set start [clock seconds]

# FILL
# Fillers carry only the M1 rails, so they go in after routing. Each
# threshold flavor has its own, to match the implant of its neighbors.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKS
set violations [router_violations $::env(RESULTS_DIR)/final_drc.rpt]
set faults [check_wiring]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "final: $violations router violations, $faults wiring faults"

# HAND-OFF FILES
# Written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report $::env(RESULTS_DIR)/final_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_latency >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

puts [format "final: total %d s" [expr {[clock seconds] - $start}]]
