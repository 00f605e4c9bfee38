source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set start [clock seconds]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
set placed [clock seconds]

# SCAN CHAINS
# Stitched by location once the flops have places, before repair buffers the
# new scan nets.
source $::env(FLOW_DIR)/scan_stitch.tcl
set stitched [clock seconds]

# REPAIR
# Setup repair here is limited to sizing and buffering on the placed wires;
# the clock tree stage repairs again with the real tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -max_passes 5
set repaired [clock seconds]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
set legal [clock seconds]

puts [format "place: global %d s, stitch %d s, repair %d s, detailed %d s, total %d s" \
  [expr {$placed - $start}] [expr {$stitched - $placed}] [expr {$repaired - $stitched}] [expr {$legal - $repaired}] \
  [expr {$legal - $start}]]

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
