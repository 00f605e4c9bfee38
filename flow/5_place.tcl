source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set start [clock seconds]

# PIN FIELDS OF THE DATA BUSES
# The 256-bit data pins sit on both long edges beside the buffer pair, and the
# rows under them carry every pin's wire to its port buffer. Global placement
# holds cells there to half density, so that global route keeps horizontal
# tracks (the final revision went from a failed route to 8 edges over). The
# blockages go again before legalization, which would refuse the taps under
# them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_blockages {}
foreach {prefix edge} {l2_dat south lnk_dat north} {
  set x0 1e9
  set x1 0
  foreach bterm [$block getBTerms] {
    if {![string match ${prefix}_data* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  set depth [ord::microns_to_dbu 3.0]
  if {$edge eq "south"} {
    set y0 [$core yMin]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [$core yMax]
    set y0 [expr {$y1 - $depth}]
  }
  lappend pin_blockages [create_blockage -region [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] -max_density 50]
}

# CORNERS OF THE BUFFER PAIR
# Nets that leave the buffer channel or pass the pair turn at its corners,
# where global route overflowed. Global placement keeps cells 4 um clear of
# each corner inside the core, so that their pins take no tracks there.
set corner_clearance [ord::microns_to_dbu 4.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} continue
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      set x0 [expr {max($x - $corner_clearance, [$core xMin])}]
      set x1 [expr {min($x + $corner_clearance, [$core xMax])}]
      if {$x1 <= $x0} continue
      lappend pin_blockages [create_blockage -region [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns [expr {$y - $corner_clearance}]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns [expr {$y + $corner_clearance}]]] -max_density 0]
    }
  }
}

# GLOBAL PLACEMENT
# The placer judges congestion from global routes, and gets the layer
# reserves of the global-route stage, so that it sees the capacity that
# global route will have. Without them the final's global route ended one
# M3 track over the reserved share at an M5 strap column, whose via stacks
# take about four M3 tracks (runs/outline_1_1.rst).
source $::env(FLOW_DIR)/route_checks.tcl
global_route_adjustments
# Timing-driven placement buffers and sizes during its passes, and kept
# 7,300 buffers at the base of release 1.1, on wires that the final places
# do not have. It now only weights nets, and the repair below buffers the
# placed wires (runs/area_1_2.rst).
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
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

# SPREADING THE REPAIR
# Repair adds about 5,000 buffers to a placement spread without them, and
# legalization alone left them where they landed: global route of the final
# then ended 8 edges over at one seed, with 14% of the die above what
# detailed routing can fill. An incremental pass of the placer, aiming at
# 90% of the route capacity, spreads them before the blockages go, and
# repair then mends the wires that the pass stretched (runs/area_1_2.rst).
global_placement -incremental -routability_driven -density $place_density -routability_target_rc_metric 0.9
foreach blockage $pin_blockages {
  odb::dbBlockage_destroy $blockage
}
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
