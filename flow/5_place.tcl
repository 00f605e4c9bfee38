source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set start [clock seconds]

# PIN FIELDS AND CORNERS OF THE BUFFER PAIR
# The rows under the 256-bit data pin fields carry every pin's wire to its
# port buffer: global placement holds cells there to half density, so that
# global route keeps horizontal tracks (the final revision went from a failed
# route to 8 edges over). Nets that leave the buffer channel or pass the pair
# turn at its corners, where global route overflowed: cells are kept 4 um
# clear of each corner inside the core. The blockages go again before
# legalization, which would refuse the taps under them (keepouts.tcl).
source $::env(FLOW_DIR)/keepouts.tcl
set block [ord::get_db_block]
set pin_blockages {}
foreach keepout [placement_keepouts $block] {
  lassign $keepout name density x0 y0 x1 y1
  lappend pin_blockages [create_blockage -region [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] -max_density $density]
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

# SPARE CELLS
# Placed by query on the globally placed logic, before the chains are
# stitched, so that each spare flop joins a chain (spares.tcl).
source $::env(FLOW_DIR)/spares.tcl
set spared [clock seconds]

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
# The spares hold their places through this pass, and legalization then
# takes them to the nearest free sites.
foreach inst $spare_cells { $inst setPlacementStatus FIRM }
global_placement -incremental -routability_driven -density $place_density -routability_target_rc_metric 0.9
foreach inst $spare_cells { $inst setPlacementStatus PLACED }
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

# SPARES OUT OF THE KEEP-OUTS
# Legalization takes each spare to the nearest free site, which can lie a
# row inside a keep-out beside its group: in the first layout of the Retry
# window's mend, two gates of a group beside a buffer corner did, at both
# levels. Such a cell goes to the nearest place whose box is clear of every
# keep-out and of fixed cells, and is held there while the rest is
# legalized again. Every moved spare stays held until the last round, since
# a later round's legalization would otherwise push it back (the final at
# placement seed 2); then all are placed like any other cell. A spare still
# in a keep-out after three rounds stops the stage.
proc spare_keepout_hits {} {
  set hits {}
  foreach inst $::spare_cells {
    set box [$inst getBBox]
    set name [keepout_hit $::spare_keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$name ne ""} { lappend hits [list $inst $name] }
  }
  return $hits
}
proc spare_clear_place {inst} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set reach [ord::microns_to_dbu 6.0]
  # fixed cells near the spare (taps, macros)
  set fixed {}
  foreach other [$::block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $reach || [$obox xMin] > [$box xMax] + $reach} continue
    if {[$obox yMax] < [$box yMin] - $reach || [$obox yMin] > [$box yMax] + $reach} continue
    lappend fixed [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
  }
  set sites [expr {$reach / $::spare_site_width}]
  set rows [expr {$reach / $::spare_row_height}]
  set offsets {}
  for {set i -$sites} {$i <= $sites} {incr i} {
    for {set j -$rows} {$j <= $rows} {incr j} {
      set dx [expr {$i * $::spare_site_width}]
      set dy [expr {$j * $::spare_row_height}]
      lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx dy
    set x0 [expr {[$box xMin] + $dx}]
    set y0 [expr {[$box yMin] + $dy}]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    if {$x0 < [$::spare_core xMin] || $y0 < [$::spare_core yMin] || $x1 > [$::spare_core xMax] || $y1 > [$::spare_core yMax]} continue
    if {[keepout_hit $::spare_keepouts $x0 $y0 $x1 $y1] ne ""} continue
    if {[keepout_hit [lmap f $fixed { list fixed 0 {*}$f }] $x0 $y0 $x1 $y1] ne ""} continue
    return [list $x0 $y0]
  }
  error "spares: no place clear of the keep-outs within 6 um of [$inst getName]"
}
set held {}
for {set round 1} {$round <= 3} {incr round} {
  set hits [spare_keepout_hits]
  if {[llength $hits] == 0} break
  foreach hit $hits {
    lassign $hit inst name
    lassign [spare_clear_place $inst] x y
    puts [format "spares: round %d, %s moved out of %s by %.3f um" $round [$inst getName] $name \
      [expr {hypot($x - [lindex [$inst getLocation] 0], $y - [lindex [$inst getLocation] 1]) / [ord::microns_to_dbu 1.0]}]]
    set orient ""
    foreach row [$::block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient]; break }
    }
    if {$orient eq ""} { error "spares: no row at y $y for [$inst getName]" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
}
foreach inst $held { $inst setPlacementStatus PLACED }
set hits [spare_keepout_hits]
if {[llength $hits] > 0} {
  error "spares: [llength $hits] spare cells still in a keep-out after legalization: [lmap hit $hits { [lindex $hit 0] getName }]"
}
check_placement -verbose
set legal [clock seconds]
lassign [spare_reach] farthest farthest_name groups
puts [format "spares: after legalization %d groups, farthest clk_core register %.2f um from a group centre (%s), reach %.1f um" \
  $groups $farthest $farthest_name $spare_reach_um]

puts [format "place: global %d s, spares %d s, stitch %d s, repair %d s, detailed %d s, total %d s" \
  [expr {$placed - $start}] [expr {$spared - $placed}] [expr {$stitched - $spared}] [expr {$repaired - $stitched}] [expr {$legal - $repaired}] \
  [expr {$legal - $start}]]

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
