source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement

# SLOW CORNER TIMING
set report $::env(RESULTS_DIR)/5_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area
